# Keep the test controls' buffer trees as repaired

# Buffers and inverters behind each test control port
proc test_tree_buffers {} {
  global test_controls
  set block [ord::get_db_block]
  set buffers {}
  set nets {}
  foreach port $test_controls {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $inst in $buffers} {
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# Every mode holds the test controls constant, so later repairs see no slew
# limit on their nets and may size their buffers down, which sign-off still
# checks (test_mode reached the clock gates' SE pins at 0.49 ns against the
# limit of 0.32 ns after the route stage had shrunk one buffer). Mark the
# buffers and inverters behind each test control port dont_touch.
set held 0
foreach inst [test_tree_buffers] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "test trees: $held buffers behind [join $test_controls {, }] kept as repaired"
