name,figure,value
hmac_slice,bench_packet_interval_cycles,12.37
hmac_slice,cell_area_um2,12435.2
hmac_slice,core_area_um2,34240.8
hmac_slice,die_area_um2,34432.1
hmac_slice,excepted_endpoints,0
hmac_slice,exceptions,3
hmac_slice,hold_slack_ns,-0.00057
hmac_slice,period_ns,0.84
hmac_slice,power_mw,22.8667
hmac_slice,setup_slack_ns,-0.09414
hmac_slice,synth_cells,64016
hmac_slice,timed_endpoints,63233
hmac_slice,wire_length_um,835007
