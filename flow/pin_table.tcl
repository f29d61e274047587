read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# pad sides of the requirements
# the link sits on the south side beside the clock corner pad, the front-end controls and the reset on the
# west, SPI and the interrupt on the north, the test pins on the east
set port_sides {
  clk south fe_clk south fe_frame south fe_data south
  rst_n west fe_sym west fe_sym_stb west fe_freq west fe_listen west
  spi_sck north spi_csn north spi_mosi north spi_miso north irq north
  test_mode east scan_en east scan_in east scan_out east
}
set supply_counts {VDD 6 VSS 6 IOVDD 4 IOVSS 4}
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}

# walk of each side, as in the interface document
set walks {
  south {x "south-west" "west to east"}
  east  {y "south-east" "south to north"}
  north {x "north-west" "west to east"}
  west  {y "south-west" "south to north"}
}

# pads with their signal and bond pad
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $supply_pins $master] } {
    set net [[$inst findITerm [dict get $supply_pins $master]] getNet]
    set signal [$net getName]
    set direction [expr { [$net getSigType] eq "GROUND" ? "ground" : "supply" }]
  } else {
    set net [[$inst findITerm pad] getNet]
    set bterms [expr { $net eq "NULL" ? {} : [$net getBTerms] }]
    if { [llength $bterms] != 1 } {
      error "pad $name has [llength $bterms] ports on its pad pin"
    }
    set signal [[lindex $bterms 0] getName]
    set direction [string tolower [[lindex $bterms 0] getIoType]]
  }

  set bond [$block findInst IO_BOND_$name]
  if { $bond eq "NULL" } {
    error "pad $name has no bond pad"
  }
  set bond_box [$bond getBBox]
  set x [microns [expr { ([$bond_box xMin] + [$bond_box xMax]) / 2.0 }]]
  set y [microns [expr { ([$bond_box yMin] + [$bond_box yMax]) / 2.0 }]]

  # side of the die edge nearest the pad cell
  set box [$inst getBBox]
  set pad_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pad_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list south [expr { $pad_y - [$die yMin] }] north [expr { [$die yMax] - $pad_y }] \
    west [expr { $pad_x - [$die xMin] }] east [expr { [$die xMax] - $pad_x }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  lappend pads [dict create name $name master $master signal $signal direction $direction side $side x $x y $y \
    width [microns [$bond_box getDX]] height [microns [$bond_box getDY]]]
}

# checks
set failures {}
set ported {}
foreach pad $pads {
  set signal [dict get $pad signal]
  if { [dict get $pad direction] in {supply ground} } {
    continue
  }
  lappend ported $signal
  regsub {\[[0-9]+\]$} $signal {} group
  if { ![dict exists $port_sides $group] } {
    lappend failures "port $signal has no side in the requirements' pad sides"
  } elseif { [dict get $port_sides $group] ne [dict get $pad side] } {
    lappend failures "port $signal is on the [dict get $pad side] side, the requirements put it on the\
      [dict get $port_sides $group] side"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ported } {
    lappend failures "port [$bterm getName] has no pad"
  }
}

set found [dict map {supply count} $supply_counts { expr 0 }]
foreach pad $pads {
  if { [dict exists $found [dict get $pad signal]] } {
    dict incr found [dict get $pad signal]
  }
}
foreach {supply count} $supply_counts {
  if { [dict get $found $supply] != $count } {
    lappend failures "[dict get $found $supply] $supply pads, the requirements ask for $count"
  }
}

foreach side {south east north west} {
  set axis [lindex [dict get $walks $side] 0]
  set on_side {}
  foreach pad $pads {
    if { [dict get $pad side] eq $side } {
      lappend on_side [list $pad [dict get $pad $axis]]
    }
  }
  set order($side) [lmap entry [lsort -real -index 1 $on_side] { lindex $entry 0 }]
  set signals [lmap pad $order($side) { dict get $pad signal }]
  foreach supply [dict keys $supply_counts] {
    if { $supply ni $signals } {
      lappend failures "the $side side has no $supply pad"
    }
  }
}

