# Scan chains: 24 ports, each chain within one clock domain and at most 640 flops, ordered by
# placement. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set chain_limit 640
set chain_ports 24

proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    return [$driver getName]
  }
  return ""
}

# flops by domain
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![regexp {^(core_clk|hclk|rx_clk[0-3])$} $root]} {
    error "[$inst getName] is clocked from $root"
  }
  lappend domain_flops($root) $inst
}

# chains per domain: the fewest that keep the limit, then spare ports to the longest chains
array set domain_chains {}
set used 0
foreach domain [array names domain_flops] {
  set domain_chains($domain) [expr {([llength $domain_flops($domain)] + $chain_limit - 1) / $chain_limit}]
  incr used $domain_chains($domain)
}
if {$used > $chain_ports} {
  error "scan needs $used chains of at most $chain_limit flops, the block has $chain_ports ports"
}
while {$used < $chain_ports} {
  set longest ""
  set longest_length 0
  foreach domain [array names domain_flops] {
    set length [expr {double([llength $domain_flops($domain)]) / $domain_chains($domain)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr domain_chains($longest)
  incr used
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc is_synchronizer {inst} {
  return [string match *u_sync_* [$inst getName]]
}

set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# input port net, buffer, then a new net that the chain starts on
proc port_buffer {port_net name} {
  global port_buffer_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $port_buffer_master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  place_near $buffer [lindex [$port_net getBTerms] 0]
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Chains cut the domain into vertical strips of equal count, each walked south to north.
# A chain that would end on a synchronizer ends on its last other flop instead.
set port 0
foreach domain [lsort [array names domain_flops]] {
  set flops [lsort -command by_x $domain_flops($domain)]
  set count $domain_chains($domain)
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lsort -command by_y [lrange $flops $first $last]]
    if {[is_synchronizer [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_synchronizer [lindex $members $index]]} break
      }
      if {$index < 0} { error "chain $port has only synchronizer flops" }
      set tail [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $tail]]
    }

    # each chain port gets its own buffer, and the port nets keep the port names
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [port_buffer [$scan_in getNet] "scan_in_$port"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # the output port leaves its constant driver for a buffer after the chain's last flop; once
    # synthesis buffers are removed, all the tied ports share one net
    set out_net [$scan_out getNet]
    if {[llength [$out_net getBTerms]] > 1} {
      set out_net [odb::dbNet_create $block "scan_out_$port"]
      $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        $iterm disconnect
      }
    }
    # scan_en gates the chain output, so the port is constant in functional mode
    set gate [odb::dbInst_create $block $port_gate_master "scan_out_gate_$port"]
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    place_near $gate $scan_out
    place_near $buffer $scan_out
    puts [format "scan: chain %2d %-8s %4d flops" $port $domain [llength $members]]
    incr port
  }
}

# ties that drove the unstitched ports
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}
