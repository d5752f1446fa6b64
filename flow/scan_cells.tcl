# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN of the same Vt
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for [$master getName]"
  }
  return $twin
}
