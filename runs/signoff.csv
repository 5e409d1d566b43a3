name,figure,value
ncs,bench_beats_per_cycle,1
ncs,bench_cycles,4317
ncs,bench_dense_beats_per_cycle,1
ncs,bench_idle_end_ns,2121
ncs,bench_idle_start_ns,121
ncs,bench_short_blocks_beats_per_cycle,0.771
ncs,cell_area_um2,36919.3
ncs,core_area_um2,98018.4
ncs,die_area_um2,100780
ncs,excepted_endpoints,0
ncs,exceptions,2
ncs,hold_slack_ns,0.002421
ncs,period_ns,1
ncs,power_mw,217.227
ncs,setup_slack_ns,0.00986
ncs,synth_cells,259000
ncs,timed_endpoints,174330
ncs,wire_length_um,2.02098e+06