# clock corner
# clk is the first signal pad from the south-west corner, and the link keeps to the west half of the side
set south_ports {}
foreach pad $order(south) {
  if { [dict get $pad direction] ni {supply ground} } {
    lappend south_ports [dict get $pad signal]
  }
}
if { [lindex $south_ports 0] ne "clk" } {
  lappend failures "the first signal pad from the south-west corner is [lindex $south_ports 0], not clk"
}
set half_x [microns [expr { ([$die xMin] + [$die xMax]) / 2.0 }]]
foreach pad $order(south) {
  if { [string match fe_* [dict get $pad signal]] && [dict get $pad x] > $half_x } {
    lappend failures "link pad [dict get $pad signal] is in the east half of the south side, away from the\
      clock corner"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  error "[llength $failures] failures against the requirements' pad sides"
}

# bond pad pitch, the smallest centre distance between neighbours on a side
set pitch ""
set bond_sizes {}
foreach side {south east north west} {
  set axis [lindex [dict get $walks $side] 0]
  set previous ""
  foreach pad $order($side) {
    lappend bond_sizes [format "%.1f x %.1f" [dict get $pad width] [dict get $pad height]]
    if { $previous ne "" } {
      set distance [expr { [dict get $pad $axis] - [dict get $previous $axis] }]
      if { $pitch eq "" || $distance < $pitch } {
        set pitch $distance
      }
    }
    set previous $pad
  }
}
set bond_sizes [lsort -unique $bond_sizes]
if { [llength $bond_sizes] != 1 } {
  error "bond pads of several sizes: [join $bond_sizes {, }]"
}

# csv
set csv [open $::env(PIN_TABLE_CSV) w]
puts $csv "side,position,signal,direction,pad_cell,instance,bond_x_um,bond_y_um"
foreach side {south east north west} {
  set position 0
  foreach pad $order($side) {
    incr position
    puts $csv [join [list $side $position [dict get $pad signal] [dict get $pad direction] [dict get $pad master] \
      [dict get $pad name] [format %.3f [dict get $pad x]] [format %.3f [dict get $pad y]]] ,]
  }
}
close $csv

# reStructuredText
set rst [open $::env(PIN_TABLE_RST) w]
puts $rst ".. generated by flow/pin_table.tcl from the final database (make pin_table), not edited by hand"
puts $rst ""
puts $rst "Klang-TFP pin table"
puts $rst "==================="
puts $rst ""
set text [format "The die of \`\`%s\`\` measures %.1f x %.1f um and carries %d pads, %d of them signal pads.\
  Each pad has a bond pad of %s um outside its pad cell, with TopMetal2 on top. The smallest centre distance\
  between neighbouring bond pads on a side is %.1f um. Bond pad centres are given in die coordinates in um, from\
  the die's south-west corner. Signal pads carry their port's name, supply pads the net of their rail. The\
  signals' timing and function are given in the Klang-TFP interface document." \
  [$block getName] [microns [$die dx]] [microns [$die dy]] [llength $pads] [llength $ported] \
  [lindex $bond_sizes 0] $pitch]

# lines of at most 115 characters
set line ""
foreach word [split $text " "] {
  if { [string length "$line $word"] > 115 } {
    puts $rst $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
puts $rst $line
foreach side {south east north west} {
  lassign [dict get $walks $side] axis corner walk
  set title "[string totitle $side] side"
  puts $rst ""
  puts $rst $title
  puts $rst [string repeat - [string length $title]]
  puts $rst ""
  puts $rst "Pads from the $corner corner, $walk."
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst "   :widths: 8 20 10 26 18 18"
  puts $rst ""
  foreach heading {position signal direction "pad cell" "bond pad x (um)" "bond pad y (um)"} {
    puts $rst [expr { $heading eq "position" ? "   * - $heading" : "     - $heading" }]
  }
  set position 0
  foreach pad $order($side) {
    incr position
    puts $rst "   * - $position"
    puts $rst "     - ``[dict get $pad signal]``"
    puts $rst "     - [dict get $pad direction]"
    puts $rst "     - ``[dict get $pad master]``"
    puts $rst "     - [format %.3f [dict get $pad x]]"
    puts $rst "     - [format %.3f [dict get $pad y]]"
  }
}

puts $rst ""
puts $rst "Supply pads"
puts $rst "-----------"
puts $rst ""
puts $rst "Each rail's pads are given by their positions on each side, counted as above."
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst "   :widths: 14 26 12 12 12 12"
puts $rst ""
puts $rst "   * - net"
puts $rst "     - pad cell"
foreach side {south east north west} {
  puts $rst "     - $side"
}
foreach {supply master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  puts $rst "   * - ``$supply``"
  puts $rst "     - ``$master``"
  foreach side {south east north west} {
    set positions {}
    set position 0
    foreach pad $order($side) {
      incr position
      if { [dict get $pad signal] eq $supply } {
        lappend positions $position
      }
    }
    puts $rst "     - [join $positions {, }]"
  }
}
close $rst

puts "pin table: [llength $pads] pads, [llength $ported] ports, bond pad [lindex $bond_sizes 0] um,\
  pitch [format %.1f $pitch] um, sides as the requirements place them"
puts "written $::env(PIN_TABLE_RST) and $::env(PIN_TABLE_CSV)"
