# Speed grade at 1.2 GHz: hce at six contexts with an 833 ps functional clock.
# signoff/hce_common.toml does not fit it: its functional mode reads hce's
# constraints at 1.0 ns, and its scan budget of 0.2 ns is 20% of that period,
# a floor that the speed grade's 166.6 ps (20% of 833 ps) would fail. So this
# file names its own modes and keeps the scan ports' rule, 20% of the period,
# as a share; the rest it shares with hce and hce_c8 in signoff/hce_base.toml.
include = ["signoff/hce_1g2.limits.toml", "signoff/hce_base.toml"]
design = "designs/hce_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/hce_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_shift.sdc"]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[files]
synth = "build/hce_1g2/synth/hce_1g2.v"
def = "build/hce_1g2/flow/final.def"
gds = "build/hce_1g2/flow/final.gds"
