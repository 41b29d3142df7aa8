# ==============================================================
# views.tcl  Hand-off LEF, Liberty and SDC of the final layout
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

# One view a session: VIEW=abstract for the LEF, VIEW=sdc with MODE,
# and VIEW=lib with MODE and CORNER (ss, tt or ff).
set view $::env(VIEW)

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Func views depend on the core clock and lie in a folder per grade
set mode_dir $handoff_dir
if {[info exists ::env(MODE)] && $::env(MODE) eq "func"} {
    set mode_dir $handoff_dir/$::env(GRADE)
    file mkdir $mode_dir
}

# The kit's TT Liberty, named as its SS
set cell_libs(tt) [string map {_SS_ _TT_} $cell_libs(ss)]

# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

# Without -bloat_occupied_layers the abstract holds the shapes, merged
# over small gaps, and leaves tracks open over the block on M2 to M7,
# where a top-level wire would couple into nets that sign-off timed
# without it. With it, every layer that the block uses, M1 to M9, is
# closed and the supply straps stay pins on M9 for the top's grid, but
# the obstruction stops where the shapes stop, 1.7 um short of the east
# edge and 0.9 um short of the north edge. It is widened to the outline.
if {$view eq "abstract"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set outline [format "0 0 %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

    # Obstructions widened
    set source [open $handoff_dir/$design.lef]
    set text [read $source]
    close $source
    set start [string first "\n  OBS\n" $text]
    set end   [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: the abstract has no obstruction section"
    }
    set obstructions [string range $text $start $end]
    set layers [regexp -all -line {^\s+LAYER } $obstructions]
    set rects  [regsub -all -line {^(\s+RECT\s+).*;$} $obstructions "\\1$outline ;" obstructions]
    if {$rects != $layers} {
        error "views: the abstract obstructs $layers layers with $rects rectangles"
    }

    set lef [open $handoff_dir/$design.lef w]
    puts -nonewline $lef [string range $text 0 $start-1]$obstructions[string range $text $end+1 end]
    close $lef
    puts "views: $handoff_dir/$design.lef, $layers layers obstructed over $outline"
    exit
}

# --------------------------------------------------------------
# SDC
# --------------------------------------------------------------

set ::clock_tree_built 1
set mode $::env(MODE)

# Port budgets count from the register nearest the mean clock arrival,
# which sign-off picks at one corner a session. The hand-off SDC picks
# it once for all three corners, as it serves them all. The arrivals
# are measured while the SDC is read, so the parasitics come first.
if {$view eq "sdc"} {
    load_design $build_dir/6_final.odb {ss tt ff}
    foreach corner {ss tt ff} {
        read_spef -corner $corner $build_dir/6_final.spef
    }
    timing_setup $root_dir/constraints/$mode.sdc
    write_sdc -no_timestamp $mode_dir/${design}_$mode.sdc

    # write_sdc names a cell once in each corner's library, and a
    # session with one corner would miss the others. The library is
    # widened to any and the copies dropped.
    set source [open $mode_dir/${design}_$mode.sdc]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set sdc [open $mode_dir/${design}_$mode.sdc w]
    set written {}
    foreach line $lines {
        if {[regsub -all {get_lib_cells \{[^/\{\}]+/} $line "get_lib_cells \{*/" line]} {
            if {[dict exists $written $line]} continue
            dict set written $line 1
        }
        puts $sdc $line
    }
    close $sdc
    puts "views: $mode_dir/${design}_$mode.sdc"
    exit
}

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

# A session holds one corner, or the fast view would take the slow
# corner's clock-to-output and hide hold at the top.
set corner $::env(CORNER)
load_design $build_dir/6_final.odb [list $corner]
read_spef $build_dir/6_final.spef

# The model's constraints are the hand-off SDC less the port driving
# cells, which the model would count into every arc from a clock port.
# write_timing_model also drops every arc to a clock generated on an
# inner pin, so the shift phase clocks are left out and test_clk runs
# through the phase gates. Each arc then holds its group's latency, and
# the top times it at the group's edge of test_clk.
set source [open $mode_dir/${design}_$mode.sdc]
set lines [split [read $source] \n]
close $source
set generated [lmap {line name} [regexp -all -inline -line {^create_generated_clock -name (\S+) } [join $lines \n]] {
    set name
}]
set dropped {^set_driving_cell }
foreach name $generated {
    append dropped "|\[\{ \]${name}(\[\} \]|$)"
}

# Model constraints
set model_sdc $build_dir/views_model_${mode}_$corner.sdc
set model_file [open $model_sdc w]
foreach line $lines {
    if {![regexp $dropped $line]} {
        puts $model_file $line
    }
}
close $model_file
timing_setup $model_sdc
file delete $model_sdc

set model $mode_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# write_timing_model gives the supply ports as signal inputs. They are
# left out, and the LEF carries them.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set source [open $model]
set lines [split [string trimright [read $source] \n] \n]
close $source
set lib [open $model w]
set skip ""
foreach line $lines {
    if {$skip ne ""} {
        if {$line eq $skip} {
            set skip ""
        }
        continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && $name in $supplies} {
        set skip "$indent\}"
        continue
    }
    puts $lib $line
}
close $lib
puts "views: $model without [join $supplies {, }]"
