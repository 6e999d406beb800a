# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of fhtx at the slow corner
# ------------------------------------------------------------------

set out_dir  $::env(SYNTH_DIR)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first file sets the time unit (ps), so the macros' Liberty, in ns,
# comes last.
set lib_dir $platform/lib/NLDM
foreach vt {SLVT LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Cells kept out
#   The layout swaps every flop for its scan twin, and only DFFHQNx1-3
#   have one (SDFHx1-4, output QN). DFFHQx4 and the low-phase, latch and
#   set/reset flops have none. Scan flops come in only by the layout. The
#   x1p cells are barred as in the platform's own flow. The thin xp cells
#   are not, because they take about a tenth off the synthesized logic.
set_dont_use {
    *x1p*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# LANES keeps the RTL's default unless the environment names another count.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top fhtx {*}$parameters {*}$::env(RTL_FILES)

set_reset_inputs rst_n

# A report run keeps the units apart to count their cells.
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# Registers pair by name with the RTL, so the sign-off netlist check and
# the equivalence check can follow every one of them, and none holds its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design fhtx

# Clock gates stay exactly as instantiated, also one that its enable
# holds open.
set_dont_touch [get_cells -hierarchical \
    -filter "defined(liberty_cell) && ref_name =~ ICG*" *]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The highest effort also builds at high and medium and keeps the
# smallest netlist that meets the clock by the estimate.
synthesize -effort max -stages $out_dir/stages

write_netlist $out_dir/fhtx.v

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_results             > $out_dir/results.rpt
report_cell_usage          > $out_dir/cells.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_estimate            > $out_dir/estimate.rpt
report_self_check          > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
