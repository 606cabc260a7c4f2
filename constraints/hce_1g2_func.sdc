# Functional mode, in ps and fF (hce_1g2 at 833 ps, generated from constraints/hce_func.sdc by scripts/period_sdc.py; do not edit)

# Clock clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan shift is off in operation, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress 0 and 1
set ingress_in [get_ports {ig0_tdata* ig0_tkeep* ig0_tuser* ig0_tlast ig0_tvalid ig1_tdata* ig1_tkeep* ig1_tuser* ig1_tlast ig1_tvalid}]
set ingress_out [get_ports {ig0_tready ig1_tready}]
set_input_delay {*}$outside -max 400 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 400 $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# Egress 0 and 1
set egress_in [get_ports {eg0_tready eg1_tready}]
set egress_out [get_ports {eg0_tdata* eg0_tkeep* eg0_tlast eg0_tvalid eg1_tdata* eg1_tkeep* eg1_tlast eg1_tvalid}]
set_input_delay {*}$outside -max 500 $egress_in
set_input_delay {*}$outside -min 0 $egress_in
set_output_delay {*}$outside -max 500 $egress_out
set_output_delay {*}$outside -min 0 $egress_out

# Descriptor
set_input_delay {*}$outside -max 500 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]
set_output_delay {*}$outside -max 500 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$outside -min 0 [get_ports {desc_data* desc_valid}]

# Scan ports
# They carry nothing while scan_en is low, but they keep a budget of 20% of the period so that no
# endpoint is left unconstrained once the chains are stitched.
set_input_delay {*}$outside -max 166.6 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 166.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous at the pin and enters through a two-flop synchronizer, so the path to the
# first stage has no hold check and is bounded in length alone. 500 ps keeps that stage near the pin
# on the west edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
