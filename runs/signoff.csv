name,figure,value
ruo_apply,cell_area_um2,4467.53
ruo_apply,core_area_um2,6456.02
ruo_apply,die_area_um2,6839.3
ruo_apply,excepted_endpoints,0
ruo_apply,exceptions,2
ruo_apply,hold_slack_ns,0.007267
ruo_apply,period_ns,1.0666
ruo_apply,power_mw,5.61172
ruo_apply,setup_slack_ns,0.01237
ruo_apply,synth_cells,20313
ruo_apply,timed_endpoints,46886
ruo_apply,wire_length_um,149342
ruo_bank,bench_bank_wait_cycles,5058
ruo_bank,cell_area_um2,2734.04
ruo_bank,core_area_um2,8294.28
ruo_bank,die_area_um2,8682.75
ruo_bank,excepted_endpoints,0
ruo_bank,exceptions,4
ruo_bank,hold_slack_ns,0.010608
ruo_bank,period_ns,1.0666
ruo_bank,power_mw,17.2599
ruo_bank,setup_slack_ns,0.014871
ruo_bank,synth_cells,14870
ruo_bank,timed_endpoints,23140
ruo_bank,wire_length_um,160114
ruo_top,bench_mbist_cycles,2844
ruo_top,bench_sweep_updates_per_cycle,2
ruo_top,bench_updates_per_cycle,2
ruo_top,cell_area_um2,1547.29
ruo_top,core_area_um2,53896.4
ruo_top,die_area_um2,54966
ruo_top,excepted_endpoints,28
ruo_top,exceptions,18
ruo_top,hold_slack_ns,0.011947
ruo_top,max_delays_ns,1.0666
ruo_top,multicycles,3
ruo_top,period_ns,1.0666
ruo_top,power_mw,80.3365
ruo_top,setup_slack_ns,0.019424
ruo_top,synth_cells,5420
ruo_top,timed_endpoints,14956
ruo_top,wire_length_um,137999
ruo_top-config_guard,bench_mbist_cycles,2860
ruo_top-config_guard,bench_sweep_updates_per_cycle,2
ruo_top-config_guard,bench_updates_per_cycle,2
ruo_top-config_guard,cell_area_um2,1547.29
ruo_top-config_guard,core_area_um2,53896.4
ruo_top-config_guard,die_area_um2,54966
ruo_top-config_guard,excepted_endpoints,28
ruo_top-config_guard,exceptions,18
ruo_top-config_guard,hold_slack_ns,0.011959
ruo_top-config_guard,max_delays_ns,1.0666
ruo_top-config_guard,multicycles,3
ruo_top-config_guard,period_ns,1.0666
ruo_top-config_guard,power_mw,80.3272
ruo_top-config_guard,setup_slack_ns,0.018647
ruo_top-config_guard,synth_cells,5441
ruo_top-config_guard,timed_endpoints,14956
ruo_top-config_guard,wire_length_um,138587
ruo_top-reset_guard,bench_mbist_cycles,2860
ruo_top-reset_guard,bench_sweep_updates_per_cycle,2
ruo_top-reset_guard,bench_updates_per_cycle,2
ruo_top-reset_guard,cell_area_um2,1547.29
ruo_top-reset_guard,core_area_um2,53896.4
ruo_top-reset_guard,die_area_um2,54966
ruo_top-reset_guard,excepted_endpoints,28
ruo_top-reset_guard,exceptions,18
ruo_top-reset_guard,hold_slack_ns,0.011959
ruo_top-reset_guard,max_delays_ns,1.0666
ruo_top-reset_guard,multicycles,3
ruo_top-reset_guard,period_ns,1.0666
ruo_top-reset_guard,power_mw,80.3274
ruo_top-reset_guard,setup_slack_ns,0.018641
ruo_top-reset_guard,synth_cells,5451
ruo_top-reset_guard,timed_endpoints,14956
ruo_top-reset_guard,wire_length_um,138660
