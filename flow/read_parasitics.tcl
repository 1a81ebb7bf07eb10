# Reads SPEF_FILE with its capacitance scaled for SPEF_CORNER, as the
# sign-off reads the slow corner at 1.12 and the fast one at 0.88 of nominal.
proc read_corner_spef {spef corner} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set scaled [file rootname $spef]_$corner.[pid].spef
  set in [open $spef r]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  read_spef $scaled
  file delete $scaled
  return $scale
}
