set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Any warning while the SDC is read means that it names something that is not there.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
  utl::error FLW 10 "The constraints name objects that match nothing."
}

# Scan inputs stay open until the chains are stitched, so they are the only
# unconstrained endpoints allowed, and only while they are open.
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}

check_setup -verbose > $reports/check_setup.rpt
set handle [open $reports/check_setup.rpt]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set problems {}
set scan_endpoints 0
set section ""
# Spare cells (ECO 3, names starting spare_) have their flops' clock pins
# tied low, so those are the only unclocked register pins allowed; any other
# is a problem of its own.
foreach line $lines {
  if {![string match " *" $line]} {
    set section $line
    if {![string match "Warning: There are * unconstrained endpoints." $line]
        && ![string match "Warning: There are * unclocked register/latch pins." $line]} {
      lappend problems $line
    }
  } elseif {[string match "*unconstrained endpoints*" $section] && [string match */SI [string trim $line]]} {
    incr scan_endpoints
  } elseif {[string match "*unclocked register/latch pins*" $section] && [string match spare_* [string trim $line]]} {
    continue
  } else {
    lappend problems "$section [string trim $line]"
  }
}
if {$scan_endpoints > $open_scan_inputs} {
  lappend problems "$scan_endpoints scan inputs are unconstrained, and only $open_scan_inputs are open"
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  utl::error FLW 11 "check_setup reports [llength $problems] problems, see $reports/check_setup.rpt."
}
utl::info FLW 12 "Constraints read cleanly, with $open_scan_inputs scan inputs open for stitching."
