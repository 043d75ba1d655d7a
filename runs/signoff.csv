name,figure,value
fosston_vcs,bench_bank_utilization_pct,37.3
fosston_vcs,bench_credit_mps,623.1
fosston_vcs,bench_cycles,11293
fosston_vcs,bench_paced_credit_mps,390.4
fosston_vcs,bench_status_mps,625
fosston_vcs,bench_stopped_bank_utilization_pct,37
fosston_vcs,bench_stopped_credit_mps,623.6
fosston_vcs,bench_stopped_cycles,11779
fosston_vcs,bench_stopped_status_mps,625
fosston_vcs,cell_area_um2,7297.71
fosston_vcs,core_area_um2,30051.1
fosston_vcs,die_area_um2,30851.3
fosston_vcs,excepted_endpoints,388
fosston_vcs,exceptions,16
fosston_vcs,hold_slack_ns,0.00167
fosston_vcs,max_delays_ns,2.711
fosston_vcs,period_ns,1.111
fosston_vcs,power_mw,80.1703
fosston_vcs,setup_slack_ns,0.016514
fosston_vcs,synth_cells,47076
fosston_vcs,timed_endpoints,35455
fosston_vcs,wire_length_um,271134
fosston_vcs_port_stop,bench_bank_utilization_pct,37.2
fosston_vcs_port_stop,bench_credit_mps,622.4
fosston_vcs_port_stop,bench_cycles,11297
fosston_vcs_port_stop,bench_paced_credit_mps,390.4
fosston_vcs_port_stop,bench_status_mps,625
fosston_vcs_port_stop,bench_stopped_bank_utilization_pct,37
fosston_vcs_port_stop,bench_stopped_credit_mps,623.2
fosston_vcs_port_stop,bench_stopped_cycles,11777
fosston_vcs_port_stop,bench_stopped_status_mps,625
fosston_vcs_port_stop,cell_area_um2,6688.3
fosston_vcs_port_stop,core_area_um2,30051.1
fosston_vcs_port_stop,die_area_um2,30851.3
fosston_vcs_port_stop,excepted_endpoints,388
fosston_vcs_port_stop,exceptions,16
fosston_vcs_port_stop,hold_slack_ns,0.002615
fosston_vcs_port_stop,max_delays_ns,2.711
fosston_vcs_port_stop,period_ns,1.111
fosston_vcs_port_stop,power_mw,79.009
fosston_vcs_port_stop,setup_slack_ns,0.003353
fosston_vcs_port_stop,synth_cells,42866
fosston_vcs_port_stop,timed_endpoints,33695
fosston_vcs_port_stop,wire_length_um,244536
