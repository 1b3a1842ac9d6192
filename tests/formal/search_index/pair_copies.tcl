# Search unit copies

# Cut bits 3:0 of the best pair
# The cut bits are free in every cycle, and each copy gets its own values.
yosys splitnets -format __ w:best_pair

for {set bit 0} {$bit < 4} {incr bit} {
  yosys select -assert-count 1 w:best_pair_${bit}_
  yosys cutpoint w:best_pair_${bit}_
}

# Leave bits 3:0 of the first candidate out of the comparison
yosys splitnets -ports -format __ w:cand1_pair

for {set bit 0} {$bit < 4} {incr bit} {
  yosys select -assert-count 1 o:cand1_pair_${bit}_
  yosys delete -port w:cand1_pair_${bit}_
}

# Make every other register and latch an output, and read it back as an input
# Both copies then read one shared state in every cycle, and the outputs check
# that both compute the same next state from it. This is the step of an
# induction over equal states, and it keeps the two copies' logic identical.
set unit_inputs [split [string trim [yosys tee -q -s result.string select -list i:*]] "\n"]
yosys expose -dff -cut w:* w:cand1_pair_0_ w:cand1_pair_1_ w:cand1_pair_2_ w:cand1_pair_3_ %u %u %u %d
yosys select -assert-none o:cand1_pair_0_ o:cand1_pair_1_ o:cand1_pair_2_ o:cand1_pair_3_

# Compare two copies on shared inputs
yosys copy msd_search msd_search_copy
yosys miter -equiv -flatten -make_outputs -make_outcmp msd_search msd_search_copy search_miter
yosys cd search_miter

# Drive the shared state with free values
set unit_ports {}
foreach name $unit_inputs {
  lappend unit_ports i:in_[lindex [split $name /] 1]
}
yosys select -assert-count [llength $unit_inputs] {*}$unit_ports
yosys select -set state i:* {*}$unit_ports {*}[lrepeat [expr {[llength $unit_ports] - 1}] %u] %d
yosys select -assert-min 300 @state
yosys delete -port @state
yosys cutpoint @state
yosys log "search_index: [llength [split [string trim [yosys tee -q -s result.string select -list @state]] "\n"]] shared state signals"

# Check each compared port on its own, and assume it in the first cycle
yosys add -input first 1
set compared [split [string trim [yosys tee -q -s result.string select -list o:cmp_*]] "\n"]

if {[llength $compared] < 300} {
  error "only [llength $compared] compared ports"
}

foreach name $compared {
  set port [lindex [split $name /] 1]
  yosys add -assert $port
  yosys add -assume $port -if first

  # Name the check after its port
  set check [yosys tee -q -s result.string select -list w:$port %co1 t:\$assert %i]
  yosys rename [lindex [split [string trim $check] /] 1] [string range $port 4 end]_equal
}

yosys select -assert-count [llength $compared] t:\$assert
yosys log "search_index: [llength $compared] compared ports"

# Merge the logic that both copies share
yosys opt -full
yosys log "search_index: [llength [split [string trim [yosys tee -q -s result.string select -list t:\$assert]] "\n"]] checks left after merging"
yosys cd
