# Checks that end a layout stage

# Name the checks by which the stage's run record passes or fails, and make
# them at once
proc stage_checks {checks} {
  check_run -last $checks
}

# Repairs that use the layout tool's own commands and options
source [file join [file dirname [info script]] repair_hooks.tcl]
