name,figure,value
karaj_cce,bench_ctl_rate_pct,100
karaj_cce,bench_cycles,11074
karaj_cce,bench_desc_rate_pct,100
karaj_cce,bench_full_rate_end_ns,7996
karaj_cce,bench_full_rate_start_ns,4822
karaj_cce,bench_tx_rate_pct,100
karaj_cce,cell_area_um2,17582
karaj_cce,core_area_um2,35869.1
karaj_cce,die_area_um2,36741.6
karaj_cce,hold_slack_ns,0.010887
karaj_cce,period_ns,1.111
karaj_cce,power_mw,95.7982
karaj_cce,setup_slack_ns,0.017008
karaj_cce,synth_cells,108713
karaj_cce,wire_length_um,978120
