read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if { $master eq "NULL" } {
  error "$::env(VIEW_LEF) holds no macro [$block getName]"
}

# outline
set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  error "abstract is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

# bond pads against pins
set pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "COVER" } {
    set box [$inst getBBox]
    lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ports {}
set supply_pins 0
foreach mterm [$master getMTerms] {
  set bterm [$block findBTerm [$mterm getName]]
  set net [$block findNet [$mterm getName]]
  if { $bterm eq "NULL" && $net ne "NULL" && [$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0 } {
    incr supply_pins
  } elseif { $bterm eq "NULL" } {
    error "pin [$mterm getName] is no port of the design"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set port [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [lsearch -exact $pads $port] < 0 } {
        error "pin [$mterm getName] at $port is on no bond pad"
      }
      puts "[$mterm getName] [[$box getTechLayer] getName] $port"
      lappend ports $port
    }
  }
}
if { [llength [$master getMTerms]] != [llength [$block getBTerms]] + $supply_pins } {
  error "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports and $supply_pins supply nets\
    without a port"
}
if { [llength [lsort -unique $ports]] != [llength $pads] } {
  error "[llength [lsort -unique $ports]] pin shapes for [llength $pads] bond pads"
}

# obstructions
# on the pad layer they and the pads together must cover the die exactly once
set pad_layer [[[lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer] getName]
set area 0
foreach pad $pads {
  set area [expr { $area + ([lindex $pad 2] - [lindex $pad 0]) * ([lindex $pad 3] - [lindex $pad 1]) }]
}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  if { $layer eq $pad_layer } {
    set area [expr { $area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
    foreach pad $pads {
      if { [$box xMin] < [lindex $pad 2] && [$box xMax] > [lindex $pad 0] && [$box yMin] < [lindex $pad 3]
           && [$box yMax] > [lindex $pad 1] } {
        error "obstruction on $pad_layer overlaps the bond pad at $pad"
      }
    }
  }
}
if { $area != wide([$die dx]) * [$die dy] } {
  error "pads and obstructions on $pad_layer cover $area of the die's [expr { wide([$die dx]) * [$die dy] }]"
}
puts "abstract [$master getName]: [$master getWidth] by [$master getHeight], [llength [$master getMTerms]] pins\
  on [llength $ports] bond pads, obstructions by layer: $obstructions"
