source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(BUILD)/reports

# clock wires
# with the platform's clock wire model (2.5 ohm/um) long branches come out about 0.4 ns faster once routed
# and extracted, while padded branches keep their delay, so the tree is built and balanced on Metal4's values.
set_wire_rc -clock -layer Metal4

proc pad_net { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side ne "NULL" } {
      return [$core_side getNet]
    }
  }
  error "the $port pad has no core-side net"
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc loads_of { net } {
  set loads {}
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# clock gates
# the unit gates, instantiated at the core's top level, stand beside the clock root, so that the whole branch to
# a unit stops with the unit. every other gate is moved to the centre of the pins that it clocks, which puts the
# tree's root beside it, since a weak sg13g2_slgcp_1 would otherwise drive a wire across its unit.
proc is_unit_gate { inst } {
  return [regexp {^u_core/u_[a-z_]+_gate/u_cell$} [$inst getName]]
}

proc move_gates { net } {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { ![is_unit_gate $inst] } {
      set loads [loads_of $gated]
      set x 0
      set y 0
      foreach load $loads {
        lassign [pin_center $load] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $inst setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
    }
    move_gates $gated
  }
}
set root_net [pad_net clk]
move_gates $root_net

# root
# the root buffer stands in the core's south-west corner next to the clock pad, and the unit gates in a column
# to its east, 8 um apart.
set core [$block getCoreArea]
set pad [[lindex [$root_net getITerms] 0] getInst]
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad [$iterm getInst]
  }
}
set root_x [expr { max([lindex [center_of $pad] 0], [$core xMin] + 10 * $dbu) }]
set root_y [expr { [$core yMin] + 2 * $dbu }]
set unit_gates {}
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [is_unit_gate $inst] } {
    lappend unit_gates $inst
  }
}
set unit_gates [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $unit_gates]
set gate_y [expr { $root_y + 10 * $dbu }]
foreach inst $unit_gates {
  $inst setLocation [expr { $root_x + 20 * $dbu }] $gate_y
  incr gate_y [expr { 8 * $dbu }]
}
puts "unit gates beside the root: [llength $unit_gates]"

# clock gate enables
# a unit gate now stands at the root, up to 3 mm from the logic that computes its enable, and a bank gate at
# the centre of its registers, often far from its enable logic, where a weak driver loses much on the wire (the
# decode gate's sg13g2_nand4_1 took 1.3 ns for 500 um at the slow corner). an enable whose driver stands more
# than 100 um from its gate gets an sg13g2_buf_8 beside the driver, and the later repair adds repeaters.
set enable_buffers 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [center_of [$driver getInst]] driver_x driver_y
  lassign [center_of $inst] gate_x gate_y
  if { abs($driver_x - $gate_x) + abs($driver_y - $gate_y) <= 100 * $dbu } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [expr { double($driver_x) / $dbu }] [expr { double($driver_y) / $dbu }]] \
    -buffer_name gate_enable_$enable_buffers -net_name gate_enable_$enable_buffers
  incr enable_buffers
}
puts "clock gate enable buffers: $enable_buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement

# sinks by unit
# every load of a net belongs to the unit named by its instance path under u_core, and each unit gets one tap at
# the centre of its loads.
proc sinks_by_unit { net } {
  set groups [dict create]
  foreach iterm [loads_of $net] {
    set name [[$iterm getInst] getName]
    if { ![regexp {^u_core/(u_[^/]+)/} $name -> unit] } {
      set unit core
    }
    dict lappend groups $unit $iterm
  }
  # a group of 9 to 24 loads is cut by x into groups of 8 at most, each with a tap of its own, so that every tap
  # drives its loads without a tree below it (see the branches)
  set cut [dict create]
  dict for {unit iterms} $groups {
    set count [llength $iterms]
    if { $count <= 8 || $count > 24 } {
      dict set cut $unit $iterms
      continue
    }
    set keyed [lmap iterm $iterms { list [lindex [pin_center $iterm] 0] $iterm }]
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set parts [expr { ($count + 7) / 8 }]
    set size [expr { ($count + $parts - 1) / $parts }]
    for { set first 0 } { $first < $count } { incr first $size } {
      dict set cut ${unit}_[expr { $first / $size }] [lrange $ordered $first [expr { $first + $size - 1 }]]
    }
  }
  return $cut
}

