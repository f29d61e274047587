# cells of one cluster
# two scan flip-flops a cluster, with every input tied low: the clock pin too, so they draw no clock power, and
# the reset, so they stay at zero. check_setup lists a tied clock pin as an unclocked register pin; the flow's
# own filter (setup_check.tcl) passes the spare flip-flops' clock pins and nothing else. sign-off's constrained
# check passed with such a flip-flop added to trial r21's final database. the flip-flops are not held
# dont_touch, because a held flop stops the clock tree builder (ODB-0370 in the sign-off tool's ECO notes); no repair touches them, since they
# have no timing. chains.tcl leaves them off the scan chains.
set spare_set {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 2
  mux2 sg13g2_mux2_1 2
  buf2 sg13g2_buf_2 1
  buf8 sg13g2_buf_8 1
  clkgate sg13g2_slgcp_1 1
  flop sg13g2_sdfrbpq_1 2
}
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set reports $::env(BUILD)/reports

# cluster footprint
# each cell counts with the one-site padding of the legalization on either side, and a cluster fills three rows
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set cluster_rows 3
set pins_per_cluster 0
set cells_per_cluster 0
set cluster_length 0
foreach {kind master count} $spare_set {
  set cell [$db findMaster $master]
  incr cells_per_cluster $count
  incr cluster_length [expr { $count * ([$cell getWidth] + 2 * $site_width) }]
  foreach mterm [$cell getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
      incr pins_per_cluster $count
    }
  }
}
set ties_per_cluster [expr { ($pins_per_cluster + $tie_fanout - 1) / $tie_fanout }]
incr cluster_length [expr { $ties_per_cluster * ([$tie_master getWidth] + 2 * $site_width) }]
set row_length [expr { ($cluster_length + $cluster_rows - 1) / $cluster_rows + 4 * $site_width }]

# room left by global placement
# the core is cut into bins 10 um wide and one row high. a bin is placeable where a row covers it whole and no
# memory or blockage touches it, soft blockages included, and its use is the length of cells standing in it.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bin [expr { 10 * $dbu }]
set x_bins [expr { [$core dx] / $bin }]
set y_bins [expr { [$core dy] / $row_height }]
array unset capacity
array unset used
set bands [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr { ([$box yMin] - $core_y) / $row_height }]
  dict set bands $j [list [$box yMin] [$row getOrient]]
  for { set i [expr { ([$box xMin] - $core_x) / $bin }] } { $i * $bin + $core_x < [$box xMax] } { incr i } {
    set left [expr { max([$box xMin], $core_x + $i * $bin) }]
    set right [expr { min([$box xMax], $core_x + ($i + 1) * $bin) }]
    set key $i,$j
    set capacity($key) [expr { ([info exists capacity($key)] ? $capacity($key) : 0) + $right - $left }]
  }
}
set obstructions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend obstructions [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstructions [$blockage getBBox]
}
foreach box $obstructions {
  for { set i [expr { max(0, ([$box xMin] - $core_x) / $bin) }] } \
      { $i < $x_bins && $core_x + $i * $bin < [$box xMax] } { incr i } {
    for { set j [expr { max(0, ([$box yMin] - $core_y) / $row_height) }] } \
        { $j < $y_bins && $core_y + $j * $row_height < [$box yMax] } { incr j } {
      set capacity($i,$j) 0
    }
  }
}

