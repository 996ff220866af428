source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $build/synth.v
link_design tsc
read_constraints

# cells, area and threshold voltage share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set logic_area 0.0
set macro_area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr by_vt($vt) }
}
puts [format "synth: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $logic_area $macro_area]
puts [format "synth: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells (limit 35%%)" \
  [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}]]

# flops by clock domain
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "synth: %-8s %6d flops" $name [llength [all_registers -clock $name -cells -edge_triggered]]]
}
if {100.0 * $by_vt(SL) / $cells > 35.0} {
  error "SLVT share over 35%"
}
