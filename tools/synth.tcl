# Synthesis at the slow corner, run by tools.mk: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
lassign $argv top file_list sdc out_dir
file mkdir $out_dir

# Libraries, macros last since the first sets the units
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS) $block_libs] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# Sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
# A hardened block below this level stays a black box
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$sources

# Registers keep their names and polarity, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
