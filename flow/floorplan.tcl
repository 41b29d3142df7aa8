# ==============================================================
# floorplan.tcl  Outline, macros, pins, taps and tracks
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design
read_verilog $build_dir/1_synth.v
link_design $design
timing_setup $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The outline was fixed at RTL freeze from the placement of the frozen
# RTL: 10,093 um2 of cells and taps and 12,954 um2 of macros at 52.1%.
# The core height is a whole number of row pairs and the width is 1.6
# times that, on the site grid, and the die margin keeps 1.6:1 as well.
set row_height   0.270
set site_width   0.054
set core_width   266.112
set core_height  166.320
set margin_y     1.080
set margin_x     1.728
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

# The cell area that the synthesized netlist would need after the scan
# swap, against the fixed core, for the log
set scan_area [expr {[[[ord::get_db] findMaster $scan_cell] getArea] / double($dbu * $dbu)}]
set flop_area [expr {[[[ord::get_db] findMaster $flop_cell] getArea] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set swapped [llength [scan_flops $block]]
set cell_area [expr {$cell_area + $swapped * ($scan_area - $flop_area)}]

puts [format "outline: cells %.1f um2 (%d scan flops), macros %.1f um2, %.1f%% of the core before placement" \
    $cell_area $swapped $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set macros [sram_roles $block]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set halo          2.0
set south_channel 12.0
set dist_length   166.6
set dist_depth    20.33
set side_depth    16.72
set upright_depth 33.6
set file_width    8.36
set map_length    84.0
set order_length  42.0

# The distribution tables are centred and leave a strip at each end,
# for the lane 0 drain on the west and its section data on the east.
set strip [expr {($core_width - $dist_length) / 2}]
set west  [expr {$core_x0 + $strip}]
set east  [expr {$west + $dist_length}]

# Rows from north to south: distribution 0, loop 0, lane 0 memories,
# distribution 1, loop 1, lane 1 memories, south channel. An upright
# register file reaches 16.9 um below its row, so the gaps under
# both memory rows must hold that plus two halos.
set overhang [expr {$upright_depth - $side_depth + 2 * $halo}]
set free     [expr {$core_height - 2 * $dist_depth - 2 * $side_depth - $south_channel}]
set gap      [expr {$free / 3}]
if {$gap < $overhang} {
    set gap $overhang
}
set loop0_gap [expr {$free - 2 * $gap}]
if {$loop0_gap < 2 * $halo} {
    error "floorplan: core height [format %.2f $core_height] um leaves no room for the lane 0 loop"
}

set dist0_y [expr {$core_y1 - $dist_depth}]
set row3_y  [expr {$dist0_y - $loop0_gap - $side_depth}]
set dist1_y [expr {$row3_y - $gap - $dist_depth}]
set row6_y  [expr {$core_y0 + $south_channel}]

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Macros sit on the site and row grid of the core.
proc place_sram {inst x y orientation} {
    global core_x0 core_y0 site_width row_height dbu
    set x [snap $x $core_x0 $site_width]
    set y [snap $y $core_y0 $row_height]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {$orientation in {R0 MY}} {
        align_pins_to_tracks $inst
    }
    $inst setPlacementStatus FIRM
}

# An upright register file has its pins on every third M4 track, 144 nm
# apart. Off the track grid the router cannot reach all of them, so the
# macro moves to the nearest row at which its pins lie on M4 tracks.
proc align_pins_to_tracks {inst} {
    global block row_height dbu
    set grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set tracks [$grid getGridY]
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    set pin    [[lindex [$inst getITerms] 0] getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set offset [expr {([$pin yMin] + [$pin yMax]) / 2 - $origin}]
    lassign [$inst getLocation] x y
    set row [expr {round($row_height * $dbu)}]
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
        if {($offset + $step * $row) % $pitch == 0} {
            $inst setLocation $x [expr {$y + $step * $row}]
            return
        }
    }
    error "floorplan: no row puts the pins of [$inst getName] on M4 tracks"
}

# R90 turns the pin edge south with read data at the east end, MXR90
# with read data at the west end. R270 turns the pin edge north. The
# lane 1 table is mirrored so that its read end lies over coef1.
set lane0_dist [dict get $macros {u_lane0 distribution}]
set lane1_dist [dict get $macros {u_lane1 distribution}]
place_sram $lane0_dist $west $dist0_y MXR90
place_sram $lane1_dist $west $dist1_y R90

# Register files stand upright with their pins on a long side. Each
# pin side faces a channel of at least 6 um, and the two assembly
# files stand back to back, so no pins face another macro at a halo.
set channel_width 6.0
set back_gap      [expr {$halo + 2 * $site_width}]

# Lane 0 memories: orders under the read end (west) with the assembly
# files beyond it in the west strip, context map under the address
# end (east) with the top row beside it.
set row3_top   [expr {$row3_y + $side_depth}]
set upright3_y [expr {$row3_top - $upright_depth}]
set assembly0  [sort_by_name [dict get $macros {u_lane0 assembly}]]
place_sram [dict get $macros {u_lane0 orders}] $west $row3_y R270
set asm1_x [expr {$west - $channel_width - $file_width}]
place_sram [lindex $assembly0 1] $asm1_x $upright3_y MY
place_sram [lindex $assembly0 0] [expr {$asm1_x - $back_gap - $file_width}] $upright3_y R0
set map0_x [expr {$east - $map_length}]
place_sram [dict get $macros {u_lane0 context_map}] $map0_x $row3_y R270
place_sram [dict get $macros {u_lane0 top_row}] [expr {$map0_x - $channel_width - $file_width}] $upright3_y R0

# Lane 1 memories, mirrored: context map at the west with the top row
# beside it, orders at the east over coef1 with the assembly files
# beyond it in the east strip.
set assembly1 [sort_by_name [dict get $macros {u_lane1 assembly}]]
place_sram [dict get $macros {u_lane1 context_map}] $west $row6_y R270
set top1_x [expr {$west + $map_length + $channel_width}]
place_sram [dict get $macros {u_lane1 top_row}] $top1_x $row6_y MY
set order1_x [expr {$east - $order_length}]
place_sram [dict get $macros {u_lane1 orders}] $order1_x $row6_y R270
set asm1_x [expr {$east + $channel_width}]
place_sram [lindex $assembly1 1] $asm1_x $row6_y R0
place_sram [lindex $assembly1 0] [expr {$asm1_x + $file_width + $back_gap}] $row6_y MY

# Input buffer upright at the south centre, midway between the lane 1
# top row and orders, with its pins facing the input unit on the east.
set gap_west [expr {$top1_x + $file_width}]
place_sram [dict get $macros {u_in input_buffer}] \
    [expr {($gap_west + $order1_x - $file_width) / 2}] $row6_y MY

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Pins are spread evenly along each edge in the order of the pin-order
# file, on the tracks of the edge's routing layer.
set edge_pins [dict create south {} west {}]
set order_file [open $pin_order_cfg]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge port
    set bits {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            lappend bits $name
        }
    }
    if {![llength $bits]} {
        error "floorplan: pin order names $port, which is not a port"
    }
    dict lappend edge_pins $edge {*}[lsort -dictionary $bits]
}
close $order_file

set placed [concat {*}[dict values $edge_pins]]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} {
        error "floorplan: port [$term getName] is missing from the pin order"
    }
}

