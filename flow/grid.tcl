# Power grid: rails, straps up to M7, and the SoC grid on M8 and M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7 are spread, as the stock vias break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SoC grid: a strap of each rail every 20 um on M8 and M9
# M8 and M9 are thin (about 0.4 ohm a square). At a pitch of 40 um the
# current of the north-west station banks ran 16 um sideways to a VDD strap,
# and the drop read 2.97%. The first strap stands 4 um from the core's edge,
# so that both rails reach the far edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M7 M8}

# Cuts between M8 and M9 are spread, as the stock vias break the wire rules in GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps down to their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_.*} \
  -halo [list $::env(HCE_HALO) $::env(HCE_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
