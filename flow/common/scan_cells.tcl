# Scan twins of the flops

# Name the scan flop that replaces a flop, or nothing for a cell without one.
# SDFH keeps the D, CLK and QN pins of DFFHQN and adds SE and SI.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_([RLS]+)$} $master_name -> drive flavour]} {
    return SDFH${drive}_ASAP7_75t_$flavour
  }
  return ""
}
