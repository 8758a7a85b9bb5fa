# Opens a stage's database with both timing corners: slow (SS) for setup and
# fast (FF) for hold. The SRAMs have one view, which serves both.
set ::flow_dir [file dirname [file normalize [info script]]]

proc open_stage {database} {
  set_thread_count $::env(NUM_CORES)
  read_db $database
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  # The platform bars scan flops only to keep synthesis off them, and repairs may size them.
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
  return [ord::get_db_block]
}

# Once the tree is built, clocks are propagated and port budgets follow the
# tree: the constraints take the mean clock arrival when they are read, so a
# stage reads its parasitics first (run 9's extracted database was judged
# against a reference flop chosen without wires, 43 ps later than sign-off's).
proc read_stage_constraints {clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  source $::flow_dir/read_constraints.tcl
}

proc load_stage {database {clock_tree_built 1}} {
  set block [open_stage $database]
  read_stage_constraints $clock_tree_built
  return $block
}

# Worst slack and total negative slack, setup at slow and hold at fast, into a report file.
proc report_stage_slack {file} {
  set handle [open $file w]
  puts $handle [format "setup wns %.1f ps tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $handle [format "hold  wns %.1f ps tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
  close $handle
}
