# ==============================================================
# cts.tcl  Group clock trees, SRAM clock taps and timing repair
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_place.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Group clock roots
# --------------------------------------------------------------

# The four core multiplexers are the roots of the four group trees.
# Their sinks spread evenly over the block, so the roots stand
# together at the sinks' centroid, outside every macro and its halo,
# and the four trees start alike. The tree builder moves the phase
# gates and the APB multiplexers to their own sinks by itself.
set sum_x 0.0
set sum_y 0.0
set sinks 0
for {set group 0} {$group < 4} {incr group} {
    set net [[[$block findInst u_clkrst.u_core_mux$group.u_mux] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
}
set root_x [expr {round($sum_x / $sinks)}]
set root_y [expr {round($sum_y / $sinks)}]

proc in_keepout {x y} {
    global block dbu
    set margin [expr {round(4.0 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set step [expr {round(1.0 * $dbu)}]
for {set radius 0} {[in_keepout $root_x $root_y] && $radius < 100} {incr radius} {
    foreach {dx dy} [list 0 $radius 0 -$radius $radius 0 -$radius 0] {
        if {![in_keepout [expr {$root_x + $dx * $step}] [expr {$root_y + $dy * $step}]]} {
            set root_x [expr {$root_x + $dx * $step}]
            set root_y [expr {$root_y + $dy * $step}]
            break
        }
    }
}
puts [format "clock roots: core multiplexers at (%.2f, %.2f) um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

for {set group 0} {$group < 4} {incr group} {
    foreach cell {u_mux u_select_inv} {
        set inst [$block findInst u_clkrst.u_core_mux$group.$cell]
        $inst setLocation [expr {$root_x + $group * round(1.2 * $dbu)}] $root_y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# --------------------------------------------------------------
# SRAM clock pins off the trees
# --------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well before the registers. Their pins wait off the nets and
# are tapped into their group's register tree once it is built. Where
# a clock gate drives the pin, the gate's clock pin waits instead.
set sram_pins {}
set sram_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            # The gate drives 25 fF of pin, so it goes beside the pin, and
            # the tap then beside the gate.
            set gate [$driver getInst]
            lassign [$iterm getAvgXY] found x y
            $gate setLocation $x $y
            set iterm [$gate findITerm CLK]
            set net   [$iterm getNet]
            incr sram_gates
        }
        if {$net eq "NULL" || ![string match *clk_group* [$net getName]]} continue
        dict lappend sram_pins $inst [list $iterm $net]
        $iterm disconnect
    }
}
puts "clock roots: [dict size $sram_pins] SRAMs held off the group trees, $sram_gates of their pins behind a gate"
detailed_placement

# --------------------------------------------------------------
# Trees
# --------------------------------------------------------------

# Each group holds a quarter of the flops spread over the whole block,
# so its sinks are a quarter as dense as usual. Leaf clusters are held
# to 16 sinks within 25 um, which cut the spread of register latency
# at SS from 70 to 54 ps against the builder's own choice of 30 sinks
# within 50 um.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$flop_vt \
    -buf_list [list BUFx4_ASAP7_75t_$flop_vt BUFx8_ASAP7_75t_$flop_vt BUFx12f_ASAP7_75t_$flop_vt] \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 25 \
    -repair_clock_nets \
    -apply_ndr none

# The builder clones a phase gate whose two multiplexers lie far apart.
# A clone carries no shift clock, because the shift constraints name
# each gate's own output, so its loads return to the gate and the
# clone goes, with the tie cell that only it used.
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(u_clkrst\.u_phase_gate\d\.u_icg)$} [$inst getName] -> original]} continue
    set gate_net  [[[$block findInst $original] findITerm GCLK] getNet]
    set clone_net [[$inst findITerm GCLK] getNet]
    set inputs    {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$clone_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    puts "clock roots: [$inst getName] merged into $original"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
            && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
}

# The builder also balances the shift path, from the phase multiplexer
# through the phase gates, against the core trees, although that path
# carries no clock in func, and so strings some thirty delay buffers
# ahead of each APB multiplexer. Those are removed, and the shift step
# sets the APB trees against the core trees in shift itself.
set shift_delays {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set driver $inst
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set output [[[$driver findITerm A] getNet] getFirstOutput]
        set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
    }
    if {$driver ne "NULL" && [regexp {^u_clkrst\.u_phase_(mux|gate\d)\.} [$driver getName]]} {
        lappend shift_delays [$inst getName]
    }
}
puts "clock roots: [llength $shift_delays] delay buffers on the shift path removed"
if {[llength $shift_delays]} {
    remove_buffers {*}$shift_delays
}

# --------------------------------------------------------------
# Registers on branch nets
# --------------------------------------------------------------

# The builder hangs an odd register directly on a branch net, which
# runs tens of microns between leaf buffers, and the far end of that
# wire gave a 105 ps clock edge at TT against the 60 ps limit. Each
# such register gets a leaf buffer of its own beside its clock pin,
# which also gives it the same buffer depth as its neighbours.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flop_vt]
set branch_registers {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers   0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            incr buffers
        } elseif {[regexp {^S?DF} [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers >= 2} {
        lappend branch_registers {*}$registers
    }
}

set index 0
foreach iterm $branch_registers {
    set branch [$iterm getNet]
    set leaf   [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$index]
    set net    [odb::dbNet_create $block clock_leaf_net_$index]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$leaf findITerm Y] connect $net
    [$leaf findITerm A] connect $branch
    lassign [$iterm getAvgXY] found x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts "clock leaves: [[$iterm getInst] getName] moved from [$branch getName] to its own leaf buffer"
    incr index
}
puts "clock leaves: $index registers on branch nets given a leaf buffer"

detailed_placement
write_db $build_dir/4_0_tree.odb

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM clock taps
# --------------------------------------------------------------

# Each SRAM is clocked ahead of its registers so that the roughly
# 1,500 macro inputs need less hold repair. The advance is set at FF,
# where hold binds: 29 ps there is about 50 ps at SS, because clock
# buffers are about 1.7 times faster at FF. Each SRAM gets its own tap
# buffer beside its pins, fed from the tree net whose arrival gives
# the advance, and the choice is refined from the measured arrival.
# An SRAM clock pin loads 25 fF, as much as fifty flops, so the tap is
# a root-sized buffer.
set sram_advance    29.0
set tap_cell        BUFx12f_ASAP7_75t_$flop_vt
set tap_delay       20.0
set gate_delay      25.0
set wire_delay      0.10
set near_distance   30.0

proc arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk $corner]} {
        return ""
    }
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# Output pins of the root and every tree buffer below it.
# The SRAM pin that a tap load clocks, through its gate if it has one
proc macro_clock_pin {pin} {
    set inst [$pin instance]
    if {![string match ICG* [[$inst cell] name]]} {
        return $pin
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    return [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
}

proc tree_drivers {root} {
    set drivers [list $root]
    set queue   [list $root]
    while {[llength $queue]} {
        set pin   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set inst [$load instance]
            if {![string match BUF* [[$inst cell] name]]} continue
            set output [get_pins -of_objects $inst -filter "direction == output"]
            # Dummy loads that balance a leaf drive nothing.
            if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} continue
            lappend drivers $output
            lappend queue $output
        }
    }
    return $drivers
}


