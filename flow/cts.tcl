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
# SRAM leaf cells
# --------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well before the registers. Each SRAM clock pin gets a leaf
# cell beside it instead, which the leaf cell section below hangs on
# the group tree like any other: the pin's clock gate where it has one,
# or else a tap buffer. An SRAM clock pin loads 25 fF, as much as fifty
# flops, so a tap is a root-sized buffer and a gate takes the four-unit
# cell. Leaf cells as {cell input group_net}.
set tap_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flop_vt]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flop_vt]
set sram_cells  {}
set sram_gates  0
set index 0
foreach inst [sort_by_name [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set cell [$driver getInst]
            $cell swapMaster $gate_master
            set input [$cell findITerm CLK]
            set net   [$input getNet]
            incr sram_gates
        } elseif {[string match *clk_group* [$net getName]]} {
            set cell [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
            set out  [odb::dbNet_create $block sram_clock_tap_net_$index]
            $out setSigType CLOCK
            $iterm disconnect
            $iterm connect $out
            [$cell findITerm Y] connect $out
            set input [$cell findITerm A]
            incr index
        } else {
            continue
        }
        if {$net eq "NULL" || ![string match *core_clk_group* [$net getName]]} {
            error "SRAM leaf cells: [$inst getName] is clocked from no core group net"
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $input disconnect
        lappend sram_cells [list $cell $input $net]
    }
}
puts "SRAM leaf cells: [llength $sram_cells] SRAM clock pins, $sram_gates of them behind a gate and $index on a tap buffer"

# --------------------------------------------------------------
# Leaf cells
# --------------------------------------------------------------

# The tree builder takes a clock gate for a macro sink with the latency
# of its branch below. In trials it then delayed the register tree to
# match the gates (14 to 17 buffer levels to a free register, against
# 6 in release 1.1), or, told to leave insertion delay aside, built the
# gates a tree of their own that clocked their registers 42 ps after
# the free ones at FF with 1,534 more buffers. Gates tapped by hand into
# a tree built without them loaded its nets unevenly and left the
# gated registers spread from -34 to +74 ps about the free ones.
#
# So the flow builds the leaf level itself. Every core register hangs on
# one leaf cell: a gate copy (split at placement) for gated registers,
# or a leaf buffer for a cluster of free registers of one group, formed
# as the gate copies are. The builder then builds the tree above the
# leaf cells: each leaf cell is held off its group net and stands in by
# its register nearest to it, so that the builder clusters and balances
# the leaf cells as it would registers, and after the build the leaf
# cell takes its stand-in's place. Each register is then one leaf cell
# below the built tree, gated or not.
set leaf_size     16
set leaf_diameter 50.0
set leaf_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flop_vt]

proc group_net {group} {
    global block
    return [[[$block findInst u_clkrst.u_core_mux$group.u_mux] findITerm Y] getNet]
}

# Leaf cells as {cell input group_net}
set leaf_cells {}
foreach inst [sort_by_name [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkrst.* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net   [$iterm getNet]
    # The SRAM gates' clock pins were taken above.
    if {$net eq "NULL"} continue
    if {![string match *core_clk_group* [$net getName]]} {
        error "leaf cells: register gate [$inst getName] is clocked from [$net getName], no core group net"
    }
    lappend leaf_cells [list $inst $iterm $net]
    $iterm disconnect
}
set gate_cells [llength $leaf_cells]

set leaf_index 0
for {set group 0} {$group < 4} {incr group} {
    set net   [group_net $group]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^S?DF} $master]} {
            error "leaf cells: [[$iterm getInst] getName] ($master) on [$net getName] is no register"
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [[$iterm getInst] getName] $x $y]
    }
    foreach cluster [split_sinks $sinks $leaf_size [expr {round($leaf_diameter * $dbu)}]] {
        set cell [odb::dbInst_create $block $leaf_master leaf_buffer_$leaf_index]
        set out  [odb::dbNet_create $block leaf_clock_$leaf_index]
        $out setSigType CLOCK
        [$cell findITerm Y] connect $out
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $cluster {
            lassign $sink name x y
            set iterm [[$block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $out
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $cell setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
        $cell setPlacementStatus PLACED
        lappend leaf_cells [list $cell [$cell findITerm A] $net]
        incr leaf_index
    }
}

# Stand-ins: each leaf cell's register nearest to it
set stand_ins {}
foreach leaf $leaf_cells {
    lassign $leaf cell input net
    lassign [$input getAvgXY] found x y
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    set registers {}
    foreach load [[[$cell findITerm $output] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend registers [$load getInst]
        }
    }
    set stand_in ""
    set nearest  1e18
    foreach register [sort_by_name $registers] {
        lassign [[$register findITerm CLK] getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $nearest} {
            set nearest  $distance
            set stand_in [$register findITerm CLK]
        }
    }
    $stand_in disconnect
    $stand_in connect $net
    lappend stand_ins [list $cell $input [[$cell findITerm $output] getNet] $stand_in]
}
puts "leaf cells: $gate_cells gate cells and $leaf_index leaf buffers of at most $leaf_size registers within $leaf_diameter um, held off the group trees by their stand-ins"

# An SRAM leaf cell has no register of its own, so it borrows the
# nearest register of its group from another leaf cell, one that
# stands in for none, and returns it after the build.
set cell_group [dict create]
foreach leaf $leaf_cells {
    dict set cell_group [lindex $leaf 0] [lindex $leaf 2]
}
set borrowed [dict create]
set register_stand_ins $stand_ins
foreach item $register_stand_ins {
    dict set borrowed [[lindex $item 3] getInst] 1
}
foreach sram $sram_cells {
    lassign $sram cell input net
    lassign [$cell getLocation] x y
    set stand_in ""
    set home     ""
    set nearest  1e18
    foreach item $register_stand_ins {
        lassign $item leaf leaf_input leaf_output
        if {[dict get $cell_group $leaf] ne $net} continue
        foreach load [$leaf_output getITerms] {
            if {![$load isInputSignal] || [dict exists $borrowed [$load getInst]]} continue
            lassign [$load getAvgXY] found rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $nearest} {
                set nearest  $distance
                set stand_in $load
                set home     $leaf_output
            }
        }
    }
    dict set borrowed [$stand_in getInst] 1
    $stand_in disconnect
    $stand_in connect $net
    lappend stand_ins [list $cell $input $home $stand_in]
}
puts "leaf cells: [llength $sram_cells] SRAM leaf cells held off by borrowed stand-ins"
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
# Leaf cells in their stand-ins' places
# --------------------------------------------------------------

foreach item $stand_ins {
    lassign $item cell input output stand_in
    set net [$stand_in getNet]
    $stand_in disconnect
    $stand_in connect $output
    $input connect $net
}
puts "leaf cells: [llength $stand_ins] leaf cells in their stand-ins' places"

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
# SRAM advance
# --------------------------------------------------------------

# Each SRAM is clocked ahead of its registers so that the roughly
# 1,500 macro inputs need less hold repair. The advance is set at FF,
# where hold binds: 29 ps there is about 50 ps at SS, because clock
# buffers are about 1.7 times faster at FF. An SRAM leaf cell hangs
# where its stand-in hung, about as late as the registers. One that
# arrives more than 10 ps after the target moves up to the net that
# feeds its tree buffer, at most two levels, and keeps the best place
# tried; a tree buffer left with no load but dummies goes.
set sram_advance 29.0

proc arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk $corner]} {
        return ""
    }
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# FF arrival at the SRAM clock pin that a leaf cell drives
proc sram_arrival {cell} {
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
            return [arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] ff]
        }
    }
    error "SRAM advance: [$cell getName] drives no SRAM pin"
}

