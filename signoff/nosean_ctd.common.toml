# ==============================================================
# nosean_ctd.common.toml  Sign-off settings shared by both grades
# ==============================================================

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
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sec_req_slot[2]"]
reason = "the request port names up to eight slots a lane, and with GROUPS = 4 slot bit 2 is always 0"

[[allow]]
what   = "unread_input"
names  = [
          "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"
]
reason = "no register field lies above bit 5 (EVENTS), so APB write data bits 31 to 6 are read by nothing"

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.apb_control_request", "u_cdc.apb_clear_request", "u_cdc.apb_snapshot_ack",
          "u_cdc.core_control_ack", "u_cdc.core_snapshot_request"]
reason = "request and acknowledge levels of the control, clear and snapshot handshakes, two stages each"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clkrst.u_core_reset_sync.stage1", "u_clkrst.u_core_reset_sync.stage2",
          "u_clkrst.u_core_reset_to_apb.stage1", "u_clkrst.u_core_reset_to_apb.stage2"]
reason = "the core reset is released through two stages in the core domain and reported to APB through two more"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_clkrst.u_apb_reset_sync.stage1", "u_clkrst.u_apb_reset_sync.stage2"]
reason = "the APB reset is released through two stages in its own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.apb_halt_hold", "u_cdc.apb_clear_hold"]
to     = ["u_cdc.core_halt", "u_cdc.core_sticky"]
reason = "held in APB while the control or clear request is raised, taken in core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.core_snapshot_tokens0", "u_cdc.core_snapshot_tokens1", "u_cdc.core_snapshot_blocks",
          "u_cdc.core_snapshot_events", "u_cdc.core_snapshot_clear_ack", "u_cdc.core_snapshot_idle",
          "u_cdc.core_snapshot_tables_ready", "u_cdc.core_snapshot_pass_id"]
reason = "held in core while the snapshot request is raised, taken in APB after the synchronized acknowledge"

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
