name,figure,value
transport_switch,bench_cut_through_cycles,7
transport_switch,bench_packet_cycles,17
transport_switch,cell_area_um2,23850.4
transport_switch,core_area_um2,52187.8
transport_switch,die_area_um2,54180.2
transport_switch,excepted_endpoints,300
transport_switch,exceptions,12
transport_switch,hold_slack_ns,-0.006522
transport_switch,max_delays_ns,5.9434
transport_switch,period_ns,0.9434
transport_switch,power_mw,95.8115
transport_switch,setup_slack_ns,-0.007656
transport_switch,synth_cells,156192
transport_switch,timed_endpoints,109080
transport_switch,wire_length_um,1.17739e+06
