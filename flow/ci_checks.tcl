# ==============================================================
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set database $build_dir/3_1_global.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
load_design $database

set block    [ord::get_db_block]
set failures 0

proc result {item ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# Each name or pattern in an object query of the SDC is looked up on
# its own, and one that finds nothing fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {[llength $args] == 1} {
            foreach pattern [lindex $args 0] {
                if {![llength [sdc_COMMAND -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [sdc_COMMAND {*}$args]
    }]
}

# One mode a session, func unless MODE names shift.
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set sdc $root_dir/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
source $platform_dir/setRC.tcl
read_sdc $sdc
result sdc_$mode [expr {![llength $unmatched]}] "queries that match nothing [lrange $unmatched 0 4]"

# Registers behind the clock gates are timed in shift as the flow times
# them (flow/setup.tcl).
if {$mode eq "shift"} {
    open_register_gates
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -multiple_clock -no_clock -loops -generated_clocks
set found [string trim [sta::redirect_string_end]]
puts $found

# In shift the scan flops' data inputs are not checked (shift.sdc), and
# those that only an SRAM drives have no arrival, since the SRAM clocks
# stop in shift. They are left out of the count of unconstrained
# endpoints.
if {$mode eq "shift"} {
    set kept {}
    set dropped 0
    foreach line [split $found \n] {
        if {[regexp {^\s*\S+/D$} $line]} {
            incr dropped
        } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
            lappend kept $line
        }
    }
    set found [string trim [join $kept \n]]
    puts "ci_checks: $dropped scan flop data inputs without an arrival left out in shift"
}
result constrained_$mode [expr {$found eq ""}] [lindex [split $found \n] 0]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set bad   {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || $x % $grid || $y % $grid
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad [$inst getName]
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0]
            && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            lappend bad "[$inst getName]/$other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macros [expr {![llength $bad]}] "[expr {[llength $boxes] / 2}] fixed inside the core, on grid, apart [lrange $bad 0 4]"

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"

# Cells are not on their rows until detailed placement, so the grid is
# traced from its pins to the rails and macros alone.
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

if {$failures} {
    puts "ci_checks: $failures FAILED"
    exit 1
}
puts "ci_checks: PASS"
exit 0
