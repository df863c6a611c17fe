# Leaf clock nets behind a weak cell
# The clock pins of the leaf net that clocks the register capturing c1_fill_req, and of every
# leaf net beside it under the same parent, are moved behind one small hold buffer.

# Find the register behind c1_fill_req
set block [ord::get_db_block]
set register ""
foreach pin [get_fanout -from [get_ports c1_fill_req] -endpoints_only -flat] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register captures c1_fill_req"
}

# Collect the clock pins of its leaf net and the leaf nets beside it
set leaf [[$register findITerm CLK] getNet]
set parent ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set parent [[[$iterm getInst] findITerm A] getNet]
  }
}
if {$parent eq "" || $parent eq "NULL"} {
  error "[$leaf getName] has no buffer above it"
}
set sinks {}
foreach branch [$parent getITerms] {
  if {![$branch isInputSignal]} continue
  set output [[$branch getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
}

# Hang the clock pins on the weak cell
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] case_weak_clock]
set weak_net [odb::dbNet_create $block case_weak_net]
$weak_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $weak_net
}
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $weak_net
lassign [$register getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "case: [llength $sinks] clock pins under [$parent getName] moved behind case_weak_clock"
