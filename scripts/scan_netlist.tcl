# Scan netlist and chain trace
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)

# Collect the scan inputs and scan ports that a net reaches through buffers and inverters
# Each entry is a pair of the end (an SI iterm or a port name) and the inversions on the way.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      set step [expr {$kind eq "INV" ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Apply a test case to the database in memory
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

# Find the physical-only masters
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "scan netlist: [dict size $masters] masters, leaving out $physical"
write_verilog -remove_cells $physical $out_dir/ifs_scan.v

# Follow each chain from scan_in to its scan_out
# A flop inverts once, since SDFH has only QN; buffers and inverters on the wiring are counted apart.
set report [open $out_dir/chains_traced.txt w]
for {set chain 0} {$chain < 32} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set wiring 0
  set end "open"
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "branches:[llength $loads]"
      break
    }
    lassign [lindex $loads 0] target inversions
    incr wiring $inversions
    if {[string match scan_out* $target]} {
      set end $target
      break
    }
    set flop [$target getInst]
    if {[llength $flops] > 4096} {
      set end "loop"
      break
    }
    lappend flops [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  set first [expr {[llength $flops] ? [lindex $flops 0] : "-"}]
  set last [expr {[llength $flops] ? [lindex $flops end] : "-"}]
  puts $report "$chain [llength $flops] $wiring $end $first $last"
}
close $report
puts "scan netlist: chains traced"
