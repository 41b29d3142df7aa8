# ==============================================================
# scan_stitch.tcl  Shift groups and chain stitching by location
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_1_global.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups           4
set chains_per_group 18
set chain_limit      200

# --------------------------------------------------------------
# Group clock nets
# --------------------------------------------------------------

# Each shift group has one core and one APB clock multiplexer, and
# every register and SRAM clock pin hangs on one of their outputs. In
# func every multiplexer selects its domain's clock, so moving a sink
# between the four nets of its domain leaves the function unchanged.
proc mux_net {domain group} {
    set inst [[ord::get_db_block] findInst u_clkrst.u_${domain}_mux$group.u_mux]
    if {$inst eq "NULL"} {
        error "scan stitch: no clock multiplexer u_clkrst.u_${domain}_mux$group"
    }
    return [[$inst findITerm Y] getNet]
}

set domain_of [dict create]
foreach domain {core apb} {
    for {set group 0} {$group < $groups} {incr group} {
        set net [mux_net $domain $group]
        set group_net($domain,$group) $net
        dict set domain_of [$net getName] $domain
    }
}

# --------------------------------------------------------------
# Scan flops and synchronizer pairs
# --------------------------------------------------------------

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]

# A clock gate between a group net and its sinks, or NULL
proc clock_gate_of {net} {
    global domain_of
    if {$net eq "NULL" || [dict exists $domain_of [$net getName]]} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

# Registers behind a clock gate are dealt out with it, so each gate
# drives flops of one shift group and its clock pin is the one moved.
set gated [dict create]
foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set gate [clock_gate_of $clock_net]
    if {$gate ne "NULL"} {
        dict lappend gated [$gate getName] $inst
        set clock_net [[$gate findITerm CLK] getNet]
    }
    if {$clock_net eq "NULL" || ![dict exists $domain_of [$clock_net getName]]} {
        error "scan stitch: [$inst getName] is not clocked from a group multiplexer"
    }
    set flop_domain([$inst getName]) [dict get $domain_of [$clock_net getName]]
}

# A synchronizer's first stage may feed only its second stage, so the
# two stay together as one item, first stage ahead in the chain.
set items {}
set paired [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.stage1(.*)$} $name -> prefix suffix]} continue
    set second [$block findInst $prefix.stage2$suffix]
    if {$second eq "NULL"} {
        error "scan stitch: $name has no second stage"
    }
    lappend items [list $inst $second]
    dict set paired $name 1
    dict set paired [$second getName] 1
}
dict for {gate gate_flops} $gated {
    lappend items $gate_flops
    foreach inst $gate_flops {
        dict set paired [$inst getName] 1
    }
}
foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} {
        lappend items [list $inst]
    }
}
puts "scan stitch: [dict size $gated] clock gates with [llength [concat {*}[dict values $gated]]] flops behind them"

# --------------------------------------------------------------
# Shift groups
# --------------------------------------------------------------

# Groups are dealt out in runs of 16 neighbouring flops along a Hilbert
# curve over the core, so each group spreads evenly over the whole
# block. The four trees then have the same sink count, span and root,
# and come out alike in insertion delay, which keeps the skew between
# groups small on the functional paths that cross them. Regions of one
# group each would give four trees of different trunk length from the
# one clock-mux site. A run is about one leaf cluster of the tree.
set run_length    16
set hilbert_order 8

proc hilbert_index {order x y} {
    set size  [expr {1 << $order}]
    set index 0
    for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_dx [expr {[$core dx] / double($dbu)}]
set core_dy [expr {[$core dy] / double($dbu)}]
set cells   [expr {1 << $hilbert_order}]

set keyed {}
foreach item $items {
    set x 0.0
    set y 0.0
    foreach inst $item {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $item]}]
        set y [expr {$y + $inst_y / [llength $item]}]
    }
    set column [expr {min($cells - 1, int(($x - $core_x0) / $core_dx * $cells))}]
    set row    [expr {min($cells - 1, int(($y - $core_y0) / $core_dy * $cells))}]
    set is_gated [expr {[clock_gate_of [[[lindex $item 0] findITerm CLK] getNet]] ne "NULL"}]
    lappend keyed [list [hilbert_index $hilbert_order $column $row] $x $y $item $is_gated]
}
set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

# Gated items are dealt first, and the single flops then fill every
# group to its even share.
set keyed [lsort -integer -decreasing -index 4 $keyed]

for {set group 0} {$group < $groups} {incr group} {
    set room($group) [expr {$flop_count / $groups + ($group < $flop_count % $groups)}]
    set members($group) {}
}

# Each gated item goes to the group with the most room left, so the
# gated flops split evenly. A gate's registers lie together, so the
# single flops then even out each tile of the curve: each run goes to
# the group that holds the fewest flops of its tile so far, among the
# groups with room left.
set tile_shift 10

