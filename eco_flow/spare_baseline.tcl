source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl
source [file dirname [info script]]/spare_sites.tcl

# BASELINE RULE CHECK
# The router's checker on the recovered final database, in each cluster's box
# (spare_boxes.txt from spares.tcl): what it finds there is not the spares'.
set block [open_stage $::env(RELEASE_ODB)]
set findings {}
set boxes [read_list $build/spare_boxes.txt]
if {[llength $boxes] == 0} {
  utl::error FLW 181 "No cluster boxes in $build/spare_boxes.txt."
}
foreach line $boxes {
  set tag [lindex $line 0]
  lappend findings {*}[spare_check_rules $block [lrange $line 1 4] $reports/spare_baseline_$tag.rpt]
}
write_list $build/spare_baseline_findings.txt $findings
file copy -force $build/spare_boxes.txt $build/spare_baseline.txt
utl::info FLW 182 "Rule check before routing, on the recovered database: [llength $findings] findings in [llength $boxes] cluster boxes."
