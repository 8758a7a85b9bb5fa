set root [file normalize [file dirname [info script]]/..]
set period 889
set skew 80
set abutment_delay 0

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set netlist [setting NETLIST $root/build/glasseye_chn/final.v]
set spef [setting SPEF $root/build/glasseye_chn/final.spef]
set orfs_env [setting ORFS_ENV $root/build/glasseye_chn/orfs.env]
set reports [setting REPORTS $root/build/flat_pair]
set corners [setting CORNERS "ss ff"]
set no_parasitics [expr {[setting NO_PARASITICS 0] eq "1"}]
set settings [setting SETTINGS ""]

if {$settings ne ""} {
  if {![file exists $settings]} {
    give_up "SETTINGS names $settings, which does not exist"
  }
  if {[catch {source $settings} message]} {
    give_up "$settings: $message"
  }
}
foreach corner $corners {
  if {$corner ni {ss ff}} {
    give_up "CORNERS holds $corner, and only ss and ff are known"
  }
}
if {![llength $corners]} {
  give_up "CORNERS is empty"
}
foreach file [list $orfs_env $netlist] {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
}
if {!$no_parasitics && ![file exists $spef]} {
  give_up "$spef does not exist, and only NO_PARASITICS=1 runs without it"
}

# CORNERS
# Each corner runs in a process of its own because a session holds one set of
# libraries. The runs go side by side and their output is printed in turn. A
# run counts as passed or failed only when it ends on its own verdict line, so
# a crash cannot pass for a timing failure.
if {![info exists ::env(FLAT_PAIR_CORNER)]} {
  set runs {}
  foreach corner $corners {
    set ::env(FLAT_PAIR_CORNER) $corner
    set command [list [info nameofexecutable] -no_init -no_splash -exit [info script]]
    lappend runs $corner [open |[concat $command {2>@1}] r]
  }
  set worst 0
  foreach {corner run} $runs {
    set verdict ""
    while {[gets $run line] >= 0} {
      puts $line
      regexp "^flat pair $corner: (PASS|FAIL)$" $line -> verdict
    }
    set status 0
    if {[catch {close $run}]} {
      set status -1
      if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set status [lindex $::errorCode 2]
      }
    }
    if {$status == 0 && $verdict eq "PASS" || $status == 1 && $verdict eq "FAIL"} {
      set worst [expr {max($worst, $status)}]
    } else {
      if {$status != 2} {
        puts "ERROR: the $corner run ended with status $status and no verdict"
      }
      set worst 2
    }
  }
  puts "flat pair: [lindex {PASS FAIL ERROR} $worst] ([join $corners ", "])"
  exit $worst
}
set corner $::env(FLAT_PAIR_CORNER)

# LIBRARIES
set handle [open $orfs_env]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export (\w+)='(.*)'$} $line -> name value]} {
    set orfs($name) $value
  }
}
close $handle
set library_list [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach name [list $library_list ADDITIONAL_LIBS] {
  if {![info exists orfs($name)] || ![llength $orfs($name)]} {
    give_up "$orfs_env sets no $name"
  }
}

# The kit's libraries put timing groups on output pins, which OpenSTA reports for every cell.
suppress_msg 1212
if {[catch {
  foreach library [concat $orfs($library_list) $orfs(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
} message]} {
  give_up $message
}

# NETLIST
sta::redirect_string_begin
set failed [catch {
  read_verilog $netlist
  read_verilog $root/scripts/flat_pair_top.v
  link_design glasseye_chn_pair
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$failed} {
  give_up $message
}

# Taps, fill and decaps have no timing view. Any other cell without one would
# cut paths silently, so it stops the run.
foreach {-> cell} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    give_up "$cell has no timing view in the $corner libraries"
  }
}

# ABUTMENT NETS
set abutment {}
foreach {bits name} {16 i 16 q 1 valid 32 time} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    set index [expr {$bits > 1 ? "\[$bit\]" : ""}]
    dict set abutment chain_$name$index [list chain_out_$name$index chain_in_$name$index]
  }
}

# The flat net's driver and loads seen from one of its hierarchical pins.
proc net_ends {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    give_up "$pin_name is not a pin of the pair"
  }
  set driver ""
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set connected [$pins next]
    if {![$connected is_leaf]} {
      continue
    }
    if {[$connected is_load]} {
      lappend loads $connected
    } else {
      set driver $connected
    }
  }
  $pins finish
  if {$driver eq "" || ![llength $loads]} {
    give_up "the net on $pin_name has no driver or no load"
  }
  return [list $driver $loads]
}

