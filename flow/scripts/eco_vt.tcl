# ECO by threshold flavour only. The flavours of a cell (L, R, SL) share their footprint and pin
# shapes, so a swap between them needs no placement and no new wiring, only a new GDS. Hold misses
# take the slowest flavour (R) on the cells of their data path, endpoint first; slew misses take
# the fastest (SL) on the driver of the pin. A swap that would break setup is undone.
proc vt_variant {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem old]} { return "" }
  if {$old eq $vt} { return "" }
  return $stem$vt
}

proc vt_swap {inst vt} {
  set master [$inst getMaster]
  set name [vt_variant [$master getName] $vt]
  if {$name eq ""} { return "" }
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || $new eq ""} { return "" }
  set old [$master getName]
  $inst swapMaster $new
  return $old
}

proc vt_undo {inst old} {
  $inst swapMaster [[ord::get_db] findMaster $old]
}

# a path's points may come as timing vertices or as pins
proc as_pin {object} {
  if {[catch {$object pin} pin]} { return $object }
  return $pin
}

proc pin_by_name {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc vt_swappable {pin} {
  if {[get_property $pin direction] ne "output"} { return 0 }
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} { return 0 }
  set lib_cell [get_property $cells ref_name]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $lib_cell]} { return 0 }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK"} { return 0 }
  return 1
}

proc eco_vt_round {setup_margin hold_margin} {
  set swaps 0
  set undone 0
  # hold: each missing endpoint's data path, from the endpoint back
  for {set pass 0} {$pass < 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $hold_margin]
    if {[llength $ends] == 0} break
    set changed 0
    # names first: a swap rebuilds the timing graph under the path objects
    set items {}
    foreach end $ends {
      set names {}
      foreach point [lreverse [[$end path] pins]] { lappend names [get_full_name [as_pin $point]] }
      lappend items [list [get_full_name [as_pin [$end vertex]]] $names]
    }
    foreach item $items {
      lassign $item end_name names
      if {[info exists done($end_name)]} continue
      set swapped 0
      foreach name $names {
        set pin [pin_by_name $name]
        if {[llength $pin] != 1} continue
        if {![vt_swappable $pin]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set old [vt_swap $inst R]
        if {$old eq ""} continue
        if {[sta::worst_slack -max] < $setup_margin} {
          vt_undo $inst $old
          incr undone
          continue
        }
        puts "eco: [$inst getName] $old to [[$inst getMaster] getName] for hold at $end_name"
        incr swaps
        incr changed
        set swapped 1
        break
      }
      if {$swapped} continue
      # no data cell left to slow: the capturing register's flavours, whichever gives the best hold.
      # An endpoint whose name finds no single cell, such as an SRAM's write-data pin, is passed
      # over with a line in the log.
      set done($end_name) 1
      set end_cells [get_cells -quiet -of_objects [pin_by_name $end_name]]
      if {[llength $end_cells] != 1} {
        puts "eco: no data cell or register to swap for hold at $end_name"
        continue
      }
      set end_inst [sta::sta_to_db_inst $end_cells]
      set first [[$end_inst getMaster] getName]
      set best $first
      set best_hold [get_property [pin_by_name $end_name] slack_min]
      foreach vt {L R SL} {
        if {[vt_swap $end_inst $vt] eq ""} continue
        set hold [get_property [pin_by_name $end_name] slack_min]
        if {$hold > $best_hold && [sta::worst_slack -max] >= $setup_margin} {
          set best [[$end_inst getMaster] getName]
          set best_hold $hold
        }
        vt_undo $end_inst $first
      }
      if {$best ne $first} {
        vt_undo $end_inst $best
        puts "eco: [$end_inst getName] $first to $best for hold at $end_name"
        incr swaps
        incr changed
      }
    }
    if {$changed == 0} break
  }
  # slew: the driver of each pin over its limit
  set hold_floor [expr {min([sta::worst_slack -min], 0.0)}]
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $pin] != 1} continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set old [vt_swap $inst SL]
    if {$old eq ""} continue
    if {[sta::worst_slack -min] < $hold_floor} {
      vt_undo $inst $old
      incr undone
      continue
    }
    puts "eco: [$inst getName] $old to [[$inst getMaster] getName] for slew at $pin_name"
    incr swaps
  }
  puts "eco: $swaps flavour swaps, $undone undone"
}
