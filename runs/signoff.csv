name,figure,value
tlt_channel,cell_area_um2,108187
tlt_channel,core_area_um2,152870
tlt_channel,die_area_um2,157744
tlt_channel,excepted_endpoints,0
tlt_channel,exceptions,4
tlt_channel,hold_slack_ns,0.102988
tlt_channel,period_ns,7.14
tlt_channel,power_mw,3.95262
tlt_channel,setup_slack_ns,0.05326
tlt_channel,synth_cells,5033
tlt_channel,timed_endpoints,5600
tlt_channel,wire_length_um,286793
tlt_chip,bench_cycles,128733
tlt_chip,bench_cycles_per_sample,4
tlt_chip,bench_rx_latency_cycles,5
tlt_chip,bench_steer_latency_cycles,18
tlt_chip,bench_tx_latency_cycles,5
tlt_chip,cell_area_um2,530805
tlt_chip,core_area_um2,3.98338e+06
tlt_chip,die_area_um2,7.40711e+06
tlt_chip,excepted_endpoints,288
tlt_chip,exceptions,18
tlt_chip,hold_slack_ns,0.052308
tlt_chip,max_delays_ns,7
tlt_chip,multicycles,1
tlt_chip,period_ns,7.14
tlt_chip,power_mw,64.551
tlt_chip,setup_slack_ns,0.098363
tlt_chip,synth_cells,27146
tlt_chip,timed_endpoints,18109
tlt_chip,wire_length_um,3.13224e+06