# PARASITICS
# One SPEF pin name, with the name map undone, placed under a copy. The copy's
# netlist is flat, so a divider inside its instance names is a plain character
# and is escaped once the copy's name is put in front.
proc flat_pin {node names delimiter prefix} {
  set split [string last $delimiter $node]
  set instance [string range $node 0 $split-1]
  if {[dict exists $names $instance]} {
    set instance [dict get $names $instance]
  }
  return $prefix[string map {\\/ \\/ / \\/} $instance][string range $node $split end]
}

# Every wire of a port net of the copy's SPEF, renamed into the pair: the
# port node becomes the joint, internal nodes of the net are numbered on from
# next, and a coupling capacitor to another net is grounded on this side.
proc port_wires {text names delimiter token prefix joined joint next_name} {
  upvar $next_name next
  set at [string first "\n*P $token " $text]
  if {$at < 0} {
    give_up "the SPEF has no net on port $token"
  }
  set start [string last "\n*D_NET " $text $at]
  set end [string first "\n*END" $text $at]
  set block [split [string range $text $start+1 $end] "\n"]
  lassign [regexp -all -inline {\S+} [lindex $block 0]] -> net total

  set pins {}
  set nodes [dict create $token $joint]
  set wires {}
  set section ""
  foreach line [lrange $block 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|INDUC)$} [lindex $fields 0] -> section]} {
      continue
    }
    switch -- $section {
      CONN {
        if {[lindex $fields 0] eq "*I"} {
          set pin [flat_pin [lindex $fields 1] $names $delimiter $prefix]
          dict set nodes [lindex $fields 1] $pin
          lappend pins "*I $pin [lindex $fields 2]"
        }
      }
      CAP - RES {
        set ends {}
        foreach node [lrange $fields 1 end-1] {
          if {![dict exists $nodes $node] && [string first $net$delimiter $node] == 0} {
            dict set nodes $node $joined$delimiter[incr next]
          }
          if {[dict exists $nodes $node]} {
            lappend ends [dict get $nodes $node]
          } elseif {$section eq "RES"} {
            give_up "a resistor of port net $net reaches $node on another net"
          }
        }
        lappend wires $section [join [list {*}$ends [lindex $fields end]]]
      }
    }
  }
  return [list $total $pins $wires]
}

# OpenSTA keeps the parasitics of a net that crosses into a copy only from the
# driver's side, and drops the part behind the receiving copy's port. The
# chain and clock nets are therefore joined across the ports into one network
# each and read again at the top, where they replace the driver's half.
proc join_port_nets {spef joined_spef joins} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set first_net [string first "\n*D_NET " $text]
  if {$first_net < 0} {
    give_up "$spef holds no nets"
  }
  set header {}
  set names {}
  set tokens {}
  set delimiter :
  set section ""
  foreach line [split [string range $text 0 $first_net] "\n"] {
    if {[regexp {^\*(DESIGN_FLOW|T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(\S+)} $line -> key value]} {
      lappend header $line
      if {$key eq "DELIMITER"} {
        set delimiter $value
      }
      if {$key eq "DIVIDER" && $value ne "/"} {
        give_up "$spef uses the divider $value and the pair expects /"
      }
    }
    if {[regexp {^\*([A-Z_]+)\s*$} $line -> section]} {
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set names $key $name
      dict set tokens [string map {\\ ""} $name] $key
    }
  }

  set out [open $joined_spef w]
  puts $out "*SPEF \"ieee 1481-1999\""
  puts $out "*DESIGN \"glasseye_chn_pair\""
  puts $out "*DATE \"\""
  puts $out "*VENDOR \"\""
  puts $out "*PROGRAM \"flat_pair.tcl\""
  puts $out "*VERSION \"1\""
  puts $out [join $header "\n"]
  dict for {joined sides} $joins {
    set next 0
    set total 0.0
    set pins {}
    set wires {}
    # A clock net is rooted at the pair's own port, a chain net at a node between the copies.
    if {[llength $sides] == 2} {
      set joint $joined
      lappend pins "*P $joined I"
    } else {
      set joint $joined$delimiter[incr next]
    }
    foreach {prefix port} $sides {
      # The port may be written as it is, with its brackets escaped, or through the name map.
      set token $port
      set candidates [list $port [string map {[ \\[ ] \\]} $port]]
      if {[dict exists $tokens $port]} {
        lappend candidates [dict get $tokens $port]
      }
      foreach candidate $candidates {
        if {[string first "\n*P $candidate " $text] >= 0} {
          set token $candidate
          break
        }
      }
      lassign [port_wires $text $names $delimiter $token $prefix $joined $joint next] side_total side_pins side_wires
      set total [expr {$total + [lindex [split $side_total :] 0]}]
      lappend pins {*}$side_pins
      lappend wires {*}$side_wires
    }
    puts $out "\n*D_NET $joined $total\n*CONN"
    puts $out [join $pins "\n"]
    foreach section {CAP RES} {
      puts $out "*$section"
      set count 0
      foreach {kind wire} $wires {
        if {$kind eq $section} {
          puts $out "[incr count] $wire"
        }
      }
    }
    puts $out "*END"
  }
  close $out
}

