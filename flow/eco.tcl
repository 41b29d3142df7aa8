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
    repair_design
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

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
# routed again.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)]
        && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
puts "eco $mode: $changed nets to route again"

global_route -end_incremental
global_connect

# --------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------

# The router can stop on a pin of an untouched net that has lost its
# access point (DRT-1231). That net's wires are removed too and the
# route is run again.
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route \
            -output_drc           $report_dir/eco_${mode}_drc.rpt \
            -drc_report_iter_step 10 \
            -verbose 1
    } message]
    if {!$failed} break
    if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        error "eco $mode: detailed route failed: $message"
    }
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
        error "eco $mode: no instance for pin $pin_name"
    }
    set net  [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "eco $mode: no access point on $pin_name, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

estimate_parasitics -global_routing
report_slack "after repair, new wires estimated"

write_db $output
