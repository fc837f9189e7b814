name,figure,value
transport_switch,bench_cut_through_cycles,7
transport_switch,bench_packet_cycles,17
transport_switch,cell_area_um2,24249.7
transport_switch,core_area_um2,52187.8
transport_switch,die_area_um2,54180.2
transport_switch,excepted_endpoints,300
transport_switch,exceptions,12
transport_switch,hold_slack_ns,0.008901
transport_switch,max_delays_ns,5.9434
transport_switch,period_ns,0.9434
transport_switch,power_mw,99.1513
transport_switch,setup_slack_ns,0.004597
transport_switch,synth_cells,155737
transport_switch,timed_endpoints,110250
transport_switch,wire_length_um,1.19684e+06
