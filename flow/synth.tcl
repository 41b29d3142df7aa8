# ==============================================================
# synth.tcl  Yosys synthesis to the ASAP7 SS Liberty
# ==============================================================

yosys -import
source [file join [file dirname [info script]] setup.tcl]

# The RTL list is the one that design.json gives the sign-off run.
package require json
set design_file [open $root_dir/design.json]
set rtl_files {}
foreach file [dict get [json::json2dict [read $design_file]] files] {
    lappend rtl_files $root_dir/$file
}
close $design_file

# --------------------------------------------------------------
# Read
# --------------------------------------------------------------

# Kit cells and macros are black boxes, so the wrappers' own clock
# gates and SRAM instances pass through untouched.
foreach lib [concat $cell_libs(ss) $macro_libs] {
    read_liberty -lib $lib
}

read_slang -j $threads -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Kit cells placed by hand in the RTL (clock gates, clock cells)
select -set kit_cells {t:*_ASAP7_75t_*}
setattr -set keep 1 @kit_cells
select -clear

# --------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------

# Multipliers are Booth encoded and adders get a Kogge-Stone carry
# tree, because ripple carries missed the period in the token loop's
# multiply-add.
#
# Every register keeps the RTL's encoding and place, so that the final
# netlist can be proved against the RTL register by register. FSM
# recoding turned the input unit's state into six unnamed one-hot
# flops, and merging output flops into memory read ports moved the
# coefficient unit's table and queue registers onto their addresses.
# Equal registers are not merged either (the slot numbers and the
# descriptor's context-set bits that later stages copy), because a
# merged copy left every register that reads it without a partner.
#
# Register arrays that the RTL writes per element stay words of their
# own. The coarse steps are those of Yosys's synth script, but memory
# is run with -nowiden: with port widening, memory_share merged the
# write ports of one lane's context queue counts into wide ports, and
# opt_mem_widen folded the four two-bit words into two four-bit words
# whose flops took the names of the wrong elements (queue_count[0][2]
# held queue_count[1][0]). The other lane's copy kept its words, and
# the register match of full-10 against the RTL failed over the
# whole of that lane.
setattr -set keep 1 t:$*dff*
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_options [list -top $design -noabc -booth -nofsm -nordff -extra-map $adder_map]
synth {*}$synth_options -run :coarse
foreach step {
    proc check opt_expr opt_clean check {opt -nodffe -nosdff} opt wreduce peepopt opt_clean
    booth alumacc share opt {memory -nomap -nordff -nowiden} opt_clean
} {
    yosys {*}$step
}
synth {*}$synth_options -run fine:check

# Flops are named after their registers before flattening, so each
# keeps its unit's path. The scan swap and the equivalence proof rely
# on these names.
splitnets
yosys rename -wire {t:$_*DFF*}
flatten
opt -purge

# --------------------------------------------------------------
# Flops
# --------------------------------------------------------------

# Every plain flop becomes DFFHQNx1, whose scan twin is SDFHx1. Only
# asynchronous resets (the reset synchronizers) take DFFASRHQNx1.
set flop_lib [lindex [lsearch -all -inline $cell_libs(ss) *SEQ_${flop_vt}VT_*] 0]
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*} {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# --------------------------------------------------------------
# Logic
# --------------------------------------------------------------

setundef -zero

# ABC sees the flavours of a cell as equal in area and keeps the first
# it reads, so it is given LVT alone. RVT and SLVT stay available to
# the resizer, and the report holds SLVT to 35% of the cells.
set abc_libs {}
foreach lib $cell_libs(ss) {
    if {[string match *SEQ* $lib] || ![string match *_${flop_vt}VT_* $lib]} continue
    lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach cell $dont_use_cells {
    lappend abc_dont_use -dont_use $cell
}
# The delay target leaves the flop overhead and uncertainty out of
# the 1250 ps period.
abc -D 1000 {*}$abc_libs {*}$abc_dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell $tiehi_cell H -locell $tielo_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# --------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $cell_libs(ss) $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
