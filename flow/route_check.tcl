# ==============================================================
# route_check.tcl  Router DRC check of a routed database
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set input  $::env(CHECK_IN)
set output $::env(CHECK_OUT)
set name   $::env(CHECK_NAME)

load_design $input
set block [ord::get_db_block]

# --------------------------------------------------------------
# Checks on three gcell grids
# --------------------------------------------------------------

# The router counts only the markers that its workers see inside their
# own windows after each pass, and the last pass can leave a violation
# that none of them looked at (runs/route-3.rst). The router's checker
# is therefore run again on the whole die. It works in tiles of seven
# gcells and also reports false markers on the tile edges, where it
# clips the wires. The check is run on three gcell grids, which put the
# tile edges in different places, and a marker is a violation when every
# check reports it. The gcell grid is changed only in this session and
# is never written.
set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set flow_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die       [$block getDieArea]

proc set_gcell_step {step} {
    global grid die
    $grid resetGrid
    $grid addGridPatternX 0 [expr {[$die xMax] / $step + 1}] $step
    $grid addGridPatternY 0 [expr {[$die yMax] / $step + 1}] $step
}

proc read_markers {file} {
    set markers {}
    set channel [open $file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {[llength $lines] == 1 && [lindex $lines 0] eq ""} {
        return $markers
    }
    if {[llength $lines] % 3 != 0} {
        error "route_check: $file has [llength $lines] lines, not whole markers"
    }
    foreach {kind sources box} $lines {
        if {![regexp {^violation type: (.+)$} $kind -> kind]
            || ![regexp {^\s*srcs: (.*)$} $sources -> sources]
            || ![regexp {^\s*bbox = (\(.*\)) on Layer (\S+)$} $box -> box layer]} {
            error "route_check: unparsed marker in $file: $kind | $sources | $box"
        }
        lappend markers [list $kind $layer $box [lsort [string trim $sources]]]
    }
    return $markers
}

set steps  [list $flow_step 600 540]
set checks {}
foreach step $steps {
    set_gcell_step $step
    set file $report_dir/${name}_drc_$step.rpt
    file delete $file
    drt::check_drc -output_file $file
    if {![file exists $file]} {
        error "route_check: the check on the $step nm grid wrote no report"
    }
    lappend checks [read_markers $file]
}

# --------------------------------------------------------------
# Violations
# --------------------------------------------------------------

set count [dict create]
foreach markers $checks {
    foreach marker [lsort -unique $markers] {
        dict incr count $marker
    }
}
set violations {}
dict for {marker seen} $count {
    if {$seen == [llength $steps]} {
        lappend violations $marker
    }
}

set report [open $report_dir/${name}_drc.rpt w]
foreach marker $violations {
    lassign $marker kind layer box sources
    puts $report "$kind on $layer at $box: $sources"
}
close $report

foreach step $steps markers $checks {
    puts [format "route_check %s: %d markers on the %d nm gcell grid" $name [llength $markers] $step]
}
puts [format "route_check %s: %d violations reported on every grid" $name [llength $violations]]
foreach marker $violations {
    lassign $marker kind layer box sources
    puts "route_check $name: violation $kind on $layer at $box: $sources"
}
if {[llength $violations]} {
    error "route_check: $name has [llength $violations] routing violations, see $report_dir/${name}_drc.rpt"
}

# The copy keeps the input's date, so it is dated now for make
file copy -force $input $output
file mtime $output [clock seconds]
