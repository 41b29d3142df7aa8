# ==============================================================
# nosean_ctd.toml  sign-off configuration of the flat block
# ==============================================================

include = "signoff/nosean_ctd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/nosean_ctd/1_synth.v"
odb   = "build/nosean_ctd/6_final.odb"
gds   = "build/nosean_ctd/6_final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The platform's register-file model has the wrong ports, and its fakeram
# models OR each write into the old word, so the project's own models stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan; the RTL ties scan_out low"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# The fakeram Liberty carries no read energy, so each macro is charged the
# specification's estimate for a read every cycle on top of the Liberty's own figure.
[power]
workload = "test=workload"
mode     = "func"

[power.macro_mw]
fakeram7_2048x39   = 3.0
fakeram_256x128    = 1.0
fakeram_256x64     = 1.0
fakeregfile_128x64 = 1.0
