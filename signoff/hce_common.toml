# Sign-off settings that hce and its derivative hce_c8 share at 1.0 GHz: the
# modes' constraints and the scan ports' functional budget. The settings that
# hold whatever the clock (shift budgets, macros, inserted scan and the reset
# crossing) are in signoff/hce_base.toml, which the speed grade hce_1g2 shares.
include = ["signoff/hce_base.toml"]

[[mode]]
name = "func"
sdc = ["constraints/hce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_shift.sdc"]

# Scan ports take 20% of the period in each mode
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