proc most_room {size} {
    global groups room
    set best -1
    for {set group 0} {$group < $groups} {incr group} {
        if {$room($group) >= $size && ($best < 0 || $room($group) > $room($best))} {
            set best $group
        }
    }
    return $best
}

proc fewest_in_tile {tile size} {
    global groups room tile_count
    set best -1
    for {set group 0} {$group < $groups} {incr group} {
        if {$room($group) < $size} continue
        set count [expr {[dict exists $tile_count $tile,$group] ? [dict get $tile_count $tile,$group] : 0}]
        if {$best < 0 || $count < $best_count || ($count == $best_count && $room($group) > $room($best))} {
            set best       $group
            set best_count $count
        }
    }
    return $best
}

set tile_count [dict create]
set group -1
set run   0
foreach entry $keyed {
    set item [lindex $entry 3]
    set size [llength $item]
    set tile [expr {[lindex $entry 0] >> $tile_shift}]
    if {[lindex $entry 4]} {
        set group [most_room $size]
    } elseif {$group < 0 || $run >= $run_length || $room($group) < $size} {
        set run   0
        set group [fewest_in_tile $tile $size]
    }
    if {$group < 0} {
        error "scan stitch: no group has room for [[lindex $item 0] getName]"
    }
    lappend members($group) $entry
    incr room($group) -$size
    incr run $size
    dict incr tile_count $tile,$group $size
}

# Move every clock pin to its group's net in its own domain.
set moved 0
for {set group 0} {$group < $groups} {incr group} {
    foreach entry $members($group) {
        foreach inst [lindex $entry 3] {
            set iterm  [$inst findITerm CLK]
            set gate   [clock_gate_of [$iterm getNet]]
            if {$gate ne "NULL"} {
                set iterm [$gate findITerm CLK]
            }
            set target $group_net($flop_domain([$inst getName]),$group)
            if {[$iterm getNet] ne $target} {
                $iterm disconnect
                $iterm connect $target
                incr moved
            }
        }
    }
}

# SRAMs are dealt out by master and then from west to east, so each
# group takes a like mix: the two distribution tables go to different
# groups, and the register files spread over all four.
set master_rank {fakeram7_2048x39 0 fakeram_256x128 1 fakeram_256x64 2 fakeregfile_128x64 3}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [centre $inst] x y
    lappend srams [list [dict get $master_rank [[$inst getMaster] getName]] [expr {-$y}] $x $inst]
}
set srams [lsort -integer -index 0 [lsort -real -index 2 [lsort -real -index 1 $srams]]]

set index 0
set sram_groups {}
foreach entry $srams {
    set inst  [lindex $entry 3]
    set group [expr {$index % $groups}]
    foreach iterm [$inst getITerms] {
        set gate [clock_gate_of [$iterm getNet]]
        if {$gate ne "NULL"} {
            set iterm [$gate findITerm CLK]
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $domain_of [$net getName]]} continue
        if {$net ne $group_net(core,$group)} {
            $iterm disconnect
            $iterm connect $group_net(core,$group)
            incr moved
        }
    }
    lappend sram_groups "[$inst getName]:$group"
    incr index
}

puts "scan stitch: $moved clock pins moved between group nets"

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------

# Each group is cut into 18 bands of equal flop count from north to
# south, chain 18g + b in band b. A chain first runs east along the
# upper half of its band and back west along the lower half, so both
# of its ends lie near the scan ports on the west edge. A 2-opt pass
# then shortens that path between the chain's two ports, since every
# hop loads a functional QN output.
proc port_point {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc shorten_path {points} {
    set count [llength $points]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set tour {}
    for {set index 0} {$index < $count} {incr index} {
        lappend tour $index
    }
    set improved 1
    for {set pass 0} {$improved && $pass < 50} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 2} {incr first} {
            set a  [lindex $tour [expr {$first - 1}]]
            set b  [lindex $tour $first]
            set ax [lindex $xs $a]
            set ay [lindex $ys $a]
            set bx [lindex $xs $b]
            set by [lindex $ys $b]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
                set c [lindex $tour $last]
                set d [lindex $tour [expr {$last + 1}]]
                set cx [lindex $xs $c]
                set cy [lindex $ys $c]
                set dx [lindex $xs $d]
                set dy [lindex $ys $d]
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                                - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 1e-6} {
                    set tour [concat [lrange $tour 0 [expr {$first - 1}]] \
                                     [lreverse [lrange $tour $first $last]] \
                                     [lrange $tour [expr {$last + 1}] end]]
                    set improved 1
                    set b  [lindex $tour $first]
                    set bx [lindex $xs $b]
                    set by [lindex $ys $b]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                }
            }
        }
    }
    return $tour
}

