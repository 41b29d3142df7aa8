# ==============================================================
# readback.tcl  Hand-off views read back by their consumers
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# One view a session: READBACK=lef in openroad, and in sta READBACK=lib,
# READBACK=ir, and READBACK=timing with MODE and CORNER. Each session
# appends its lines to the summary, which make renames to readback.txt
# once every session has passed.
set readback    $::env(READBACK)
set handoff_dir $build_dir/handoff

# Func views lie in a folder per grade, named with the views
proc mode_dir {mode} {
    global handoff_dir
    if {$mode eq "func"} {
        return $handoff_dir/$::env(GRADE)
    }
    return $handoff_dir
}

proc mode_label {mode} {
    if {$mode eq "func"} {
        return "$::env(GRADE) func"
    }
    return $mode
}

# The kit's TT Liberty, named as its SS
set cell_libs(tt) [string map {_SS_ _TT_} $cell_libs(ss)]

# Summary line
proc note {line} {
    global handoff_dir
    set summary [open $handoff_dir/readback.part a]
    puts $summary $line
    close $summary
    puts $line
}

# Failed check
proc fail {line} {
    note "$line: FAIL"
    puts stderr "readback: $line"
    exit 1
}

# Whole file, which must exist
proc read_file {path} {
    if {![file readable $path]} {
        fail "[file tail $path] is missing"
    }
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# Edge of each port or bus in the pin order
proc pin_order_edges {} {
    global pin_order_cfg
    set edges {}
    foreach line [split [read_file $pin_order_cfg] \n] {
        if {[regexp {^(south|west|north|east)\s+(\S+)\s*$} $line -> edge name]} {
            dict set edges $name $edge
        } elseif {[regexp {^\s*[^#\s]} $line]} {
            fail "pin order: cannot read the line '$line'"
        }
    }
    return $edges
}

# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

if {$readback eq "lef"} {
    read_lef $tech_lef
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "lef: no macro $design"
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    # Outline against the final DEF's die
    set def [open $build_dir/6_final.def]
    while {[gets $def line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
        if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} break
    }
    close $def
    if {![info exists def_units] || ![info exists x1]} {
        fail "lef: the final DEF has no units or die area"
    }
    set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [format "%.3f x %.3f" [expr {$width / double($lef_units)}] [expr {$height / double($lef_units)}]]
    set die  [format "%.3f x %.3f" [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    if {$size ne $die} {
        fail "lef: size $size um against the die's $die um"
    }

    # Pins by edge and layer
    set pin_edges [pin_order_edges]
    set placed {}
    set found  {}
    set straps {}
    foreach mterm [$master getMTerms] {
        set name  [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                dict incr straps "$name [[$box getTechLayer] getName]"
            }
            continue
        }
        if {[llength $boxes] != 1} {
            fail "lef: $name has [llength $boxes] shapes"
        }
        set box [lindex $boxes 0]
        set edge inside
        if {[$box xMin] == 0} {
            set edge west
        } elseif {[$box yMin] == 0} {
            set edge south
        } elseif {[$box xMax] == $width} {
            set edge east
        } elseif {[$box yMax] == $height} {
            set edge north
        }
        regsub {\[\d+\]$} $name "" port
        if {![dict exists $pin_edges $port]} {
            fail "lef: $name is not in the pin order"
        }
        if {[dict get $pin_edges $port] ne $edge} {
            fail "lef: $name lies $edge, the pin order puts it [dict get $pin_edges $port]"
        }
        dict incr placed "$edge [[$box getTechLayer] getName]"
        dict set found $port 1
        dict set pin_edge $name $edge
    }
    foreach port [dict keys $pin_edges] {
        if {![dict exists $found $port]} {
            fail "lef: $port of the pin order has no pin"
        }
    }

    # Obstructions over the outline
    set closed {}
    foreach box [$master getObstructions] {
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
            lappend closed [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $closed} {
            fail "lef: $layer is not obstructed over the outline"
        }
    }
    set signal_pins [tcl::mathop::+ {*}[dict values $placed]]
    note "lef: $signal_pins signal pins ([join [lmap {key count} $placed { format "%s %s" $key $count }] ", "]), each on its pin-order edge"
    note "lef: $size um as the die; supply straps [join [lmap {key count} $straps { format "%s %s" $key $count }] ", "]; M1 to M9 obstructed over the outline"

    # A scratch top holds the block 14.4 um from its origin, a multiple
    # of every track pitch of M3 to M9, and a pin on its own edge facing
    # each signal pin. The detailed router then joins each pair.
    set margin [expr {int(14.4 * $lef_units)}]
    set top_width  [expr {$width + 2 * $margin}]
    set top_height [expr {$height + 2 * $margin}]
    set chip  [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
    set block [odb::dbBlock_create $chip top]
    $block setDieArea [odb::Rect x 0 0 $top_width $top_height]
    set inst [odb::dbInst_create $block $master u_block]
    $inst setOrigin $margin $margin
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set net  [odb::dbNet_create $block $name]
        [$inst findITerm $name] connect $net
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType [$mterm getIoType]
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x0  [expr {$margin + [$box xMin]}]
        set y0  [expr {$margin + [$box yMin]}]
        set x1  [expr {$margin + [$box xMax]}]
        set y1  [expr {$margin + [$box yMax]}]
        switch [dict get $pin_edge $name] {
            west  { set rect [list 0 $y0 [$box getDX] $y1] }
            south { set rect [list $x0 0 $x1 [$box getDY]] }
            east  { set rect [list [expr {$top_width - [$box getDX]}] $y0 $top_width $y1] }
            north { set rect [list $x0 [expr {$top_height - [$box getDY]}] $x1 $top_height] }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] {*}$rect
        $bpin setPlacementStatus FIRM
    }
    source $platform_dir/openRoad/make_tracks.tcl
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    set_thread_count $threads
    global_route
    set drc_file $build_dir/readback_route_drc.rpt
    file delete $drc_file
    detailed_route -output_drc $drc_file -verbose 0

    if {![file exists $drc_file]} {
        fail "lef: the router wrote no violation report"
    }
    set drc_text   [read_file $drc_file]
    set violations [regexp -all -line {^\s*violation type:} $drc_text]
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    if {[string trim $drc_text] ne "" || $open_nets} {
        fail "lef: routing to the pins left $violations violations and $open_nets open nets (see $drc_file)"
    }
    note "lef: $signal_pins pins routed from the edges of a top with the block at 14.4 um, 0 violations"
    exit
}

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

# Every model must hold the pin order's ports, time them only from
# the clock ports of its mode's SDC, and have the same arcs at every
# corner. The worst clock-to-output must fall from SS to TT to FF,
# which it would not if a model had taken another corner's delays.
if {$readback eq "lib"} {
    # The timer matches the models of one cell across libraries as
    # corners, which the two modes are not.
    suppress_msg 1111

    set pin_edges [pin_order_edges]
    foreach mode {func shift} {
        set sdc_text [read_file [mode_dir $mode]/${design}_$mode.sdc]
        set clock_ports [lsort [lmap {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $sdc_text] {
            set port
        }]]
        set previous ""
        foreach corner {ss tt ff} {
            set library ${design}_${mode}_$corner
            read_liberty [mode_dir $mode]/$library.lib
            set cell [[sta::find_liberty $library] find_liberty_cell $design]
            if {$cell eq "NULL"} {
                fail "lib $mode $corner: no cell $design"
            }

            # Ports
            set names [lmap pin [get_lib_pins $library/$design/*] { get_name $pin }]
            set buses [lsort -unique [lmap name $names { if {![regsub {\[\d+\]$} $name "" bus]} continue; set bus }]]
            set ports [lsort [lmap name $names { if {$name in $buses} continue; set name }]]
            set found {}
            foreach name $ports {
                regsub {\[\d+\]$} $name "" port
                if {![dict exists $pin_edges $port]} {
                    fail "lib $mode $corner: port $name is not in the pin order"
                }
                dict set found $port 1
            }
            foreach port [dict keys $pin_edges] {
                if {![dict exists $found $port]} {
                    fail "lib $mode $corner: $port of the pin order has no port"
                }
            }
            set clocks [lsort [lmap name $ports {
                if {![get_property [get_lib_pins $library/$design/$name] is_clock]} continue
                set name
            }]]
            if {$clocks ne $clock_ports} {
                fail "lib $mode $corner: clock ports '$clocks', the SDC clocks '$clock_ports'"
            }

            # Arcs
            set arcs {}
            set from_clocks {}
            set driven {}
            foreach arc_set [$cell timing_arc_sets] {
                set role [$arc_set role]
                dict incr arcs $role
                if {[$arc_set from] ne "NULL" && $role in {setup hold "Reg Clk to Q"}} {
                    dict set from_clocks [[$arc_set from] bus_name] 1
                }
                if {$role eq "Reg Clk to Q"} {
                    dict set driven [[$arc_set to] bus_name] 1
                }
            }
            foreach role {setup hold "Reg Clk to Q"} {
                if {![dict exists $arcs $role]} {
                    fail "lib $mode $corner: no $role arc"
                }
            }
            if {[lsort [dict keys $from_clocks]] ne $clock_ports} {
                fail "lib $mode $corner: arcs start at '[dict keys $from_clocks]', the SDC clocks '$clock_ports'"
            }
            set worst 0.0
            foreach name [dict keys $driven] {
                set worst [expr {max($worst, [get_property [get_lib_pins $library/$design/$name] intrinsic_delay])}]
            }

            set shape [list $ports [lsort -stride 2 -index 0 $arcs]]
            if {$previous eq ""} {
                set reference $shape
                set first $corner
            } elseif {$shape ne $reference} {
                fail "lib $mode $corner: ports or arcs differ from $first"
            } elseif {$worst >= $previous} {
                fail "lib $mode: worst clock-to-output [format %.1f $worst] ps at $corner, not below [format %.1f $previous] ps"
            }
            set previous $worst
            dict set clock_to_output $mode $corner [format %.1f $worst]
        }
        note [format "lib %s: %d ports, clocks %s; %d setup, %d hold, %d clock-to-output arcs at each corner" \
            [mode_label $mode] [llength $ports] [join $clock_ports ", "] \
            [dict get $arcs setup] [dict get $arcs hold] [dict get $arcs "Reg Clk to Q"]]
        note [format "lib %s: worst clock-to-output %s ps SS, %s TT, %s FF" [mode_label $mode] \
            {*}[dict values [dict get $clock_to_output $mode]]]
    }
    exit
}

# --------------------------------------------------------------
# IR reports
# --------------------------------------------------------------

# Each rail's drop as the copied report states it
if {$readback eq "ir"} {
    foreach {mode rail path} [list \
        func  VDD [mode_dir func]/${design}_func_ir_VDD.log \
        func  VSS [mode_dir func]/${design}_func_ir_VSS.log \
        shift VDD $handoff_dir/${design}_shift_ir.log \
        shift VSS $handoff_dir/${design}_shift_ir.log] {
        set drops {}
        set net ""
        foreach line [split [read_file $path] \n] {
            regexp {^Net\s+: (\S+)$} $line -> net
            if {[regexp {^Worstcase IR drop: *(\S+) V$} $line -> volts]} {
                dict set drops $net volts $volts
            }
            if {[regexp {^Percentage drop *: *(\S+) %$} $line -> percent]} {
                dict set drops $net percent $percent
            }
        }
        if {![dict exists $drops $rail volts] || ![dict exists $drops $rail percent]} {
            fail "ir $mode $rail: no drop in [file tail $path]"
        }
        note [format "ir %s %s: %.2f mV, %s %% (%s)" [mode_label $mode] $rail \
            [expr {[dict get $drops $rail volts] * 1000}] [dict get $drops $rail percent] [file tail $path]]
    }
    if {![regexp -line {^IR RESULT (PASS|FAIL)$} [read_file $handoff_dir/${design}_shift_ir.log] -> verdict]} {
        fail "ir shift: no verdict in ${design}_shift_ir.log"
    }
    note "ir shift: own check $verdict"
    exit
}

# --------------------------------------------------------------
# Netlist, SPEF and SDC
# --------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
set label  "[mode_label $mode] $corner"

foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_verilog $handoff_dir/$design.v
link_design $design

# Only unconnected cells, fill and taps, may lack a timing model
set physical 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set pins [$inst pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {$connected} {
        fail "netlist $label: [get_name $inst] ([get_property $inst ref_name]) has no Liberty"
    }
    incr physical
}

# Every driver with a load annotated
read_spef $handoff_dir/${design}_all_corners.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "spef $label: cannot read the annotation report"
}
set loaded_unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "spef $label: cannot find the unannotated driver $name"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded_unannotated
    }
}
if {$loaded_unannotated} {
    fail "spef $label: $loaded_unannotated drivers with loads are not annotated"
}

# The SDC alone, without the sign-off helper
set sdc_file [mode_dir $mode]/${design}_$mode.sdc
if {[regexp -line {^(source .*|.*(/opt/signoff|at_mean_arrival).*)$} [read_file $sdc_file] line]} {
    fail "sdc $mode: needs more than itself: $line"
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$status || [regexp {(Warning|Error)[^\n]*} $messages message]} {
    fail "sdc $label: $message"
}
if {[namespace exists ::clock_arrival]} {
    fail "sdc $label: the sign-off helper was loaded"
}

# --------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------

proc summary {side} {
    set violators 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
        if {[get_property $end slack] < 0} {
            incr violators
        }
    }
    return [list [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
                 [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $violators]
}

lassign [summary max] setup_wns setup_tns setup_violators
lassign [summary min] hold_wns hold_tns hold_violators

set report_file [mode_dir $mode]/${design}_${mode}_${corner}_timing.rpt
set report [open $report_file w]
puts $report "Timing of $design in $mode at [string toupper $corner], from the hand-off netlist, SPEF and SDC (ps)"
puts $report ""
puts $report [format "%-8s %10s %12s %10s" check WNS TNS violators]
puts $report [format "%-8s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_violators]
puts $report [format "%-8s %10.1f %12.1f %10d" hold  $hold_wns  $hold_tns  $hold_violators]
puts $report ""
close $report
sta::redirect_file_append_begin $report_file
puts "Worst setup path of each path group"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
puts "Worst hold path of each path group"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
puts "Clock skew"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "Clock latency"
report_clock_latency -digits 1
sta::redirect_file_end

# --------------------------------------------------------------
# Sign-off figures
# --------------------------------------------------------------

# Sign-off run of this database
set signoff_report $::env(SIGNOFF_OUT)/report.json
set json [read_file $signoff_report]
set databases [regexp -all -inline {"[^"]*/6_final\.odb": *"([0-9a-f]{64})"} $json]
if {[llength $databases] != 2} {
    fail "timing $label: $signoff_report names [expr {[llength $databases] / 2}] final databases"
}
if {[lindex $databases 1] ne [lindex [exec sha256sum $build_dir/6_final.odb] 0]} {
    fail "timing $label: $signoff_report is of another final database"
}

# Sign-off picks the register that a port budget counts from at one
# corner a session, and the hand-off SDC one register for all three,
# so a port path can differ by the gap between two registers that both
# lie near the mean arrival. Sign-off also reads its own copy of the
# kit's sequential Liberty, without the condition on the clock gates'
# clock arc. 5 ps is allowed for both.
set tolerance 5.0
set tag [string toupper $corner]
set compared {}
foreach {check wns tns violators} [list setup $setup_wns $setup_tns $setup_violators hold $hold_wns $hold_tns $hold_violators] {
    if {![regexp "\"${check}_slack_${mode}_${tag}_ns\": *(\[-+0-9.eE\]+)" $json -> figure]} {
        fail "timing $label: $signoff_report has no ${check}_slack_${mode}_${tag}_ns"
    }
    set figure [expr {$figure * 1000.0}]
    if {abs($wns - $figure) > $tolerance} {
        fail [format "timing %s: %s WNS %.1f ps against sign-off's %.1f ps" $label $check $wns $figure]
    }
    lappend compared [format "%s WNS %.1f ps (sign-off %.1f), TNS %.1f, %d violators" $check $wns $figure $tns $violators]
}
note [format "netlist %s: %d cells, %d of them fill and taps without Liberty; spef: every loaded driver annotated; sdc: read by sta alone" \
    $label [llength [get_cells *]] $physical]
note "timing $label: [join $compared {; }]"
