name,figure,value
ptr_bank,bench_orders_per_cycle,2
ptr_bank,bench_same_slot_legs_per_cycle,1
ptr_bank,bench_uncontended_latency_cycles,10
ptr_bank,cell_area_um2,5513.72
ptr_bank,core_area_um2,16829.8
ptr_bank,die_area_um2,16930.5
ptr_bank,excepted_endpoints,0
ptr_bank,exceptions,2
ptr_bank,hold_slack_ns,0.00448
ptr_bank,period_ns,1.1494
ptr_bank,power_mw,69.2608
ptr_bank,setup_slack_ns,0.0092
ptr_bank,synth_cells,36465
ptr_bank,timed_endpoints,20040
ptr_bank,wire_length_um,355839
ptr_bank_eco,bench_orders_per_cycle,2
ptr_bank_eco,bench_same_slot_legs_per_cycle,1
ptr_bank_eco,bench_uncontended_latency_cycles,10
ptr_bank_eco,cell_area_um2,5354.55
ptr_bank_eco,core_area_um2,16829.8
ptr_bank_eco,die_area_um2,16930.5
ptr_bank_eco,excepted_endpoints,0
ptr_bank_eco,exceptions,2
ptr_bank_eco,hold_slack_ns,0.009649
ptr_bank_eco,period_ns,1.1111
ptr_bank_eco,power_mw,70.7346
ptr_bank_eco,setup_slack_ns,0.000507
ptr_bank_eco,synth_cells,36198
ptr_bank_eco,timed_endpoints,20040
ptr_bank_eco,wire_length_um,340768
ptr_top,bench_orders_per_cycle,2
ptr_top,bench_same_slot_legs_per_cycle,1
ptr_top,bench_uncontended_latency_cycles,10
ptr_top,cell_area_um2,6121.02
ptr_top,core_area_um2,177502
ptr_top,die_area_um2,178060
ptr_top,excepted_endpoints,8
ptr_top,exceptions,6
ptr_top,hold_slack_ns,0.005176
ptr_top,max_delays_ns,1
ptr_top,period_ns,1.1494
ptr_top,power_mw,216.33
ptr_top,setup_slack_ns,0.013525
ptr_top,synth_cells,35860
ptr_top,timed_endpoints,27392
ptr_top,wire_length_um,554780
ptr_top_eco,bench_orders_per_cycle,2
ptr_top_eco,bench_same_slot_legs_per_cycle,1
ptr_top_eco,bench_uncontended_latency_cycles,10
ptr_top_eco,cell_area_um2,5985.78
ptr_top_eco,core_area_um2,177502
ptr_top_eco,die_area_um2,178060
ptr_top_eco,excepted_endpoints,8
ptr_top_eco,exceptions,6
ptr_top_eco,hold_slack_ns,0.000327
ptr_top_eco,max_delays_ns,1
ptr_top_eco,period_ns,1.1111
ptr_top_eco,power_mw,217.117
ptr_top_eco,setup_slack_ns,0.013362
ptr_top_eco,synth_cells,35860
ptr_top_eco,timed_endpoints,27392
ptr_top_eco,wire_length_um,558170
