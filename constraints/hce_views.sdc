# Timing views for integration, functional mode, in ps and fF

# Clock clk
# The views carry the block's own arcs. Uncertainty, on-chip variation, drivers,
# loads and port budgets belong to the top, which applies its own.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# The SRAM macros have a typical view only, so their delays keep the 10% that
# stands in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan shift is off in operation, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Reset
# rst_n enters through a two-flop synchronizer, so the view keeps no hold check on it.
set_false_path -hold -from [get_ports rst_n]
