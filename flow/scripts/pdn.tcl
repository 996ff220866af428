source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M8 both run east to west and meet only where they overlap, so every M6 strap lies
# under an M8 strap of its net and is joined to it by stacked vias through M7.
set strap_pitch 7.2
set m8_width 1.6
set m8_spacing 2.0
set m6_width 0.288
set m8_offset 0.344
set m6_offset [expr {$m8_offset + ($m8_width - $m6_width) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m8_width + $m8_spacing - $m6_width}] \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays here break the V6 and V7 spacing rules
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached by the M5 straps
define_pdn_grid -name sram -macro -voltage_domains CORE -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every third M7 track across the block is kept for chip nets passing over it. A routing
# obstruction of one wire width sits on each of those tracks. It is added after the grid,
# because pdngen drops every M6 to M8 via stack that would land on one (PDN-0179).
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_width [$m7 getWidth]
set reserved 0
set track_index 0
foreach x [$m7_grid getGridX] {
  if {$track_index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2}] 0 [expr {$x + $m7_width / 2}] [[$block getDieArea] yMax]
    incr reserved
  }
  incr track_index
}
puts "reserved M7 tracks: $reserved of $track_index"

check_power_grid -net VDD
check_power_grid -net VSS

# Bump sources for drop analysis: VDD and VSS bumps each at 50 um pitch, VSS offset by half
# a pitch, each modelled as points on its net's M9 straps under a 16 um pad.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $build/reports/bump_sources.toml w]
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  set strap_bottom 0.0
  set strap_top 1e9
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set strap_bottom [expr {max($strap_bottom, [$box yMin] / double($dbu))}]
        set strap_top [expr {min($strap_top, [$box yMax] / double($dbu))}]
      }
    }
  }
  set points {}
  for {set x $offset} {$x < [$die xMax] / $dbu} {set x [expr {$x + 50.0}]} {
    for {set y $offset} {$y < [$die yMax] / $dbu} {set y [expr {$y + 50.0}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) > 8.0} continue
        # a pad over the strap's end has only its points on the strap
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y < $strap_bottom || $point_y > $strap_top} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage pdn
