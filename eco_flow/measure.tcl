# Every cell's class, flavour and worst slacks, and every endpoint's worst
# slacks, on a final database with its own parasitics in functional mode.
# scripts/power_tables.py turns them into the tables of a run record.
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/vt_swap.tcl
set out $::env(MEASURE_DIR)
file mkdir $out

set block [open_stage $::env(MEASURE_ODB)]
read_spef -corner slow $::env(MEASURE_SPEF)
read_spef -corner fast $::env(MEASURE_SPEF)
read_stage_constraints 1
vt_full_timing

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return none
}

proc worst_pin_slack {inst property} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# CELLS
# Clock buffers, clock gates and flops all have a pin on a clock net; the
# flops are told apart by their clock pin, which no buffer has.
set handle [open $out/cells.tsv w]
puts $handle "instance\tmaster\tflavour\tclass\tswappable\tsetup_ps\thold_ps"
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set on_clock 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {$type ne "CORE"} {
    set class physical
  } elseif {[string match ICG* $master_name]} {
    set class clock_gate
  } elseif {$on_clock && [$db_inst findITerm CLK] ne "NULL"} {
    set class flop
  } elseif {$on_clock} {
    set class clock_buffer
  } else {
    set class data
  }
  set setup ""
  set hold ""
  set swappable 0
  if {$class ni {macro physical}} {
    set swappable [vt_swappable $inst]
    set setup [worst_pin_slack $inst slack_max]
    set hold [worst_pin_slack $inst slack_min]
  }
  puts $handle [join [list [$db_inst getName] $master_name [flavour $master_name] $class $swappable $setup $hold] "\t"]
}
close $handle

# ENDPOINTS
set handle [open $out/endpoints.tsv w]
puts $handle "endpoint\tcheck\tslack_ps"
foreach check {max min} {
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 300] {
    puts $handle [join [list [get_full_name [get_property $path endpoint]] $check [get_property $path slack]] "\t"]
  }
}
close $handle
utl::info FLW 90 "Measured [llength [$block getInsts]] cells into $out."
