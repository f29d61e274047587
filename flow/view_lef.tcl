source $::env(FLOW_DIR)/views.tcl

# bond pads by net
# write_abstract_lef also gives VDD and VSS the core grid's TopMetal1 and TopMetal2 stripes as pins, which lie
# under the passivation, so this abstract is written from the bond pads instead. the kit's bond pad carries its
# pin over the whole pad on every metal, so the pad's outline is the pin.
set pad_rectangles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "COVER" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "bond pad [$inst getName] is not connected"
    }
    set box [$iterm getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend pads([$net getName]) $rectangle
    lappend pad_rectangles $rectangle
  }
}

# die-sized obstruction with holes
# each band between two hole edges in y is cut at the holes that span it
proc rectangles_outside { area holes } {
  lassign $area left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set x $left
    foreach hole [lsort -integer -index 0 $holes] {
      if { [lindex $hole 1] > $low || [lindex $hole 3] < $high } {
        continue
      }
      if { [lindex $hole 0] > $x } {
        lappend rectangles [list $x $low [lindex $hole 0] $high]
      }
      set x [lindex $hole 2]
    }
    if { $x < $right } {
      lappend rectangles [list $x $low $right $high]
    }
  }
  return $rectangles
}

proc microns { values } {
  return [join [lmap value $values { format %.3f [expr { double($value) / $::dbu }] }]]
}

# macro
set tech [ord::get_db_tech]
set pad_layer [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set design [$block getName]
set lef [open $::env(VIEW_OUTPUT) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [microns [lrange $die_box 0 1]] ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# pins
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set net [[$bterm getNet] getName]
  if { ![info exists pads($net)] } {
    error "port $name has no bond pad"
  }
  set use [$bterm getSigType]
  set direction [$bterm getIoType]
  if { $use ne "SIGNAL" } {
    set direction INOUT
  }
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach pad [lsort -integer -index 0 [lsort -integer -index 1 $pads($net)]] {
    puts $lef "    PORT\n      LAYER $pad_layer ;\n        RECT [microns $pad] ;\n    END"
  }
  puts $lef "  END $name"
  unset pads($net)
}
# the i/o supply has bond pads but no port, since it runs only in the pad ring, so its pins are named by net
foreach net [lsort [array names pads]] {
  set use [[$block findNet $net] getSigType]
  if { $use ni {POWER GROUND} } {
    error "bond pads on the signal net $net, which has no port"
  }
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  foreach pad [lsort -integer -index 0 [lsort -integer -index 1 $pads($net)]] {
    puts $lef "    PORT\n      LAYER $pad_layer ;\n        RECT [microns $pad] ;\n    END"
  }
  puts $lef "  END $net"
}

# obstructions
# every metal is taken over the whole die, the top one apart from the pads
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getName] ne $pad_layer } {
    puts $lef "    LAYER [$layer getName] ;\n      RECT [microns $die_box] ;"
  }
}
puts $lef "    LAYER $pad_layer ;"
foreach rectangle [rectangles_outside $die_box $pad_rectangles] {
  puts $lef "      RECT [microns $rectangle] ;"
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "$design abstract: [expr { [llength [$block getBTerms]] + [llength [array names pads]] }] pins on [llength $pad_rectangles] bond pads"
