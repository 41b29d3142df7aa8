# ==============================================================
# metrics.tcl  Vt mix, hold cells, utilization, skew and scan
# ==============================================================
#
# Limits: SLVT at most 35% of standard cells, hold cells under 10% of
# cell area, and cells, taps and macros within one point of 52% of the
# core after placement. The chains, traced through the database and
# compared with the chain description, must be 72 of at most 200 flops,
# each inside one of four shift groups whose flop counts differ by at
# most one. Scan flop clock skew of each shift group clock is reported
# at SS and FF, and fails only where it cannot be measured on a tree.
#
# METRICS_DB names the database (the final one by default),
# METRICS_PLACED_DB the placed one, METRICS_CHAINS the chain
# description and METRICS_SPEF its parasitics. METRICS_NEGATIVE=1
# corrupts the design after loading, which must make the check fail.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set database $build_dir/6_final.odb
if {[info exists ::env(METRICS_DB)]} {
    set database [file normalize $::env(METRICS_DB)]
}
set chain_file $root_dir/handoff/nosean_ctd.scan
if {[info exists ::env(METRICS_CHAINS)]} {
    set chain_file [file normalize $::env(METRICS_CHAINS)]
}
set negative [expr {[info exists ::env(METRICS_NEGATIVE)] && $::env(METRICS_NEGATIVE)}]

set failures {}
set opened   {}

# A miss listed in signoff/pending as floorplan_<item> is open, not failed.
set pending [pending_items floorplan]

proc result {item ok detail} {
    global failures opened pending
    set verdict PASS
    if {!$ok && $item in $pending} {
        set verdict OPEN
        lappend opened $item
    } elseif {!$ok} {
        set verdict FAIL
        lappend failures $item
    }
    puts [format "%-4s %-16s %s" $verdict $item $detail]
}

proc info_line {item detail} {
    puts [format "%-4s %-16s %s" INFO $item $detail]
}

if {![file exists $database]} {
    puts "metrics: FAIL (cannot run: database $database does not exist)"
    exit 1
}
load_design $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {inst} {
    global dbu
    return [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
}

# --------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------

# Fill and decap cells are left out of every count, taps count only
# toward utilization.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name]} {
        return fill
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        return tap
    }
    return cell
}

# One signal input and one signal output: a buffer or an inverter
proc buffer_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return buffer
    }
    return ""
}

# Every scan input, scan flop output and buffer output is followed
# through buffers and inverters to the SI pins and scan_out ports that it
# reaches. A link must reach exactly one of them.
proc reach {net parity depth} {
    set found {}
    if {$depth > 32} {
        return $found
    }
    foreach term [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$term getName]]} {
            lappend found [list port [$term getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found [list flop $inst $parity]
            continue
        }
        set kind [buffer_kind $inst]
        if {$kind eq ""} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found {*}[reach [$output getNet] [expr {$parity ^ ($kind eq "inverter")}] [expr {$depth + 1}]]
    }
    return $found
}

# ==============================================================
# Negative check
# ==============================================================

# Swaps two fifths of the LVT and RVT cells to SLVT, moves the clock of
# one flop of chain 10 to another group, and opens chain 20 after its
# third flop.
proc link_target {net} {
    set found [reach $net 0 0]
    if {[llength $found] != 1 || [lindex $found 0 0] ne "flop"} {
        error "negative check: net [$net getName] reaches no single scan flop"
    }
    return [lindex $found 0 1]
}

