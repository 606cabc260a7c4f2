# Derivative at eight contexts
include = ["signoff/hce_c8.limits.toml", "signoff/hce_common.toml"]
design = "designs/hce_c8.json"

[files]
synth = "build/hce_c8/synth/hce_c8.v"
def = "build/hce_c8/flow/final.def"
gds = "build/hce_c8/flow/final.gds"

# The workload's phase of unspaced two-beat streams stalls ingress at eight contexts (a listed
# miss), and a failing run gives no activity. Power and drop take the same run with that phase
# spaced like the rest.
[power]
workload = "test=workload,seed=1 +short_spaced"

