# Functional power: the sustained run, both paths busy
[power]
mode = "func"
workload = "test=workload"
