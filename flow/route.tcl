source [file dirname [info script]]/load.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [load_stage $build/groute.odb]

# DETAILED ROUTING
set route_arguments [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/route.odb
