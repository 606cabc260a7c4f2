# Derivative at eight contexts
include = ["signoff/hce_c8.limits.toml", "signoff/hce_common.toml"]
design = "designs/hce_c8.json"

[files]
synth = "build/hce_c8/synth/hce_c8.v"
def = "build/hce_c8/flow/final.def"
gds = "build/hce_c8/flow/final.gds"

