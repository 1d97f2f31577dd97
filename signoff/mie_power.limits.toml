# Power at the sustained workload, from release 1.1 on, for both revisions.
kind = "block"
kit = "sky130hd"

[[goal]]
figure = "power_mw"
max = 108.0
