set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
file mkdir $views
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# One corner per session (design review, R9). The kit's TT files carry the
# same cells and dates as the SS ones.
switch $corner {
  SS {set libraries $::env(WC_NLDM_LIB_FILES)}
  TT {set libraries [string map {_SS_ _TT_} $::env(WC_NLDM_LIB_FILES)]}
  FF {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {utl::error FLW 30 "CORNER is $corner, and only SS, TT and FF are known."}
}
read_db $build/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# PARASITICS
read_spef $build/final.spef

# CONSTRAINTS
# Port budgets follow the routed clock tree.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [file dirname [info script]]/views.sdc
if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
  utl::error FLW 31 "The constraints name objects that match nothing."
}

# TIMING MODEL
write_timing_model -library_name glasseye_chn_$corner -cell_name glasseye_chn $views/glasseye_chn_$corner.lib
utl::info FLW 32 "Timing model at $corner written to $views/glasseye_chn_$corner.lib."

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/glasseye_chn.lef
}