file mkdir $reports
set joins {}
dict for {net ports} $abutment {
  lassign $ports west_port east_port
  dict set joins $net [list u_west/ $west_port u_east/ $east_port]
}
dict set joins clk_west {u_west/ clk}
dict set joins clk_east {u_east/ clk}

if {$no_parasitics} {
  puts "WARNING: NO_PARASITICS is set, so every wire is ideal and the figures below are not sign-off figures"
  set parasitics "none"
} else {
  # A warning here means that the SPEF and the netlist disagree.
  set joined_spef $reports/abutment_$corner.spef
  sta::redirect_string_begin
  set failed [catch {
    read_spef -path u_west $spef
    read_spef -path u_east $spef
    join_port_nets $spef $joined_spef $joins
    read_spef $joined_spef
  } message]
  set spef_log [sta::redirect_string_end]
  if {$spef_log ne ""} {
    puts [join [lrange [split [string trimright $spef_log] "\n"] 0 19] "\n"]
  }
  if {$failed} {
    give_up $message
  }
  if {[regexp {(Warning|Error)[^\n]*} $spef_log problem]} {
    give_up "the parasitics do not match the netlist, the first problem being: $problem"
  }
  set parasitics "$spef in u_west and u_east, [dict size $joins] nets joined at the ports"

  # Every joined net must be annotated in full from its driver.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open $reports/annotation_$corner.rpt w]
  puts $handle $annotation
  close $handle
  set unannotated [lmap line [split $annotation "\n"] {string trim $line}]
  set drivers {clk_west clk_east}
  foreach ports [dict values $abutment] {
    lappend drivers [get_full_name [lindex [net_ends u_west/[lindex $ports 0]] 0]]
  }
  foreach driver $drivers {
    if {$driver in $unannotated} {
      give_up "the net driven by $driver is not fully annotated"
    }
  }
}

# CONSTRAINTS
create_clock -name clk -period $period [get_ports {clk_west clk_east}]
set_propagated_clock [all_clocks]
source $root/flow/constraints/environment.tcl

# Functional operation has test_mode and scan_en low at the chip.
set_case_analysis 0 [get_ports {test_mode scan_en}]

if {$abutment_delay != 0} {
  dict for {net ports} $abutment {
    lassign [net_ends u_west/[lindex $ports 0]] driver loads
    foreach load $loads {
      set_assigned_delay -net -from $driver -to $load $abutment_delay
    }
  }
}
puts "flat pair $corner: netlist $netlist, parasitics $parasitics"
puts "flat pair $corner: $skew ps of skew between the copies, [expr {$abutment_delay ? "$abutment_delay ps" : "no delay"}] added on each abutment net"

# CROSSING PATHS
# The skew is put on one clock port at a time as source latency, so the east
# copy's clock arrives first late and then early.
set report $reports/flat_pair_$corner.rpt
close [open $report w]
set failures 0
set total_paths 0
foreach {case late_port early_port} {east_later clk_east clk_west east_earlier clk_west clk_east} {
  set_clock_latency -source $skew [get_ports $late_port]
  set_clock_latency -source 0 [get_ports $early_port]

  foreach {check delay} {setup max hold min} {
    set worst ""
    set worst_path ""
    set timed 0
    set negative {}
    dict for {net ports} $abutment {
      set pin u_east/[lindex $ports 1]
      set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay]
      if {![llength $ends]} {
        puts "FAIL $check $corner $case: no path crosses $net"
        continue
      }
      incr timed
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      if {$slack < 0} {
        lappend negative $net
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $pin
      }
    }
    incr total_paths $timed

    set rule "$check $corner $case"
    if {!$timed} {
      puts "FAIL $rule: no crossing path found"
      incr failures
      continue
    }
    set summary [format "worst %.1f ps through %s, %d of %d bits timed" $worst $worst_path $timed [dict size $abutment]]
    if {[llength $negative] || $timed < [dict size $abutment]} {
      set named [join [lrange $negative 0 7] ", "]
      if {[llength $negative] > 8} {
        append named " and [expr {[llength $negative] - 8}] more"
      }
      puts "FAIL $rule: $summary, [llength $negative] negative ($named)"
      incr failures
    } else {
      puts "PASS $rule: $summary"
    }
    set handle [open $report a]
    puts $handle "# $rule"
    close $handle
    report_checks -through [get_pins $worst_path] -path_delay $delay -fields {slew cap} -digits 1 >> $report
  }
}
puts "flat pair $corner: $total_paths crossing paths timed on [dict size $abutment] bits, worst paths in $report"
if {$failures} {
  puts "flat pair $corner: FAIL"
  exit 1
}
puts "flat pair $corner: PASS"
exit 0
