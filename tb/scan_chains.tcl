set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/place.odb"}]
set out [expr {[info exists ::env(SIM_BUILD)] ? $::env(SIM_BUILD) : "build/sims"}]
if {![file exists $odb]} {
  puts "scan chains: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net, with the inversions on the way. Buffers
# and inverters are followed, and an AND gate only when its other input is scan_en.
proc chain_sinks {net parity} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} { lappend found [list flop $inst $parity] }
    } elseif {[is_buffer $master]} {
      set inverts [string match *INV* $master]
      lappend found {*}[chain_sinks [output_net $inst] [expr {$parity ^ $inverts}]]
    } elseif {[string match AND2* $master]} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {[source_port [$other getNet]] eq "scan_en"} {
        lappend found {*}[chain_sinks [output_net $inst] $parity]
      }
    }
  }
  return $found
}

# walk each chain from its input port
array set chained {}
set chains {}
set lines {}
set failed 0
for {set index 0} {$index < 24} {incr index} {
  set members {}
  set parity 0
  set domains {}
  set problem ""
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$problem eq ""} {
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan loads after [llength $members] flops"
      break
    }
    lassign [lindex $sinks 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { set problem "ends at $object" }
      break
    }
    if {[info exists chained($object)]} {
      set problem "[$object getName] is already in a chain"
      break
    }
    set chained($object) $index
    lappend members $object
    lappend domains [source_port [[$object findITerm CLK] getNet]]
    set parity [expr {$parity ^ 1}]
    set net [output_net $object]
  }

  set domains [lsort -unique $domains]
  set domain [expr {[llength $domains] == 1 ? [lindex $domains 0] : "mixed"}]
  if {$problem ne ""} {
    puts [format "scan chain %2d: not traced, %s" $index $problem]
    lappend lines "$index 0 0 untraced"
    incr failed
  } else {
    puts [format "scan chain %2d: %4d flops, %s, %s" $index [llength $members] [expr {$parity ? "inverting" : "non-inverting"}] $domain]
    lappend lines "$index [llength $members] $parity $domain"
  }
  lappend chains $members
}

# every flop belongs to a chain
set flops 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
  incr flops
  if {![info exists chained($inst)]} { incr unchained }
}
puts "scan chains: $flops flops, $unchained outside the chains"
lappend lines "unchained $unchained"

set file [open $out/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file
write_verilog $out/scan_netlist.v

# The fault copy swaps the scan inputs of two flops in different chains and at different
# depths, so both chains change length and carry each other's pattern.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK)} {
  set first [[lindex $chains 0 300] findITerm SI]
  set second [[lindex $chains 1 100] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "scan fault: [[$first getInst] getName] and [[$second getInst] getName] swap their scan inputs"
  write_verilog $out/scan_fault.v
}
