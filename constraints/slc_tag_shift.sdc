# slc_tag, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en high so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tag and dirty macros have only a typical view, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, with the top's wiring added to its 40% share
set_input_delay {*}$outside -max 4500 [get_ports -filter "direction == input" {rst_n scan_en scan_in* lk_* tc_ready ts_ready hs_* hf_* hc_cpu_done}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {rst_n scan_en scan_in* lk_* tc_ready ts_ready hs_* hf_* hc_cpu_done}]
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
