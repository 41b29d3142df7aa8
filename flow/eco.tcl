# ==============================================================
# eco.tcl  Timing repair on the routed database, one mode a run
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(MODE)
set input  $::env(ECO_IN)
set output $::env(ECO_OUT)
set spef   $::env(ECO_SPEF)

set ::clock_tree_built 1
load_design $input
timing_setup [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# --------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------

# The SPEF is extracted from the input database in a session of its
# own, because extraction drops the router's patches from the database
# that this run writes.
foreach corner $corners {
    read_spef -corner $corner $spef
}

proc report_slack {when} {
    global mode
    puts [format "eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps %s" $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $when]
}
report_slack "before repair"

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Each cell's master and place before repair
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$mode eq "func"} {
    # Each phase gate drives its group multiplexers across the block,
    # and the RTL's one-unit gate left 367 ps of slew at SS against a
    # 320 ps limit. All four take the three-unit gate, so the shift
    # clocks stay alike.
    foreach gate [get_cells u_clkrst.u_phase_gate*.u_icg] {
        replace_cell $gate ICGx3_ASAP7_75t_R
    }

    # The tree step moves the core clock multiplexers to the sinks'
    # centroid after placement's repair, the only one that saw their
    # select net, which then reached 321.7 ps at SS. Repair skips a
    # net under case analysis, so it is lifted here as in placement.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $electrical_margin_extracted -cap_margin $electrical_margin_extracted
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# New cells keep one site clear on each side. Abutted to a flop, a
# hold buffer took the only access point of its scan enable pin, and
# the router stopped on it (DRT-1231).
set added {}
foreach inst [$block getInsts] {
    if {![info exists cell_before([$inst getName])]} {
        lappend added [$inst getName]
    }
}
if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}

# Unchanged cells are locked through legalization, so that only new
# and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is
# routed again. So does every net on a cell in the same row within
# 1 um of one, because a new neighbour can take a pin's only access
# point, and the router then stops on that untouched pin (DRT-1231).
set dbu     [$block getDbUnitsPerMicron]
set reach   [expr {round(1.0 * $dbu)}]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)]
        && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend touched [$inst getBBox]
}
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set near 0
    foreach other $touched {
        if {[$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]
            && [$box xMin] < [$other xMax] + $reach && [$box xMax] > [$other xMin] - $reach} {
            set near 1
            break
        }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
# Pins on which an earlier attempt stopped for want of an access point
# (DRT-1231), one a line. Their nets are routed again from scratch.
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
    set stream [open $::env(ECO_PINS)]
    foreach pin_name [split [string trim [read $stream]] \n] {
        if {$pin_name eq ""} continue
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
            puts "eco $mode: pin $pin_name is not in this database"
            continue
        }
        set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
        puts "eco $mode: net [$net getName] of $pin_name is routed again"
    }
    close $stream
}
puts "eco $mode: $changed nets to route again"

global_route -end_incremental
global_connect

# --------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------

detailed_route \
    -output_drc           $report_dir/eco_${mode}_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

estimate_parasitics -global_routing
report_slack "after repair, new wires estimated"

write_db $output
