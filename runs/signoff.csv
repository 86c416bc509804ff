name,figure,value
ivtc,bench_cycles_per_block,328
ivtc,cell_area_um2,1.26932e+06
ivtc,core_area_um2,6.25589e+06
ivtc,die_area_um2,6.36609e+06
ivtc,excepted_endpoints,506
ivtc,exceptions,16
ivtc,hold_slack_ns,0.035244
ivtc,max_delays_ns,9
ivtc,period_ns,9.259
ivtc,power_mw,105.276
ivtc,setup_slack_ns,-0.23236
ivtc,synth_cells,110237
ivtc,timed_endpoints,38414
ivtc,wire_length_um,4.58913e+06
