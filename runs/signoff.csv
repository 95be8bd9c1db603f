name,figure,value
slc,bench_one_bank_interval_cycles,4.1
slc,bench_passthrough_cycles,2
slc,bench_read_hit_cycles,10
slc,bench_write_interval_cycles,2
slc,cell_area_um2,13171.2
slc,core_area_um2,131310
slc,die_area_um2,134505
slc,excepted_endpoints,0
slc,exceptions,2
slc,hold_slack_ns,-0.020838
slc,period_ns,1
slc,power_mw,324.346
slc,setup_slack_ns,-0.241147
slc,synth_cells,58869
slc,timed_endpoints,68410
slc,wire_length_um,1.75053e+06
slc_bank,bench_one_bank_interval_cycles,4.1
slc_bank,bench_passthrough_cycles,2
slc_bank,bench_read_hit_cycles,10
slc_bank,bench_write_interval_cycles,2
slc_bank,cell_area_um2,2948.13
slc_bank,core_area_um2,18863.8
slc_bank,die_area_um2,19179.1
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.008838
slc_bank,period_ns,1
slc_bank,power_mw,53.8738
slc_bank,setup_slack_ns,0.014814
slc_bank,synth_cells,12836
slc_bank,timed_endpoints,17320
slc_bank,wire_length_um,182595
slc_tag,bench_one_bank_interval_cycles,4.1
slc_tag,bench_passthrough_cycles,2
slc_tag,bench_read_hit_cycles,10
slc_tag,bench_write_interval_cycles,2
slc_tag,cell_area_um2,4877.02
slc_tag,core_area_um2,13492.4
slc_tag,die_area_um2,13749.6
slc_tag,excepted_endpoints,0
slc_tag,exceptions,2
slc_tag,hold_slack_ns,0.00821
slc_tag,period_ns,1
slc_tag,power_mw,27.6269
slc_tag,setup_slack_ns,0.011094
slc_tag,synth_cells,24205
slc_tag,timed_endpoints,26196
slc_tag,wire_length_um,204021
