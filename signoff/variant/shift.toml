# Shift power: random scan patterns, staggered by group
[power]
mode = "shift"
workload = "test=shift"
