# ==============================================================
# views.tcl  Hand-off LEF, Liberty, netlist, SPEF and SDC
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# One view a session: VIEW=lib with CORNER=ss or ff writes that
# corner's Liberty, VIEW=sdc with MODE=func or shift that mode's SDC,
# and VIEW=abstract the LEF, netlist and SPEF.
set view   $::env(VIEW)
set corner ""
if {$view eq "lib"} {
    set corner $::env(CORNER)
}

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

set ::clock_tree_built 1
if {$view eq "lib"} {
    # A session holds one corner, or the fast view would take the
    # slow corner's clock-to-output and hide hold at the top.
    load_design $build_dir/6_final.odb [list $corner]
} else {
    load_design $build_dir/6_final.odb
}

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

if {$view eq "lib"} {
    # The model is written without the port driving cells, which it
    # would otherwise count into every arc from a clock port.
    set sdc_file [open $sdc_func]
    set text [read $sdc_file]
    close $sdc_file
    regsub -all -line {^set_driving_cell .*$} $text "" text
    set model_sdc $handoff_dir/model_func.sdc
    set model_file [open $model_sdc w]
    puts $model_file $text
    close $model_file

    timing_setup $model_sdc
    file delete $model_sdc
    read_spef $build_dir/6_final.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
    puts "views: $handoff_dir/${design}_$corner.lib"
    exit
}

# --------------------------------------------------------------
# SDC
# --------------------------------------------------------------

# Each mode's constraints as timed on the final layout, with the port
# budgets resolved against the built tree, one mode a session.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    timing_setup $root_dir/constraints/$mode.sdc
    read_spef $build_dir/6_final.spef
    write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
    puts "views: $handoff_dir/${design}_$mode.sdc"
    exit
}

# --------------------------------------------------------------
# LEF, netlist and SPEF
# --------------------------------------------------------------

write_abstract_lef $handoff_dir/$design.lef
file copy -force $build_dir/6_final.v    $handoff_dir/$design.v
file copy -force $build_dir/6_final.spef $handoff_dir/$design.spef
puts "views: $handoff_dir/$design.lef, $design.v, $design.spef"
