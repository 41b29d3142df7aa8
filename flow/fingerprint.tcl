# ==============================================================
# fingerprint.tcl  Size, wire and slack figures of one stage
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set stage    $::env(FP_STAGE)
set database $::env(FP_DB)
set work     $::env(FP_WORK)

set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
load_design $database
timing_setup $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------

set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# --------------------------------------------------------------
# Half-perimeter wire length
# --------------------------------------------------------------

set hpwl 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {$hpwl + double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# --------------------------------------------------------------
# Worst slack in func
# --------------------------------------------------------------

# Parasitics as the stage itself would see them: extracted once there
# are wires, from the global routes after global routing, and from
# placement before.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics extracted
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/$stage.spef
    foreach corner $corners {
        read_spef -corner $corner $work/$stage.spef
    }
} elseif {[grt::have_routes]} {
    set parasitics global_route
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# --------------------------------------------------------------
# Netlist and DEF for the hashes
# --------------------------------------------------------------

write_verilog $work/$stage.v
write_def $work/$stage.def

puts [format "fingerprint %s cells %d area %.1f hpwl %.0f setup %.1f hold %.1f parasitics %s" \
    $stage $cells $area $hpwl $setup $hold $parasitics]