proc is_dummy_load {inst} {
    set output [$inst findITerm Y]
    return [expr {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}

set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies $macro_masters] core_clk] {
    lappend times [expr {[dict get $corners ff] * 1e12}]
}
set register_mean [mean $times]
set target [expr {$register_mean - $sram_advance}]
puts [format "SRAM advance: register mean %.1f ps at FF, SRAM target %.1f ps" $register_mean $target]

# Places tried for each SRAM leaf cell, as {net error}, up to two levels
set tried [dict create]
foreach sram $sram_cells {
    lassign $sram cell input
    dict set tried $cell [list [list [$input getNet] [expr {[sram_arrival $cell] - $target}]]]
}
for {set level 1} {$level <= 2} {incr level} {
    set pending {}
    foreach sram $sram_cells {
        lassign $sram cell input
        lassign [lindex [dict get $tried $cell] end] net error
        if {$error <= 10.0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        lappend pending $sram
    }
    if {![llength $pending]} break
    estimate_parasitics -placement
    foreach sram $pending {
        lassign $sram cell input
        dict lappend tried $cell [list [$input getNet] [expr {[sram_arrival $cell] - $target}]]
    }
}

set worst 0.0
set kept  0
set moved [dict create]
foreach sram $sram_cells {
    lassign $sram cell input
    set places [dict get $tried $cell]
    set best [lindex [lsort -real -index 1 [lmap place $places {list [lindex $place 0] [expr {abs([lindex $place 1])}]}]] 0 0]
    set level [lsearch -index 0 $places $best]
    set error [lindex $places $level 1]
    if {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
    }
    if {$level > 0} {
        incr kept
        dict set moved $cell [lindex $places 0 0]
    }
    puts [format "SRAM advance: %-48s %+6.1f ps from the target at FF, %d levels up" [$cell getName] $error $level]
    set worst [expr {max($worst, abs($error))}]
}

# Tree buffers that drove only moved SRAM leaf cells
# A removed buffer's input net is checked in its turn.
set removed 0
set queue {}
dict for {cell net} $moved {
    lappend queue $net
}
set checked [dict create]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $checked [$net getName]]} continue
    dict set checked [$net getName] 1
    set live 0
    set dummies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_dummy_load [$iterm getInst]]} {
            lappend dummies [$iterm getInst]
        } else {
            set live 1
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$live || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    foreach dummy $dummies {
        odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue $parent
    incr removed
}
puts [format "SRAM advance: %d leaf cells moved up, %d tree buffers left without load removed, worst %.1f ps from the target at FF" $kept $removed $worst]
estimate_parasitics -placement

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

# With the gates about 7,100 endpoints come within the hold margin at
# FF, most of them scan links between registers of different leaf
# cells, against 4,401 in release 1.1. Repair needs about a buffer an
# endpoint, and at the default limit of a tenth of the instance count
# it stopped short in a trial with 8,884.
repair_timing -hold -hold_margin 15 -max_buffer_percent 15

detailed_placement
global_connect
write_db $build_dir/4_1_cts.odb

check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
