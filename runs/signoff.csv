name,figure,value
sundog_pcc,bench_frame_cycles,26384
sundog_pcc,cell_area_um2,10714.2
sundog_pcc,core_area_um2,59161.1
sundog_pcc,die_area_um2,60280.3
sundog_pcc,excepted_endpoints,4596
sundog_pcc,exceptions,21
sundog_pcc,hold_slack_ns,0.007939
sundog_pcc,max_delays_ns,1.25
sundog_pcc,period_ns,1.25
sundog_pcc,power_mw,48.9521
sundog_pcc,setup_slack_ns,0.049734
sundog_pcc,synth_cells,66493
sundog_pcc,timed_endpoints,56825
sundog_pcc,wire_length_um,396642
