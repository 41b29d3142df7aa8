# ==============================================================
# scan_chains.tcl  Scan chain description traced from the layout
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set database $build_dir/6_final.odb
if {[info exists ::env(DB)]} {
    set database $::env(DB)
}
load_design $database

set block [ord::get_db_block]

set chains_per_group 18
set chain_limit      200

# --------------------------------------------------------------
# Tracing
# --------------------------------------------------------------

# From a net, the one scan input or scan_out port that it reaches
# through buffers and inverters, with the inverters passed. Functional
# loads of a flop's QN are ignored. Anything but exactly one stop is a
# broken chain.
proc next_stop {net} {
    set stops {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend stops [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    if {[llength $stops] != 1} {
        error "scan chains: net [$net getName] reaches [llength $stops] scan inputs or outputs"
    }
    return [lindex $stops 0]
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
if {$chain_count != 4 * $chains_per_group} {
    error "scan chains: $chain_count scan_in ports, not [expr {4 * $chains_per_group}]"
}

set records {}
set total 0
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops      {}
    set groups     [dict create]
    while 1 {
        lassign [next_stop $net] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                error "scan chains: scan_in\[$chain\] ends at [$target getName]"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $seen $name]} {
            error "scan chains: $name is reached twice"
        }
        dict set seen $name $chain
        lappend flops [string map {\\ ""} $name]
        dict set groups [string range [clock_root [[$target findITerm CLK] getNet]] end end] 1
        # SDFH has only QN, so each flop inverts.
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {[llength $flops] > $chain_limit} {
            error "scan chains: scan_in\[$chain\] passes more than $chain_limit flops"
        }
    }
    set group [expr {$chain / $chains_per_group}]
    if {[dict keys $groups] ne $group} {
        error "scan chains: chain $chain is clocked by groups [dict keys $groups], not group $group alone"
    }
    lappend records [list $chain $group [llength $flops] [expr {$inversions % 2 ? "yes" : "no"}] $flops]
    incr total [llength $flops]
}

# Every scan flop lies on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $total} {
    error "scan chains: the chains hold $total of $scan_flops scan flops"
}

set lengths [lmap record $records {lindex $record 2}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    error "scan chains: lengths run from $shortest to $longest flops"
}

# --------------------------------------------------------------
# Description
# --------------------------------------------------------------

set path $root_dir/handoff/nosean_ctd.scan
if {[info exists ::env(SCAN_FILE)]} {
    set path $::env(SCAN_FILE)
}
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# =============================================================="
puts $out "# nosean_ctd.scan  Scan chains of the final layout"
puts $out "# =============================================================="
puts $out "#"
puts $out "# Traced by flow/scan_chains.tcl from the final database. Each chain"
puts $out "# is a header line followed by its flops, one instance a line, from"
puts $out "# the flop that scan_in feeds to the flop that drives scan_out:"
puts $out "#"
puts $out "#   chain <index> group <shift group> length <flops> inverting <yes|no> in <port> out <port>"
puts $out "#"
puts $out "# Instance names are those of the final netlist, without the escape."
puts $out "# A chain that inverts gives at scan_out the complement of the bit"
puts $out "# that entered at scan_in <length> shift clocks earlier."
puts $out "#"
puts $out "# $chain_count chains, $total flops, $shortest to $longest flops a chain."
foreach record $records {
    lassign $record chain group length inverting flops
    puts $out ""
    puts $out "chain $chain group $group length $length inverting $inverting in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach flop $flops {
        puts $out $flop
    }
}
close $out

puts "scan chains: $chain_count chains, $total flops, $shortest to $longest a chain, $path"
