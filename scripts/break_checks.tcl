source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_ODB)
read_constraints
set_flow_rc
set db [ord::get_db]
set block [ord::get_db_block]

switch $::env(CHECK_FAULT) {
  clock {
    # the rx_clk0 leaf buffer with the most sinks becomes a delay cell
    set loads {}
    foreach pin [all_registers -clock rx_clk0 -clock_pins] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
        -filter "direction == output"]]]
      if {[string match BUF* [[$driver getMaster] getName]]} { dict incr loads $driver }
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
    puts "weakened [$leaf getName] ([[$leaf getMaster] getName], [dict get $loads $leaf] sinks)"
    $leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
  }
  gray {
    # four delay cells ahead of one write pointer bit's first synchronizer stage
    set target ""
    foreach cell [get_cells {g_lane[0].u_lane.u_sync_wptr.*}] {
      set data_pin [get_pins [get_full_name $cell]/D]
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        if {"rx_clk0" in [lmap clock [get_property $start clocks] {get_name $clock}]} { set target $data_pin }
      }
      if {$target ne ""} break
    }
    puts "delayed [get_full_name $target]"
    for {set count 0} {$count < 4} {incr count} {
      insert_buffer -load_pins $target -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name gray_delay -net_name gray_delay
    }

    # On a routed database the old wire still ends on the moved load pin, which extraction reads
    # as a short (ODB-0390 on r14), so the wires of every net at the delay cells are removed.
    foreach inst [$block getInsts] {
      if {![string match gray_delay* [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
  }
  cell {
    # standard cells swapped to SLVT until 40% of them are
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      lappend logic $inst
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
    foreach inst $logic {
      if {$slvt >= 0.4 * [llength $logic]} break
      set name [[$inst getMaster] getName]
      if {[string match *_SL $name]} continue
      set faster [$db findMaster [regsub {_(L|R)$} $name _SL]]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr slvt
    }
    puts "$slvt of [llength $logic] cells SLVT"
  }
}

write_db $::env(CHECK_FAULT_ODB)
