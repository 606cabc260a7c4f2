# Timing views for integration, functional mode, in ps and fF (hce_1g2 at 833 ps, generated from constraints/hce_views.sdc by scripts/period_sdc.py; do not edit)

# Clock clk
# The views carry the block's own arcs with the block's on-chip variation, so
# that a setup arc takes the late data and the early clock and a hold arc the
# reverse, as the block's own sign-off does. Uncertainty, drivers, loads and
# port budgets belong to the top, which applies its own. The clock port has no
# driving cell here, since the view would count it into every arc and the top
# drives the pin itself.
create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation, as in the block's functional constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled to cover
# the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan shift is off in operation, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Reset
# rst_n enters through a two-flop synchronizer, so the view keeps no hold check on it.
set_false_path -hold -from [get_ports rst_n]
