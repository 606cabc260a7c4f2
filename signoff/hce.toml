include = ["signoff/hce.limits.toml", "signoff/hce_common.toml"]
design = "design.json"

[files]
synth = "build/synth/hce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
