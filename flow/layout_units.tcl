# ==============================================================
# layout_units.tcl  Cell units, SRAMs and pins for the picture
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set database $build_dir/6_final.odb
if {[info exists ::env(DB)]} {
    set database $::env(DB)
}
read_db $database

set block [ord::get_db_block]

# --------------------------------------------------------------
# Units by name
# --------------------------------------------------------------

# Flops and macros keep their hierarchical names. A lane's own
# scheduler logic sits directly under u_lane0 or u_lane1.
set unit_pattern {^(u_lane[01]\.u_(?:bitrd|rans|ctx|coef)|u_lane[01]|u_in|u_apb|u_cdc|u_clkrst)\.}

set cells   {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fillers and taps stay blank
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue

    if {[regexp $unit_pattern [$inst getName] -> unit]} {
        set unit_of($inst) $unit
    } else {
        lappend pending $inst
    }
    if {![$master isBlock]} {
        lappend cells $inst
    }
}

# --------------------------------------------------------------
# Units by connection
# --------------------------------------------------------------

# Synthesis names most gates by number, so a gate takes the unit of
# the cells that it drives, or failing that of its drivers. Buffers
# and repair cells carry a unit through here but are drawn as other.
foreach inst $pending {
    set loads($inst)   {}
    set drivers($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {[regexp $unit_pattern [$net getName] -> unit]} {
                set unit_of($inst) $unit
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads($inst) [$other getInst]
                }
            }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers($inst) [$other getInst]
                }
            }
        }
    }
}

proc vote {neighbours} {
    global unit_of
    set counts [dict create]
    foreach neighbour $neighbours {
        if {[info exists unit_of($neighbour)]} {
            dict incr counts $unit_of($neighbour)
        }
    }
    set best ""
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

foreach direction {loads drivers} {
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $pending {
            if {[info exists unit_of($inst)]} continue
            set unit [vote $loads($inst)]
            if {$unit eq "" && $direction eq "drivers"} {
                set unit [vote $drivers($inst)]
            }
            if {$unit eq ""} {
                lappend left $inst
            } else {
                set unit_of($inst) $unit
                set changed 1
            }
        }
        set pending $left
    }
}
puts "layout_units: [llength $pending] cells without a unit"

# --------------------------------------------------------------
# Output
# --------------------------------------------------------------

set output $build_dir/layout_units.txt
if {[info exists ::env(UNITS)]} {
    set output $::env(UNITS)
}
set file [open $output w]

set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {$value / double($dbu)}]]
    }
    return $values
}

puts $file "die   [microns [$block getDieArea]]"

dict for {key instances} [sram_roles $block] {
    lassign $key unit role
    foreach inst $instances {
        puts $file "sram  $role $unit [microns [$inst getBBox]]"
    }
}

# Cells that synthesis named by number keep their unit. Cells that
# the flow added, such as clock-tree, hold and repair buffers, are
# other.
foreach inst $cells {
    set name [$inst getName]
    set unit other
    if {[info exists unit_of($inst)] && [regexp {^(_|u_)} $name]} {
        set unit $unit_of($inst)
    }
    puts $file "cell  $unit [microns [$inst getBBox]]"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    puts $file "pin   [$term getName] [microns [$term getBBox]]"
}

close $file
puts "layout_units: wrote $output"
