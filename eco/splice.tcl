# The touched nets' wiring from the scratch route goes into the placed database, which then
# becomes the ECO's final database.
source $::env(FLOW_SCRIPTS)/setup.tcl
set eco_build $::env(ECO_BUILD)
read_db $eco_build/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $eco_build/wires.tcl

# the router's own vias, made again where this database lacks them
foreach name [array names via_params] {
  if {[$block findVia $name] ne "NULL"} continue
  lassign $via_params($name) bottom cut top x_cut y_cut x_spacing y_spacing x_bottom y_bottom x_top y_top \
    rows columns x_origin y_origin x_top_offset y_top_offset x_bottom_offset y_bottom_offset
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $x_cut
  $params setYCutSize $y_cut
  $params setXCutSpacing $x_spacing
  $params setYCutSpacing $y_spacing
  $params setXBottomEnclosure $x_bottom
  $params setYBottomEnclosure $y_bottom
  $params setXTopEnclosure $x_top
  $params setYTopEnclosure $y_top
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXOrigin $x_origin
  $params setYOrigin $y_origin
  $params setXTopOffset $x_top_offset
  $params setYTopOffset $y_top_offset
  $params setXBottomOffset $x_bottom_offset
  $params setYBottomOffset $y_bottom_offset
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  puts "eco: block via $name made"
}

# each wire op by op; junctions refer to the scratch wire's ids, mapped to the new ones
set encoder [odb::new_dbWireEncoder]
set op_count 0
foreach name [lsort -dictionary [array names wires]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name not found" }
  set old [$net getWire]
  if {$old ne "NULL"} { odb::dbWire_destroy $old }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set ids [dict create]
  foreach op $wires($name) {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      PATH {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $args junction type
        $encoder newPath [dict get $ids $junction] $type
      }
      SHORT {
        lassign $args junction layer type
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      VWIRE {
        lassign $args junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      POINT {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $args x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        lassign $args via id
        dict set ids $id [$encoder addTechVia [$tech findVia $via]]
      }
      VIA {
        lassign $args via id
        dict set ids $id [$encoder addVia [$block findVia $via]]
      }
      RECT {
        $encoder addRect {*}$args
      }
      ITERM {
        lassign $args inst_name mterm
        $encoder addITerm [[$block findInst $inst_name] findITerm $mterm]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
  incr op_count [llength $wires($name)]
}
puts "eco: [array size wires] nets spliced, $op_count wire ops"

# every signal net is routed
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco: [$net getName] has no wire"
    incr open_nets
  }
}
if {$open_nets} { error "$open_nets nets without wires" }

save_stage final
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# the north edge around the new buffers, and the whole die
set dbu [$block getDbUnitsPerMicron]
save_image -resolution 0.02 -area {125 150 175 182} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $eco_build/north_edge.png
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $eco_build/routed_small.png
