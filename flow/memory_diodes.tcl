# an antenna diode beside every input of every memory, its clock pins too
# sourced by the global routing stage before the first global route.
# the memories' abstracts give each input its gate area and the metal inside the macro (up to a third of the
# limit on one pin), but check_antennas and repair_antennas do not add that metal, so a net into a memory can
# break the kit's rule in the GDS while the flow's own check passes. a diode on the first row below (or above)
# each pin is joined to the pin by the pin's own Metal2 column, so the gate inside the memory is protected from
# Metal2 up whatever layers the rest of the net takes.
# the diodes stand in the memories' pin-edge placement halos, which keep the placer's cells out but leave the
# rows; they are placed FIRM, so that no later legalization moves them, and each is listed in
# reports/5_1_memory_diodes.txt. the stage stops if a diode would stand more than max_dx from its pin.

proc place_memory_diodes { block report_file } {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "memory diodes: no sg13g2_antennanp in the libraries"
  }
  set diode_width [$master getWidth]
  set dbu [$block getDbUnitsPerMicron]
  # a diode further from its pin than this, in x, stops the stage
  set max_dx [expr { 6 * $dbu }]
  # rows searched on the pin side, nearest first; a diode goes to the row where its offset from the pin in x,
  # plus row_cost for each row further out, is least
  set max_rows 6
  set row_cost [expr { 1 * $dbu }]

  set memories {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend memories $inst
    }
  }
  set memories [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $memories]
  if { [llength $memories] == 0 } {
    error "memory diodes: no memory in the design"
  }

  set report [open $report_file w]
  puts $report "memory pin net diode x_um y_um dx_um"
  set count 0
  foreach memory $memories {
    set box [$memory getBBox]
    # the input pins that carry a net, by x
    set pins {}
    set low 0
    set high 0
    foreach iterm [$memory getITerms] {
      set mterm [$iterm getMTerm]
      # the clock pins (CLOCK in the database) are inputs as much as the rest
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      if { [$pin_box yMin] == [$box yMin] } {
        incr low
      } elseif { [$pin_box yMax] == [$box yMax] } {
        incr high
      } else {
        error "memory diodes: [$memory getName]/[$mterm getName] is on no long edge"
      }
      lappend pins [list $x [$mterm getName] $net]
    }
    if { $low > 0 && $high > 0 } {
      error "memory diodes: [$memory getName] has input pins on both long edges"
    }
    set below [expr { $low > 0 }]
    set pins [lsort -integer -index 0 $pins]

    # the rows on the pin side that span the memory, nearest first
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax] } {
        continue
      }
      if { $below && [$row_box yMax] <= [$box yMin] } {
        lappend rows [list [expr { [$box yMin] - [$row_box yMax] }] $row]
      } elseif { !$below && [$row_box yMin] >= [$box yMax] } {
        lappend rows [list [expr { [$row_box yMin] - [$box yMax] }] $row]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr { $max_rows - 1 }]]
    if { [llength $rows] < $max_rows } {
      error "memory diodes: [$memory getName] has [llength $rows] rows on its pin side"
    }

    # each row's taken spans: the cells already placed there
    set taken {}
    foreach entry $rows {
      set row_box [[lindex $entry 1] getBBox]
      set spans {}
      foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if { [$b yMin] < [$row_box yMax] && [$b yMax] > [$row_box yMin]
             && [$b xMax] > [$box xMin] - $max_dx && [$b xMin] < [$box xMax] + $max_dx } {
          lappend spans [list [$b xMin] [$b xMax]]
        }
      }
      lappend taken $spans
    }

    set used_rows 0
    foreach pin $pins {
      lassign $pin x name net
      set best {}
      set index 0
      foreach entry $rows {
        set row [lindex $entry 1]
        set site_width [[$row getSite] getWidth]
        # the stage legalizes with a padding of one site on each side of every cell, and check_placement
        # holds the diodes to it too, so two sites stay free between a diode and any other cell
        set gap [expr { 2 * $site_width }]
        set origin [lindex [$row getOrigin] 0]
        set spans [lindex $taken $index]
        # the site nearest the pin's centre, then outwards in both directions
        set want [expr { $x - $diode_width / 2 }]
        set site [expr { round(double($want - $origin) / $site_width) }]
        set found 0
        for { set step 0 } { $step * $site_width <= $max_dx } { incr step } {
          foreach s [list [expr { $site + $step }] [expr { $site - $step }]] {
            set x1 [expr { $origin + $s * $site_width }]
            set x2 [expr { $x1 + $diode_width }]
            set free 1
            foreach span $spans {
              if { $x1 < [lindex $span 1] + $gap && $x2 + $gap > [lindex $span 0] } {
                set free 0
                break
              }
            }
            if { $free && $x1 >= [[$row getBBox] xMin] && $x2 <= [[$row getBBox] xMax] } {
              set dx [expr { abs($x1 + $diode_width / 2 - $x) }]
              if { $best eq {} || $dx + $index * $row_cost < [lindex $best 3] } {
                set best [list $index $x1 $dx [expr { $dx + $index * $row_cost }]]
              }
              set found 1
            }
          }
          if { $found } {
            break
          }
        }
        incr index
      }
      if { $best eq {} } {
        error "memory diodes: no free site within [expr { $max_dx / $dbu }] um of [$memory getName]/$name"
      }
      lassign $best index x1 dx cost
      set row [lindex [lindex $rows $index] 1]
      set diode_name "memory_diode_$count"
      set diode [odb::dbInst_create $block $master $diode_name]
      $diode setOrient [$row getOrient]
      $diode setLocation $x1 [[$row getBBox] yMin]
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect $net
      lset taken $index [concat [lindex $taken $index] [list [list $x1 [expr { $x1 + $diode_width }]]]]
      set used_rows [expr { max($used_rows, $index + 1) }]
      puts $report [format "%s %s %s %s %.3f %.3f %.3f" [$memory getName] $name [$net getName] $diode_name \
        [expr { double($x1) / $dbu }] [expr { double([[$row getBBox] yMin]) / $dbu }] [expr { double($dx) / $dbu }]]
      incr count
    }

    # the detailed placer takes no site under a placement blockage as part of a row, so the pin-edge halo
    # gives up the rows that hold diodes and keeps the rest of its depth
    set halo {}
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if { ![$blockage isSoft] && [$b xMin] == [$box xMin] && [$b xMax] == [$box xMax]
           && (($below && [$b yMax] == [$box yMin]) || (!$below && [$b yMin] == [$box yMax])) } {
        lappend halo $blockage
      }
    }
    if { [llength $halo] != 1 } {
      error "memory diodes: [$memory getName] has [llength $halo] halos on its pin edge"
    }
    set b [[lindex $halo 0] getBBox]
    set last_row [[lindex [lindex $rows [expr { $used_rows - 1 }]] 1] getBBox]
    if { $below } {
      set y1 [$b yMin]
      set y2 [$last_row yMin]
    } else {
      set y1 [$last_row yMax]
      set y2 [$b yMax]
    }
    if { $y2 <= $y1 } {
      error "memory diodes: the diode rows of [$memory getName] reach beyond its halo"
    }
    # the box belongs to the blockage, so its edges are read before the blockage goes
    set x1 [$b xMin]
    set x2 [$b xMax]
    odb::dbBlockage_destroy [lindex $halo 0]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts $report [format "# %s: %d diode rows, halo now %.3f to %.3f um in y" [$memory getName] $used_rows \
      [expr { double($y1) / $dbu }] [expr { double($y2) / $dbu }]]
  }
  close $report
  puts "memory diodes: $count diodes beside the inputs of [llength $memories] memories"
  return $count
}