# Candidate tap nets of each group tree, with the FF arrival at their
# driver and the places of their pins.
proc group_of {net} {
    if {![regexp {core_clk_group\\?\[(\d)\\?\]} [$net getName] -> group]} {
        error "SRAM taps: [$net getName] is no core group clock net"
    }
    return $group
}

set candidates [dict create]
for {set group 0} {$group < 4} {incr group} {
    set nets {}
    foreach driver [tree_drivers [get_pins u_clkrst.u_core_mux$group.u_mux/Y]] {
        set net  [[sta::sta_to_db_pin $driver] getNet]
        set time [arrival_ps $driver ff]
        if {$time eq ""} continue
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
        lappend nets [list $net $time $points]
    }
    dict set candidates $group $nets
}

proc distance_um {points x y} {
    global dbu
    set best 1e9
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
    }
    return $best
}

# The tap net whose predicted SRAM arrival lies nearest the target.
# Nets farther than 30 um are penalized, so the tap wire stays short
# and the delay from tap net to SRAM pin, calibrated per SRAM once it
# has been measured, holds when the tap moves.
proc choose_tap {group x y delay} {
    global candidates target wire_delay near_distance
    set best ""
    set best_score 1e9
    foreach candidate [dict get $candidates $group] {
        lassign $candidate net time points
        set distance  [distance_um $points $x $y]
        set predicted [expr {$time + $delay + $wire_delay * $distance}]
        set score     [expr {abs($predicted - $target) + 0.5 * max(0.0, $distance - $near_distance)}]
        if {$score < $best_score} {
            set best_score $score
            set best [list $net $time]
        }
    }
    return $best
}

