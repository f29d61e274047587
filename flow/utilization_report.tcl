foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [expr { [info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD)/reports" }]
set plan_file [expr { [info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) :
  "$::env(BUILD)/reports/floorplan.txt" }]

# planned band
# the floorplan sizes the core for 53% with 13.5% growth for the clock tree and timing repair on top of scan
# and hold padding, as measured at global route on this design. the final figure is held to the band
# between the utilization at 15% and at 20% growth on the same core, the range seen on this kit, widened
# where needed to hold the planned 53%.
set planned_utilization 53.0
set growth_low 0.15
set growth_high 0.20
set plan [read [open $plan_file]]
if { ![regexp {cells ([0-9.]+) um2, [0-9]+ flops, scan ([0-9.]+) um2, hold padding ([0-9.]+) um2} $plan \
         -> synth_area scan_area hold_area]
     || ![regexp {macros ([0-9.]+) um2} $plan -> planned_macro_area] } {
  error "$plan_file does not give the planned cell and macro areas"
}
set base_area [expr { $synth_area + $scan_area + $hold_area }]

# cells by kind
# clock tree cells are the buffers and inverters reached from the clock pads through buffers, inverters,
# clock gates and the test clock muxes.
proc area_um2 { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

proc pad_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side ne "NULL" } {
      return [$core_side getNet]
    }
  }
  error "the $port pad has no core-side net"
}

set clock_cells [dict create]
set pending [lmap port {clk fe_clk spi_sck} { pad_net $port }]
set visited [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { $net eq "NULL" || [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell [get_lib_cells -quiet */$master]
    if { [string match sg13g2_slgcp_* $master] || [string match sg13g2_mux2_* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    } elseif { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set kinds {flops clock_gates clock_tree buffers antenna logic spares fill decap}
foreach kind $kinds {
  set area($kind) 0.0
  set count($kind) 0
}
set macro_area 0.0
set macros 0
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    incr macros
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  set cell [get_lib_cells -quiet */$name]
  if { [string match spare_* [$inst getName]] } {
    set kind spares
  } elseif { [string match sg13g2_fill_* $name] } {
    set kind fill
  } elseif { [string match sg13g2_decap_* $name] } {
    set kind decap
  } elseif { [string match sg13g2_antenna* $name] } {
    set kind antenna
  } elseif { [string match sg13g2_slgcp_* $name] } {
    set kind clock_gates
  } elseif { [dict exists $clock_cells [$inst getName]] } {
    set kind clock_tree
  } elseif { [dict exists $registers [$inst getName]] } {
    set kind flops
  } elseif { [string match sg13g2_dlygate* $name]
             || ($cell ne "" && [get_property $cell is_buffer]) } {
    set kind buffers
  } else {
    set kind logic
  }
  set area($kind) [expr { $area($kind) + [area_um2 $master] }]
  incr count($kind)
}
set cell_area 0.0
foreach kind {flops clock_gates clock_tree buffers antenna logic spares} {
  set cell_area [expr { $cell_area + $area($kind) }]
}
if { $count(flops) == 0 || $macros == 0 } {
  error "no flip-flops or no memories found in $::env(STAGE_INPUT)"
}

# utilization
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set spare_utilization [expr { 100.0 * $area(spares) / $core_area }]
set band_low [expr { 100.0 * ($base_area * (1 + $growth_low) + $planned_macro_area) / $core_area }]
set band_high [expr { 100.0 * ($base_area * (1 + $growth_high) + $planned_macro_area) / $core_area }]
set band_low [expr { min($band_low, $planned_utilization) }]
set band_high [expr { max($band_high, $planned_utilization) }]
set pass [expr { $utilization >= $band_low && $utilization <= $band_high }]

set labels {
  flops "flip-flops"
  clock_gates "clock gates"
  clock_tree "clock tree buffers and inverters"
  buffers "repair and hold buffers, delay cells"
  antenna "antenna diodes"
  logic "other logic, lockup latches, ties"
  spares "spare cells and their ties"
  fill "fill (left out)"
  decap "decap (left out)"
}
set text "utilization on [file tail $::env(STAGE_INPUT)]\n"
append text [format "core %.2f x %.2f um, %.0f um2\n" [expr { double([$core dx]) / $dbu }] \
  [expr { double([$core dy]) / $dbu }] $core_area]
foreach {kind label} $labels {
  append text [format "  %-40s %7d cells %11.0f um2\n" $label $count($kind) $area($kind)]
}
append text [format "standard cells without fill and decap %.0f um2 (%.1f%% of the core)\n" $cell_area \
  [expr { 100.0 * $cell_area / $core_area }]]
append text [format "memories %d, %.0f um2 (%.1f%% of the core)\n" $macros $macro_area \
  [expr { 100.0 * $macro_area / $core_area }]]
append text [format "planned cells %.0f um2 at 15%% to 20%% growth: %.0f to %.0f um2\n" $base_area \
  [expr { $base_area * (1 + $growth_low) }] [expr { $base_area * (1 + $growth_high) }]]
append text [format "utilization without the spare cells %.2f%%, spare cells %.2f%%\n" \
  [expr { $utilization - $spare_utilization }] $spare_utilization]
append text [format "utilization %.2f%% against the planned %.0f%% (band %.2f%% to %.2f%%): %s\n" $utilization \
  $planned_utilization $band_low $band_high [expr { $pass ? "pass" : "FAIL" }]]
puts -nonewline $text
file mkdir $report_dir
set report [open $report_dir/utilization.txt w]
puts -nonewline $report $text
close $report

if { !$pass } {
  error [format "utilization %.2f%% is outside %.2f%% to %.2f%%" $utilization $band_low $band_high]
}
