source $::env(FLOW_DIR)/open.tcl

# pad table
# each side lists its signal ports from the end nearest their logic, then its supply pads. signal pads are
# packed from that end, and each supply pad goes in as soon as its even share of the side is reached, so the
# supplies stay spread over the whole side.
set sides {
  IO_SOUTH {clk fe_clk fe_frame fe_data[7] fe_data[6] fe_data[5] fe_data[4] fe_data[3] fe_data[2]
            fe_data[1] fe_data[0]}
  IO_WEST  {rst_n fe_sym[5] fe_sym[4] fe_sym[3] fe_sym[2] fe_sym[1] fe_sym[0] fe_sym_stb fe_freq[2] fe_freq[1]
            fe_freq[0] fe_listen}
  IO_NORTH {spi_sck spi_csn spi_mosi spi_miso irq}
  IO_EAST  {test_mode scan_en scan_in[3] scan_in[2] scan_in[1] scan_in[0] scan_out[3] scan_out[2] scan_out[1]
            scan_out[0]}
}
set supplies {
  IO_SOUTH {VDD VSS VDD IOVDD IOVSS}
  IO_WEST  {VSS VDD VSS IOVDD IOVSS}
  IO_NORTH {VDD VSS VDD IOVDD IOVSS}
  IO_EAST  {VSS VDD VSS IOVDD IOVSS}
}
set supply_master {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# signal pads by the port they serve
proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port has no pad"
}

# supply pads by master, in name order
foreach {supply master} $supply_master {
  set free($supply) {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend free($supply) [$inst getName]
    }
  }
  set free($supply) [lsort -dictionary $free($supply)]
}

# pad rows
# bond pads sit between the seal ring offset and the pad cells. A 7 um gap is left between a bond pad and its
# pad cell and bridged by a strap, because the pad cells' own exit on Metal3 to TopMetal2 is a 3 um strip ahead
# of their supply bus, against the kit's recommended 7 um (Pad.fR).
set bondpad_size 70
set sealring_offset 70
set pad_exit 7
set pad_height 180
set pad_width 80
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr { $bondpad_size + $sealring_offset + $pad_exit }]

# placement
# pads stand at least 10 um apart so that an I/O filler always separates two pads, since some supply pads
# break the kit's rules where they abut.
set gap 10
set die [$block getDieArea]
set row_start [expr { $bondpad_size + $sealring_offset + $pad_exit + $pad_height }]
set row_length(IO_SOUTH) [expr { [$die dx] / $dbu - 2 * $row_start }]
set row_length(IO_NORTH) $row_length(IO_SOUTH)
set row_length(IO_WEST) [expr { [$die dy] / $dbu - 2 * $row_start }]
set row_length(IO_EAST) $row_length(IO_WEST)
foreach {row ports} $sides {
  set names [dict get $supplies $row]
  set count [llength $names]
  set location [expr { $row_start + $gap }]
  set index 0
  while { [llength $ports] > 0 || $index < $count } {
    set due [expr { $row_start + $row_length($row) * ($index + 0.5) / $count - $pad_width / 2.0 }]
    if { $index < $count && ($due <= $location || [llength $ports] == 0) } {
      set supply [lindex $names $index]
      set inst [lindex $free($supply) 0]
      set free($supply) [lrange $free($supply) 1 end]
      if { $inst eq "" } {
        error "too few $supply pads for the table"
      }
      set location [expr { max($location, round($due)) }]
      incr index
    } else {
      set inst [pad_of_port $block [lindex $ports 0]]
      set ports [lrange $ports 1 end]
    }
    if { $location + $pad_width + $gap > $row_start + $row_length($row) } {
      error "$row has no room for $inst"
    }
    place_pad -row $row -location $location $inst
    set location [expr { $location + $pad_width + $gap }]
  }
}
foreach supply [dict keys $supply_master] {
  if { [llength $free($supply)] > 0 } {
    error "supply pads left over: $free($supply)"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}

# pad supplies, joined along the ring by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr { -$bondpad_size - $pad_exit }]] [get_cells -filter "ref_name =~ sg13g2_IOPad*"]

# bond pads on their pad cells' nets, with the ports' terminals on them
# place_bondpad joins only a bond pad that touches its pad cell's pin, so across the exit gap this is done here.
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
# a port's pin lies on the bond pad's Metal5, the top signal layer, since sign-off holds every signal and
# port to Metal5 and counted the 38 pins on TopMetal2 as nets above it (r08)
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if { $bond eq "NULL" } {
    error "[$inst getName] has no bond pad"
  }
  set pin pad
  if { [dict exists $supply_pins [[$inst getMaster] getName]] } {
    set pin [dict get $supply_pins [[$inst getMaster] getName]]
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "[$inst getName] has no net on its pin $pin"
  }
  set net [$iterm getNet]
  # the bond pad master has the single pin pad, which findITerm does not return for this cover cell
  [lindex [$bond getITerms] 0] connect $net
  foreach bterm [$net getBTerms] {
    if { [llength [$bterm getBPins]] > 0 } {
      error "port [$bterm getName] already has a pin"
    }
    set box [$bond getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }

  # exit strap across the gap, 1 um into the bond pad and into the pad cell's pin strip
  set bond_box [$bond getBBox]
  set pad_box [$inst getBBox]
  set overlap $dbu
  if { [$bond_box yMax] <= [$pad_box yMin] } {
    set strap [list [$bond_box xMin] [expr { [$bond_box yMax] - $overlap }] [$bond_box xMax] [expr { [$pad_box yMin] + $overlap }]]
  } elseif { [$bond_box yMin] >= [$pad_box yMax] } {
    set strap [list [$bond_box xMin] [expr { [$pad_box yMax] - $overlap }] [$bond_box xMax] [expr { [$bond_box yMin] + $overlap }]]
  } elseif { [$bond_box xMax] <= [$pad_box xMin] } {
    set strap [list [expr { [$bond_box xMax] - $overlap }] [$bond_box yMin] [expr { [$pad_box xMin] + $overlap }] [$bond_box yMax]]
  } elseif { [$bond_box xMin] >= [$pad_box xMax] } {
    set strap [list [expr { [$pad_box xMax] - $overlap }] [$bond_box yMin] [expr { [$bond_box xMin] + $overlap }] [$bond_box yMax]]
  } else {
    error "the bond pad of [$inst getName] overlaps its pad cell"
  }
  lassign $strap x1 y1 x2 y2
  if { abs(($x2 - $x1) - ($y2 - $y1)) != (70 - 9) * $dbu } {
    error "the exit gap of [$inst getName] is not $pad_exit um"
  }
  # a signal pad's net carries no routed wire, so it is special and the router leaves it alone. its strap
  # stays on Metal2 to Metal5, the signal layers, and the top metals of its bond pad then have no exit at all.
  set strap_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  if { ![$net isSpecial] } {
    $net setSpecial
    set strap_layers {Metal2 Metal3 Metal4 Metal5}
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer $strap_layers {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
}
remove_io_rows

write_db $::env(STAGE_OUTPUT)
