rtl/hce_pkg.sv
rtl/hce_clock_gate.sv
rtl/hce_buffer.sv
rtl/hce_sram_256x128.sv
rtl/hce_read_chain.sv
rtl/hce_flush.sv
rtl/hce_egress.sv
rtl/hce_descriptor.sv
rtl/hce_drain.sv
models/fakeram_256x128.sv
models/ICGx1_ASAP7_75t_R.sv
tests/egress/hce_drain_tb.sv
