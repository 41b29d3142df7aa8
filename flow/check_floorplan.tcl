# ==============================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
load_design $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set failures 0
set opened   0

# A miss listed in signoff/pending as floorplan_<item> is open, not failed.
set pending [pending_items floorplan]

proc result {item ok detail} {
    global failures pending
    set verdict PASS
    if {!$ok && $item in $pending} {
        set verdict OPEN
        incr ::opened
    } elseif {!$ok} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-22s %s" $verdict $item $detail]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# --------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ratio  [expr {[$die dx] / double([$die dy])}]
set core_ratio [expr {[$core dx] / double([$core dy])}]
result outline [expr {abs($die_ratio - 1.6) <= 0.01 && abs($core_ratio - 1.6) <= 0.01}] \
    [format "die %.3f:1, core %.3f:1 (1.6 +/- 0.01)" $die_ratio $core_ratio]

set area 0.0
foreach inst [$block getInsts] {
    set area [expr {$area + [[$inst getMaster] getArea]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.2f %% of the core (52 +/- 1)" $utilization]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set halo [expr {round(2.0 * $dbu)}]
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [sram_roles $block]
set macro_list [concat {*}[dict values $macros]]

set bad {}
foreach inst $macro_list {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || $x % $grid || $y % $grid
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad [$inst getName]
    }
}
result macro_legal [expr {![llength $bad]}] "fixed, on the [microns $grid] um grid, inside the core $bad"

# Keep-outs: no cell, row or other macro within a halo of a macro.
set zones {}
foreach inst $macro_list {
    set box [$inst getBBox]
    lappend zones $inst [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc intrusions {name box} {
    global zones
    set found {}
    foreach {inst zone} $zones {
        if {$inst eq $name} continue
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found "[$inst getName]:[expr {$name eq "" ? "row" : [$name getName]}]"
        }
    }
    return $found
}
set crowded {}
foreach inst [$block getInsts] {
    lappend crowded {*}[intrusions $inst [$inst getBBox]]
}
foreach row [$block getRows] {
    lappend crowded {*}[intrusions "" [$row getBBox]]
}
result macro_halo [expr {![llength $crowded]}] \
    "[microns $halo] um clear of cells, rows and macros [lrange $crowded 0 4]"

# Orientation by the side that holds each macro's signal pins: the
# distribution tables face south, the other lane SRAMs lying on their
# side face north, and the register files stand upright.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} { dict incr sides south }
        if {[$pin yMax] == [$box yMax]} { dict incr sides north }
        if {[$pin xMin] == [$box xMin]} { dict incr sides west }
        if {[$pin xMax] == [$box xMax]} { dict incr sides east }
    }
    if {[dict size $sides] != 1} {
        return mixed
    }
    return [dict keys $sides]
}

set wrong {}
dict for {key insts} $macros {
    lassign $key unit role
    switch $role {
        distribution                  { set allowed {south} }
        context_map - orders          { set allowed {north} }
        default                       { set allowed {east west} }
    }
    foreach inst $insts {
        set side [pin_side $inst]
        if {$side ni $allowed} {
            lappend wrong "[$inst getName] faces $side"
        }
    }
}
result macro_orientation [expr {![llength $wrong]}] "pin edges by role $wrong"

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Every port on its edge of the pin-order file, in that order.
set order_file [open $pin_order_cfg]
set expected {}
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge port
    set bits {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            lappend bits $name
        }
    }
    foreach name [lsort -dictionary $bits] {
        dict lappend expected $edge [$block findBTerm $name]
    }
}
close $order_file

set misplaced {}
set listed 0
foreach edge {south west} {
    set previous ""
    foreach term [dict get $expected $edge] {
        incr listed
        set pin [[lindex [$term getBPins] 0] getBBox]
        if {$edge eq "south"} {
            set on_edge  [expr {[$pin yMin] == [$die yMin]}]
            set position [$pin xMin]
            set ordered  [expr {$previous eq "" || $position > $previous}]
        } else {
            set on_edge  [expr {[$pin xMin] == [$die xMin]}]
            set position [$pin yMin]
            set ordered  [expr {$previous eq "" || $position < $previous}]
        }
        if {!$on_edge || !$ordered} {
            lappend misplaced [$term getName]
        }
        set previous $position
    }
}
set signal_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
result pin_sides [expr {![llength $misplaced] && $listed == $signal_ports}] \
    "$listed of $signal_ports ports on their edge in order [lrange $misplaced 0 4]"

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

# Signals may use M1 to M7 (the flow's layer settings and the ports),
# and M8 and M9 carry the straps of both supplies.
set signal_top [[$tech findLayer $signal_layer_max] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
                lappend high [$term getName]
            }
        }
    }
}
set power_top {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $power_layers} {
                dict incr power_top "[$net getName]/$layer"
            }
        }
    }
}
set settings_ok [expr {$signal_layer_max eq "M7" && $power_layers eq {M8 M9}}]
result routing_layers [expr {$settings_ok && ![llength $high] && [dict size $power_top] == 4}] \
    "signals to $signal_layer_max, power straps [lsort [dict keys $power_top]] [lrange $high 0 4]"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

# Every flop outside ctd_clkrst is a scan flop whose SE is driven from
# scan_en, and the chains (one per scan_in bit, at most 200 flops each)
# can hold them all.
set scan_enable [[$block findBTerm scan_en] getNet]
set unscanned {}
set scanned 0
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_clkrst.* [$inst getName]]} continue
    if {[string match DFF* $master]} {
        lappend unscanned [$inst getName]
    } elseif {[string match SDF* $master]} {
        incr scanned
        set net [[$inst findITerm SE] getNet]
        for {set depth 0} {$depth < 1000 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $scan_enable} {
            lappend loose [$inst getName]
        }
    }
}
set chains 0
foreach term [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$term getName]]} {
        incr chains
    }
}
result scan_flops [expr {![llength $unscanned] && ![llength $loose]}] \
    "$scanned scan flops, [llength $unscanned] plain, [llength $loose] with SE off scan_en [lrange [concat $unscanned $loose] 0 4]"
result scan_chains [expr {$scanned <= 200 * $chains && $chains % 4 == 0}] \
    "$scanned flops in $chains chains of at most 200 need [expr {int(ceil($scanned / 200.0))}] chains"

# --------------------------------------------------------------
# Vt mix
# --------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= 35.0}] [format "%.1f %% of %d cells (at most 35)" $share $cells]

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures FAILED"
    exit 1
}
if {$opened} {
    puts "check_floorplan: OPEN ($opened listed in signoff/pending)"
    exit 0
}
puts "check_floorplan: PASS"
exit 0