proc scan_in_flop {chain} {
    global block
    return [link_target [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}

proc next_flop {flop} {
    return [link_target [[$flop findITerm QN] getNet]]
}

if {$negative} {
    set db [ord::get_db]
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
        if {[cell_class $inst] ne "cell"} continue
        if {[incr index] % 5 > 1} continue
        set name [[$inst getMaster] getName]
        if {[regsub {_(L|R)$} $name {_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }

    set moved [scan_in_flop 10]
    set other [scan_in_flop 60]
    set clock [$moved findITerm CLK]
    $clock disconnect
    $clock connect [[$other findITerm CLK] getNet]

    set third [next_flop [next_flop [scan_in_flop 20]]]
    set fourth [next_flop $third]
    set scan_input [$fourth findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$fourth findITerm QN] getNet]
    info_line negative "$swapped cells swapped to SLVT, [$moved getName] moved to group 3, chain 20 opened"
}

# ==============================================================
# Vt mix, hold cells and utilization
# ==============================================================

set cells      0
set slvt       0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set hold_count 0
set hold_area  0.0
set odd_hold   {}

# Hold cells are the resizer's hold buffers, named hold<N>, and every
# delay cell, which nothing but hold repair uses.
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    set area  [area_of $inst]
    switch $class {
        macro { set macro_area [expr {$macro_area + $area}] }
        tap   { set tap_area [expr {$tap_area + $area}] }
        cell {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            set master [[$inst getMaster] getName]
            if {[string match *_SL $master]} {
                incr slvt
            }
            set named_hold [regexp {^hold[0-9]+$} [$inst getName]]
            if {$named_hold || [string match HB* $master]} {
                if {[buffer_kind $inst] ne "buffer"} {
                    lappend odd_hold "[$inst getName] ($master)"
                }
                incr hold_count
                set hold_area [expr {$hold_area + $area}]
            }
        }
    }
}
if {$cells == 0} {
    puts "metrics: FAIL (cannot run: $database holds no standard cell)"
    exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$slvt_share <= 35.0}] \
    [format "%.1f %% of %d cells are SLVT (at most 35 %%)" $slvt_share $cells]

set hold_share [expr {100.0 * $hold_area / $cell_area}]
result hold_area [expr {$hold_share < 10.0 && ![llength $odd_hold]}] \
    [format "%d hold cells, %.1f um2, %.2f %% of %.1f um2 cell area (under 10 %%) %s" \
        $hold_count $hold_area $hold_share $cell_area [lrange $odd_hold 0 3]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
info_line utilization [format "%.2f %% of %.1f um2 in this database (cells %.1f, taps %.1f, macros %.1f um2)" \
    $utilization $core_area $cell_area $tap_area $macro_area]

# Utilization is judged where the block specification states it, after
# placement, since the tree and hold repair add cells later.
set placed_db $build_dir/3_place.odb
if {[info exists ::env(METRICS_PLACED_DB)]} {
    set placed_db [file normalize $::env(METRICS_PLACED_DB)]
}
if {![file exists $placed_db]} {
    result utilization 0 "cannot run: placed database $placed_db does not exist"
} else {
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $placed_db
    set placed_block [[$placed getChip] getBlock]
    set placed_dbu [$placed_block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$placed_block getInsts] {
        if {[cell_class $inst] ne "fill"} {
            set used [expr {$used + [[$inst getMaster] getArea] / double($placed_dbu * $placed_dbu)}]
        }
    }
    set placed_core [$placed_block getCoreArea]
    set placed_share [expr {100.0 * $used * $placed_dbu * $placed_dbu / ([$placed_core dx] * double([$placed_core dy]))}]
    odb::dbDatabase_destroy $placed
    result utilization [expr {abs($placed_share - 52.0) <= 1.0}] \
        [format "%.2f %% after placement (52 +/- 1 %%), %s" $placed_share [file tail $placed_db]]
}

# ==============================================================
# Scan groups and chains
# ==============================================================

# --------------------------------------------------------------
# Group of each flop, from its clock pin back to a phase gate
# --------------------------------------------------------------

# Through the clock tree and clock gates to the group multiplexer, then
# from its shift input back to the phase gate. A copy of a phase gate (made by the tree
# or repair steps) still gives the group, but it fails the check, because
# the shift constraints create the group clock on the named gate alone.
array set net_group {}
set gate_copies {}
proc net_group {net} {
    global net_group
    if {[info exists net_group($net)]} {
        return $net_group($net)
    }
    set group -1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^u_clkrst\.u_phase_gate([0-3])\.u_icg$} $name -> phase]} {
            set group $phase
        } elseif {[regexp {u_clkrst\.u_phase_gate([0-3])\.u_icg} $name -> phase]
                  && [string match ICG* [[$inst getMaster] getName]]} {
            set group $phase
            if {$name ni $::gate_copies} {
                lappend ::gate_copies $name
            }
        } elseif {[regexp {^u_clkrst\.u_(core|apb)_mux[0-3]\.u_mux$} $name]} {
            set group [net_group [[$inst findITerm A1] getNet]]
        } elseif {[buffer_kind $inst] ne ""} {
            set group [net_group [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set group [net_group [[$inst findITerm CLK] getNet]]
        }
    }
    set net_group($net) $group
    return $group
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
array set flop_group {}
set group_count {0 0 0 0}
set ungrouped {}
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set group [expr {$net eq "NULL" ? -1 : [net_group $net]}]
    set flop_group($flop) $group
    if {$group < 0} {
        lappend ungrouped [$flop getName]
    } else {
        lset group_count $group [expr {[lindex $group_count $group] + 1}]
    }
}
set spread [expr {[tcl::mathfunc::max {*}$group_count] - [tcl::mathfunc::min {*}$group_count]}]
result scan_groups [expr {![llength $ungrouped] && $spread <= 1 && [llength $flops] > 0 && ![llength $gate_copies]}] \
    "flops by group $group_count, spread $spread (at most 1), [llength $ungrouped] on no phase gate [lrange $ungrouped 0 2][expr {[llength $gate_copies] ? ", clocked through copies of a phase gate: $gate_copies" : ""}]"

