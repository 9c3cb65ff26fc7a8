# Ulverston-CRF sign-off configuration, 1.0 GHz
include = ["signoff/ulverston_crf.limits.toml", "signoff/common.toml", "signoff/base.toml"]
design = "design.json"

# Modes
# Both speed grades read the same constraints; the func mode gives them the core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }
