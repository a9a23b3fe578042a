# name of the scan flop that replaces a plain flop, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}${drive}_${suffix}"
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

proc is_clock_gate {master_name} {
  return [regexp {^ICGx[0-9]+[A-Z]*_ASAP7_75t_[A-Z]+$} $master_name]
}
