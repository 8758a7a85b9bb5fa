set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(BUILD_DIR)/reports
set failures {}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# MACROS
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# THRESHOLD VOLTAGES
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
if {$slvt_share > 35.0} {
  lappend failures [format "SLVT cells are %.1f%% of %d, above 35%%" $slvt_share $cells]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 20 "[llength $failures] flow checks failed."
}
utl::info FLW 21 [format "Flow checks passed: placement, %d macros, supply, SLVT %.1f%% of %d cells." \
  [llength $macros] $slvt_share $cells]