set pin_layer(south) M5
set pin_layer(west)  M4
set track_pitch(M5)  0.048
set track_pitch(M4)  0.048
set pin_size(south)  {0.024 0.240}
set pin_size(west)   {0.240 0.024}

suppress_message PPL 70
foreach edge {south west} {
    set pins [dict get $edge_pins $edge]
    set count [llength $pins]
    set layer $pin_layer($edge)
    if {$edge eq "south"} {
        set start [expr {$core_x0 + 1.0}]
        set span  [expr {$core_width - 2.0}]
    } else {
        set start [expr {$core_y1 - 1.0}]
        set span  [expr {$core_height - 2.0}]
    }
    set pitch [expr {floor($span / ($count - 1) / $track_pitch($layer)) * $track_pitch($layer)}]
    set index 0
    foreach pin $pins {
        if {$edge eq "south"} {
            set location [list [expr {$start + $index * $pitch}] 0]
        } else {
            set location [list 0 [expr {$start - $index * $pitch}]]
        }
        place_pin -pin_name $pin -layer $layer -location $location \
            -pin_size $pin_size($edge) -force_to_die_boundary -placed_status
        incr index
    }
    puts [format "pins: %d on the %s edge at %.3f um" $count $edge $pitch]
}

# --------------------------------------------------------------
# Rows, taps and halos
# --------------------------------------------------------------

# Cutting the rows around each macro keeps its halo free of cells.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $halo \
    -halo_width_y $halo

# --------------------------------------------------------------
# Scan swap and power grid
# --------------------------------------------------------------

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

write_db $build_dir/2_floorplan.odb
