name,figure,value
iqc_engine,bench_sweep_cycles,90112
iqc_engine,bench_sweep_slots,88
iqc_engine,cell_area_um2,908976
iqc_engine,core_area_um2,3.28915e+06
iqc_engine,cycles_per_slot,1024
iqc_engine,die_area_um2,3.40311e+06
iqc_engine,excepted_endpoints,1842
iqc_engine,exceptions,12
iqc_engine,hold_slack_ns,0.029172
iqc_engine,max_delays_ns,18
iqc_engine,period_ns,8.138
iqc_engine,power_mw,73.6041
iqc_engine,setup_slack_ns,0.387097
iqc_engine,synth_cells,39077
iqc_engine,timed_endpoints,27946
iqc_engine,wire_length_um,3.97152e+06
iqc_engine_respin,bench_sweep_cycles,90112
iqc_engine_respin,bench_sweep_slots,88
iqc_engine_respin,cell_area_um2,908976
iqc_engine_respin,core_area_um2,3.28915e+06
iqc_engine_respin,cycles_per_slot,1024
iqc_engine_respin,die_area_um2,3.40311e+06
iqc_engine_respin,excepted_endpoints,1850
iqc_engine_respin,exceptions,12
iqc_engine_respin,hold_slack_ns,0.02941
iqc_engine_respin,max_delays_ns,18
iqc_engine_respin,period_ns,8.138
iqc_engine_respin,power_mw,73.6092
iqc_engine_respin,setup_slack_ns,0.233491
iqc_engine_respin,synth_cells,39283
iqc_engine_respin,timed_endpoints,27962
iqc_engine_respin,wire_length_um,3.9757e+06
