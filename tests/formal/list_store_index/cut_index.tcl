# Co-beam index cut

# Cut bits 3:0 of every merged pair in each copy
# The values are then free in every cycle, so the proof holds whatever logic drives them.
yosys splitnets -format __ w:left.next_pair w:right.next_pair

foreach copy {left right} {
  for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit % 8 < 4} {
      yosys select -assert-count 1 w:$copy.next_pair_${bit}_
      yosys cutpoint w:$copy.next_pair_${bit}_
    }
  }
}
