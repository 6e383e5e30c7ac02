name,figure,value
karaj_cce,bench_ctl_rate_pct,100
karaj_cce,bench_cycles,11035
karaj_cce,bench_desc_rate_pct,100
karaj_cce,bench_full_rate_end_ns,7996
karaj_cce,bench_full_rate_start_ns,4822
karaj_cce,bench_tx_rate_pct,100
karaj_cce,cell_area_um2,18497.8
karaj_cce,core_area_um2,35869.1
karaj_cce,die_area_um2,36741.6
karaj_cce,hold_slack_ns,0.01149
karaj_cce,period_ns,1.111
karaj_cce,power_mw,97.0621
karaj_cce,setup_slack_ns,0.015373
karaj_cce,synth_cells,117691
karaj_cce,wire_length_um,1.01098e+06
