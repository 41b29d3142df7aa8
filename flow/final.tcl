# ==============================================================
# final.tcl  Fill, final database, netlist, parasitics and timing
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design $build_dir/5_4_eco.odb
timing_setup $sdc_func

set block [ord::get_db_block]

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# ASAP7 needs every row filled, so the wells run unbroken from tap to
# tap. Plain fill is used, since decap cells placed after routing can
# break spacing to the wires above them. Each Vt flavour needs its own
# fill beside its cells.
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Every row site must now be covered by a cell or a macro's halo cut.
set sites 0
foreach row [$block getRows] {
    incr sites [$row getSiteCount]
}
set site_area [expr {[[[lindex [$block getRows] 0] getSite] getWidth] * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set covered 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getSite] eq "NULL"} continue
    incr covered [expr {[$master getWidth] * [$master getHeight] / $site_area}]
}
puts "final: $covered of $sites row sites covered"
if {$covered != $sites} {
    error "final: [expr {$sites - $covered}] row sites are left unfilled"
}

# --------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops
# the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# --------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners share one
# SPEF, read for each corner on its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

set out [open $report_dir/final.rpt w]
foreach corner {ss ff} {
    puts $out [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
close $out
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report_dir/final.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final.rpt

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. They take the extraction rules' figures here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}

puts [exec head -2 $report_dir/final.rpt]
