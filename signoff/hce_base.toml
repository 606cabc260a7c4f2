# Sign-off settings of every product, whatever its functional clock: the
# interface and scan budgets in shift (10 ns in every product), macros,
# inserted scan and the reset crossing. signoff/hce_common.toml adds the
# functional settings at 1.0 GHz for hce and hce_c8; the speed grade hce_1g2
# gives its own in signoff/hce_1g2.toml.

# The interface budgets hold in shift too, against the 10 ns clock, and the
# scan ports take 20% of its period
[[timing.port]]
name = "ig*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "eg*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the first stage of the two-flop reset synchronizer"
