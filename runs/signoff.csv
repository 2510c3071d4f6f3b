name,figure,value
hmac_slice,bench_packet_interval_cycles,12.37
hmac_slice,cell_area_um2,12336.4
hmac_slice,core_area_um2,34623.4
hmac_slice,die_area_um2,34814.7
hmac_slice,excepted_endpoints,0
hmac_slice,exceptions,2
hmac_slice,hold_slack_ns,0.011174
hmac_slice,period_ns,0.84
hmac_slice,power_mw,22.9714
hmac_slice,setup_slack_ns,0.00886
hmac_slice,synth_cells,66336
hmac_slice,timed_endpoints,78817
hmac_slice,wire_length_um,861179
piccolo_hmac,bench_packet_interval_cycles,12.37
piccolo_hmac,cell_area_um2,9950.98
piccolo_hmac,core_area_um2,331962
piccolo_hmac,die_area_um2,334537
piccolo_hmac,excepted_endpoints,21
piccolo_hmac,exceptions,9
piccolo_hmac,hold_slack_ns,-0.005529
piccolo_hmac,max_delays_ns,0.84
piccolo_hmac,period_ns,0.84
piccolo_hmac,power_mw,198.845
piccolo_hmac,setup_slack_ns,-0.390031
piccolo_hmac,synth_cells,39682
piccolo_hmac,timed_endpoints,53610
piccolo_hmac,wire_length_um,2.0997e+06
