name,figure,value
ncs,bench_beats_per_cycle,1
ncs,bench_cycles,4317
ncs,bench_dense_beats_per_cycle,1
ncs,bench_idle_end_ns,2121
ncs,bench_idle_start_ns,121
ncs,bench_short_blocks_beats_per_cycle,0.771
ncs,synth_cells,257788
