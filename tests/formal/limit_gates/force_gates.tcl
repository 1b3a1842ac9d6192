# Forced copy of the distance limit

# Check that each copy has exactly the two clock gates of the unit
# A new gate in the unit must get its own task before the proof passes.
yosys cd limit_gates_check

foreach copy {u_kept u_forced} {
  yosys select -assert-count 2 t:msd_clock_gate c:$copy.* %i
}

if {$argc == 0} {
  error "limit_gates: no clock gate named"
}

# Hold the enable of each named gate of u_forced high
foreach gate $argv {
  yosys select -assert-count 1 t:msd_clock_gate c:u_forced.$gate %i
  yosys connect -port u_forced.$gate enable 1'1
  yosys connect -assert -port u_forced.$gate enable 1'1
  yosys log "limit_gates: u_forced.$gate enable held high"
}

yosys cd
