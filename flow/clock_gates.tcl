# Integrated clock gates as the Liberty views name them: a dict of cell name to its test enable pin
proc clock_gate_test_pins {libs} {
  set test_pins {}
  foreach lib $libs {
    set cell ""
    set gating 0
    set pin ""
    set handle [open $lib]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set gating 0
      } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        set gating 1
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$gating && [regexp {^\s*clock_gate_test_pin\s*:\s*true} $line]} {
        dict set test_pins $cell $pin
      }
    }
    close $handle
  }
  if {![dict size $test_pins]} {
    error "no integrated clock gate with a test pin in the Liberty views"
  }
  return $test_pins
}
