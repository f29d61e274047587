source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# clock domain and edge of a clock pin
# the pin is traced back through clock gates, buffers and inverters to a clock pad. a test clock mux is
# followed through its functional input, so the domain is named by the functional clock's port.
proc clock_of { pin } {
  set inversions 0
  set net [$pin getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_IOPadIn" } {
      set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
      return [list [$port getName] [expr { $inversions % 2 ? "fall" : "rise" }]]
    }
    switch -glob $master {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      sg13g2_buf_* { set input A }
      sg13g2_inv_* {
        set input A
        incr inversions
      }
      default { error "clock of [[$pin getInst] getName] passes [$inst getName] ($master)" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock of [[$pin getInst] getName] reaches no clock pad"
}

proc output_net { flop name } {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $output connect $net
  }
  return $net
}

# scan flops by domain and edge
# shift mode runs every domain on clk, so the domains differ only by the test clock muxes and by the
# inverters of the falling-edge flops. groups follow the link capture at the south-west corner, the core
# clock and then spi at the north-west corner.
set domain_order {fe_clk clk spi_sck}
set edge_order {fall rise}
set groups [dict create]
set flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  # spare flip-flops (spares.tcl) have every pin tied and join no chain
  if { [regexp {^spare_c[0-9]+_flop_[0-9]+$} [$inst getName]] } {
    continue
  }
  set key [clock_of [$inst findITerm CLK]]
  if { [lindex $key 0] ni $domain_order } {
    error "[$inst getName] is clocked from [lindex $key 0]"
  }
  dict lappend groups $key $inst
  incr flops
}

# order by location
# each group is walked in horizontal bands 30 um high, west to east and back, from south to north.
set band [expr { 30 * $dbu }]
proc band_key { inst band } {
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}
set ordered {}
foreach domain $domain_order {
  foreach edge $edge_order {
    if { ![dict exists $groups [list $domain $edge]] } {
      continue
    }
    set keyed {}
    foreach inst [dict get $groups [list $domain $edge]] {
      lappend keyed [list {*}[band_key $inst $band] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [list [lindex $item 2] $domain $edge]
    }
  }
}

# scan pads
# chains are numbered by port; the pad's core-side net is the chain's input or output.
proc pad_pin { port pin } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if { $pad_pin ne "NULL" } {
      return $pad_pin
    }
  }
  error "no pad pin $pin on $port"
}

# four chains balanced within one flop
# the chains follow the order of their scan_in pads from south to north, so each one starts level with its
# stretch of the core.
set chains 4
set ports {}
for { set i 0 } { $i < $chains } { incr i } {
  lappend ports [list $i [lindex [[[pad_pin scan_in\[$i\] p2c] getInst] getLocation] 1]]
}
set ports [lmap item [lsort -integer -index 1 $ports] { lindex $item 0 }]
set chain_flops {}
set start 0
for { set i 0 } { $i < $chains } { incr i } {
  set length [expr { $flops / $chains + ($i < $flops % $chains ? 1 : 0) }]
  set chain [lrange $ordered $start [expr { $start + $length - 1 }]]
  incr start $length

  # a chain must not end on a synchronizer's first stage, whose input crosses from another clock. such a last
  # flop is swapped with the nearest earlier flop of its own group that is not one.
  set last [expr { [llength $chain] - 1 }]
  if { [string match *stage1* [[lindex $chain $last 0] getName]] } {
    for { set k [expr { $last - 1 }] } { $k >= 0 } { incr k -1 } {
      if { [lrange [lindex $chain $k] 1 2] eq [lrange [lindex $chain $last] 1 2]
           && ![string match *stage1* [[lindex $chain $k 0] getName]] } {
        set swap [lindex $chain $k]
        lset chain $k [lindex $chain $last]
        lset chain $last $swap
        break
      }
    }
    if { $k < 0 } {
      error "chain $i can only end on a synchronizer's first stage"
    }
  }
  lappend chain_flops $chain
}

# lockup latch
# at a change of domain or edge the latch holds the launching flop's value for half a cycle of its own
# clock. after a rising-edge launch that is sg13g2_dllrq_1 (open while the clock is low); after a falling-edge
# launch it is sg13g2_dlhq_1 (open while the inverted clock is high), since the low-open latch would reopen
# exactly at the next rising edge and add a bit to the chain.
set latches 0
proc lockup_latch { launch edge name } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$launch findITerm CLK] getNet]
  lassign [$launch getLocation] x y
  if { $edge eq "rise" } {
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    [$latch findITerm GATE_N] connect $clock_net
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  } else {
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dlhq_1] $name]
    [$latch findITerm GATE] connect $clock_net
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# stitching
# each SCD takes the previous element's Q, the first the scan_in pad and the scan_out gate the last Q. the
# RTL's tie cells on scan_out are removed.
set report [open $::env(BUILD)/reports/chains.txt w]
for { set i 0 } { $i < $chains } { incr i } {
  set chain [lindex $chain_flops $i]
  set port [lindex $ports $i]
  set previous_net [[pad_pin scan_in\[$port\] p2c] getNet]
  set previous_key ""
  set previous_flop ""
  set position 0
  puts $report "chain $port: scan_in\[$port\] to scan_out\[$port\], [llength $chain] flops"
  foreach item $chain {
    lassign $item flop domain edge
    set key [list $domain $edge]
    if { $previous_key ne "" && $key ne $previous_key } {
      set name "scan_lockup_${port}_$latches"
      set latch [lockup_latch $previous_flop [lindex $previous_key 1] $name]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      incr latches
      puts $report [format "  latch %s %s clocked as %s" $name [[$latch getMaster] getName] $previous_key]
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $flop "scan_chain_${port}_$position"]
    set previous_key $key
    set previous_flop $flop
    lassign [$flop getLocation] x y
    puts $report [format "  %5d %s %s %s %.1f %.1f" $position [$flop getName] $domain $edge \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr position
  }

  # the chain end reaches its pad through an AND with test_mode, so that in functional use the pad stays low
  # and does not switch its 10 pF load every cycle
  set pad_input [pad_pin scan_out\[$port\] c2p]
  set tie_net [$pad_input getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] scan_out_gate_$port]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect [[pad_pin test_mode p2c] getNet]
  set gate_net [odb::dbNet_create $block scan_out_gated_$port]
  [$gate findITerm X] connect $gate_net
  lassign [$previous_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $pad_input disconnect
  $pad_input connect $gate_net
  if { $tie_net ne "NULL" } {
    set tie [driver_of $tie_net]
    if { $tie ne "" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo" && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}
close $report
puts "scan chains $chains, flops $flops, lockup latches $latches"

# scan enable and test mode trees
# the resizer leaves alone a net that the constraints hold constant, so until here scan_en drives every
# flop and clock gate directly. the case analysis is lifted while the design is repaired.
estimate_parasitics -placement
set input_pads [get_cells -filter "ref_name == sg13g2_IOPadIn"]
set_dont_touch $input_pads
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
unset_dont_touch $input_pads
foreach port {scan_en test_mode} {
  set fanout [expr { [llength [[[pad_pin $port p2c] getNet] getITerms]] - 1 }]
  if { $fanout > 8 } {
    error "the $port pad still drives $fanout pins"
  }
}

# legalization of the latches and buffers
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
