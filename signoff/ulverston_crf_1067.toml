# Ulverston-CRF sign-off configuration, 1066.7 MHz
include = ["signoff/ulverston_crf_1067.limits.toml", "signoff/common.toml", "signoff/base.toml"]
design = "design_1067.json"

# Modes
# Both speed grades read the same constraints; the func mode gives them the core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "937.5" }
