# ============================================================================
# layout_picture.tcl  Picture of a layout from its DEF
# ============================================================================

# PICTURE_DEF is the layout, PICTURE_OUT the PNG, and PICTURE_AREA, where
# set, a window "x0 y0 x1 y1" in um.
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
gui::set_display_controls "Misc/Instances/*" visible true
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE_OUT)
} else {
  save_image -width $width $::env(PICTURE_OUT)
}