# cells by bin and unit
# a unit is the second part of an instance name, and its logic cells are those that are neither buffers, delay
# cells nor tie cells (the memory wrappers hold about 200 ties each)
set logic_cells 0
set unit_cells [dict create]
set unit_sums [dict create]
array unset unit_bins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set j [expr { (([$box yMin] + [$box yMax]) / 2 - $core_y) / $row_height }]
  for { set i [expr { max(0, ([$box xMin] - $core_x) / $bin) }] } \
      { $i < $x_bins && $core_x + $i * $bin < [$box xMax] } { incr i } {
    set left [expr { max([$box xMin], $core_x + $i * $bin) }]
    set right [expr { min([$box xMax], $core_x + ($i + 1) * $bin) }]
    set used($i,$j) [expr { ([info exists used($i,$j)] ? $used($i,$j) : 0) + $right - $left }]
  }
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_tie* $name] } {
    continue
  }
  incr logic_cells
  set parts [split [$inst getName] /]
  if { [llength $parts] < 3 } {
    continue
  }
  set unit [lindex $parts 1]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict incr unit_cells $unit
  if { ![dict exists $unit_sums $unit] } {
    dict set unit_sums $unit {0 0}
  }
  lassign [dict get $unit_sums $unit] sum_x sum_y
  dict set unit_sums $unit [list [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
  set key [expr { ($x - $core_x) / $bin }],$j
  dict incr unit_bins($key) $unit
}

# window search
# a window is as wide as a cluster's rows and three rows high. the window with the least use within the radius
# of the target wins, the nearer one on a tie, and accept may refuse a window by its first bin.
set window_bins [expr { ($row_length + $bin - 1) / $bin }]
proc window_use { i j } {
  global capacity used bin window_bins cluster_rows
  set taken 0
  for { set di 0 } { $di < $window_bins } { incr di } {
    for { set dj 0 } { $dj < $cluster_rows } { incr dj } {
      set key [expr { $i + $di }],[expr { $j + $dj }]
      if { ![info exists capacity($key)] || $capacity($key) < $bin } {
        return -1
      }
      if { [info exists used($key)] } {
        incr taken $used($key)
      }
    }
  }
  return [expr { double($taken) / ($window_bins * $cluster_rows * $bin) }]
}

proc best_window { x y radius accept } {
  global core_x core_y bin row_height window_bins cluster_rows
  set best {}
  set center_i [expr { ($x - $core_x) / $bin - $window_bins / 2 }]
  set center_j [expr { ($y - $core_y) / $row_height - $cluster_rows / 2 }]
  set reach_i [expr { $radius / $bin }]
  set reach_j [expr { $radius / $row_height }]
  for { set i [expr { $center_i - $reach_i }] } { $i <= $center_i + $reach_i } { incr i } {
    for { set j [expr { $center_j - $reach_j }] } { $j <= $center_j + $reach_j } { incr j } {
      set distance [expr { abs($i - $center_i) * $bin + abs($j - $center_j) * $row_height }]
      if { $distance > $radius } {
        continue
      }
      set use [window_use $i $j]
      if { $use < 0 || ![apply $accept $i $j] } {
        continue
      }
      if { $best eq "" || $use < [lindex $best 2] - 1e-9
           || (abs($use - [lindex $best 2]) <= 1e-9 && $distance < [lindex $best 3]) } {
        set best [list $i $j $use $distance]
      }
    }
  }
  return $best
}

proc window_center { i j } {
  global core_x core_y bin row_height window_bins cluster_rows
  return [list [expr { $core_x + $i * $bin + $window_bins * $bin / 2 }] \
    [expr { $core_y + $j * $row_height + $cluster_rows * $row_height / 2 }]]
}

proc clear_of_clusters { i j gap } {
  global clusters
  lassign [window_center $i $j] x y
  foreach cluster $clusters {
    lassign $cluster name where use cluster_x cluster_y
    if { abs($x - $cluster_x) + abs($y - $cluster_y) < $gap } {
      return 0
    }
  }
  return 1
}

# a chosen window is marked full, so no later cluster overlaps it
proc take_window { i j where use } {
  global clusters used window_bins cluster_rows bin
  for { set di 0 } { $di < $window_bins } { incr di } {
    for { set dj 0 } { $dj < $cluster_rows } { incr dj } {
      set used([expr { $i + $di }],[expr { $j + $dj }]) $bin
    }
  }
  set name [format "c%02d" [expr { [llength $clusters] + 1 }]]
  lappend clusters [list $name $where $use {*}[window_center $i $j] $i $j]
}

set radii [lmap um {60 120 240 480 960} { expr { $um * $dbu } }]
set clusters {}

# grid clusters
# the core is cut into 5 by 4 tiles, and each tile with rows on a tenth of it or more gets a cluster near its
# centre. the tenth takes in the channels between the memories, where the memory wrappers' logic stands.
set tile_columns 5
set tile_rows 4
set tile_width [expr { [$core dx] / $tile_columns }]
set tile_height [expr { [$core dy] / $tile_rows }]
for { set row 0 } { $row < $tile_rows } { incr row } {
  for { set column 0 } { $column < $tile_columns } { incr column } {
    set left [expr { $core_x + $column * $tile_width }]
    set bottom [expr { $core_y + $row * $tile_height }]
    set placeable 0
    set bins 0
    for { set i [expr { $column * $tile_width / $bin }] } { $i < ($column + 1) * $tile_width / $bin } { incr i } {
      for { set j [expr { $row * $tile_height / $row_height }] } { $j < ($row + 1) * $tile_height / $row_height } { incr j } {
        incr bins
        if { [info exists capacity($i,$j)] && $capacity($i,$j) >= $bin } {
          incr placeable
        }
      }
    }
    if { $placeable < 0.1 * $bins } {
      continue
    }
    set inside [list {i j} [format {
      lassign [window_center $i $j] x y
      expr { $x >= %d && $x < %d && $y >= %d && $y < %d }
    } $left [expr { $left + $tile_width }] $bottom [expr { $bottom + $tile_height }]]]
    set found {}
    foreach radius $radii {
      set found [best_window [expr { $left + $tile_width / 2 }] [expr { $bottom + $tile_height / 2 }] $radius $inside]
      if { $found ne "" } {
        break
      }
    }
    if { $found eq "" } {
      continue
    }
    lassign $found i j use
    take_window $i $j "tile $column,$row" $use
  }
}

# unit clusters
# a unit of 200 logic cells or more gets one more cluster, at least 100 um from every other, in a window where
# the unit holds most of the logic cells. the search starts at the unit's cell nearest its centroid, which lies
# inside its region even where the region is bent.
set unit_limit 200
set gap [expr { 100 * $dbu }]
foreach unit [lsort [dict keys $unit_cells]] {
  set count [dict get $unit_cells $unit]
  if { $count < $unit_limit } {
    continue
  }
  lassign [dict get $unit_sums $unit] sum_x sum_y
  set centroid_x [expr { $sum_x / $count }]
  set centroid_y [expr { $sum_y / $count }]
  set start {}
  set nearest -1
  foreach inst [$block getInsts] {
    if { ![string match "*/$unit/*" [$inst getName]] || ![[$inst getMaster] isCore] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $centroid_x) + abs($y - $centroid_y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
      set start [list $x $y]
    }
  }
  set in_unit [list {i j} [format {
    global unit_bins window_bins cluster_rows
    set own 0
    set all 0
    for { set di 0 } { $di < $window_bins } { incr di } {
      for { set dj 0 } { $dj < $cluster_rows } { incr dj } {
        set key [expr { $i + $di }],[expr { $j + $dj }]
        if { [info exists unit_bins($key)] } {
          dict for {name cells} $unit_bins($key) {
            incr all $cells
            if { $name eq "%s" } {
              incr own $cells
            }
          }
        }
      }
    }
    expr { $own > 0 && 2 * $own > $all && [clear_of_clusters $i $j %d] }
  } $unit $gap]]
  set found {}
  foreach radius $radii {
    set found [best_window {*}$start $radius $in_unit]
    if { $found ne "" } {
      break
    }
  }
  if { $found eq "" } {
    error "no window for a spare cluster in $unit"
  }
  lassign $found i j use
  take_window $i $j $unit $use
}

# cells and tie cells
# every input is tied low, at most eight pins a tie cell, and the outputs are left open. the cells go in row by
# row from the window's corner on the core's site grid, which the rows cut by the memories keep, and the
# legalization after this moves them into free sites.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set spares {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster name where use center_x center_y i j
  set order {}
  set tie_count 0
  set tie_loads $tie_fanout
  foreach {kind master count} $spare_set {
    for { set index 1 } { $index <= $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      foreach mterm [[$inst getMaster] getMTerms] {
        if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        if { $tie_loads == $tie_fanout } {
          incr tie_count
          set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_count]
          set tie_net [odb::dbNet_create $block spare_${name}_tie_${tie_count}_net]
          [$tie findITerm L_LO] connect $tie_net
          lappend order $tie
          lappend spares $tie
          lappend tie_nets $tie_net
          set tie_loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
      lappend order $inst
      lappend spares $inst
    }
  }

  set band 0
  lassign [dict get $bands $j] row_y orient
  set x [expr { $core_x + $i * $bin }]
  foreach inst $order {
    set width [expr { [[$inst getMaster] getWidth] + 2 * $site_width }]
    if { $x + $width > $core_x + $i * $bin + $row_length && $band < $cluster_rows - 1 } {
      incr band
      lassign [dict get $bands [expr { $j + $band }]] row_y orient
      set x [expr { $core_x + $i * $bin }]
    }
    set site_x [expr { $core_x + (($x - $core_x + $site_width - 1) / $site_width + 1) * $site_width }]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# supplies are joined before the cells are held, since a held cell takes no new connection
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
  if { ![string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# record of the set, read back by the spare table on the final database
set record {}
foreach {kind master count} $spare_set {
  lappend record $kind $master $count
}
odb::dbStringProperty_create $block spare_set $record
odb::dbIntProperty_create $block spare_clusters [llength $clusters]

# report
set cell_count [expr { [llength $clusters] * $cells_per_cluster }]
set tie_total [expr { [llength $spares] - $cell_count }]
set text [format "spare cells: %d clusters, %d cells, %d tie cells (%.2f%% of %d logic cells)\n" \
  [llength $clusters] $cell_count $tie_total [expr { 100.0 * $cell_count / $logic_cells }] $logic_cells]
append text "cluster  region                  x um      y um   window use\n"
foreach cluster $clusters {
  lassign $cluster name where use center_x center_y
  append text [format "%-8s %-20s %9.1f %9.1f   %5.1f%%\n" $name $where [expr { double($center_x) / $dbu }] \
    [expr { double($center_y) / $dbu }] [expr { 100.0 * $use }]]
}
append text "nearest cluster to each unit's centroid\n"
foreach unit [lsort [dict keys $unit_cells]] {
  set count [dict get $unit_cells $unit]
  lassign [dict get $unit_sums $unit] sum_x sum_y
  set nearest -1
  foreach cluster $clusters {
    lassign $cluster name where use center_x center_y
    set distance [expr { abs($sum_x / $count - $center_x) + abs($sum_y / $count - $center_y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
      set nearest_name $name
    }
  }
  append text [format "  %-22s %6d logic cells  %s at %.0f um\n" $unit $count $nearest_name \
    [expr { double($nearest) / $dbu }]]
}
puts [lindex [split $text \n] 0]
set report [open $reports/spares_placed.txt w]
puts -nonewline $report $text
close $report
