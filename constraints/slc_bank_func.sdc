# slc_bank, functional mode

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
# The data macros have only a typical view, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command port, from the command station register in the hub
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" {cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {cmd_*}]
# The gate enables' inputs have a shorter budget outside, because inside they fan out to the
# clock gates of the queue entries across the bank, which are clocked a gate delay early. At 500 ps
# cmd_valid missed by 40.7 ps in route-2; outside, each is one register's wire to the pin (Leda-SLC
# plan, Partition port budgets).
set_input_delay {*}$outside -max 400 [get_ports {cmd_valid cmd_write cmd_last}]
set_output_delay {*}$outside -max 700 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Return port, to the top's port output registers
set_output_delay {*}$outside -max 700 [get_ports {rsp_valid rsp_data* rsp_beat rsp_last rsp_rtag*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data* rsp_beat rsp_last rsp_rtag*}]
# rsp_ready comes straight from the hub's grant register, which reached the pin within 366 ps at
# the top's placement.
set_input_delay {*}$outside -max 450 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Reset, the raw top port
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 600 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
