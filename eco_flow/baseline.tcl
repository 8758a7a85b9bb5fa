source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl

# BASELINE RULE CHECK
# The router's checker on release 1.0's database, over the box that
# place.tcl wrote: what it finds there is not the ECO's (rules.tcl).
# The new cells are not in this database, so a finding against their
# shapes is new, and the held wire that lies over one of their pins is
# then routed again.
set block [open_stage $::env(RELEASE_ODB)]
set check_box [read_list $box_file]
if {[llength $check_box] != 4} {
  utl::error FLW 152 "No box for the baseline rule check in $box_file."
}
set baseline [check_rules $block $check_box $reports/eco1_check_baseline.rpt]
write_list $baseline_file $baseline
utl::info FLW 139 "Rule check before routing, on release 1.0: [llength $baseline] findings in [format {%.1f %.1f %.1f %.1f} {*}$check_box] um."
