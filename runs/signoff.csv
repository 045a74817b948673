name,figure,value
vpu_tile,bench_cycles,1648
vpu_tile,bench_vector_ops_per_cycle,1
vpu_tile,cell_area_um2,2030.4
vpu_tile,core_area_um2,3271.75
vpu_tile,die_area_um2,3408.57
vpu_tile,excepted_endpoints,0
vpu_tile,exceptions,2
vpu_tile,hold_slack_ns,0.008319
vpu_tile,period_ns,1.176
vpu_tile,power_mw,5.72683
vpu_tile,setup_slack_ns,0.001409
vpu_tile,synth_cells,15509
vpu_tile,timed_endpoints,5742
vpu_tile,wire_length_um,70433.5
vpu_tile_eco,bench_cycles,1648
vpu_tile_eco,bench_vector_ops_per_cycle,1
vpu_tile_eco,cell_area_um2,2030.4
vpu_tile_eco,core_area_um2,3271.75
vpu_tile_eco,die_area_um2,3408.57
vpu_tile_eco,excepted_endpoints,0
vpu_tile_eco,exceptions,2
vpu_tile_eco,hold_slack_ns,0.008319
vpu_tile_eco,period_ns,1.176
vpu_tile_eco,power_mw,5.57125
vpu_tile_eco,setup_slack_ns,0.001651
vpu_tile_eco,synth_cells,15509
vpu_tile_eco,timed_endpoints,5742
vpu_tile_eco,wire_length_um,70433.5
vpu_top,bench_cycles,1648
vpu_top,bench_vector_ops_per_cycle,1
vpu_top,cell_area_um2,2135.04
vpu_top,core_area_um2,67245.6
vpu_top,die_area_um2,67796.7
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.012025
vpu_top,period_ns,1.176
vpu_top,power_mw,105.982
vpu_top,setup_slack_ns,0.001525
vpu_top,synth_cells,7915
vpu_top,timed_endpoints,10452
vpu_top,wire_length_um,550345
vpu_top_eco,bench_cycles,1648
vpu_top_eco,bench_vector_ops_per_cycle,1
vpu_top_eco,cell_area_um2,2135.04
vpu_top_eco,core_area_um2,67245.6
vpu_top_eco,die_area_um2,67796.7
vpu_top_eco,excepted_endpoints,0
vpu_top_eco,exceptions,2
vpu_top_eco,hold_slack_ns,0.012025
vpu_top_eco,period_ns,1.176
vpu_top_eco,power_mw,105.702
vpu_top_eco,setup_slack_ns,0.000767
vpu_top_eco,synth_cells,7915
vpu_top_eco,timed_endpoints,10452
vpu_top_eco,wire_length_um,550345
