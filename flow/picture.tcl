# instance boxes for flow/picture.py: kind, unit, box in um
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(STAGE_OUTPUT) w]
set die [$block getDieArea]
puts $out "die - [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]"
set core [$block getCoreArea]
puts $out "core - [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match sg13g2_Filler* $name] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    set kind spare
  } elseif { [$master isBlock] } {
    set kind macro
  } elseif { [$master isPad] || [string match sg13g2_IOPad* $name] || [string match sg13g2_Corner $name] || [string match bondpad* $name] } {
    set kind pad
  } else {
    set kind cell
  }
  set parts [split [$inst getName] /]
  set unit [expr { [llength $parts] > 2 ? [lindex $parts 1] : "top" }]
  set box [$inst getBBox]
  puts $out "$kind $unit [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
}
close $out
