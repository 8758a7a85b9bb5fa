source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/spare_sites.tcl
source [file dirname [info script]]/spare_recipe.tcl

# SPARE LIST
# One line a spare or tie cell of the final database, for a fix that takes
# one: where it is and the tie net on each of its inputs.
set build $::env(BUILD_DIR)
set block [open_stage $build/final.odb]
set dbu [$block getDbUnitsPerMicron]
set functions [dict create]
foreach {kind master count} $recipe {
  dict set functions $master $kind
}
dict set functions $tie_master_name tielo

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $functions $master]} {
    utl::error FLW 185 "$name is a $master, which the recipe does not name."
  }
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix
  lassign [$inst getLocation] x y
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 186 "Input [$iterm getName] is open."
    }
    lappend ties "[[$iterm getMTerm] getName]=[$net getName]"
  }
  lappend lines [join [list $name $master [dict get $functions $master] [dict get {SL SLVT L LVT R RVT} $suffix] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [join $ties " "]] ,]
}
if {[llength $lines] == 0} {
  utl::error FLW 187 "No spare in $build/final.odb."
}
set handle [open $build/views/glasseye_chn_spares.csv w]
puts $handle "instance,master,function,flavour,x_um,y_um,orientation,tie_nets"
puts $handle [join [lsort $lines] "\n"]
close $handle
utl::info FLW 188 "[llength $lines] spare and tie cells listed."
