# Arrival at the end of the worst path, and its slack, for find_timing_paths arguments; an empty
# string when there is no such path. Sourced by the timing-model read-back in OpenROAD and in sta.
proc path_arrival {args} {
  set path [find_timing_paths {*}$args]
  if {$path eq ""} { return "" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc path_slack {args} {
  set path [find_timing_paths {*}$args]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}
