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
puts $out [format "%-44s %-5s %8s %8s %8s %8s" SRAM tree "ss" "advance" "ff" "advance"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set line [format "%-44s" [$inst getName]]
    set first 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        append line [format " %-5s" [sink_group $pin]]
        foreach corner {ss ff} {
            if {![dict exists $times core_clk $corner]} {
                append line [format " %8s %8s" -- --]
                continue
            }
            set time [expr {[dict get $times core_clk $corner] * 1e12}]
            append line [format " %8.1f %8.1f" $time [expr {$mean_of($corner,core_clk) - $time}]]
        }
    }
    puts $out $line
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

close $out
puts [exec cat $report_dir/clock_$stage.rpt]
