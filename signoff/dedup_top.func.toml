# Functional mode of releases 1.0 to 1.3
# It comes ahead of the shared settings, since the first mode is the functional one.

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.sdc"]
