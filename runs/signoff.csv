name,figure,value
slc_bank,bench_one_bank_interval_cycles,4.1
slc_bank,bench_passthrough_cycles,2
slc_bank,bench_read_hit_cycles,10
slc_bank,bench_write_interval_cycles,2
slc_bank,cell_area_um2,2779.43
slc_bank,core_area_um2,17991.8
slc_bank,die_area_um2,18299.4
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.003903
slc_bank,period_ns,1
slc_bank,power_mw,52.607
slc_bank,setup_slack_ns,-0.029853
slc_bank,synth_cells,12513
slc_bank,timed_endpoints,17194
slc_bank,wire_length_um,173389
slc_tag,bench_one_bank_interval_cycles,4.1
slc_tag,bench_passthrough_cycles,2
slc_tag,bench_read_hit_cycles,10
slc_tag,bench_write_interval_cycles,2
slc_tag,cell_area_um2,4867.9
slc_tag,core_area_um2,13492.4
slc_tag,die_area_um2,13749.6
slc_tag,excepted_endpoints,0
slc_tag,exceptions,2
slc_tag,hold_slack_ns,0.007393
slc_tag,period_ns,1
slc_tag,power_mw,27.6116
slc_tag,setup_slack_ns,0.001098
slc_tag,synth_cells,24205
slc_tag,timed_endpoints,26196
slc_tag,wire_length_um,204204
