# ============================================================================
# libs.tcl  Technology, cell and macro views for a stage
# ============================================================================

# Stages name their corners in $corners before sourcing this file.

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

# Liberty files by corner. The macros have one typical view for every corner.
set corner_liberty {}
foreach corner $corners {
  set kit_corner [dict get $corner_files $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  foreach macro $macro_cells {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  dict set corner_liberty $corner $files
}

# A stage that sets corner_modes reads its constraints with read_constraints,
# once for each corner at that corner's role and into a mode of its own,
# because the ring inputs' minimum input delay differs by corner. Each corner
# is then a scene of its mode and libraries. Other stages read them once with
# read_sdc, at the slow role.
if {![info exists corner_modes] || !$corner_modes} {
  define_corners {*}$corners
  dict for {corner files} $corner_liberty {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
} else {
  # Every cell is in the libraries of each corner, which the scenes sort out.
  suppress_message STA 9719
  set liberty_read {}
  dict for {corner files} $corner_liberty {
    foreach file $files {
      if {$file ni $liberty_read} {
        read_liberty $file
        lappend liberty_read $file
      }
    }
  }
}

proc read_constraints {sdc} {
  set role_before [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
  foreach corner $::corners {
    set ::env(SIGNOFF_ROLE) $corner
    read_sdc -mode $corner $sdc
  }
  if {$role_before eq ""} {
    unset ::env(SIGNOFF_ROLE)
  } else {
    set ::env(SIGNOFF_ROLE) $role_before
  }

  if {![info exists ::corner_scenes]} {
    foreach corner $::corners {
      define_scene $corner -mode $corner -liberty [dict get $::corner_liberty $corner]
    }
    set ::corner_scenes $::corners
  }

  # Clocks behind the tree are propagated in every mode, as a stage's own
  # set_propagated_clock reaches the mode of commands alone.
  foreach corner [lreverse $::corners] {
    set_mode $corner
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
