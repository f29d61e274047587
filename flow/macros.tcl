source $::env(FLOW_DIR)/open.tcl

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr { 150 * $dbu }]
set halo [expr { 40 * $dbu }]
set mouth [expr { 60 * $dbu }]
set keepout 4
# the memories' Metal1 comes within 0.1 um of their side edges, so two abutted memories break the Metal1
# spacing (M1.b). the members of a pair stand this far apart, which leaves no row between them.
set pair_gap [expr { 8 * $dbu }]

# macros by master, in name order
proc macros_of { block master } {
  set insts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend insts $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $insts]
}
set raw [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set frame [macros_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
set base [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
if { [llength $raw] != 4 || [llength $frame] != 2 || [llength $base] != 2 } {
  error "expected 4 raw, 2 frame and 2 base memories, found [llength $raw], [llength $frame], [llength $base]"
}

# orientation that turns a master's signal pins to the wanted side
# the kit's SRAMs have every signal pin on one long edge. R0 and MX are the only orientations used, so
# the upright Metal4 supply pins stay crossable by the horizontal Metal5 straps.
proc facing { master side } {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box yMin] == 0 } {
      incr low
    } elseif { [$box yMax] == [$master getHeight] } {
      incr high
    }
  }
  if { $low == 0 && $high == 0 } {
    error "[$master getName] has no signal pins on a long edge"
  }
  set pins_at_bottom [expr { $low >= $high }]
  if { ($side eq "south") == $pins_at_bottom } {
    return R0
  }
  return MX
}

proc snap_down { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}
proc snap_up { value origin step } {
  return [expr { $origin + (($value - $origin + $step - 1) / $step) * $step }]
}

# a pair side by side, from its west edge
proc place_pair { pair x y side gap } {
  foreach inst $pair {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -orientation [facing $master $side] -exact
    set x [expr { $x + [$master getWidth] + $gap }]
  }
}

# raw bank A at the south edge, pins north, and bank B above it across the raw channel, pins south
set raw_master [[lindex $raw 0] getMaster]
set raw_x [expr { $core_right - 2 * [$raw_master getWidth] - $pair_gap }]
set bank_a_y $core_y
place_pair [lrange $raw 0 1] $raw_x $bank_a_y north $pair_gap
set bank_b_y [snap_up [expr { $bank_a_y + [$raw_master getHeight] + $channel }] $core_y $row_height]
place_pair [lrange $raw 2 3] $raw_x $bank_b_y south $pair_gap

# baseline memories at the north edge, pins south, and the frame memories facing them across the post channel
set base_master [[lindex $base 0] getMaster]
set base_x [expr { $core_right - 2 * [$base_master getWidth] - $pair_gap }]
set base_y [snap_down [expr { $core_top - [$base_master getHeight] }] $core_y $row_height]
place_pair $base $base_x $base_y south $pair_gap
set frame_master [[lindex $frame 0] getMaster]
set frame_y [snap_down [expr { $base_y - $channel - [$frame_master getHeight] }] $core_y $row_height]
place_pair $frame $base_x $frame_y north $pair_gap

# rows, with a small keep-out on every macro edge
# the kit has no tap or end-cap cells, so the rows are only cut.
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# halos on the pin edges
foreach inst [concat $raw $frame $base] {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $halo }]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr { [$box yMin] - $halo }] [$box xMax] [$box yMin]
  }
}

# channel mouths
# soft blockages keep the placer out of each channel's ends so that routing can enter, while the middle of
# the channel stays free for the read registers and hold padding.
set raw_top [expr { $bank_a_y + [$raw_master getHeight] }]
set frame_top [expr { $frame_y + [$frame_master getHeight] }]
set frame_right [expr { $base_x + 2 * [$frame_master getWidth] + $pair_gap }]
foreach {x1 y1 x2 y2} [list \
  $raw_x $raw_top [expr { $raw_x + $mouth }] $bank_b_y \
  [expr { $core_right - $mouth }] $raw_top $core_right $bank_b_y \
  $base_x $frame_top [expr { $base_x + $mouth }] $base_y \
  [expr { $frame_right - $mouth }] $frame_top $frame_right $base_y] {
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# legality
set macros [concat $raw $frame $base]
set grid [[ord::get_db_tech] getManufacturingGrid]
set report [open $::env(BUILD)/reports/macros.txt w]
puts $report "instance master orientation x_um y_um (core origin)"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MX} } {
    error "$name is placed [$inst getOrient]"
  }
  if { [$box xMin] < $core_x || [$box yMin] < $core_y || [$box xMax] > $core_right || [$box yMax] > $core_top } {
    error "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || ([$box yMin] - $core_y) % $row_height != 0 } {
    error "$name is off the manufacturing or row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "$name overlaps [$other getName]"
    }
  }
  puts $report [format "%s %s %s %.2f %.2f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [expr { [$box xMin] - $core_x }]] [ord::dbu_to_microns [expr { [$box yMin] - $core_y }]]]
  $inst setPlacementStatus LOCKED
}
close $report

write_db $::env(STAGE_OUTPUT)
