# Slack summary

# Return the worst slack, total negative slack in ns and failing endpoints at a corner
proc slack_summary {corner kind} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set wns 1e9
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  return [format "%s %s WNS %.3f TNS %.3f failing %d" $corner $kind $wns $total [llength $paths]]
}
