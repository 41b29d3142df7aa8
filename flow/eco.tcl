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

# --------------------------------------------------------------
# Extracted parasitics, then constraints
# --------------------------------------------------------------

# The SPEF is extracted from the input database in a session of its
# own, because extraction drops the router's patches from the database
# that this run writes.
#
# It is read before the constraints, because the SDC picks each port
# budget's reference register by the clock arrival at the time it is
# read, as sign-off does with its SPEF loaded. Read the other way
# round, full-10's shift repair timed the scan inputs against
# registers chosen without wire delay: scan_in[38] to
# u_cdc.apb_snapshot_events[0] showed +5.9 ps at SS here and -14.1 ps
# with the SPEF first, and -16.3 ps at sign-off.
foreach corner $corners {
    read_spef -corner $corner $spef
}
timing_setup [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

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

# Port budgets count from the register nearest the mean clock arrival.
# In full-8 this session's func hold repair buffered coef0_ready for a
# port hold miss that sign-off did not see, and lost 42 ps of setup at
# SS; that session read the SDC before the SPEF, so its reference
# registers were not sign-off's (see above). Hold from the ports is
# left to sign-off in func, where it has been met since. In shift the
# scan inputs need this repair (eco-5).
if {$mode eq "func"} {
    set_false_path -hold -from [all_inputs -no_clocks]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# New and resized cells keep one site clear on each side, so that
# none abuts a flop and covers the access point of its scan pins.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells]} {
    set_placement_padding -instances [get_cells $changed_cells] -left 1 -right 1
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

# --------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------

# Only the nets on new, resized or moved cells lose their wires. A
# clock or scan enable net is among them only when one of its cells
# changed.
set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)]
        && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set reroute [$net getName] 1
    }
}
set changed_nets [dict size $reroute]

global_route -end_incremental

# The D, SI and SE pins of the scan flop each carry an M2 strap, and
# detailed routing often joins them by an M2 wire over the strap, away
# from the pin's access point. The incremental router reopens the
# existing nets in each window that it routes, and where a window holds
# such a joint but no access point of the pin, it stops with DRT-1231.
# Every net with a joint in a gcell that holds no access point of its
# pin is therefore routed again too, when the joint lies within a
# router window (seven gcells, one more for its margin) of a net that
# is routed again. Each net added widens the reach, so this is
# repeated until no such joint is left within it.
set grid_x  [[$block getGCellGrid] getGridX]
set gcell   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set window  8

proc die_point {inst x y} {
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    if {$orient in {MX R180}} { set y [expr {$height - $y}] }
    if {$orient in {MY R180}} { set x [expr {$width - $x}] }
    return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

set joints {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set straps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set access {}
        foreach point [$iterm getPrefAccessPoints] {
            lassign [die_point $inst {*}[$point getPoint]] x y
            dict set access "[expr {$x / $gcell}],[expr {$y / $gcell}]" 1
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M2"} continue
                lassign [die_point $inst [$shape xMin] [$shape yMin]] x0 y0
                lassign [die_point $inst [$shape xMax] [$shape yMax]] x1 y1
                lappend straps [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $access]
            }
        }
    }
    if {![llength $straps]} continue
    set far {}
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia] || [[$piece cget -layer] getName] ne "M2"} continue
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1 access
                set x0 [expr {max([$shape xMin], $sx0)}]
                set y0 [expr {max([$shape yMin], $sy0)}]
                set x1 [expr {min([$shape xMax], $sx1)}]
                set y1 [expr {min([$shape yMax], $sy1)}]
                if {$x1 <= $x0 || $y1 <= $y0} continue
                foreach {x y} [list $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}]] {
                    set key "[expr {$x / $gcell}],[expr {$y / $gcell}]"
                    if {![dict exists $access $key]} {
                        dict set far $key 1
                    }
                }
            }
        }
    }
    if {[dict size $far]} {
        dict set joints [$net getName] [dict keys $far]
    }
}

proc add_reach {net_name} {
    global block gcell window reach
    foreach guide [[$block findNet $net_name] getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $gcell - $window}]} {$x <= ([$box xMax] - 1) / $gcell + $window} {incr x} {
            for {set y [expr {[$box yMin] / $gcell - $window}]} {$y <= ([$box yMax] - 1) / $gcell + $window} {incr y} {
                set reach($x,$y) 1
            }
        }
    }
}

array set reach {}
foreach net_name [dict keys $reroute] {
    add_reach $net_name
}
set rounds 0
while 1 {
    set added_nets {}
    dict for {net_name cells} $joints {
        if {[dict exists $reroute $net_name]} continue
        foreach key $cells {
            if {[info exists reach($key)]} {
                lappend added_nets $net_name
                break
            }
        }
    }
    if {![llength $added_nets]} break
    incr rounds
    foreach net_name $added_nets {
        set net [$block findNet $net_name]
        odb::dbWire_destroy [$net getWire]
        dict set reroute $net_name 1
        add_reach $net_name
    }
}
puts [format "eco %s: %d nets on changed cells, %d of %d nets with a pin joined away from its access points (%d rounds), %d to route again" \
    $mode $changed_nets [expr {[dict size $reroute] - $changed_nets}] [dict size $joints] $rounds [dict size $reroute]]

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
