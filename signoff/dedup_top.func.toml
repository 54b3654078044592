# Functional mode of releases 1.0 to 1.3

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.sdc"]
