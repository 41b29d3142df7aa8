# ==============================================================
# report.tcl  Setup timing, size and Vt share of a stage
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# The placed database by default, or any stage's by STAGE and DB.
set stage    place
set database $build_dir/3_place.odb
if {[info exists ::env(STAGE)] && [info exists ::env(DB)]} {
    set stage    $::env(STAGE)
    set database $::env(DB)
}

# From the clock tree on, clocks are propagated and port budgets
# count from the built tree.
if {$stage ni {global place}} {
    set ::clock_tree_built 1
}
load_design $database
timing_setup $sdc_func
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report_dir/$stage.rpt w]

# --------------------------------------------------------------
# Timing at SS
# --------------------------------------------------------------

# Setup is worst at SS, so the figures over both corners are SS's.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $out [format "setup WNS    %8.1f ps" $wns]
puts $out [format "setup TNS    %8.1f ps" $tns]

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------

set cells   0
set flops   0
set scanned 0
set taps    0
set gates   0
set rtl_gates [dict create]
set buffers 0
set vt_count [dict create L 0 R 0 SL 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr cells
    if {[regexp {_(L|R|SL)$} $name -> vt]} { dict incr vt_count $vt }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
    if {[string match SDF* $name]} { incr scanned }
    if {[string match ICG* $name]} {
        incr gates
        # Copies made at placement and by the tree builder share the
        # name of the RTL's gate with a suffix.
        dict set rtl_gates [regsub {(_leaf\d+)$} [regsub {^clone_\d+_} [$inst getName] ""] ""] 1
    }
    if {[string match BUF* $name] || [string match HB* $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts $out [format "cells        %8d (taps %d apart)" $cells $taps]
puts $out [format "flops        %8d (scan %d)" $flops $scanned]
puts $out [format "clock gates  %8d (cells; %d gates of the RTL)" $gates [dict size $rtl_gates]]
puts $out [format "buffers      %8d" $buffers]
set slvt_share [expr {100.0 * [dict get $vt_count SL] / $cells}]
puts $out [format "Vt share     %8s LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% (at most 35)" "" \
    [expr {100.0 * [dict get $vt_count L] / $cells}] [expr {100.0 * [dict get $vt_count R] / $cells}] $slvt_share]
puts $out [format "cell area    %8.1f um2 (taps included)" $cell_area]
puts $out [format "macro area   %8.1f um2" $macro_area]
puts $out [format "utilization  %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out ""

# --------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------

close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report_dir/$stage.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end >> $report_dir/$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$stage.rpt

puts [exec head -12 $report_dir/$stage.rpt]
