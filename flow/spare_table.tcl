read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [file dirname [file dirname [file normalize [info script]]]]
set table_file [expr { [info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : "$root/doc/spare_cells.rst" }]

# the set as placed
set set_record [odb::dbStringProperty_find $block spare_set]
set cluster_record [odb::dbIntProperty_find $block spare_clusters]
if { $set_record eq "NULL" || $cluster_record eq "NULL" } {
  error "$::env(STAGE_INPUT) holds no record of spare cells"
}
set spare_set [$set_record getValue]
set cluster_count [$cluster_record getValue]
set kinds {}
set per_cluster 0
set masters [dict create tie {sg13g2_tielo sg13g2_tiehi}]
foreach {kind master count} $spare_set {
  lappend kinds $kind
  dict set masters $kind [list $master]
  incr per_cluster $count
}
if { $cluster_count < 1 || $per_cluster < 1 } {
  error "the spare record of $::env(STAGE_INPUT) is empty"
}

# spare cells and tie cells
set problems {}
set found [dict create]
set centers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || ![dict exists $masters $kind] } {
    lappend problems "$name is no spare_cNN_KIND_N of a known kind"
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master ni [dict get $masters $kind] } {
    lappend problems "$name is $master"
  }
  if { $kind eq "flop" } {
    if { [$inst isDoNotTouch] } {
      lappend problems "$name is a flip-flop held dont_touch, which stops the clock tree builder"
    }
  } elseif { ![$inst isDoNotTouch] } {
    lappend problems "$name is not held dont_touch"
  }
  if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED} } {
    lappend problems "$name is not placed"
  }
  dict set found $cluster $kind [expr { [dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] + 1 : 1 }]
  set box [$inst getBBox]
  dict lappend centers $cluster [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if { [$mterm getSigType] in {POWER GROUND} } {
      if { $net eq "NULL" } {
        lappend problems "$pin has no supply"
      }
      continue
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      if { $kind ne "tie" } {
        if { $net ne "NULL" } {
          lappend problems "$pin drives [$net getName]"
        }
        continue
      }
      if { $net eq "NULL" } {
        lappend problems "$pin drives nothing"
        continue
      }
      if { ![$net isDoNotTouch] } {
        lappend problems "[$net getName] is not held dont_touch"
      }
      set loads 0
      foreach load [$net getITerms] {
        if { $load eq $iterm } {
          continue
        }
        incr loads
        set load_name [[$load getInst] getName]
        if { ![string match spare_${cluster}_* $load_name] || [string match spare_${cluster}_tie_* $load_name] } {
          lappend problems "$pin drives $load_name/[[$load getMTerm] getName], which is no spare of $cluster"
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend problems "$pin drives a port"
      }
      if { $loads < 1 || $loads > 8 } {
        lappend problems "$pin drives $loads pins, where 1 to 8 are allowed"
      }
      continue
    }
    if { $net eq "NULL" } {
      lappend problems "$pin is not tied"
      continue
    }
    set drivers [lmap other [$net getITerms] {
      if { [$other isOutputSignal] } { [$other getInst] getName } else { continue }
    }]
    if { [llength $drivers] != 1 || ![string match spare_${cluster}_tie_* [lindex $drivers 0]] } {
      lappend problems "$pin is on [$net getName], not on a tie cell of $cluster"
    }
  }
}

# clusters against the record
set total 0
set ties 0
for { set number 1 } { $number <= $cluster_count } { incr number } {
  set cluster [format c%02d $number]
  if { ![dict exists $found $cluster] } {
    lappend problems "cluster $cluster has no cells"
    continue
  }
  foreach {kind master count} $spare_set {
    set have [expr { [dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] : 0 }]
    if { $have != $count } {
      lappend problems "cluster $cluster has $have $kind, where $count were placed"
    }
    incr total $have
  }
  if { ![dict exists $found $cluster tie] } {
    lappend problems "cluster $cluster has no tie cell"
  } else {
    incr ties [dict get $found $cluster tie]
  }
}
foreach cluster [dict keys $found] {
  if { ![regexp {^c([0-9]+)$} $cluster -> number] || [scan $number %d] < 1 || [scan $number %d] > $cluster_count } {
    lappend problems "cluster $cluster is not in the record of $cluster_count clusters"
  }
}
if { $total != $cluster_count * $per_cluster } {
  lappend problems "$total spare cells, where [expr { $cluster_count * $per_cluster }] were placed"
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "FAIL  $problem"
  }
  error "[llength $problems] faults in the spare cells of $::env(STAGE_INPUT)"
}

