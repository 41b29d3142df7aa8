# ==============================================================
# nosean_ctd.toml  sign-off configuration, 800 MHz grade
# ==============================================================

include = ["signoff/nosean_ctd.limits.toml", "signoff/nosean_ctd.bumps.toml",
           "signoff/nosean_ctd.common.toml"]
design  = "design.json"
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
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# Release 1.2 takes 20% off release 1.1's power on the sustained
# workload.
[[goal]]
figure = "power_mw"
max    = 73.0
