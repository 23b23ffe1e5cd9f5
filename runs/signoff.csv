name,figure,value
djt_tile,bench_crossing_interval_cycles,28
djt_tile,bench_latency_cycles,47
djt_tile,cell_area_um2,6017.6
djt_tile,core_area_um2,10265.9
djt_tile,die_area_um2,10734.9
djt_tile,excepted_endpoints,4
djt_tile,exceptions,2
djt_tile,hold_slack_ns,0.002576
djt_tile,period_ns,0.893
djt_tile,power_mw,18.4821
djt_tile,setup_slack_ns,0.004771
djt_tile,synth_cells,45144
djt_tile,timed_endpoints,19578
djt_tile,wire_length_um,219785
murex_djt,bench_crossing_interval_cycles,28
murex_djt,bench_latency_cycles,47
murex_djt,cell_area_um2,2712.94
murex_djt,core_area_um2,178494
murex_djt,die_area_um2,180633
murex_djt,excepted_endpoints,13752
murex_djt,exceptions,18
murex_djt,hold_slack_ns,0.004414
murex_djt,max_delays_ns,10.893
murex_djt,period_ns,0.893
murex_djt,power_mw,228.285
murex_djt,setup_slack_ns,0.016509
murex_djt,synth_cells,12673
murex_djt,timed_endpoints,34586
murex_djt,wire_length_um,292256
murex_djt_fake_flag,bench_crossing_interval_cycles,28
murex_djt_fake_flag,bench_latency_cycles,47
murex_djt_fake_flag,cell_area_um2,2734.25
murex_djt_fake_flag,core_area_um2,178494
murex_djt_fake_flag,die_area_um2,180633
murex_djt_fake_flag,excepted_endpoints,1138
murex_djt_fake_flag,exceptions,15
murex_djt_fake_flag,hold_slack_ns,0.002591
murex_djt_fake_flag,max_delays_ns,10.893
murex_djt_fake_flag,period_ns,0.893
murex_djt_fake_flag,power_mw,229.333
murex_djt_fake_flag,setup_slack_ns,0.032958
murex_djt_fake_flag,synth_cells,12724
murex_djt_fake_flag,timed_endpoints,30670
murex_djt_fake_flag,wire_length_um,292421
