# A routed wire as a list of events, for the scripts that walk wires

# Events, in the wire's own order: "path" where a path, junction, short or virtual wire begins,
# "via VIA" for a via at the last point (a dbVia or a dbTechVia), and "point LAYER X Y" for each
# point, in database units.
proc wire_events {wire} {
  set events {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in $starts} {
      lappend events path
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend events [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend events [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend events [list point [$decoder getLayer] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend events [list point [$decoder getLayer] {*}[lrange [$decoder getPoint_ext] 0 1]]
    }
  }
  return $events
}
