name,figure,value
hrx_chip,bench_loop_latency_cycles,410
hrx_chip,bench_lost_samples,0
hrx_chip,bench_record_cycles,1080
hrx_chip,cell_area_um2,1.45754e+06
hrx_chip,core_area_um2,3.14853e+06
hrx_chip,die_area_um2,6.28505e+06
hrx_chip,excepted_endpoints,15512
hrx_chip,exceptions,30
hrx_chip,hold_slack_ns,0.043857
hrx_chip,max_delays_ns,56.9
hrx_chip,multicycles,9
hrx_chip,period_ns,7.4074
hrx_chip,power_mw,131.84
hrx_chip,setup_slack_ns,0.172154
hrx_chip,synth_cells,68383
hrx_chip,timed_endpoints,85274
hrx_chip,wire_length_um,4.88417e+06
