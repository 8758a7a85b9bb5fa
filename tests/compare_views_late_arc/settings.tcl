# chain_out_valid's clock-to-output 20 ps later, in a copy of the max model
set late_arc $reports/glasseye_chn_late_arc.lib
exec awk {
  /pin\("chain_out_valid"\)/ { pin = 1 }
  pin && /cell_(rise|fall)/ { delay = 1 }
  delay && /values/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
    later = sprintf("%.5f", value[1] + 20)
    for (i = 2; i <= count; i++) later = later sprintf(",%.5f", value[i] + 20)
    $0 = substr($0, 1, RSTART) later substr($0, RSTART + RLENGTH - 1)
    delay = 0
  }
  pin && /^    \}/ { pin = 0 }
  { print }
} $liberty_max > $late_arc
if {![catch {exec cmp -s $liberty_max $late_arc}]} {
  give_up "the edit left $liberty_max unchanged"
}
set liberty_max $late_arc
