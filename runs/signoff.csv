name,figure,value
brm_slice,bench_latency_cycles,13
brm_slice,bench_shot_cycles,514
brm_slice,cell_area_um2,8211.16
brm_slice,core_area_um2,28742.4
brm_slice,die_area_um2,30851.3
brm_slice,die_aspect,2
brm_slice,excepted_endpoints,996
brm_slice,exceptions,25
brm_slice,hold_slack_ns,0.00147
brm_slice,max_delays_ns,0.89
brm_slice,multicycles,-1
brm_slice,period_ns,0.892857
brm_slice,power_mw,48.5866
brm_slice,setup_slack_ns,0.004224
brm_slice,synth_cells,53776
brm_slice,timed_endpoints,39495
brm_slice,wire_length_um,390818
brm_slice_1232,bench_latency_cycles,13
brm_slice_1232,bench_shot_cycles,514
brm_slice_1232,cell_area_um2,8405.33
brm_slice_1232,core_area_um2,28742.4
brm_slice_1232,die_area_um2,30851.3
brm_slice_1232,die_aspect,2
brm_slice_1232,excepted_endpoints,996
brm_slice_1232,exceptions,25
brm_slice_1232,hold_slack_ns,0.002881
brm_slice_1232,max_delays_ns,0.81
brm_slice_1232,multicycles,-1
brm_slice_1232,period_ns,0.811688
brm_slice_1232,power_mw,53.7829
brm_slice_1232,setup_slack_ns,0.003849
brm_slice_1232,synth_cells,54063
brm_slice_1232,timed_endpoints,39543
brm_slice_1232,wire_length_um,397904
brm_slice_1232_csr,bench_latency_cycles,13
brm_slice_1232_csr,bench_shot_cycles,514
brm_slice_1232_csr,cell_area_um2,8383.02
brm_slice_1232_csr,core_area_um2,28742.4
brm_slice_1232_csr,die_area_um2,30851.3
brm_slice_1232_csr,die_aspect,2
brm_slice_1232_csr,excepted_endpoints,996
brm_slice_1232_csr,exceptions,25
brm_slice_1232_csr,hold_slack_ns,0.002407
brm_slice_1232_csr,max_delays_ns,0.81
brm_slice_1232_csr,multicycles,-1
brm_slice_1232_csr,period_ns,0.811688
brm_slice_1232_csr,power_mw,53.7964
brm_slice_1232_csr,setup_slack_ns,0.003849
brm_slice_1232_csr,synth_cells,53425
brm_slice_1232_csr,timed_endpoints,39575
brm_slice_1232_csr,wire_length_um,398755
brm_slice_csr,bench_latency_cycles,13
brm_slice_csr,bench_shot_cycles,514
brm_slice_csr,cell_area_um2,8273.41
brm_slice_csr,core_area_um2,28742.4
brm_slice_csr,die_area_um2,30851.3
brm_slice_csr,die_aspect,2
brm_slice_csr,excepted_endpoints,996
brm_slice_csr,exceptions,25
brm_slice_csr,hold_slack_ns,0.003116
brm_slice_csr,max_delays_ns,0.89
brm_slice_csr,multicycles,-1
brm_slice_csr,period_ns,0.892857
brm_slice_csr,power_mw,48.6596
brm_slice_csr,setup_slack_ns,0.00475
brm_slice_csr,synth_cells,53425
brm_slice_csr,timed_endpoints,39575
brm_slice_csr,wire_length_um,399018
brm_slice_rounding,bench_latency_cycles,13
brm_slice_rounding,bench_shot_cycles,514
brm_slice_rounding,cell_area_um2,8292.3
brm_slice_rounding,core_area_um2,28742.4
brm_slice_rounding,die_area_um2,30851.3
brm_slice_rounding,die_aspect,2
brm_slice_rounding,excepted_endpoints,996
brm_slice_rounding,exceptions,25
brm_slice_rounding,hold_slack_ns,0.003431
brm_slice_rounding,max_delays_ns,0.89
brm_slice_rounding,multicycles,-1
brm_slice_rounding,period_ns,0.892857
brm_slice_rounding,power_mw,48.6496
brm_slice_rounding,setup_slack_ns,0.00475
brm_slice_rounding,synth_cells,54063
brm_slice_rounding,timed_endpoints,39543
brm_slice_rounding,wire_length_um,398243
