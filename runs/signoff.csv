name,figure,value
iqc_engine,bench_sweep_cycles,90112
iqc_engine,bench_sweep_slots,88
iqc_engine,cell_area_um2,1.00029e+06
iqc_engine,core_area_um2,3.28808e+06
iqc_engine,cycles_per_slot,1024
iqc_engine,die_area_um2,3.40203e+06
iqc_engine,excepted_endpoints,1916
iqc_engine,exceptions,12
iqc_engine,hold_slack_ns,0.098259
iqc_engine,max_delays_ns,18
iqc_engine,period_ns,8.138
iqc_engine,power_mw,86.4043
iqc_engine,setup_slack_ns,0.34369
iqc_engine,synth_cells,39027
iqc_engine,timed_endpoints,28022
iqc_engine,wire_length_um,4.24589e+06
iqc_engine_respin,bench_sweep_cycles,90112
iqc_engine_respin,bench_sweep_slots,88
iqc_engine_respin,cell_area_um2,1.00029e+06
iqc_engine_respin,core_area_um2,3.28808e+06
iqc_engine_respin,cycles_per_slot,1024
iqc_engine_respin,die_area_um2,3.40203e+06
iqc_engine_respin,excepted_endpoints,1924
iqc_engine_respin,exceptions,12
iqc_engine_respin,hold_slack_ns,0.098292
iqc_engine_respin,max_delays_ns,18
iqc_engine_respin,period_ns,8.138
iqc_engine_respin,power_mw,86.4077
iqc_engine_respin,setup_slack_ns,0.344301
iqc_engine_respin,synth_cells,39198
iqc_engine_respin,timed_endpoints,28038
iqc_engine_respin,wire_length_um,4.24894e+06
