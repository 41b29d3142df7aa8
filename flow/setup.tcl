# ==============================================================
# setup.tcl  Paths, corners, libraries and RC for ASAP7
# ==============================================================

# --------------------------------------------------------------
# Paths
# --------------------------------------------------------------

set design       nosean_ctd
set flow_dir     [file normalize [file dirname [info script]]]
set root_dir     [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set build_dir  $root_dir/build/$design-g900
set report_dir $build_dir/reports
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir  [file normalize $::env(BUILD_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------

# Vt flavours by file tag and cell suffix
set vt_tags     {L R SL}
set flop_vt     L
set flop_cell   DFFHQNx1_ASAP7_75t_$flop_vt
set scan_cell   SDFHx1_ASAP7_75t_$flop_vt
set tiehi_cell  TIEHIx1_ASAP7_75t_$flop_vt
set tielo_cell  TIELOx1_ASAP7_75t_$flop_vt
set buffer_cell BUFx2_ASAP7_75t_$flop_vt
set tap_cell    TAPCELL_ASAP7_75t_R

# Fractional-drive cells are barred as in the platform. Scan flops,
# clock gates and latches come only from their own steps, and every
# other flop is DFFHQNx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*}

set macro_masters {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x128 fakeram_256x64}

# --------------------------------------------------------------
# Corners and Liberty
# --------------------------------------------------------------

# SS 0.63 V 100 C for setup, FF 0.77 V 25 C for hold. The SRAM
# views exist only at typical, so both corners read the same file.
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF

foreach corner $corners {
    set tag $corner_tag($corner)
    set cell_libs($corner) {}
    foreach vt $vt_tags {
        lappend cell_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
}

set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The platform's SRAM views have every signal pin as a 24 nm square
# of M4 at the west edge, inside an M4 obstruction that covers the
# whole macro, with the M4 supply stripes 48 nm in. M4 runs east-west,
# so on a macro that lies on its side the router can reach such a pin
# only by a via, whose M4 enclosure is wider than the pin, and it finds
# no legal access. The flow reads a copy of each such LEF, written to
# the build folder, in which each signal pin is a 216 nm by 94 nm
# stub on M4 that holds a whole via on some M5 track, and the M4
# obstruction and supply stripes start 264 nm in. Sign-off must name
# the same copies. The register files stand upright and keep the
# platform's views.
set side_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
    if {$master in $side_masters} {
        lappend macro_lefs $build_dir/lef/$master.lef
    } else {
        lappend macro_lefs $lef_dir/$master.lef
    }
}

proc write_macro_lefs {} {
    global side_masters lef_dir build_dir
    set pin_length 0.216
    set pin_half   0.047
    set keep_out   0.264
    file mkdir $build_dir/lef
    foreach master $side_masters {
        set source [open $lef_dir/$master.lef]
        set lines [split [read $source] \n]
        close $source
        set pin   ""
        set layer ""
        set copy  [open $build_dir/lef/$master.lef w]
        foreach line $lines {
            if {[regexp {^  PIN (\S+)} $line -> name]} {
                set pin $name
            } elseif {[string trim $line] eq "OBS"} {
                set pin OBS
            } elseif {[regexp {LAYER (\S+) ;} $line -> name]} {
                set layer $name
            } elseif {[regexp {^(\s*RECT) (\S+) (\S+) (\S+) (\S+) ;} $line -> head x0 y0 x1 y1]} {
                if {$pin eq "OBS"} {
                    if {$layer eq "M4"} {
                        set x0 $keep_out
                    }
                } elseif {$pin in {VDD VSS}} {
                    set x0 [expr {max($x0, $keep_out)}]
                } elseif {$pin ne ""} {
                    if {$x0 != 0 || $layer ne "M4"} {
                        error "setup: pin $pin of $master is not at the west edge on M4"
                    }
                    set centre [expr {($y0 + $y1) / 2.0}]
                    set x1 $pin_length
                    set y0 [expr {$centre - $pin_half}]
                    set y1 [expr {$centre + $pin_half}]
                }
                set line [format "%s %.3f %.3f %.3f %.3f ;" $head $x0 $y0 $x1 $y1]
            }
            puts $copy $line
        }
        close $copy
    }
}

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min  M4
set power_layers     {M8 M9}

# --------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------

# Slew and capacitance are repaired below the Liberty limits (320 ps
# and the pin's capacitance) by a margin in percent, so that sign-off's
# own extraction cannot tip a net over. The estimate before routing
# differs more from extraction than the ECO stage's SPEF does.
set electrical_margin_estimated 10
set electrical_margin_extracted 5

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

set sdc_func      $root_dir/constraints/func.sdc
set sdc_shift     $root_dir/constraints/shift.sdc
set pin_order_cfg $root_dir/constraints/pin_order.cfg

# --------------------------------------------------------------
# OpenROAD session
# --------------------------------------------------------------

# Only OpenROAD has ord; yosys stops here with the lists above.
# Both corners by default, or only those listed.
proc load_design {{database ""} {corner_list ""}} {
    global tech_lef cell_lefs macro_lefs corners cell_libs macro_libs
    global threads

    set_thread_count $threads

    # The kit's Liberty has timing groups on output pins, and its FF
    # XOR and half-adder cells carry arcs that the SS ones lack.
    suppress_message STA 1212
    suppress_message STA 1111

    if {$corner_list eq ""} {
        set corner_list $corners
    }
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach lib [concat $cell_libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }

    if {$database ne ""} {
        read_db $database
    } else {
        read_lef $tech_lef
        write_macro_lefs
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
    }
}

# Constraints, wire RC and the cells that the resizer must not use,
# once the design is linked.
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift the registers behind the gates would go untimed
# in the flow's sessions. Each register gate is timed as if its test
# enable were low, which gives the same clock arrival, and its enable
# check, which the open gate does not have in shift, is left out. The
# shift phase gates are real gates in shift and keep both. Sign-off
# reads the SDC alone.
proc open_register_gates {} {
    # The case value differs from the one propagated from scan_en, as intended
    suppress_message STA 1521
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        if {[string match u_clkrst.* [get_full_name $gate]]} continue
        set_case_analysis 0 [get_pins -of_objects $gate -filter "direction == input && name == SE"]
        set_false_path -to [get_pins -of_objects $gate -filter "direction == input && name == ENA"]
    }
}

proc timing_setup {sdc} {
    global dont_use_cells platform_dir
    read_sdc $sdc

    if {[file tail $sdc] eq "shift.sdc"} {
        open_register_gates
    }

    source $platform_dir/setRC.tcl
    # Clock nets are estimated on M5 (19 ohm/um) rather than at the
    # platform's 51 ohm/um, since the trees route on M4 to M7.
    set_wire_rc -clock -layer M5
    set_dont_use [get_lib_cells $dont_use_cells]
}

# --------------------------------------------------------------
# Open items
# --------------------------------------------------------------

# Items of an own check listed in signoff/pending under <check>_<item>,
# a key without a colon, which the sign-off command leaves to the project
proc pending_items {check} {
    global root_dir
    set items {}
    if {![file exists $root_dir/signoff/pending]} {
        return $items
    }
    set stream [open $root_dir/signoff/pending]
    foreach line [split [read $stream] \n] {
        if {[regexp "^${check}_(\\S+)\\s" $line -> item]} {
            lappend items $item
        }
    }
    close $stream
    return $items
}

# --------------------------------------------------------------
# Ordering
# --------------------------------------------------------------

# Objects in the order of their names. A handle sorts by its memory
# address, which changes from run to run.
proc sort_by_name {objects} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# --------------------------------------------------------------
# Leaf clusters
# --------------------------------------------------------------

# Sinks {name x y} split into clusters of at most size sinks whose box
# has at most diameter as half its perimeter (both in database units),
# by recursive halving along the longer side of the box, the counts
# kept near equal. Ties go in the order of the names.
proc split_sinks {sinks size diameter {k 0}} {
    set count [llength $sinks]
    if {$k == 0} {
        set k [expr {max(1, int(ceil($count / double($size))))}]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$k == 1} {
        if {$count < 2 || $span_x + $span_y <= $diameter} {
            return [list $sinks]
        }
        set k 2
    }
    set axis   [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $sinks]]
    set k1 [expr {$k / 2}]
    set n1 [expr {max(1, round($count * $k1 / double($k)))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$n1 - 1}]] $size $diameter $k1] \
                   [split_sinks [lrange $sorted $n1 end] $size $diameter [expr {$k - $k1}]]]
}