# --------------------------------------------------------------
# Chains traced from each scan_in port
# --------------------------------------------------------------

set chain_count 0
set traced [dict create]
set chain_faults {}
set chained 0
array set in_chain {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> chain]} continue
    incr chain_count
    set net [$term getNet]
    set length 0
    set parity 0
    set groups {}
    set names {}
    set fault ""
    set ended 0
    while {!$ended && $fault eq ""} {
        if {$net eq "NULL"} {
            set fault "open after $length flops"
            break
        }
        set found [reach $net $parity 0]
        if {[llength $found] != 1} {
            set fault "link after $length flops reaches [llength $found] scan inputs or ports"
            break
        }
        lassign [lindex $found 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set fault "ends at $target"
            }
            set ended 1
            break
        }
        if {[info exists in_chain($target)]} {
            set fault "reaches [$target getName] a second time"
            break
        }
        set in_chain($target) $chain
        lappend names [string map {\\ {}} [$target getName]]
        incr length
        # The flop stores SI and drives QN, its complement
        set parity [expr {$parity ^ 1}]
        if {$flop_group($target) ni $groups} {
            lappend groups $flop_group($target)
        }
        set net [[$target findITerm QN] getNet]
    }
    incr chained $length
    dict set traced $chain [list $length $parity $groups $names]
    if {$fault ne ""} {
        lappend chain_faults "chain $chain $fault"
    } elseif {$length > 200} {
        lappend chain_faults "chain $chain holds $length flops"
    } elseif {[llength $groups] != 1 || [lindex $groups 0] != $chain / 18} {
        lappend chain_faults "chain $chain lies in groups $groups"
    }
}
set loose [expr {[llength $flops] - [array size in_chain]}]
if {$chain_count != 72} {
    lappend chain_faults "$chain_count scan_in ports"
}
if {$loose != 0} {
    lappend chain_faults "$loose scan flops in no chain"
}
set lengths [lmap {chain entry} $traced {lindex $entry 0}]
result scan_chains [expr {![llength $chain_faults]}] \
    [format "%d chains, %d flops chained, lengths %s to %s (at most 200) %s" $chain_count $chained \
        [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] \
        [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] [lrange $chain_faults 0 3]]

# --------------------------------------------------------------
# Chain description against the traced chains
# --------------------------------------------------------------

# After comment lines, each chain is a header line followed by its flops
# from scan_in to scan_out, as the scan shift simulation reads it:
#   chain <index> group <g> length <flops> inverting <yes|no> in <port> out <port>
proc read_chains {path} {
    set described [dict create]
    set current -1
    set stream [open $path]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {[regexp {^chain (\d+) group (\d+) length (\d+) inverting (yes|no) in (\S+) out (\S+)$} $text \
                -> chain group length inverting from to]} {
            set current $chain
            dict set described $chain [list $group $length [expr {$inverting eq "yes"}] {}]
        } elseif {$current >= 0 && [regexp {^\S+$} $text]} {
            set entry [dict get $described $current]
            lset entry 3 [concat [lindex $entry 3] [list $text]]
            dict set described $current $entry
        } else {
            close $stream
            error "$path:$number: unparsed line"
        }
    }
    close $stream
    if {![dict size $described]} {
        error "$path describes no chain"
    }
    return $described
}

