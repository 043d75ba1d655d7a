name,figure,value
fosston_vcs,bench_bank_utilization_pct,37.2
fosston_vcs,bench_credit_mps,622.4
fosston_vcs,bench_cycles,11297
fosston_vcs,bench_paced_credit_mps,390.4
fosston_vcs,bench_status_mps,625
fosston_vcs,cell_area_um2,6675.6
fosston_vcs,core_area_um2,30051.1
fosston_vcs,die_area_um2,30851.3
fosston_vcs,excepted_endpoints,388
fosston_vcs,exceptions,16
fosston_vcs,hold_slack_ns,0.002615
fosston_vcs,max_delays_ns,2.711
fosston_vcs,period_ns,1.111
fosston_vcs,power_mw,78.9838
fosston_vcs,setup_slack_ns,0.013736
fosston_vcs,synth_cells,42558
fosston_vcs,timed_endpoints,33631
fosston_vcs,wire_length_um,242784