# --------------------------------------------------------------
# SRAM roles
# --------------------------------------------------------------

# Each SRAM by its unit and master, as a dict from {unit role} to
# instances. The top-row register file belongs to the context unit,
# the other two of a lane to block assembly.
proc sram_roles {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set unit other
        regexp {^(u_lane0|u_lane1|u_in)\.} $name -> unit
        switch [[$inst getMaster] getName] {
            fakeram7_2048x39 { set role distribution }
            fakeram_256x128  { set role context_map }
            fakeram_256x64   { set role orders }
            fakeregfile_128x64 {
                if {$unit eq "u_in"} {
                    set role input_buffer
                } elseif {[string match *ctx* $name]} {
                    set role top_row
                } else {
                    set role assembly
                }
            }
            default { set role unknown }
        }
        dict lappend macros [list $unit $role] $inst
    }

    set expected {
        {u_lane0 distribution} 1 {u_lane0 context_map} 1 {u_lane0 orders} 1
        {u_lane0 top_row}      1 {u_lane0 assembly}    2
        {u_lane1 distribution} 1 {u_lane1 context_map} 1 {u_lane1 orders} 1
        {u_lane1 top_row}      1 {u_lane1 assembly}    2
        {u_in input_buffer}    1
    }
    foreach {key count} $expected {
        if {![dict exists $macros $key] || [llength [dict get $macros $key]] != $count} {
            error "expected $count SRAM(s) for $key"
        }
    }
    if {[dict size $macros] != [dict size $expected]} {
        error "found SRAMs outside the thirteen planned: [dict keys $macros]"
    }
    return $macros
}

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

# Flops that take a scan twin. ctd_clkrst holds only the reset
# synchronizers and the phase generator, which clock and reset the
# chains themselves, so none of its flops is scanned.
proc scan_flops {block} {
    global flop_cell
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flop_cell} continue
        if {[string match u_clkrst.* [$inst getName]]} continue
        lappend flops $inst
    }
    return $flops
}

# --------------------------------------------------------------
# Clock groups
# --------------------------------------------------------------

# The group multiplexer at the root of a clock net's tree, as its
# domain and group (core2, apb0), found up through the tree buffers
# and clock gates.
# Empty for a net that no group multiplexer drives.
proc clock_root {net} {
    global clock_root_cache
    set name [$net getName]
    if {[info exists clock_root_cache($name)]} {
        return $clock_root_cache($name)
    }
    set root ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^u_clkrst\.u_(core|apb)_mux(\d)\.u_mux$} [$inst getName] -> domain group]} {
            set root $domain$group
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        }
    }
    set clock_root_cache($name) $root
    return $root
}
