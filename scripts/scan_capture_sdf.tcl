# ============================================================================
# scan_capture_sdf.tcl  Cell and wire delays of a routed layout as SDF
# ============================================================================

# SDF_ROLE is slow, typical or fast, SDF_DEF the layout, SDF_SPEF its
# parasitics and SDF_OUT the delay file.

source flow/settings.tcl

set role      $::env(SDF_ROLE)
set def_file  $::env(SDF_DEF)
set spef_file $::env(SDF_SPEF)
set out_file  $::env(SDF_OUT)

proc fail {message} {
  puts "scan_capture_sdf: FAIL $message"
  exit 1
}

puts "scan_capture_sdf: $def_file at the $role corner"
if {$role ni {slow typical fast}} {
  fail "SDF_ROLE is slow, typical or fast, not $role"
}
foreach path [list $def_file $spef_file] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

set kit_corner [dict get {slow SS typical TT fast FF} $role]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
}

# The macros have one typical view, so their delays are estimates at the
# slow and fast corners.
foreach macro $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_def $def_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# No constraints are read. A case analysis on scan_en would leave the arcs
# that it holds constant out of the file, and the file serves both modes.
file mkdir [file dirname $out_file]
write_sdf -divider . $out_file
puts "scan_capture_sdf: wrote $out_file"
