# slc_tag, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en low so that every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Lookup port, from the front end's lookup register
set_input_delay {*}$outside -max 450 [get_ports {lk_valid lk_src lk_op* lk_id* lk_addr* lk_line lk_mask* lk_bytes* lk_slot* lk_core* lk_keep lk_way_mask* lk_alloc}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_src lk_op* lk_id* lk_addr* lk_line lk_mask* lk_bytes* lk_slot* lk_core* lk_keep lk_way_mask* lk_alloc}]
set_output_delay {*}$outside -max 770 [get_ports {lk_ready init_done}]
set_output_delay {*}$outside -min 0 [get_ports {lk_ready init_done}]

# Command and snoop ports, through the hub's bank mux to a bank input register
set_output_delay {*}$outside -max 770 [get_ports -filter "direction == output" {tc_* ts_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {tc_* ts_*}]

# Ready and events from the hub
# The hub drives these from flops placed beside the partition.
set_input_delay {*}$outside -max 350 [get_ports {tc_ready ts_ready hs_* hf_* hc_cpu_done}]
set_input_delay {*}$outside -min 0 [get_ports {tc_ready ts_ready hs_* hf_* hc_cpu_done}]

# Reset, the raw top port
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 600 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
