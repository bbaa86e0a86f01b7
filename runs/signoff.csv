name,figure,value
fbc_enc,bench_lanes,2
fbc_enc,bench_order_latency_cycles,10
fbc_enc,bench_superblock_cycles,128
fbc_enc,cell_area_um2,5396.5
fbc_enc,core_area_um2,13487.3
fbc_enc,die_area_um2,14004.3
fbc_enc,excepted_endpoints,16328
fbc_enc,exceptions,4
fbc_enc,hold_slack_ns,0.003012
fbc_enc,multicycles,7
fbc_enc,period_ns,0.889
fbc_enc,power_mw,54.8402
fbc_enc,setup_slack_ns,0.028338
fbc_enc,synth_cells,30246
fbc_enc,timed_endpoints,38576
fbc_enc,wire_length_um,315078
thyme_fbc,bench_lanes,2
thyme_fbc,bench_order_latency_cycles,10
thyme_fbc,bench_superblock_cycles,128
thyme_fbc,cell_area_um2,9903.33
thyme_fbc,core_area_um2,72988.9
thyme_fbc,die_area_um2,72988.9
thyme_fbc,excepted_endpoints,25851
thyme_fbc,exceptions,15
thyme_fbc,hold_slack_ns,0.004005
thyme_fbc,max_delays_ns,4.445
thyme_fbc,period_ns,0.889
thyme_fbc,power_mw,232.643
thyme_fbc,setup_slack_ns,0.005322
thyme_fbc,superblock_rate_ratio,1
thyme_fbc,synth_cells,41563
thyme_fbc,timed_endpoints,77991
thyme_fbc,wire_length_um,607902
thyme_fbc_release_1_2,bench_lanes,2
thyme_fbc_release_1_2,bench_order_latency_cycles,10
thyme_fbc_release_1_2,bench_superblock_cycles,128
thyme_fbc_release_1_2,cell_area_um2,9903.33
thyme_fbc_release_1_2,core_area_um2,72988.9
thyme_fbc_release_1_2,die_area_um2,72988.9
thyme_fbc_release_1_2,excepted_endpoints,25851
thyme_fbc_release_1_2,exceptions,15
thyme_fbc_release_1_2,hold_slack_ns,0.004005
thyme_fbc_release_1_2,max_delays_ns,4.445
thyme_fbc_release_1_2,period_ns,0.889
thyme_fbc_release_1_2,power_mw,232.644
thyme_fbc_release_1_2,setup_slack_ns,0.005322
thyme_fbc_release_1_2,superblock_rate_ratio,1
thyme_fbc_release_1_2,synth_cells,41451
thyme_fbc_release_1_2,timed_endpoints,77991
thyme_fbc_release_1_2,wire_length_um,608561
