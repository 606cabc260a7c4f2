# Global route: no hold repair in the flow's step, and setup repair on the
# failing paths alone

# The tree's repair and the ECO stage on the routed extraction pad hold. A
# third repair here, on the global routes, added 2,943 cells to hce_c8 in
# release 1.1, of any threshold voltage, 1,337 of them behind the drain
# buffers' SRAM outputs for the slow corner, which the SRAM taps now weigh.
set ::env(HOLD_SLACK_MARGIN) -1000

# With setup met at +42.7 ps against its 20 ps margin, the flow's repair here
# still sized 4,562 of hce_c8's cells together for slack and area, 3,378 of
# them by threshold voltage, and took its SLVT share from 3.64% to 4.36%
# (release 1.2.1, run 36). The router's option that limits the repair to the
# cells of failing paths comes from the hook file; the flow's own repair
# procedure is wrapped to pass it.
if { [info exists ::env(HCE_PNR_HOOKS)] && [file exists $::env(HCE_PNR_HOOKS)] } {
  source $::env(HCE_PNR_HOOKS)
}
if { [llength [info procs ::hce_grt_setup_args]] > 0
     && [llength [info procs ::hce_flow_repair_timing_helper]] == 0 } {
  rename ::repair_timing_helper ::hce_flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    set extra [hce_grt_setup_args]
    puts "grt_prepare: setup repair on failing paths alone ($extra)"
    hce_flow_repair_timing_helper {*}$args {*}$extra
  }
}
