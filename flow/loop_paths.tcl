# ==============================================================
# loop_paths.tcl  Setup paths at SS by class, and the multiply-add
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# The placed database by default, or any stage's by STAGE and DB. A
# routed stage reads SPEF, a global-routed one its routes, and the
# rest the placement estimate. Before the tree the clocks are ideal.
set stage    place
set database $build_dir/3_place.odb
if {[info exists ::env(STAGE)] && [info exists ::env(DB)]} {
    set stage    $::env(STAGE)
    set database $::env(DB)
}
if {$stage ni {global place}} {
    set ::clock_tree_built 1
}
load_design $database ss
timing_setup $sdc_func
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

proc parasitics {} {
    global stage
    if {[info exists ::env(SPEF)]} {
        read_spef -corner ss $::env(SPEF)
    } elseif {$stage eq "grt"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
parasitics

set out [open $report_dir/loop_paths_$stage.rpt w]

# --------------------------------------------------------------
# Classes
# --------------------------------------------------------------

# The first class whose start or end pattern matches takes the path.
# A clock gate's enable is checked against the gate's own clock, which
# arrives ahead of its registers'. Copies of a gate made at placement
# (u_icg_leafN) join their gate's class. Scan links are timed in func too,
# with the scan enable held at 0.
# The four loop stages follow the cycles of the RTL: the context map
# read and cluster select, the distribution read and symbol select,
# the state multiply-add, and the renormalization and next context.
set classes {
    gate_enables   {$^}                                  {\.u_icg(_leaf\d+)?/ENA$}
    ports          {^[^./]+$}                             {^[^./]+$}
    scan_links     {$^}                                  {/SI$}
    apb            {^u_apb\.}                            {^u_apb\.}
    crossings      {^u_cdc\.}                            {^u_cdc\.}
    multiply_add   {$^}                                  {^u_lane\d\.u_rans\.s4_product}
    next_context   {^u_lane\d\.u_rans\.s4_product}       {^u_lane\d\.u_(ctx\.s[34]_|rans\.state)}
    symbol_select  {^u_lane\d\.u_rans\.u_distribution}   {^u_lane\d\.u_rans\.(u_distribution|s[23]_)}
    context_map    {^u_lane\d\.u_ctx\.u_context_map}     {^u_lane\d\.u_ctx\.(u_context_map|s[12]_)}
    sram           {\.u_(top_row|order|pool|buffer)\.}  {\.u_(top_row|order|pool|buffer)\.}
    scheduler      {^u_lane\d\.[a-z][a-z0-9_]*(\[|\$|/)}  {^u_lane\d\.[a-z][a-z0-9_]*(\[|\$|/)}
    reset          {^u_clkrst\.}                         {$^}
    input_unit     {$^}                                  {^u_in\.}
    bit_reader     {$^}                                  {^u_lane\d\.u_bitrd\.}
    context_unit   {$^}                                  {^u_lane\d\.u_ctx\.}
    coefficient    {$^}                                  {^u_lane\d\.u_coef\.}
}

proc path_class {start end} {
    global classes
    foreach {name start_pattern end_pattern} $classes {
        if {[regexp $start_pattern $start] || [regexp $end_pattern $end]} {
            return $name
        }
    }
    return other
}

# Cells on a path from the launch flop or input port on, clock tree left out
proc path_cells {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set start_cell [file dirname $start]
    set cells {}
    set data 0
    foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        set cell [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
        if {$cell eq $start_cell || $name eq $start} {
            set data 1
        }
        if {$data && $slash >= 0 && $cell ni $cells} {
            lappend cells $cell
        }
    }
    return $cells
}

# --------------------------------------------------------------
# Worst path of each class
# --------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -path_group core_clk -group_path_count 50000 \
    -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
    error "loop_paths: no core_clk setup path"
}

set worst [dict create]
set listed 0
puts $out "Worst 30 core_clk setup paths at SS ($stage)"
puts $out [format "%8s %6s %8s  %-14s %s" slack cells arrival class "start -> end"]
foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start $end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$listed < 30} {
        puts $out [format "%8.1f %6d %8.1f  %-14s %s -> %s" $slack [llength [path_cells $path_end]] \
            [sta::time_sta_ui [$path_end data_arrival_time]] $class $start $end]
        incr listed
    }
    # Lane units are kept apart by lane
    set key $class
    if {[regexp {^u_lane(\d)\.} $end -> lane] || [regexp {^u_lane(\d)\.} $start -> lane]} {
        set key "$class $lane"
    }
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack [llength [path_cells $path_end]] \
            [sta::time_sta_ui [$path_end data_arrival_time]] $start $end]
    }
}

puts $out ""
puts $out "Worst path of each class, by lane where the path lies in one"
puts $out [format "%-16s %8s %6s %8s  %s" class slack cells arrival "start -> end"]
foreach {class start_pattern end_pattern} [concat $classes {other {} {}}] {
    set keys [lsort [dict keys $worst "$class*"]]
    set keys [lsearch -all -inline -regexp $keys "^${class}( \\d)?\$"]
    if {![llength $keys]} {
        puts $out [format "%-16s %8s" $class "no path"]
    }
    foreach key $keys {
        lassign [dict get $worst $key] slack cells arrival start end
        puts $out [format "%-16s %8.1f %6d %8.1f  %s -> %s" $key $slack $cells $arrival $start $end]
    }
}

# --------------------------------------------------------------
# Multiply-add
# --------------------------------------------------------------

# The worst multiply-add path cell by cell, then the same path with
# every cell on it swapped to its SLVT twin of the same size. Nothing
# is written.
set path_end [lindex [find_timing_paths -path_delay max -to [get_pins -hierarchical u_lane*.u_rans.s4_product*/D] \
    -group_path_count 1 -sort_by_slack] 0]
set endpoint [get_full_name [get_property $path_end endpoint]]
set loop_cells [path_cells $path_end]
puts $out ""
puts $out [format "Worst multiply-add path: slack %.1f ps, %d cells" \
    [sta::time_sta_ui [$path_end slack]] [llength [path_cells $path_end]]]
close $out
report_checks -path_delay max -to [get_pins $endpoint] -format full -digits 1 \
    -fields {fanout} >> $report_dir/loop_paths_$stage.rpt
set out [open $report_dir/loop_paths_$stage.rpt a]

set swapped {}
foreach cell $loop_cells {
    set inst   [get_cells $cell]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    lappend swapped [list $cell $master]
    replace_cell $inst [get_full_name $twin]
}
if {$swapped ne {}} {
    parasitics
}
set after [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
puts $out [format "Same endpoint with %d cells of the path in SLVT: slack %.1f ps, arrival %.1f ps" \
    [llength $swapped] [sta::time_sta_ui [$after slack]] [sta::time_sta_ui [$after data_arrival_time]]]

# Then every logic cell in the fan-in cone of that lane's product
regexp {^(u_lane\d)\.} $endpoint -> lane
set cone [get_fanin -flat -to [get_pins $lane.u_rans.s4_product*/D] -only_cells]
set cone_swapped 0
foreach inst $cone {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $inst [get_full_name $twin]
    incr cone_swapped
}
parasitics
set after [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
puts $out [format "Same endpoint with %d logic cells of the %s product cone in SLVT: slack %.1f ps, arrival %.1f ps" \
    $cone_swapped $lane [sta::time_sta_ui [$after slack]] [sta::time_sta_ui [$after data_arrival_time]]]
close $out

puts [exec cat $report_dir/loop_paths_$stage.rpt | head -70]