# --------------------------------------------------------------
# Register clock gates
# --------------------------------------------------------------

# The tree builder hangs each register gate on its group tree with less
# delay ahead of it than its free registers get: in the first gated
# layout the gated registers arrived 53 ps before the free ones at FF,
# which gave 8,595 hold misses. Each early gate gets a chain of delay
# buffers ahead of its clock pin, sized so that the mean of its
# registers meets the mean of the free registers of its group, and the
# chain is refined from the measured arrivals. Moving the gates to later
# tree nets did not converge, since each move changed the loads and so
# the arrivals of the nets chosen.
proc gate_registers {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found {*}[gate_registers [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc register_arrivals {} {
    global macro_masters
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies $macro_masters] core_clk] {
        dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners ff] * 1e12}]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set gates     {}
set gated_set [dict create]
foreach inst [sort_by_name [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkrst.* [$inst getName]]} continue
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    lappend gates [list $inst $registers]
    foreach name $registers {
        dict set gated_set $name 1
    }
}

set gate_rounds 3
set gate_cell   BUFx4_ASAP7_75t_$flop_vt
set gate_stage  [dict create]
set gate_chain  [dict create]
set gate_index  0
for {set round 0} {$round <= $gate_rounds} {incr round} {
    set arrivals [register_arrivals]
    set free [dict create]
    dict for {name time} $arrivals {
        if {[dict exists $gated_set $name]} continue
        set root [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
        if {[regexp {^core(\d)$} $root -> group]} {
            dict lappend free $group $time
        }
    }
    set worst_early 0.0
    set worst_late  0.0
    set errors [dict create]
    foreach gate $gates {
        lassign $gate inst registers
        set times {}
        foreach name $registers {
            if {[dict exists $arrivals $name]} {
                lappend times [dict get $arrivals $name]
            }
        }
        set group [string index [clock_root [[$inst findITerm CLK] getNet]] end]
        set error [expr {[mean $times] - [mean [dict get $free $group]]}]
        set name  [$inst getName]
        if {[dict exists $errors $name]} continue
        dict set errors $name $error
        set worst_early [expr {min($worst_early, $error)}]
        set worst_late  [expr {max($worst_late, $error)}]

        # Delay of one stage, from the last round's change
        if {[dict exists $gate_chain $name] && [dict exists $gate_stage $name,added]} {
            set added [dict get $gate_stage $name,added]
            if {$added != 0} {
                set measured [expr {($error - [dict get $gate_stage $name,error]) / $added}]
                if {$measured > 3.0} {
                    dict set gate_stage $name $measured
                }
            }
        }
    }
    puts [format "gate taps: round %d, %d gates, error %.1f to %+.1f ps at FF" $round [llength $gates] $worst_early $worst_late]
    if {$round == $gate_rounds || $worst_early >= -5.0} break

    foreach gate $gates {
        set inst  [lindex $gate 0]
        set name  [$inst getName]
        set error [dict get $errors $name]
        dict set gate_stage $name,error $error
        dict set gate_stage $name,added 0
        if {$error >= -5.0} continue
        set stage [expr {[dict exists $gate_stage $name] ? [dict get $gate_stage $name] : 15.0}]
        set count [expr {round(-$error / $stage)}]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell $gate_cell \
                -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name gate_clock_delay_$gate_index]
            incr gate_index
            dict lappend gate_chain $name [get_full_name $buffer]
        }
        dict set gate_stage $name,added $count
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "gate taps: $gate_index delay buffers ahead of [dict size $gate_chain] gates"
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM taps
# --------------------------------------------------------------

set register_sum 0.0
set registers    0
dict for {pin corners} [dict get [::clock_arrival::latencies $macro_masters] core_clk] {
    set register_sum [expr {$register_sum + [dict get $corners ff] * 1e12}]
    incr registers
}
set target [expr {$register_sum / $registers - $sram_advance}]
puts [format "SRAM taps: register mean %.1f ps at FF, SRAM target %.1f ps" [expr {$register_sum / $registers}] $target]

set tap_master [[ord::get_db] findMaster $tap_cell]
set index 0
foreach inst [sort_by_name [dict keys $sram_pins]] {
    set pins  [dict get $sram_pins $inst]
    set group [group_of [lindex $pins 0 1]]
    lassign [[lindex $pins 0 0] getAvgXY] found x y

    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set out [odb::dbNet_create $block sram_clock_tap_net_$index]
    [$tap findITerm Y] connect $out
    foreach pin $pins {
        [lindex $pin 0] connect $out
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED

    set delay $tap_delay
    if {[string match ICG* [[[[lindex $pins 0 0] getInst] getMaster] getName]]} {
        set delay [expr {$tap_delay + $gate_delay}]
    }
    lassign [choose_tap $group $x $y $delay] net time
    [$tap findITerm A] connect $net
    dict set taps $inst [list $tap $group $x $y $time $delay]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Refinement from the measured arrivals: all taps are measured at
# once, and those off the target by more than 5 ps move to a better net
# with their own measured delay. A move also loads its new net, so a
# tap can overshoot, and each SRAM keeps the best net that it has had.
set rounds 4
set best [dict create]
for {set round 0} {$round <= $rounds} {incr round} {
    set errors [dict create]
    set worst  0.0
    dict for {inst tap_info} $taps {
        set tap     [lindex $tap_info 0]
        set loads   [get_pins -of_objects [get_nets -of_objects [get_pins [$tap getName]/Y]] -filter "direction == input"]
        set arrival [arrival_ps [macro_clock_pin [lindex $loads 0]] ff]
        set error   [expr {$arrival - $target}]
        dict set errors $inst [list $arrival $error]
        set worst [expr {max($worst, abs($error))}]
        if {![dict exists $best $inst] || abs($error) < abs([lindex [dict get $best $inst] 1])} {
            dict set best $inst [list [[$tap findITerm A] getNet] $error]
        }
    }
    puts [format "SRAM taps: round %d, worst error %.1f ps at FF" $round $worst]
    if {$round == $rounds || $worst <= 5.0} break

    dict for {inst tap_info} $taps {
        lassign $tap_info tap group x y time delay
        lassign [dict get $errors $inst] arrival error
        if {abs($error) <= 5.0} continue
        set delay [expr {$arrival - $time}]
        lassign [choose_tap $group $x $y $delay] net new_time
        set input [$tap findITerm A]
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
        }
        dict set taps $inst [list $tap $group $x $y $new_time $delay]
    }
    estimate_parasitics -placement
}

set worst 0.0
dict for {inst tap_info} $taps {
    lassign [dict get $best $inst] net error
    set input [[lindex $tap_info 0] findITerm A]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    set worst [expr {max($worst, abs($error))}]
}
puts [format "SRAM taps: best nets kept, worst error %.1f ps at FF" $worst]

detailed_placement
global_connect

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# Setup at SS, hold at both corners, with the tree propagated and the
# port budgets counting from its mean register arrival. Gate cloning
# is barred, because a cloned phase gate carries no shift clock: the
# shift constraints name each gate's own output.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_gate_cloning

# With the gated branches the tree is about 100 ps deeper at FF, and
# 8,884 endpoints, most of them scan links, come within the hold
# margin, against 4,401 in release 1.1. Repair needs about a buffer an
# endpoint, more than a tenth of the instance count, and stopped there.
repair_timing -hold -hold_margin 15 -max_buffer_percent 15

detailed_placement
global_connect
write_db $build_dir/4_1_cts.odb

check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
