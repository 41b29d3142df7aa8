# ==============================================================
# clock_report.tcl  Insertion delay and skew per clock and corner
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# The clock tree database by default, or any later stage's by STAGE
# and DB, with extracted parasitics when SPEF_SS and SPEF_FF are given.
set stage    cts
set database $build_dir/4_cts.odb
if {[info exists ::env(STAGE)] && [info exists ::env(DB)]} {
    set stage    $::env(STAGE)
    set database $::env(DB)
}

set ::clock_tree_built 1
load_design $database
timing_setup $sdc_func

if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

set block [ord::get_db_block]

# --------------------------------------------------------------
# Register latencies
# --------------------------------------------------------------

# Latencies midway between early and late, as the port budgets take
# them, from the same procedure that the constraints use.
set latencies [::clock_arrival::latencies $macro_masters]

proc sink_group {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set group [clock_root $net]
    return [expr {$group eq "" ? "other" : $group}]
}

proc stats {values} {
    set count [llength $values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set out [open $report_dir/clock_$stage.rpt w]
puts $out "Clock report, stage $stage, $parasitics parasitics"
puts $out ""
puts $out "Register clock latency in ps, midway between early and late."
puts $out ""
puts $out [format "%-6s %-9s %-6s %6s %8s %8s %8s %8s" corner clock tree sinks min mean max spread]

foreach corner {ss ff} {
    dict for {clock pins} $latencies {
        set all {}
        set by_group [dict create]
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend all $time
            dict lappend by_group [sink_group $pin] $time
        }
        if {![llength $all]} continue
        lassign [stats $all] count low mean high
        set mean_of($corner,$clock) $mean
        puts $out [format "%-6s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock all $count $low $mean $high [expr {$high - $low}]]
        foreach group [lsort [dict keys $by_group]] {
            lassign [stats [dict get $by_group $group]] count low mean high
            puts $out [format "%-6s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group $count $low $mean $high [expr {$high - $low}]]
        }
    }
}

# --------------------------------------------------------------
# SRAM clock arrival
# --------------------------------------------------------------

puts $out ""
puts $out "SRAM clock latency in ps, and its advance on the core register mean."
puts $out ""
puts $out [format "%-50s %-5s %8s %8s %8s %8s" "SRAM clock pin" tree "ss" "advance" "ff" "advance"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set line [format "%-50s %-5s" "[$inst getName]/[[$iterm getMTerm] getName]" [sink_group $pin]]
        foreach corner {ss ff} {
            if {![dict exists $times core_clk $corner]} {
                append line [format " %8s %8s" -- --]
                continue
            }
            set time [expr {[dict get $times core_clk $corner] * 1e12}]
            append line [format " %8.1f %8.1f" $time [expr {$mean_of($corner,core_clk) - $time}]]
        }
        puts $out $line
    }
}

# --------------------------------------------------------------
# Skew on timed paths
# --------------------------------------------------------------

# The timer's worst skew between launch and capture of a checked
# path, uncertainty and pessimism removal included.
puts $out ""
puts $out "Worst skew of a timed path in ps."
puts $out ""
puts $out [format "%-6s %-9s %8s %8s" corner clock setup hold]
# report_clock_skew fails when it is given -clocks, so every clock is
# reported and the figures are picked out by name.
foreach corner {ss ff} {
    set skews [dict create]
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -scenes $corner -digits 1
        set text [sta::redirect_string_end]
        foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
            if {[regexp "^(\\S+).*?(\[-0-9.\]+) $check skew" $block -> clock skew]} {
                dict set skews $clock $check $skew
            }
        }
    }
    foreach clock [dict keys $latencies] {
        set line [format "%-6s %-9s" $corner $clock]
        foreach check {setup hold} {
            set skew "--"
            if {[dict exists $skews $clock $check]} {
                set skew [dict get $skews $clock $check]
            }
            append line [format " %8s" $skew]
        }
        puts $out $line
    }
}

# --------------------------------------------------------------
# Clock cells and levels
# --------------------------------------------------------------

# Cells from a register's clock pin up to its group multiplexer
proc clock_levels {net} {
    global level_cache
    if {[info exists level_cache([$net getName])]} {
        return $level_cache([$net getName])
    }
    set levels {0 0}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lassign [clock_levels [[$inst findITerm A] getNet]] buffers gates
            set levels [list [expr {$buffers + 1}] $gates]
        } elseif {[string match ICG* $master] && ![string match u_clkrst.* [$inst getName]]} {
            lassign [clock_levels [[$inst findITerm CLK] getNet]] buffers gates
            set levels [list $buffers [expr {$gates + 1}]]
        }
    }
    set level_cache([$net getName]) $levels
    return $levels
}

set clock_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master -> kind]} continue
    set output [$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || [clock_root [$output getNet]] eq ""} continue
    dict incr clock_cells $master
}
puts $out ""
puts $out "Cells on the group clock trees."
puts $out ""
foreach master [lsort [dict keys $clock_cells]] {
    set count [dict get $clock_cells $master]
    puts $out [format "%-28s %6d" $master $count]
}

set level_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [clock_levels $net] buffers gates
    dict incr level_counts "$buffers buffers, $gates gates"
}
puts $out ""
puts $out "Scan flops by the clock cells between their clock pin and the group multiplexer."
puts $out ""
foreach key [lsort -dictionary [dict keys $level_counts]] {
    puts $out [format "%-24s %6d" $key [dict get $level_counts $key]]
}

close $out
puts [exec cat $report_dir/clock_$stage.rpt]
