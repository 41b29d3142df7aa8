# ==============================================================
# leakage.tcl  Leakage power and Vt share of a database
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# The final database by default, or another by DB
set database $build_dir/6_final.odb
if {[info exists ::env(DB)]} {
    set database $::env(DB)
}

# The kit's TT Liberty, named as its SS
set cell_libs(tt) [string map {_SS_ _TT_} $cell_libs(ss)]
load_design $database {ss tt}
set block [ord::get_db_block]

# --------------------------------------------------------------
# Vt share
# --------------------------------------------------------------

set count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} continue
    if {[regexp {^DECAP} [$master getName]]} continue
    incr cells
    if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr count $vt
    }
}
puts [format "leakage: %d cells, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $cells \
    [expr {100.0 * [dict get $count L] / $cells}] [expr {100.0 * [dict get $count R] / $cells}] \
    [expr {100.0 * [dict get $count SL] / $cells}]]

# --------------------------------------------------------------
# Leakage at each corner
# --------------------------------------------------------------

# Leakage does not depend on activity. The SRAM views are typical only
# and carry their own figure at both corners.
foreach corner {ss tt} {
    sta::redirect_string_begin
    report_power -corner $corner
    set report [sta::redirect_string_end]
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
        error "leakage: no Total line in the $corner power report"
    }
    puts [format "leakage: %s %.3f mW" $corner [expr {$leakage * 1e3}]]
}
