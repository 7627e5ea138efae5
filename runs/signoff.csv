name,figure,value
akita_cca,bench_estimator_cycles_per_coil,24
akita_cca,bench_sweep_latency_cycles,142
akita_cca,cell_area_um2,1.39442e+06
akita_cca,core_area_um2,2.87505e+06
akita_cca,die_area_um2,2.98073e+06
akita_cca,excepted_endpoints,7762
akita_cca,exceptions,16
akita_cca,hold_slack_ns,0.093893
akita_cca,max_delays_ns,7.5
akita_cca,period_ns,7.5
akita_cca,power_mw,85.9847
akita_cca,setup_slack_ns,0.293673
akita_cca,synth_cells,139078
akita_cca,timed_endpoints,48537
akita_cca,wire_length_um,5.45771e+06
