# ==============================================================
# nosean_ctd-g900.toml  sign-off configuration, 900 MHz grade
# ==============================================================

include = ["signoff/nosean_ctd.limits.toml", "signoff/nosean_ctd.bumps.toml",
           "signoff/nosean_ctd.common.toml"]
design  = "design-g900.json"
patience = 4

# The build folder, which -D build=... points at another run of the flow.
# Both grades are signed off on the one layout built for 900 MHz.
[vars]
build = "build/nosean_ctd-g900"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Grade
# --------------------------------------------------------------

# The grade's core clock is a bar of its own, beside the locked limits.
[[goal]]
figure = "period_ns"
max    = 1.111

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# Release 1.2 takes 20% off release 1.1's power on the sustained
# workload, and the registers' own share is bounded apart from the
# macros'.
[[goal]]
figure = "power_mw"
max    = 80.0

[[goal]]
figure = "clock_sequential_power_mw"
value  = "clock_power_mw + sequential_power_mw"
max    = 20.0
