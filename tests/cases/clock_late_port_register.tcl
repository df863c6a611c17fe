# Port register with a late clock
# Four delay cells go in front of the clock pin of the register that captures c0_fill_req, which
# puts that register far behind the mean arrival.

# Find the register behind c0_fill_req
set block [ord::get_db_block]
set register ""
foreach pin [get_fanout -from [get_ports c0_fill_req] -endpoints_only -flat] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register captures c0_fill_req"
}

# Chain the delay cells into its clock pin
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 1} {$index <= 4} {incr index} {
  set buffer [odb::dbInst_create $block $master case_clock_delay_$index]
  set next [odb::dbNet_create $block case_clock_net_$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$clock_pin connect $net
puts "case: [$register getName] clocked through case_clock_delay_1 to case_clock_delay_4"