# trunks
# a trunk is a rectilinear Steiner arborescence from its source, so that each tap is reached along a shortest
# path: the two nodes whose common corner lies farthest from the source are joined there, until one node is
# left. buf_16 repeaters stand every 500 um of wire. the free trunk starts at the root buffer, and every unit
# gate has a trunk of its own that starts with a repeater beside the gate.
set spacing [expr { 500 * $dbu }]
set junction_spacing [expr { 150 * $dbu }]
set trunk_buffers 0
set trunk_nets {}
set tap_nets {}

proc trunk_buffer { net x y } {
  global trunk_buffers trunk_nets trunk_master
  set net [add_buffer $trunk_master clk_trunk_$trunk_buffers $net $x $y]
  lappend trunk_nets $net
  incr trunk_buffers
  return $net
}

proc build_edge { input from_x from_y carried node } {
  global spacing junction_spacing tap_nets groups tap_prefix
  lassign $node x y children
  set dx [expr { abs($x - $from_x) }]
  set length [expr { $dx + abs($y - $from_y) }]
  set net $input
  set step [expr { $spacing - $carried }]
  while { $step < $length } {
    if { $step <= $dx } {
      set at_x [expr { $from_x + ($x > $from_x ? $step : -$step) }]
      set at_y $from_y
    } else {
      set at_x $x
      set at_y [expr { $from_y + ($y > $from_y ? $step - $dx : $dx - $step) }]
    }
    set net [trunk_buffer $net $at_x $at_y]
    set carried [expr { -$step }]
    incr step $spacing
  }
  set carried [expr { $carried + $length }]
  if { [llength $children] == 2 } {
    # a junction gets its own buffer only once the wire since the last one is long enough to matter
    if { $carried >= $junction_spacing } {
      set net [trunk_buffer $net $x $y]
      set carried 0
    }
    foreach child $children {
      build_edge $net $x $y $carried $child
    }
  } else {
    set tap_net [add_buffer sg13g2_buf_8 clk_tap_${tap_prefix}$children $net $x $y]
    foreach iterm [dict get $groups $children] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
  }
}

proc build_trunk { source_net source_x source_y carried prefix unit_groups } {
  global groups tap_prefix
  set groups $unit_groups
  set tap_prefix $prefix
  set nodes {}
  dict for {unit iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [center_of [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr { max($source_x, $x / [llength $iterms]) }]
    set y [expr { max($source_y, $y / [llength $iterms]) }]
    lappend nodes [list $x $y $unit]
  }
  while { [llength $nodes] > 1 } {
    set best -1
    for { set i 0 } { $i < [llength $nodes] } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < [llength $nodes] } { incr j } {
        set x [expr { min([lindex $nodes $i 0], [lindex $nodes $j 0]) }]
        set y [expr { min([lindex $nodes $i 1], [lindex $nodes $j 1]) }]
        if { $x + $y > $best } {
          set best [expr { $x + $y }]
          set pair [list $i $j $x $y]
        }
      }
    }
    lassign $pair i j x y
    set junction [list $x $y [list [lindex $nodes $i] [lindex $nodes $j]]]
    set nodes [lreplace [lreplace $nodes $j $j] $i $i]
    lappend nodes $junction
  }
  build_edge $source_net $source_x $source_y $carried [lindex $nodes 0]
}

# the free trunk
set free_groups [sinks_by_unit $root_net]
foreach inst $unit_gates {
  dict unset free_groups [lindex [split [$inst getName] /] 1]
}
set trunk_net [add_buffer sg13g2_buf_16 clk_root $root_net $root_x $root_y]
lappend trunk_nets $trunk_net
foreach inst $unit_gates {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $trunk_net
}
# the free trunk runs every cycle and carries only a few taps, and its branches are padded to the gated ones
# anyway (13 padding buffers stood ahead of its first repeater in r11), so its repeaters are sg13g2_buf_8: they
# take about half the power of a buf_16 and leave less to pad
set trunk_master sg13g2_buf_8
build_trunk $trunk_net $root_x $root_y 0 free_ $free_groups
set free_taps [llength $tap_nets]
set trunk_master sg13g2_buf_16

# unit trunks
foreach inst $unit_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set unit [string map {u_ "" _gate ""} [lindex [split [$inst getName] /] 1]]
  lassign [center_of $inst] gate_x gate_y
  build_trunk $gated $gate_x $gate_y $spacing ${unit}_ [sinks_by_unit $gated]
}
puts "clock trunks: [expr { $trunk_buffers + 1 }] buffers, $free_taps free taps, [expr { [llength $tap_nets] - $free_taps }] gated taps"

