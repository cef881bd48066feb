# ============================================================================
# write_sdc.tcl  Block constraints written out for one mode and corner
# ============================================================================

# The project's constraints take the mean clock arrival from the sign-off
# command's helper and pick values by corner. The top gets them as the
# timing engine holds them after reading, one file a mode and corner, with
# plain SDC commands only. SDC_MODE is func or shift, SDC_ROLE slow,
# typical or fast, SDC_DB the routed database and SDC_OUT the file.

source flow/settings.tcl

set mode $::env(SDC_MODE)
set role $::env(SDC_ROLE)
set out  $::env(SDC_OUT)
set sdc  constraints/rsse_$mode.sdc

set corners $role
dict set corner_files typical TT
source flow/libs.tcl
read_db $::env(SDC_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
set ::env(TIMING_VIEW) 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -digits 3 $out
puts "write_sdc: $sdc in $mode mode at $role written to $out"
