name,figure,value
ivtc,bench_cycles_per_block,328
ivtc,cell_area_um2,1.24393e+06
ivtc,core_area_um2,6.25589e+06
ivtc,die_area_um2,6.36609e+06
ivtc,excepted_endpoints,506
ivtc,exceptions,16
ivtc,hold_slack_ns,0.047872
ivtc,max_delays_ns,9
ivtc,period_ns,9.259
ivtc,power_mw,105.407
ivtc,setup_slack_ns,-1.76792
ivtc,synth_cells,110237
ivtc,timed_endpoints,38210
ivtc,wire_length_um,4.14366e+06
