# Flat slack of each partition port group

# Sourced by flat_timing.tcl once every scene is constrained. Each group is
# timed only in the modes in which it has a budget, because the timer stops
# on a search that finds no timed path. A group that matches no partition
# pin stops the run too.
set budget_slacks $::env(FLAT_BUDGET_SLACKS)
set budget_groups $::env(FLAT_BUDGET_GROUPS)
set out [open $budget_slacks.new w]
puts $out "group\tmode\tcorner\tcheck\tslack_ps\tendpoint"

set index 0
foreach {group group_modes} $budget_groups {
  incr index
  set patterns [concat {*}[lmap instance $part_instances {lmap pattern $group {string cat $instance / $pattern}}]]
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    fail_to_run "no partition pin matches $group"
  }
  foreach mode $group_modes {
    foreach {corner role} $corners {
      foreach {side name} {max setup min hold} {
        set report $build_dir/budget$index.${mode}_$role.$name.rpt
        report_checks -path_delay $side -scenes ${mode}_$role -through $pins -format end -digits 2 > $report
        set file [open $report]
        set text [read $file]
        close $file
        set worst ""
        foreach line [split $text "\n"] {
          if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint required arrival slack]} {
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              set worst [list $slack $endpoint]
            }
          }
        }
        if {$worst eq ""} {
          if {![regexp {No paths found} $text]} {
            fail_to_run "cannot read the endpoints in $report"
          }
          set worst {untimed -}
        }
        puts $out [join [list $group $mode $corner $name {*}$worst] "\t"]
      }
    }
  }
  puts "flat timing: budget slacks of [llength $pins] pins of $group"
}
close $out
file rename -force $budget_slacks.new $budget_slacks
puts "flat timing: budget slacks in $budget_slacks"
