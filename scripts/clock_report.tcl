source [file join [file dirname [info script]] check_common.tcl]

# The SDC's derates are taken off so that the figures are the tree's own. The functional mode has
# no generated clocks, so one session holds both corners without mixing their latencies.
unset_timing_derate

# parasitics, with the clocks propagated first or placement estimates leave the clock nets out
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" || $spef_fast ne ""} {
  if {![file exists $spef_slow] || ![file exists $spef_fast]} {
    fail "parasitics '$spef_slow' or '$spef_fast' are missing"
    exit 1
  }
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set parasitics "from $spef_slow and $spef_fast"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "routed, extracted with rcx_patterns.rules"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# late rising arrival of a clock's rising edge at a pin, in ps
proc arrival {pin scene clock} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} { return $late }
  return ""
}

line "clock trees of [file tail $database]: parasitics $parasitics, no derates"
line "late arrivals in ps from the edge at the port's stand-in driver; port is the arrival at the port, insertion the latest sink less port"
line "limits: skew 80, insertion 350"
line [format "%-9s %-5s %6s %7s %7s %7s %6s %9s  %s" domain corner sinks port min max skew insertion result]

# Sinks are flop and SRAM clock pins. The clock gates' CLK pins are gating checks and are left out.
set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set extremes {}
foreach domain $domains {
  if {[get_clocks -quiet $domain] eq ""} {
    fail "$domain is not defined"
    continue
  }
  set sinks [all_registers -clock $domain -clock_pins]
  if {[llength $sinks] == 0} {
    fail "$domain has no sinks"
    continue
  }

  # a tree: no sink on the port's own net
  set port_pins [get_pins -quiet -of_objects [get_nets [[[$block findBTerm $domain] getNet] getName]]]
  set unbuffered 0
  foreach pin $port_pins {
    if {[lsearch -exact $sinks $pin] >= 0} { incr unbuffered }
  }
  if {$unbuffered} {
    fail "$domain has no tree ($unbuffered sinks on the port net)"
    continue
  }

  foreach scene {slow fast} {
    set port [arrival [get_ports $domain] $scene $domain]
    set arrivals {}
    set missing 0
    foreach pin $sinks {
      set time [arrival $pin $scene $domain]
      if {$time eq ""} { incr missing; continue }
      lappend arrivals [list $time [get_full_name $pin]]
    }
    if {$port eq "" || $missing} {
      fail "$domain $scene: no propagated arrival at the port or at $missing sinks"
      continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set min [lindex $arrivals 0 0]
    set max [lindex $arrivals end 0]
    set skew [expr {$max - $min}]
    set insertion [expr {$max - $port}]
    set ok [expr {$skew <= 80.0 && $insertion <= 350.0}]
    line [format "%-9s %-5s %6d %7.1f %7.1f %7.1f %6.1f %9.1f  %s" $domain $scene [llength $sinks] $port $min $max \
      $skew $insertion [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
      incr failures
      lappend extremes "$domain $scene" [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]]
    }
  }
}

# the SRAMs belong to the ungated core_clk tree
set core_sinks [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [get_pins -quiet [$inst getName]/clk]
  set name [string map {\\ ""} [$inst getName]]
  if {$clock_pin eq "" || [lsearch -exact $core_sinks $clock_pin] < 0} {
    fail "$name is not clocked by core_clk"
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "$name is clocked through [expr {$driver eq "" ? "an undriven net" : [string map {\\ ""} [$driver getName]]}]"
  }
}

foreach {name list} $extremes {
  line "$name: 5 earliest and 5 latest sinks"
  foreach entry $list {
    line [format "  %7.1f %s" {*}$entry]
  }
}

close $report
if {$failures} {
  puts "clock_report: $failures failed"
  exit 1
}
puts "clock_report: all passed"
