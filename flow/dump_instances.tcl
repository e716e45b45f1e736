# =============================================================================
# dump_instances.tcl : instance boxes by unit, for the layout picture
# =============================================================================
# openroad -exit -no_init flow/dump_instances.tcl, with ODB and OUT in the env

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(g_lane|u_deskew|u_parser|u_codemap_xbar|g_bank|u_formatter|u_config)} $name unit]} {
  } elseif {[regexp {^g_engine\\?\[(\d)\\?\]} $name -> engine]} {
    set unit engine$engine
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
