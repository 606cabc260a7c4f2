# Global route: no hold repair in the flow's step

# The tree's repair and the ECO stage on the routed extraction pad hold. A
# third repair here, on the global routes, added 2,943 cells to hce_c8 in
# release 1.1, of any threshold voltage, 1,337 of them behind the drain
# buffers' SRAM outputs for the slow corner, which the SRAM taps now weigh.
set ::env(HOLD_SLACK_MARGIN) -1000
