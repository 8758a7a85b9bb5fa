source [file dirname [info script]]/../flow/load.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set block [open_stage $::env(RELEASE_ODB)]
set db [ord::get_db]

# The router must see every edit, so incremental mode starts before the
# patch is applied. The layer adjustment is release 1.0's (flow/groute.tcl).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# READ THE PATCH
# The patch names objects as final.v does, while the database stores each
# bracket of an escaped Verilog name as \[ or \]. A name that is not found
# as written is tried in that form.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set patch_file $::env(ECO_PATCH)
set new_nets {}
set new_cells [dict create]
set connections {}
set removals {}
set handle [open $patch_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "$patch_file:$line_number"
  switch -- [lindex $words 0]/[llength $words] {
    net/2 {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        utl::error FLW 101 "$where: net $name exists already."
      }
      lappend new_nets $name
    }
    cell/3 {
      lassign [lrange $words 1 end] name master_name
      if {[$block findInst $name] ne "NULL" || [dict exists $new_cells $name]} {
        utl::error FLW 102 "$where: instance $name exists already."
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 103 "$where: no master $master_name."
      }
      dict set new_cells $name $master
    }
    pin/4 {
      lassign [lrange $words 1 end] inst_name pin net_name
      lappend connections [list $inst_name $pin $net_name $where]
    }
    remove/2 {
      set inst [find_object Inst [lindex $words 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 104 "$where: no instance [lindex $words 1] to remove."
      }
      if {[$inst getName] in $removals} {
        utl::error FLW 105 "$where: [$inst getName] is removed twice."
      }
      lappend removals [$inst getName]
    }
    default {
      utl::error FLW 106 "$where: cannot read \"[string trim $line]\"."
    }
  }
}
close $handle

# Every connection is checked, and its names are taken in the database's
# form, before the database changes.
set assigned {}
set resolved {}
foreach connection $connections {
  lassign $connection inst_name pin net_name where
  if {[dict exists $new_cells $inst_name]} {
    set master [dict get $new_cells $inst_name]
  } elseif {[set inst [find_object Inst $inst_name]] ne "NULL"} {
    set master [$inst getMaster]
    set inst_name [$inst getName]
  } else {
    utl::error FLW 107 "$where: no instance $inst_name."
  }
  if {$inst_name in $removals} {
    utl::error FLW 108 "$where: $inst_name is also removed."
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 109 "$where: [$master getName] has no pin $pin."
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    utl::error FLW 110 "$where: $inst_name/$pin is a supply pin."
  }
  if {"$inst_name/$pin" in $assigned} {
    utl::error FLW 111 "$where: $inst_name/$pin is connected twice."
  }
  lappend assigned "$inst_name/$pin"
  if {$net_name ni $new_nets} {
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 112 "$where: no net $net_name."
    }
    if {[$net isSpecial]} {
      utl::error FLW 113 "$where: $net_name is a supply net."
    }
    set net_name [$net getName]
  }
  lappend resolved [list $inst_name $pin $net_name]
}

# APPLY
set changed_nets {}
foreach name $new_nets {
  odb::dbNet_create $block $name
}
dict for {name master} $new_cells {
  odb::dbInst_create $block $master $name
}
foreach connection $resolved {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend changed_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  lappend changed_nets $net_name
}
set removed_cells {}
foreach name $removals {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
  lappend removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
global_connect

# Nets left without pins go.
set changed_nets [lsort -unique $changed_nets]
set removed_nets {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
set changed_nets [lmap name $changed_nets {expr {$name in $removed_nets ? [continue] : $name}}]

# CHECK THE RESULT
foreach name $changed_nets {
  set drivers 0
  set loads 0
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {incr drivers} else {incr loads}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {incr drivers} else {incr loads}
  }
  if {$drivers != 1} {
    utl::error FLW 114 "Net $name has $drivers drivers after the patch."
  }
  if {$loads == 0} {
    utl::warn FLW 115 "Net $name has no loads after the patch."
  }
}
dict for {name master} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      utl::error FLW 116 "Input $name/[[$iterm getMTerm] getName] is left open."
    }
  }
}

# Cells and nets for the frozen check's exceptions and the routing.
set handle [open $build/eco1_changes.txt w]
dict for {name master} $new_cells {
  puts $handle "added $name [$master getName]"
}
foreach cell $removed_cells {
  puts $handle "removed [join $cell]"
}
foreach name $changed_nets {
  puts $handle "net $name [expr {$name in $new_nets ? "new" : "changed"}]"
}
foreach name $removed_nets {
  puts $handle "net $name removed"
}
close $handle
utl::info FLW 117 "Patch applied: [dict size $new_cells] cells added, [llength $removed_cells] removed,\
  [llength $changed_nets] nets to route, [llength $removed_nets] removed."

write_db $build/eco1_netlist.odb
