set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# One corner a session. With two corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view too.
proc read_corner_libraries {tag} {
  global lib_dir
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]] 0]
  }
  # the macros have a typical view only, derated in the constraints
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
}

proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend names [$master getName] }
    }
  }
  return $names
}

# The mode's constraints as sign-off reads them after the tree, less the commands named in
# strip. The timing models take the constraints without set_driving_cell, because
# write_timing_model counts the driver of the clock port into every arc, and without set_load:
# the writer sets the output loads aside and adds each load through the driver's own table, but
# a load already taken into the reduced parasitics stays there, so the load was counted twice
# (run r12: eq_data[0] 14 ps late in the model at 5 fF).
proc read_mode_constraints {sdc {strip {}}} {
  global views
  if {[llength $strip]} {
    set text [read [set file [open $sdc]]]
    close $file
    set pattern "^\\s*([join $strip |])\\M"
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] $pattern]
    set stripped $views/[file rootname [file tail $sdc]]_no_[join $strip _].sdc
    set file [open $stripped w]
    puts $file [join $kept "\n"]
    close $file
    set sdc $stripped
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc save_view {path} {
  file rename -force $path.tmp $path
  puts "view [file tail $path]: [file size $path] bytes"
}
