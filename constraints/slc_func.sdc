# slc, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en low so that every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# slc_tag drives tc_entry[4] from a tie-low cell (its final netlist): its sixteen tracker entries are
# numbered 0 to 15 in the five-bit entry field, so its timing view has no arc to that pin.
set_case_analysis 0 [get_pins u_tag/tc_entry[4]]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take twice the margin. The partitions'
# fakeram_256x128 matter only in flat timing, where their netlists are read in.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# I/O port, west neighbour
set_input_delay {*}$outside -max 400 [get_ports -filter "direction == input" {io_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {io_*}]
set_output_delay {*}$outside -max 400 [get_ports -filter "direction == output" {io_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {io_*}]

# CPU and snoop ports, cluster across the die
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" {cpu_* snp_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {cpu_* snp_*}]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" {cpu_* snp_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {cpu_* snp_*}]

# Memory port, south neighbour
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" {mem_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {mem_*}]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" {mem_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {mem_*}]

# Fabric links, through the two stages
set_input_delay {*}$outside -max 500 [get_ports {fab_s_in* fab_n_in*}]
set_input_delay {*}$outside -min 0 [get_ports {fab_s_in* fab_n_in*}]
set_output_delay {*}$outside -max 500 [get_ports {fab_s_out* fab_n_out*}]
set_output_delay {*}$outside -min 0 [get_ports {fab_s_out* fab_n_out*}]

# Reset, timed as data
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, 40% of the period
set_input_delay {*}$outside -max 400 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
