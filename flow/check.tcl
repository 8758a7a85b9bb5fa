set_thread_count $::env(NUM_CORES)

read_db $::env(BUILD_DIR)/place.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

source [file dirname [info script]]/read_constraints.tcl
source [file dirname [info script]]/checks.tcl
