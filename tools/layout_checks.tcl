# Checks that end a layout stage

# Name the checks by which the stage's run record passes or fails, and make
# them at once
proc stage_checks {checks} {
  check_run -last $checks
}
