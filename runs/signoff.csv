name,figure,value
aperture_channel,bench_cycles,4000
aperture_channel,bench_latency_cycles,10
aperture_channel,bench_slots_per_cycle,16
aperture_channel,cell_area_um2,777844
aperture_channel,core_area_um2,1.50954e+06
aperture_channel,die_area_um2,1.58407e+06
aperture_channel,excepted_endpoints,0
aperture_channel,exceptions,6
aperture_channel,hold_slack_ns,0.061944
aperture_channel,period_ns,7.2727
aperture_channel,power_mw,47.5615
aperture_channel,setup_slack_ns,0.360074
aperture_channel,synth_cells,43869
aperture_channel,timed_endpoints,35124
aperture_channel,wire_length_um,2.17325e+06
lamoille_bc,bench_cycles,4000
lamoille_bc,bench_latency_cycles,10
lamoille_bc,bench_slots_per_cycle,16
lamoille_bc,cell_area_um2,871799
lamoille_bc,core_area_um2,7.81806e+06
lamoille_bc,die_area_um2,7.93977e+06
lamoille_bc,excepted_endpoints,2496
lamoille_bc,exceptions,10
lamoille_bc,hold_slack_ns,0.050032
lamoille_bc,max_delays_ns,7.2727
lamoille_bc,period_ns,7.2727
lamoille_bc,power_mw,255.132
lamoille_bc,setup_slack_ns,0.104757
lamoille_bc,synth_cells,41779
lamoille_bc,timed_endpoints,46822
lamoille_bc,wire_length_um,3.35773e+06
lamoille_bc_1_1,bench_cycles,4000
lamoille_bc_1_1,bench_latency_cycles,10
lamoille_bc_1_1,bench_slots_per_cycle,16
lamoille_bc_1_1,cell_area_um2,850598
lamoille_bc_1_1,core_area_um2,7.9383e+06
lamoille_bc_1_1,die_area_um2,8.06121e+06
lamoille_bc_1_1,excepted_endpoints,2466
lamoille_bc_1_1,exceptions,10
lamoille_bc_1_1,hold_slack_ns,0.045287
lamoille_bc_1_1,max_delays_ns,7.2727
lamoille_bc_1_1,period_ns,7.2727
lamoille_bc_1_1,power_mw,307.7
lamoille_bc_1_1,setup_slack_ns,0.030032
lamoille_bc_1_1,synth_cells,42045
lamoille_bc_1_1,timed_endpoints,46709
lamoille_bc_1_1,wire_length_um,3.6619e+06
