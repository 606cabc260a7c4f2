# Derivative at eight contexts
include = ["signoff/hce_c8.limits.toml", "signoff/hce_common.toml"]
design = "designs/hce_c8.json"

[files]
synth = "build/hce_c8/synth/hce_c8.v"
def = "build/hce_c8/flow/final.def"
gds = "build/hce_c8/flow/final.gds"

# Outline fixed at the freeze: 289.548 x 206.820 um, from 1.4:1 and 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 59884.0
max = 59884.7