# location and spread of each cluster
set rows {}
set widest 0
foreach cluster [lsort [dict keys $found]] {
  set points [dict get $centers $cluster]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { double($sum_x) / [llength $points] }]
  set y [expr { double($sum_y) / [llength $points] }]
  foreach point $points {
    lassign $point point_x point_y
    set widest [expr { max($widest, abs($point_x - $x) + abs($point_y - $y)) }]
  }
  set row [list $cluster [format %.1f [expr { $x / $dbu }]] [format %.1f [expr { $y / $dbu }]]]
  foreach kind $kinds {
    lappend row [dict get $found $cluster $kind]
  }
  lappend row [dict get $found $cluster tie] $per_cluster
  lappend rows $row
}
puts [format "spare cells: %d clusters, %d cells, %d tie cells, each cell within %.1f um of its cluster's centre" \
  $cluster_count $total $ties [expr { $widest / $dbu }]]

# table
set doc {}
lappend doc ".. generated by flow/spare_table.tcl from the database [file tail $::env(STAGE_INPUT)]; edits are overwritten"
lappend doc ""
lappend doc "Spare cells"
lappend doc "==========="
lappend doc ""
lappend doc "Klang-TFP carries $total spare cells in $cluster_count clusters for metal-only changes. The clusters are"
lappend doc "placed after global placement, spread evenly over the core and one more inside the region of each large"
lappend doc "unit. Each input of a spare cell is tied by a tie cell of its own cluster, which drives 8 pins at most,"
lappend doc "the Liberty fanout limit. Every output is left open, so a spare draws leakage only. The spares and their"
lappend doc "tie cells and tie nets are held dont_touch, so that timing repair leaves them in place, except the"
lappend doc "flip-flops: a held flip-flop stops the clock tree builder (ODB-0370 in the sign-off tool's ECO notes), and with no timing on them no repair"
lappend doc "touches them. A spare flip-flop's clock, data, scan and reset pins are all tied low, so it draws no clock"
lappend doc "power and stays at zero; it is on no scan chain."
lappend doc ""
lappend doc "Instances are named ``spare_cNN_KIND_N`` and the tie cells ``spare_cNN_tie_N``, where ``cNN`` is the"
lappend doc "cluster. A spare is taken into use by clearing the dont_touch of the cell and of its tie nets, moving its"
lappend doc "inputs from the tie nets to the new nets and connecting its output. A spare in use must lose the"
lappend doc "``spare_`` prefix, because this table's check fails on a spare whose output is connected."
lappend doc ""
lappend doc "Set"
lappend doc "---"
lappend doc ""
lappend doc "Every cluster contains the same set."
lappend doc ""
lappend doc ".. list-table::"
lappend doc "   :header-rows: 1"
lappend doc ""
lappend doc "   * - kind"
lappend doc "     - cell"
lappend doc "     - per cluster"
lappend doc "     - in all"
foreach {kind master count} $spare_set {
  lappend doc "   * - $kind"
  lappend doc "     - ``$master``"
  lappend doc "     - $count"
  lappend doc "     - [expr { $count * $cluster_count }]"
}
lappend doc "   * - tie"
lappend doc "     - ``sg13g2_tielo``"
lappend doc "     - [expr { $ties / $cluster_count }]"
lappend doc "     - $ties"
lappend doc ""
lappend doc "Clusters"
lappend doc "--------"
lappend doc ""
lappend doc "A cluster's location is the mean centre of its cells in die coordinates."
lappend doc ""
lappend doc ".. list-table::"
lappend doc "   :header-rows: 1"
lappend doc ""
lappend doc "   * - cluster"
lappend doc "     - x (um)"
lappend doc "     - y (um)"
foreach kind $kinds {
  lappend doc "     - $kind"
}
lappend doc "     - tie"
lappend doc "     - spares"
foreach row $rows {
  lappend doc "   * - [lindex $row 0]"
  foreach value [lrange $row 1 end] {
    lappend doc "     - $value"
  }
}
lappend doc "   * - total"
lappend doc "     -"
lappend doc "     -"
foreach {kind master count} $spare_set {
  lappend doc "     - [expr { $count * $cluster_count }]"
}
lappend doc "     - $ties"
lappend doc "     - $total"
set file [open $table_file w]
puts $file [join $doc \n]
close $file
puts "wrote $table_file"
