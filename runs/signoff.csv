name,figure,value
trs,bench_access_cycles,6
trs,bench_walk_cycles,4092