proc take_chain {pool target} {
    upvar $pool entries
    set chosen {}
    set count  0
    while {$count < $target && [llength $entries]} {
        set pick 0
        set size [llength [lindex $entries 0 3]]
        if {$count + $size > $target} {
            set pick -1
            for {set index 1} {$index < [llength $entries]} {incr index} {
                if {[llength [lindex $entries $index 3]] == 1} {
                    set pick $index
                    break
                }
            }
            if {$pick < 0} break
        }
        lappend chosen [lindex $entries $pick]
        incr count [llength [lindex $entries $pick 3]]
        set entries [lreplace $entries $pick $pick]
    }
    return $chosen
}

# scan_out is timed against core_clk in func, so a chain that ended on
# an APB register, or on a flop that another clock domain reads, would
# make its port a clock-domain crossing. The last flop of each chain is
# therefore the nearest one to the end that is neither.
proc crosses_domains {inst} {
    global flop_domain
    set domain $flop_domain([$inst getName])
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[info exists flop_domain([$load getName])] && $flop_domain([$load getName]) ne $domain} {
            return 1
        }
    }
    return 0
}

proc end_on_core_flop {ordered} {
    global flop_domain
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $ordered $index]
        set name [$inst getName]
        if {$flop_domain($name) ne "core" || [string match *_sync.stage* $name] || [crosses_domains $inst]} continue
        return [concat [lreplace $ordered $index $index] [list $inst]]
    }
    error "scan stitch: a chain holds no flop that may drive scan_out"
}

# Chains may split a gate's registers, which all shift on the group's
# phase, so every flop is an entry of its own here, a synchronizer pair
# excepted.
for {set group 0} {$group < $groups} {incr group} {
    set entries {}
    foreach entry $members($group) {
        set item [lindex $entry 3]
        if {[clock_gate_of [[[lindex $item 0] findITerm CLK] getNet]] eq "NULL"} {
            lappend entries $entry
            continue
        }
        foreach inst $item {
            lappend entries [list [lindex $entry 0] {*}[centre $inst] [list $inst]]
        }
    }
    set members($group) $entries
}

set chain_flops {}
for {set group 0} {$group < $groups} {incr group} {
    set pool  [lsort -real -decreasing -index 2 $members($group)]
    set total 0
    foreach entry $pool {
        incr total [llength [lindex $entry 3]]
    }
    for {set band 0} {$band < $chains_per_group} {incr band} {
        set target [expr {$total / $chains_per_group + ($band < $total % $chains_per_group)}]
        set entries [take_chain pool $target]
        set half    [expr {[llength $entries] / 2}]
        set entries [lsort -real -decreasing -index 2 $entries]
        set upper   [lsort -real -increasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
        set lower   [lsort -real -decreasing -index 1 [lrange $entries $half end]]
        set entries [concat $upper $lower]

        set chain  [expr {$group * $chains_per_group + $band}]
        set points [list [port_point "scan_in\[$chain\]"]]
        foreach entry $entries {
            lappend points [lrange $entry 1 2]
        }
        lappend points [port_point "scan_out\[$chain\]"]
        set ordered {}
        foreach index [lrange [shorten_path $points] 1 end-1] {
            lappend ordered {*}[lindex $entries [expr {$index - 1}] 3]
        }
        lappend chain_flops [end_on_core_flop $ordered]
    }
    if {[llength $pool]} {
        error "scan stitch: group $group has [llength $pool] flops left after its chains"
    }
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $buffer_cell]

# scan_in drives nothing in the RTL, so each gets its own port buffer.
# scan_out is driven through the port buffer that the global placement
# step added, whose input is tied low until now.
proc scan_in_net {chain} {
    global block buffer_master
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {[llength [$net getITerms]]} {
        error "scan stitch: scan_in\[$chain\] already drives a load"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set loads  [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMax] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $loads
}

proc scan_out_pin {chain} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "scan stitch: scan_out\[$chain\] has no single port buffer"
    }
    set input [[[lindex $drivers 0] getInst] findITerm A]
    set tied  [$input getNet]
    $input disconnect

    # The tie cell that held the output low goes with its last load.
    if {$tied ne "NULL"} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    return $input
}

set chain 0
set lengths {}
foreach ordered $chain_flops {
    if {[llength $ordered] > $chain_limit} {
        error "scan stitch: chain $chain holds [llength $ordered] flops, over $chain_limit"
    }
    set net [scan_in_net $chain]
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    [scan_out_pin $chain] connect $net
    lappend lengths [llength $ordered]
    incr chain
}

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

for {set group 0} {$group < $groups} {incr group} {
    set count 0
    foreach entry $members($group) {
        incr count [llength [lindex $entry 3]]
    }
    set group_lengths [lrange $lengths [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]]
    puts [format "scan stitch: group %d  %5d flops  chains %d to %d flops" $group $count \
        [tcl::mathfunc::min {*}$group_lengths] [tcl::mathfunc::max {*}$group_lengths]]
}
puts "scan stitch: SRAM groups $sram_groups"

global_connect

write_db $build_dir/3_2_scan.odb
