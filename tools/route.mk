# Router summaries from the stock flow's logs

# Print the overflow that the last global route of a log left
# laypnr reports edges over their adjusted capacity as GRT-9010 after each global_route call, and says
# nothing where there are none, so only the messages after the last call count.
# $(call route_overflow,log,prefix)
route_overflow = awk '/^global_route / { tracks = 0; edges = 0; seen = 1 } \
  /GRT-9010/ { for (i = 2; i <= NF; i++) { if ($$i == "gcell") edges = $$(i - 1); if ($$i == "tracks;") tracks = $$(i - 1) } } \
  END { if (!seen) { print "$(2): no global route in $(1)"; exit 1 } \
    printf "$(2): overflow %d tracks on %d gcell edges\n", tracks, edges }' $(1)

# Print the violations that the last detailed routing pass of a log left
# A log without a pass fails, unless a third argument says that the step may route nothing, as the tree's trim does
# when it only swaps threshold voltages.
# $(call router_violations,log,prefix[,optional])
router_violations = awk '/DRT-0199/ { count = $$NF + 0; seen = 1 } \
  END { if (!seen && "$(3)" != "") { print "$(2): nothing routed again"; exit 0 } \
    if (!seen) { print "$(2): no detailed routing pass in $(1)"; exit 1 } \
    printf "$(2): router violations %d\n", count }' $(1)