# trunk wires at double width and spacing
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# branches
# with -clk_nets a net behind a clock gate gets a tree only if it is listed, so every gated net below the
# taps and below the fe_clk and spi_sck muxes is collected. the muxes' outputs are the roots of the two
# local trees.
proc gated_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { lappend nets {*}[gated_nets [[$inst findITerm GCLK] getNet]] }
      sg13g2_inv_* { lappend nets {*}[gated_nets [[$inst findITerm Y] getNet]] }
    }
  }
  return $nets
}
# a tap with 8 loads at most, all within 150 um of it, drives them itself: the tree builder would put a root
# buffer and two leaf buffers below it even for two registers (24 such buffers ran every cycle below the free
# taps in r11, 0.249 mW of the idle window's 5.04 mW). the nets behind gates among its loads still get trees.
set direct_taps 0
set branch_nets {}
foreach net $tap_nets {
  set loads [loads_of $net]
  set near [expr { [llength $loads] <= 8 }]
  lassign [pin_center [driver_of $net]] tap_x tap_y
  foreach load $loads {
    lassign [pin_center $load] load_x load_y
    if { abs($load_x - $tap_x) + abs($load_y - $tap_y) > 150 * $dbu } {
      set near 0
    }
  }
  set nets [gated_nets $net]
  if { $near } {
    set nets [lrange $nets 1 end]
    incr direct_taps
    # on the free trunk, where it runs every cycle, such a tap is an sg13g2_buf_4 (a buf_8 took 12 uW there)
    set tap [[driver_of $net] getInst]
    if { [string match clk_tap_free_* [$tap getName]] } {
      $tap swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
  }
  lappend branch_nets {*}$nets
}
puts "taps that drive their loads without a tree: $direct_taps"
foreach port {fe_clk spi_sck} {
  foreach iterm [[pad_net $port] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
      lappend branch_nets {*}[gated_nets [[$inst findITerm X] getNet]]
    }
  }
}
set branch_names [lmap net $branch_nets { $net getName }]
puts "branch nets [llength $branch_names]"

# the kit's fanout limit of 8 holds on clock nets, so leaves take clusters of 8 at most. the net names go in
# as one string, because the list form braces escaped names, which the tree builder then cannot find.
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join $branch_names] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 300 -repair_clock_nets \
  -apply_ndr root_only

set_placement_padding -global -left 1 -right 1
detailed_placement

# clock inverters of the local trees
# the tree builder hangs the inverter of the fe_clk registers that capture on the falling edge below one of the
# rising-edge leaves, three stages deep, and its own tree made those registers 1.1 ns late at the slow corner;
# the balance then padded every rising-edge leaf by that much (112 buffers, 0.147 mW in every window of r11).
# each inverter below a mux's tree is driven from the mux's output instead, beside the root of the tree.
set moved_inverters 0
proc clock_inverters { net } {
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* { lappend found $load }
      sg13g2_buf_* {
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend found {*}[clock_inverters $out]
        }
      }
    }
  }
  return $found
}
foreach port {fe_clk spi_sck} {
  foreach iterm [[pad_net $port] getITerms] {
    set inst [$iterm getInst]
    if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
      continue
    }
    set mux_net [[$inst findITerm X] getNet]
    foreach load [clock_inverters $mux_net] {
      if { [$load getNet] ne $mux_net } {
        $load disconnect
        $load connect $mux_net
        incr moved_inverters
      }
    }
  }
}
puts "clock inverters moved to their mux: $moved_inverters"

