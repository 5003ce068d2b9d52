# Routing resources over the SRAMs

# Take Metal2 to Metal4 over each SRAM out of global routing
# The macros' obstructions leave gaps on Metal4 between their upright
# supply pins, which global routing counted as capacity, while detailed
# routing found them unusable under the Metal5 straps and went round the
# macro: a 64-bit bus into the dump strip was estimated at 0.23 pF and
# extracted at 0.44 pF (runs/17). Metal5 crosses the macros in x only,
# so global routing now plans the way round, and repair sizes for it.
proc block_macro_tracks {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}
