# Functional mode of release 1.4, with its bound on the arc from each rx reset to its tready
# It comes ahead of the shared settings, since the first mode is the functional one.

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.sdc", "constraints/dedup_top_fix.sdc"]
