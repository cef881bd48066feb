# ============================================================================
# synth.tcl  Synthesis of the block at the slow corner
# ============================================================================

# Arguments: top, output folder, then the constraint files (.sdc) in the
# order in which they are read and the RTL files in order.
lassign $argv top out
set sdc_files {}
set sources {}
foreach file [lrange $argv 2 end] {
  if {[string match *.sdc $file]} {
    lappend sdc_files $file
  } else {
    lappend sources $file
  }
}
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first: it sets the units and gives the flops and clock buffers.
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/$lib
  }
}

set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# Thin cells crowd the pins, DFFHQx4 has no scan twin, and scan flops,
# latches and set/reset flops are placed only by the layout's scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL*}

# Flops stay LVT, so the scan swap and the clock tree see one flavour.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Modules stay as groups of cells, so cells are counted per module, while
# logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leakier flavours count 10% larger, which keeps SLVT well under its cap of
# 28% of cells.
set_layout_estimate -figures {leak_price 0.1}

foreach sdc $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc
}

# ----------------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------------

# Both ties of every revision bit stay, so a metal-only ECO can rewire the
# bit. An open tie drives nothing and would be removed without the keep. The
# driving tie stays as an instantiated cell, and its output is not folded
# into the read multiplexer of the ring as a constant.
set revision_ties {}
foreach tie [get_cells -hierarchical {*.g_tie.u_high *.g_tie.u_low}] {
  if {[string match *u_metal_revision* [get_full_name $tie]]} {
    lappend revision_ties $tie
  }
}
if {[llength $revision_ties] != 16} {
  error "synth: [llength $revision_ties] metal revision tie cells found, 16 expected"
}
set_dont_touch $revision_ties

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

file mkdir $out
synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
