# liberty: the body of the group whose header starts at or after offset
proc group_body {text offset} {
  set open [string first "\{" $text $offset]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} { return [string range $text [expr {$open + 1}] [expr {$index - 1}]] }
    }
  }
  error "unbalanced group at $offset"
}

# {related_pin timing_type table {index values}} for every arc of a pin
proc model_arcs {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return {} }
  set body [group_body $text $start]
  set arcs {}
  set offset 0
  while {[set at [string first "timing()" $body $offset]] >= 0} {
    set timing [group_body $body $at]
    set offset [expr {$at + [string length $timing]}]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related
    regexp {timing_type\s*:\s*(\w+)} $timing -> type
    foreach table {cell_rise cell_fall rise_constraint fall_constraint} {
      if {![regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> content]} continue
      set index {}
      regexp {index_1\("([^"]*)"\)} $content -> index
      regexp {values\("([^"]*)"\)} $content -> values
      lappend arcs [list $related $type $table [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
  }
  return $arcs
}

proc table_value {index values at} {
  if {[llength $index] < 2} { return [lindex $values 0] }
  for {set i 0} {$i < [llength $index] - 2} {incr i} {
    if {$at <= [lindex $index [expr {$i + 1}]]} break
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# the capacitance that the model gives a pin, 0 if none
proc pin_capacitance {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return 0.0 }
  set body [group_body $text $start]
  set head [string range $body 0 [expr {[string first "\{" $body] - 1}]]
  if {[regexp {capacitance\s*:\s*([-0-9.eE+]+)\s*;} $head -> value]} { return $value }
  return 0.0
}