# roots of gated trees
# the tree builder can put the root buffer of a gated net where the parent branch ends rather than beside its
# gate: in r14 raw_ctrl's bank gate stood among its registers by the raw memories, and the weak sg13g2_slgcp_1
# drove 272 um up to its root buffer, whose leaves came back down to the registers (0.666 ns once routed, the
# latest branch at the slow corner). a buffer that a bank gate drives from more than 60 um away is moved beside
# the gate.
set moved_roots 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [is_unit_gate $inst] } {
    continue
  }
  lassign [center_of $inst] gate_x gate_y
  foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
    set buffer [$load getInst]
    if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      continue
    }
    lassign [center_of $buffer] buffer_x buffer_y
    if { abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y) > 60 * $dbu } {
      $buffer setLocation $gate_x $gate_y
      incr moved_roots
    }
  }
}
puts "gated tree roots moved beside their gate: $moved_roots"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# balance
# near sinks are delayed to the farthest sink's insertion at the slow corner. the tree is walked from the
# root, and at every net each load whose latest sink is early by more than 0.08 ns is padded with buffers. the
# padding goes behind a clock gate where the load leads to one through single buffers, so that it stops with
# the gate, and ahead of the load on the free branch.
proc output_of { inst } {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_slgcp_* { return [$inst findITerm GCLK] }
    sg13g2_buf_* - sg13g2_dlygate* { return [$inst findITerm X] }
    sg13g2_inv_* { return [$inst findITerm Y] }
    sg13g2_mux2_* { return "" }
    default { return "sink" }
  }
}

# latest arrival below a load pin, or -1 where clk ends (a test clock mux or a dummy load). a macro clock pin
# counts 0.25 ns late, so that it is balanced to lead the flops around it by that much. a register behind a
# clock inverter takes its rising clock edge from the source's falling edge, half a period later, so its rise
# arrival comes after its fall arrival and its insertion delay is the rise arrival less half the period. its
# fall arrival, through the source's rising edge, read 0.73 ns earlier at the slow corner in r08 and left the
# fe_clk port registers 0.634 ns apart in sign-off. a lead of 0.28 left the memory pins leading by 0.20 to 0.25
# ns in r11, and the skew over every sink at 0.615 ns against 0.6, so the lead is set to 0.25.
set macro_lead 0.25
proc latest_below { iterm } {
  global macro_lead
  set output [output_of [$iterm getInst]]
  if { $output eq "sink" } {
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > [get_property $pin arrival_max_fall] } {
      set period [get_property [lindex [get_property $pin clocks] 0] period]
      set arrival [expr { $arrival - $period / 2.0 }]
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set arrival [expr { $arrival + $macro_lead }]
    }
    return $arrival
  }
  set latest -1
  if { $output ne "" } {
    foreach load [loads_of [$output getNet]] {
      set latest [expr { max($latest, [latest_below $load]) }]
    }
  }
  return $latest
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the padded net: a gate's output where the load leads to a gate, else the load pin itself. a gate whose
# enable misses its gating check is padded ahead instead, since its clock pin then opens later and gives the
# enable that much more time
proc pad_point { iterm } {
  global late_gates
  set load $iterm
  while 1 {
    set inst [$load getInst]
    set output [output_of $inst]
    if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
      if { [dict exists $late_gates [$inst getName]] } {
        return [list pin "[$inst getName]/CLK" $inst]
      }
      return [list net [[$output getNet] getName] $inst]
    }
    if { $output eq "sink" || $output eq "" } {
      return [list pin [pin_name $iterm] [$iterm getInst]]
    }
    set next [loads_of [$output getNet]]
    if { [llength $next] != 1 } {
      return [list pin [pin_name $iterm] [$iterm getInst]]
    }
    set load [lindex $next 0]
  }
}

