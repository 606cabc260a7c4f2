# Timing views for integration, scan shift mode, in ps and fF

# Clock clk
# As the functional views: the block's own arcs with its on-chip variation, no
# uncertainty, drivers, loads or port budgets, and no driving cell on the clock
# port. The shift clock is slow, so its period only sets the view's edges.
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation, as in the block's shift constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled to cover
# the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Shift is on throughout this mode, and it holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Reset
# rst_n enters through a two-flop synchronizer, so the view keeps no hold check on it.
set_false_path -hold -from [get_ports rst_n]
