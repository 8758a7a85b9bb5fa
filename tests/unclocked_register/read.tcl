source [file dirname [info script]]/../../flow/load.tcl
set block [open_stage $::env(DATABASE)]

# A flop that is not a spare, clocked by a tie cell
if {$::env(FOREIGN_FLOP)} {
  set db [ord::get_db]
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] extra_flop]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] extra_tie]
  set net [odb::dbNet_create $block extra_tie_net]
  [$tie findITerm L] connect $net
  [$flop findITerm CLK] connect $net
  [$flop findITerm D] connect $net
}
read_stage_constraints 1
