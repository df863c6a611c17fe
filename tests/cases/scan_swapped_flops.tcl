# Two chain flops with their scan inputs swapped
# The 100th flop of chain 3 and the 300th flop of chain 7 exchange SI nets, so chain 3's head
# runs into chain 7's tail and the other way round.

# Find the flop at a position of a chain
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 1} {1} {incr index} {
    set loads [scan_loads $net 0]
    set iterm [lindex [lindex $loads 0] 0]
    if {[llength $loads] != 1 || [string match scan_out* $iterm]} {
      error "chain $chain has no flop $position"
    }
    if {$index == $position} {
      return $iterm
    }
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
}

set first [chain_flop $block 3 100]
set second [chain_flop $block 7 300]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
