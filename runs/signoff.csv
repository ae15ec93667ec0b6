name,figure,value
dsb,bench_cpl_latency_cycles,9
dsb,bench_rd_gbytes_per_s,68
dsb,bench_wr_4k_gbytes_per_s,26.88
dsb,bench_wr_gbytes_per_s,68
dsb,cell_area_um2,30250
dsb,core_area_um2,86201.6
dsb,die_area_um2,88767.7
dsb,die_aspect,1.19841
dsb,excepted_endpoints,468
dsb,exceptions,14
dsb,hold_slack_ns,0.003047
dsb,max_delays_ns,7.82353
dsb,period_ns,0.941176
dsb,power_mw,113.778
dsb,setup_slack_ns,0.018208
dsb,synth_cells,119214
dsb,timed_endpoints,217964
dsb,wire_length_um,2.54768e+06
