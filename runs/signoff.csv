name,figure,value
curacao_dfc,bench_blob_interval_cycles,48
curacao_dfc,bench_blobs_dropped,0
curacao_dfc,bench_latency_cycles,94
curacao_dfc,cell_area_um2,453334
curacao_dfc,core_area_um2,6.60723e+06
curacao_dfc,die_area_um2,6.72557e+06
curacao_dfc,excepted_endpoints,346
curacao_dfc,exceptions,14
curacao_dfc,hold_slack_ns,0.060512
curacao_dfc,max_delays_ns,52.5
curacao_dfc,period_ns,12.5
curacao_dfc,power_mw,133.542
curacao_dfc,setup_slack_ns,0.11293
curacao_dfc,synth_cells,39231
curacao_dfc,timed_endpoints,21218
curacao_dfc,wire_length_um,2.8878e+06
curacao_dfc_ihp,bench_blob_interval_cycles,48
curacao_dfc_ihp,bench_blobs_dropped,0
curacao_dfc_ihp,bench_latency_cycles,94
curacao_dfc_ihp,cell_area_um2,509846
curacao_dfc_ihp,core_area_um2,0
curacao_dfc_ihp,die_area_um2,0
curacao_dfc_ihp,synth_cells,32602
curacao_dfc_ihp,wire_length_um,0
curacao_dfc-eco1,bench_blob_interval_cycles,48
curacao_dfc-eco1,bench_blobs_dropped,0
curacao_dfc-eco1,bench_latency_cycles,95
curacao_dfc-eco1,cell_area_um2,465421
curacao_dfc-eco1,core_area_um2,6.60723e+06
curacao_dfc-eco1,die_area_um2,6.72557e+06
curacao_dfc-eco1,excepted_endpoints,346
curacao_dfc-eco1,exceptions,14
curacao_dfc-eco1,hold_slack_ns,0.043107
curacao_dfc-eco1,max_delays_ns,52.5
curacao_dfc-eco1,period_ns,12.5
curacao_dfc-eco1,power_mw,133.633
curacao_dfc-eco1,setup_slack_ns,0.103844
curacao_dfc-eco1,synth_cells,39463
curacao_dfc-eco1,timed_endpoints,21308
curacao_dfc-eco1,wire_length_um,3.02703e+06
