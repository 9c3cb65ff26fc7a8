# Ulverston-CRF release 1.4 sign-off configuration, 1.0 GHz
include = ["signoff/ulverston_crf.limits.toml", "signoff/common.toml", "signoff/eco.toml"]
design = "eco/design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Release 1.3's slack in this grade less at most 5 ps, by mode and corner

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.089742            # release 1.3: 0.094742

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.011604            # release 1.3: 0.016604

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.231004            # release 1.3: 0.236004

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.007547            # release 1.3: 0.012547

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.291745            # release 1.3: 0.296745

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.002346            # release 1.3: 0.007346

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.627842            # release 1.3: 0.632842

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.011604            # release 1.3: 0.016604

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.754757            # release 1.3: 0.759757

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.007547            # release 1.3: 0.012547

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.825121            # release 1.3: 0.830121

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.002346            # release 1.3: 0.007346
