# Worst setup and hold slack of each mode, over all path groups

foreach mode [lsort [array names flow_sdc]] {
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -scenes ${mode}_slow -format slack_only > $build_dir/slack.rpt
    set file [open $build_dir/slack.rpt]
    set slacks [regexp -all -inline -- {-?\d+\.\d+} [read $file]]
    close $file
    puts "$stage_name: $mode $check slack [expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : "none"}] ps"
  }
}
file delete $build_dir/slack.rpt
