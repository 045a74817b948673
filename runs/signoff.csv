name,figure,value
vpu_tile,bench_cycles,1648
vpu_tile,bench_vector_ops_per_cycle,1
vpu_tile,cell_area_um2,2283.91
vpu_tile,core_area_um2,3674.16
vpu_tile,die_area_um2,3819.03
vpu_tile,excepted_endpoints,0
vpu_tile,exceptions,2
vpu_tile,hold_slack_ns,0.003621
vpu_tile,period_ns,1.176
vpu_tile,power_mw,5.8528
vpu_tile,setup_slack_ns,0.008537
vpu_tile,synth_cells,16978
vpu_tile,timed_endpoints,6772
vpu_tile,wire_length_um,90556.4
vpu_tile_eco,bench_cycles,1648
vpu_tile_eco,bench_vector_ops_per_cycle,1
vpu_tile_eco,cell_area_um2,2283.91
vpu_tile_eco,core_area_um2,3674.16
vpu_tile_eco,die_area_um2,3819.03
vpu_tile_eco,excepted_endpoints,0
vpu_tile_eco,exceptions,2
vpu_tile_eco,hold_slack_ns,0.003621
vpu_tile_eco,period_ns,1.176
vpu_tile_eco,power_mw,5.66777
vpu_tile_eco,setup_slack_ns,0.005886
vpu_tile_eco,synth_cells,16978
vpu_tile_eco,timed_endpoints,6772
vpu_tile_eco,wire_length_um,90556.4