if {![file exists $chain_file]} {
    result description 0 "cannot run: $chain_file does not exist"
} elseif {[catch {read_chains $chain_file} described]} {
    result description 0 "cannot run: $described"
} else {
    set differences {}
    for {set chain 0} {$chain < 72} {incr chain} {
        if {![dict exists $described $chain] || ![dict exists $traced $chain]} {
            lappend differences "chain $chain missing"
            continue
        }
        lassign [dict get $described $chain] group length inverting names
        lassign [dict get $traced $chain] traced_length traced_parity traced_groups traced_names
        if {$length != $traced_length || $inverting != $traced_parity || $traced_groups ne [list $group]} {
            lappend differences "chain $chain described $group/$length/$inverting, traced $traced_groups/$traced_length/$traced_parity"
        } elseif {$names ne $traced_names} {
            lappend differences "chain $chain lists its flops in another order"
        }
    }
    if {[dict size $described] != 72} {
        lappend differences "[dict size $described] chains described"
    }
    result description [expr {![llength $differences]}] \
        "group, length, inversion and flop order of 72 chains against $chain_file [lrange $differences 0 2]"
}

# ==============================================================
# Clock skew in shift
# ==============================================================

# Each flop's clock pin must be driven through a built tree, not straight
# from its group multiplexer.
set direct 0
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match {u_clkrst.u_*_mux*} [[$driver getInst] getName]]} {
        incr direct
    }
}

set ::clock_tree_built 1
timing_setup $sdc_shift
if {[info exists ::env(METRICS_SPEF)] && $::env(METRICS_SPEF) ne ""} {
    if {![file exists $::env(METRICS_SPEF)]} {
        puts "metrics: FAIL (cannot run: parasitics $::env(METRICS_SPEF) do not exist)"
        exit 1
    }
    foreach corner $corners {
        read_spef -corner $corner $::env(METRICS_SPEF)
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The latest clock arrival at each scan flop clock pin, per corner, on
# the shift clock of the flop's own group, from the clock paths that the
# timer keeps at the pin. The paths exist only after a full timing
# update. A flop that the timer does not clock on its group clock fails.
array set latest {}
array set group_of_name {}
foreach flop $flops {
    set group_of_name([string map {\\ {}} [$flop getName]]) $flop_group($flop)
}
set off_clock 0
sta::worst_slack_cmd max
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![info exists group_of_name($name)]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set own 0
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) \S+ (shift_clk[0-3]) \^ \(clock prop\)} $tag -> corner clock]} continue
        if {$clock ne "shift_clk$group_of_name($name)"} continue
        set own 1
        set key $corner,$clock
        set arrival [$path arrival]
        if {![info exists latest($key)]} {
            set latest($key) [list $arrival $arrival]
        } else {
            lassign $latest($key) low high
            set latest($key) [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        }
    }
    $paths finish
    if {!$own} {
        incr off_clock
    }
}

set skews {}
set missing {}
foreach corner $corners {
    foreach clock {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
        if {![info exists latest($corner,$clock)]} {
            lappend missing $corner/$clock
            continue
        }
        lassign $latest($corner,$clock) low high
        lappend skews [format "%s %s %.0f ps" $corner $clock [expr {($high - $low) * 1e12}]]
    }
}
result clock_skew [expr {$direct == 0 && $off_clock == 0 && ![llength $missing]}] \
    "scan flop clock spread in shift, $parasitics: [join $skews {, }][expr {$direct ? ", $direct flops clocked with no tree" : ""}][expr {$off_clock ? ", $off_clock flops not timed on their group clock" : ""}][expr {[llength $missing] ? ", none for $missing" : ""}]"

# ==============================================================
# Verdict
# ==============================================================

if {[llength $failures]} {
    puts "metrics: FAIL ([join $failures {, }]) on $database"
    exit 1
}
if {[llength $opened]} {
    puts "metrics: OPEN ([join $opened {, }] listed in signoff/pending) on $database"
    exit 0
}
puts "metrics: PASS on $database"
exit 0
