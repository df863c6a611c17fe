# Scan chains stitched by location
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Collect the loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  if {[llength [$net getBTerms]] > 0} {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Tell whether a flop feeds nothing but the D pin of one other flop
# Such a flop is the first stage of a synchronizer or a plain shift stage, and a chain must not end on it.
proc feeds_one_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [loads_through_buffers $net]
  if {[llength $loads] != 1 || $loads eq "port"} {
    return 0
  }
  return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Order flops along a serpentine of vertical strips
proc serpentine {flops strip} {
  global dbu
  set keyed {}
  foreach flop $flops {
    set x [[$flop getBBox] xMin]
    set y [[$flop getBBox] yMin]
    set column [expr {int($x / ($strip * $dbu))}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk reg_clk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Cut the core clock's serpentine into equal chains, and give reg_clk its own chain
set chains {}
set clk_flops [serpentine [dict get $domains clk] 4.0]
set clk_chains [expr {$scan_chain_count - 1}]
set length [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chains [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
if {[dict exists $domains reg_clk]} {
  lappend chains [serpentine [dict get $domains reg_clk] 4.0]
} else {
  lappend chains {}
}

# Move a flop that may end a chain to the end of each chain
set ordered {}
foreach flops $chains {
  if {[llength $flops] > 0 && [feeds_one_flop [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![feeds_one_flop [lindex $flops $index]]} break
    }
    if {$index < 0} {
      error "no flop of a chain may end it"
    }
    set last [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $last]]
  }
  lappend ordered $flops
}

# Connect SI pins along each chain and its ends to scan_in and scan_out
set out [open $report_dir/scan_chains.txt w]
foreach flops $ordered chain [lsearch -all $ordered *] {
  if {[llength $flops] > $scan_chain_limit} {
    error "chain $chain has [llength $flops] flops, over $scan_chain_limit"
  }
  if {[llength $flops] == 0} {
    error "chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port of chain $chain is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set net [$output getNet]
  }

  # Move scan_out off its tie cell onto the last flop's output
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts $out "$chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $out
set spares [llength [lsearch -all [lmap flop [concat {*}$ordered] {$flop getName}] spare_*]]
puts "scan: $spares spare flops chained"
puts "scan: [llength $clk_flops] clk flops in $clk_chains chains of up to $length, [llength [lindex $ordered end]] reg_clk flops in chain $clk_chains"
