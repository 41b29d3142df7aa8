# ==============================================================
# nosean_ctd.toml  sign-off configuration of the flat block
# ==============================================================

include = ["signoff/nosean_ctd.limits.toml", "signoff/nosean_ctd.bumps.toml"]
design  = "design.json"
patience = 4

# The build folder, which -D build=... points at another run of the flow
[vars]
build = "build/nosean_ctd"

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

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The platform's register-file model has the wrong ports, and its fakeram
# models OR each write into the old word, so the project's own models stand in.
# The three macros that lie on their side were placed and routed from the
# flow's copies of their LEFs, whose signal pins reach out to a whole via
# (flow/setup.tcl), and are judged against those copies.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]
lef   = "$build/lef/fakeram7_2048x39.lef"

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
lef   = "$build/lef/fakeram_256x128.lef"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
lef   = "$build/lef/fakeram_256x64.lef"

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
