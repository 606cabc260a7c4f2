# Router hooks that the flow's scripts call where the router offers an option of its own

# laypnr's hold repair keeps padding ends that already meet the margin, against
# wires that may come out worse. After the tree of hce on global routes it met
# a margin of 3 ps with 1,232 cells and then added 1,949 more (run 27). The
# ECO stage repairs on the routed extraction, so that padding is left out.
# The setup margin keeps it from trading setup slack below the flow's margin:
# in hce_1g2 (run 38) the ECO stage's hold repair made eg1_tready's input
# buffer an HB1xp67 and took setup from +23.8 to +1.8 ps.
proc hce_repair_hold { margin } {
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_missed_only -verbose
}

# laypnr's setup repair before detailed routing sizes all cells together,
# whichever ends fail; -few_cells limits it to the cells of failing paths.
# Used by the global route stage's repair.
proc hce_grt_setup_args { } {
  return {-few_cells}
}