# padding that runs every cycle, on the free branches and ahead of a gate, is an sg13g2_dlygate4sd3_1 while
# more than 0.7 ns is missing and an sg13g2_buf_1 below that. estimated at the typical corner on r13's database,
# a buf_1 took 2.1 uW a stage at 120 MHz, a buf_2 3.1 and the delay cell 5.6 for about six times a buf_1's
# delay, so a nanosecond of delay costs about 19 uW in delay cells, 47 in buf_1 and 70 in buf_2 (78 buf_2 ran
# every cycle there in r11). padding behind a gate stays sg13g2_buf_2.
set padding 0
proc pad { iterm free deficit } {
  global padding dbu
  lassign [pad_point $iterm] kind name inst
  lassign [center_of $inst] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  if { $kind eq "net" } {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -location $location \
      -buffer_name clk_pad_$padding -net_name clk_pad_$padding
  } else {
    set cell sg13g2_buf_2
    if { $free } {
      set cell [expr { $deficit > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1" }]
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
      -buffer_name clk_pad_$padding -net_name clk_pad_$padding
  }
  incr padding
}

# free is 1 until the walk passes a clock gate
proc balance { net target free } {
  foreach load [loads_of $net] {
    set latest [latest_below $load]
    if { $latest < 0 } {
      continue
    }
    # a buffer after a clock gate also unloads the gate, so each step is measured again
    for { set count 0 } { $target - $latest > 0.08 && $count < 40 } { incr count } {
      pad $load $free [expr { $target - $latest }]
      set latest [latest_below $load]
    }
    set output [output_of [$load getInst]]
    if { $output ne "sink" && $output ne "" } {
      set below_gate [string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]]
      balance [$output getNet] $target [expr { $free && !$below_gate }]
    }
  }
}

# stragglers on leaf nets
# the tree builder leaves some registers far from the driver of their leaf net (a 460 um leaf gave 220 ps of
# clock slew at the typical corner in r10, against 150). each sink more than 120 um from its leaf driver moves
# to the nearest leaf net of the same branch, below the same gate, that has fewer than 8 loads and a driver
# within 120 um of it. the leaves of one branch are balanced by the tree builder, so the sink keeps its
# insertion and no stage is added. a buffer would make its whole subtree late and multiply the padding of its
# siblings (3,035 padding buffers in r11 against 696 in r10), so only sinks beyond 200 um with no leaf to join
# get one.
proc branch_source { net } {
  while 1 {
    set driver [driver_of $net]
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  # a dummy load of the tree builder (clkload*, an inverter or buffer whose output is left open) does not make a
  # net a branch: in r16 three leaves that held one beside their driver were passed over here, and their
  # registers, 280 to 390 um away, were the 11 clock pins over 150 ps at the typical corner in sign-off.
  set leaf 1
  foreach load [loads_of $net] {
    set output [output_of [$load getInst]]
    if { $output ne "sink" && ($output eq "" || [$output getNet] ne "NULL") } {
      set leaf 0
    }
  }
  if { $leaf } {
    dict lappend leaves [branch_source $net] $net
  }
}

set limit [expr { 120 * $dbu }]
set moved 0
set stranded {}
dict for {source nets} $leaves {
  foreach net $nets {
    lassign [pin_center [driver_of $net]] driver_x driver_y
    foreach load [loads_of $net] {
      if { [output_of [$load getInst]] ne "sink" } {
        continue
      }
      lassign [pin_center $load] load_x load_y
      if { abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $limit } {
        continue
      }
      set best ""
      set best_distance $limit
      foreach other $nets {
        if { $other eq $net || [llength [loads_of $other]] >= 8 } {
          continue
        }
        lassign [pin_center [driver_of $other]] other_x other_y
        set distance [expr { abs($load_x - $other_x) + abs($load_y - $other_y) }]
        if { $distance <= $best_distance } {
          set best $other
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        if { abs($load_x - $driver_x) + abs($load_y - $driver_y) > 200 * $dbu } {
          lappend stranded $load
        }
        continue
      }
      $load disconnect
      $load connect $best
      incr moved
    }
  }
}

# sinks more than 200 um from their driver with no leaf to join get an sg13g2_buf_4 beside them: the stranded
# sinks of one leaf net that lie within 60 um of the first of them share one, at their centre (r16's far
# registers came in groups of three and four). the buffer is driven from the net ahead of the leaf's driver, so
# that it is a leaf of its own, with as many stages as its former siblings and the long wire ahead of it: hung on
# the leaf net, four such buffers made a raw_ctrl leaf net of 0.229 pF in r16, and their registers the six
# latest clock pins at the slow corner (3.355 to 3.392 ns, against 3.216 for the next), which set the skew.
# the moves above went round the timer's parasitics, which are estimated again first (EST-0104 otherwise).
estimate_parasitics -placement
set groups {}
foreach load $stranded {
  lassign [pin_center $load] x y
  set net [$load getNet]
  set joined 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex $groups $index] group_net group_x group_y members
    if { $group_net eq $net && abs($x - $group_x) + abs($y - $group_y) <= 60 * $dbu && [llength $members] < 8 } {
      lset groups $index [list $group_net $group_x $group_y [linsert $members end $load]]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend groups [list $net $x $y [list $load]]
  }
}
set buffered 0
foreach group $groups {
  set members [lindex $group 3]
  set x 0
  set y 0
  foreach load $members {
    lassign [pin_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set location [list [expr { double($x) / [llength $members] / $dbu }] [expr { double($y) / [llength $members] / $dbu }]]
  set leaf_input [[[driver_of [lindex $group 0]] getInst] findITerm A]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $members { sta::find_pin [pin_name $load] }] \
    -location $location -buffer_name clk_straggler_$buffered -net_name clk_straggler_$buffered
  set input [[[driver_of [[lindex $members 0] getNet]] getInst] findITerm A]
  set parent [$leaf_input getNet]
  $input disconnect
  $input connect $parent
  incr buffered
}
estimate_parasitics -placement
foreach net [$block getNets] {
  if { [string match clk_straggler_* [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts "clock leaf stragglers: $moved moved to a nearer leaf, [llength $stranded] stranded behind $buffered buffers"

# fanout of the branch roots
# the tree builder leaves some branch roots driving 16 or 32 buffers, over the kit's fanout limit of 8, so
# their loads are cut by x into groups of 8 at most, each behind an sg13g2_buf_8 at the group's centre. this
# comes ahead of the balance, which evens out the added stage.
set splits 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads [loads_of $net]
  if { [llength $loads] <= 8 } {
    continue
  }
  set keyed [lmap load $loads { list [lindex [pin_center $load] 0] $load }]
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set groups [expr { ([llength $ordered] + 7) / 8 }]
  set size [expr { ([llength $ordered] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $ordered] } { incr first $size } {
    set group [lrange $ordered $first [expr { $first + $size - 1 }]]
    set x 0
    set y 0
    foreach load $group {
      lassign [pin_center $load] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set location [list [expr { double($x) / [llength $group] / $dbu }] [expr { double($y) / [llength $group] / $dbu }]]
    # each pin is found by its exact name: get_pins matches none of a list of names that hold an escaped
    # slash (clkbuf_4_6__f_u_core\/spi_sck_int_regs/A), which left seven branch roots at 32 loads in r08
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { sta::find_pin [pin_name $load] }] \
      -location $location -buffer_name clk_split_$splits -net_name clk_split_$splits
    incr splits
  }
}
puts "clock fanout splits: $splits buffers"
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [llength [loads_of $net]] > 8 } {
    error "clock net [$net getName] still drives [llength [loads_of $net]] pins after the split"
  }
}
if { $splits > 0 } {
  foreach net [$block getNets] {
    if { [string match clk_split_* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
}

# gates whose enable misses its gating check before the balance
set late_gates [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
    if { $slack ne "" && $slack < 0 } {
      dict set late_gates [$inst getName] $slack
    }
  }
}
puts "clock gates padded ahead: [dict size $late_gates]"

balance $root_net [latest_below [lindex [loads_of $root_net] 0]] 1
puts "clock padding: $padding buffers"

# the local trees are balanced from their muxes alike. the fe_clk registers that capture on the falling edge
# sit behind an inverter, about 1.1 ns late at the slow corner, and the port registers of both edges must stay
# near the domain's mean arrival, so the rising-edge branch is padded to them.
foreach port {fe_clk spi_sck} {
  foreach iterm [[pad_net $port] getITerms] {
    set inst [$iterm getInst]
    if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
      continue
    }
    set mux_net [[$inst findITerm X] getNet]
    set target -1
    foreach load [loads_of $mux_net] {
      set target [expr { max($target, [latest_below $load]) }]
    }
    set before $padding
    balance $mux_net $target 1
    puts "$port padding: [expr { $padding - $before }] buffers to [format %.3f $target] ns"
  }
}
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# timing with the built tree
# the port budgets follow the tree's arrival once ::clock_tree_built is set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en is left free while timing is repaired, so that hold is also repaired on the scan paths, which shift
# mode times on this same tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set input_pads [get_cells -filter "ref_name == sg13g2_IOPadIn"]
set_dont_touch $input_pads
repair_design -verbose
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -verbose

# repair_timing can string dozens of rebuffer cells on a side path and then fail on it, so they are taken out
# and setup is repaired again without buffering. remove_buffers with no names would strip every buffer.
set rebuffers [lmap inst [$block getInsts] {
  if { [string match *rebuffer* [$inst getName]] } { $inst getName } else { continue } }]
if { [llength $rebuffers] > 0 } {
  remove_buffers {*}$rebuffers
  repair_timing -setup -skip_buffering -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}
unset_dont_touch $input_pads

detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set summary [open $reports/4_1_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup worst slack %.3f tns %.3f, hold worst slack %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/4_1_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/4_1_cts_hold.txt
report_design_area

write_db $::env(STAGE_OUTPUT)
