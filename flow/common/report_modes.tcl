# Worst setup slack of each mode at the slow corner, and worst hold slack at
# every corner, over all path groups

proc worst_slack {side scene} {
  global build_dir
  report_checks -path_delay $side -scenes $scene -format slack_only > $build_dir/slack.rpt
  set file [open $build_dir/slack.rpt]
  set slacks [regexp -all -inline -- {-?\d+\.\d+} [read $file]]
  close $file
  file delete $build_dir/slack.rpt
  expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : "none"}
}

foreach mode [lsort [array names flow_sdc]] {
  puts "$stage_name: $mode setup slack [worst_slack max ${mode}_slow] ps"
  foreach corner $lib_corners {
    set role [dict get $corner_roles $corner]
    puts "$stage_name: $mode hold slack at $role [worst_slack min ${mode}_$role] ps"
  }
}
