# Scan twins of the kit's flip-flops

# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt. Both have only QN, so the
# function in operation stays the same.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_${vt}
  }
  return ""
}

proc is_flop { master } {
  set name [$master getName]
  return [expr { [$master isSequential] && ![string match ICG* $name] && [$master getType] ne "BLOCK" }]
}
