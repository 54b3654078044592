# Tree builder skew limit

# Pass the partition's skew limit to the tree builder
# laypnr's clock_tree_synthesis spends skew on timing unless -max_skew bounds it. The stock flow hands
# CTS_ARGS to it as given, in place of its own options, which laypnr applies anyway.
set ::env(CTS_ARGS) "-max_skew $::env(CTS_MAX_SKEW)"
puts "cts: tree builder options $::env(CTS_ARGS)"
