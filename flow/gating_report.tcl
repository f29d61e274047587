foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [expr { [info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD)/reports" }]
set target [expr { [info exists ::env(GATING_TARGET)] ? $::env(GATING_TARGET) : 90.0 }]

# clock source of a pin
# the walk goes up through buffers and inverters and stops at the first clock gate, a pad or any other
# driver. a test clock mux is followed through A0, the input that test_mode low selects.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

proc clock_source { net } {
  set gates 0
  set first_gate ""
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      if { [llength [$net getBTerms]] > 0 } {
        return [list $gates $first_gate "port [[lindex [$net getBTerms] 0] getName]"]
      }
      return [list $gates $first_gate "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set cell [get_lib_cells -quiet */$master]
    if { [string match sg13g2_slgcp_* $master] } {
      incr gates
      if { $first_gate eq "" } {
        set first_gate [$inst getName]
      }
      set net [input_net $inst CLK]
    } elseif { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      set net [input_net $inst A]
    } elseif { [string match sg13g2_mux2_* $master] } {
      set net [input_net $inst A0]
    } else {
      return [list $gates $first_gate "$master [$inst getName]"]
    }
  }
  return [list $gates $first_gate "unconnected"]
}

proc clock_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# flip-flops and memories
set flops {}
set memories {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  # spare flip-flops (spares.tcl) have their clock pin tied low and are counted by the spare table
  if { [regexp {^spare_c[0-9]+_flop_[0-9]+$} [$inst getName]] } {
    continue
  }
  if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
    lappend memories $inst
  } else {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "no flip-flops found in $::env(STAGE_INPUT)"
}

set gated 0
set levels [dict create]
set ungated [dict create]
foreach inst $flops {
  set pins [clock_pins $inst]
  if { [llength $pins] != 1 } {
    error "[$inst getName] has [llength $pins] clock pins"
  }
  lassign [clock_source [[lindex $pins 0] getNet]] gates first_gate source
  dict incr levels $gates
  if { $gates > 0 } {
    incr gated
  } else {
    set module [file dirname [$inst getName]]
    dict lappend ungated $module "[$inst getName] from $source"
  }
}

set memory_pins 0
set memory_gated 0
foreach inst $memories {
  foreach iterm [clock_pins $inst] {
    incr memory_pins
    if { [lindex [clock_source [$iterm getNet]] 0] > 0 } {
      incr memory_gated
    }
  }
}

# clock gates by kind; the spare clock gates (spares.tcl) gate nothing and are counted apart
set unit_gates 0
set bank_gates 0
set spare_gates 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_gates
    } elseif { [regexp {/u_[a-z0-9_]+_gate/u_cell$} [$inst getName]] } {
      incr unit_gates
    } else {
      incr bank_gates
    }
  }
}

# report
set share [expr { 100.0 * $gated / [llength $flops] }]
set pass [expr { $share >= $target }]
set text "clock gating on [file tail $::env(STAGE_INPUT)]\n"
append text [format "clock gates: %d unit gates, %d bank gates, %d spare clock gates\n" $unit_gates $bank_gates \
  $spare_gates]
append text [format "flip-flops %d, behind a clock gate %d, share %.1f%% against at least %.1f%%: %s\n" \
  [llength $flops] $gated $share $target [expr { $pass ? "pass" : "FAIL" }]]
append text "flip-flops by number of clock gates on the path:"
foreach count [lsort -integer [dict keys $levels]] {
  append text " $count: [dict get $levels $count]"
}
append text "\n"
append text [format "memory clock pins %d on %d memories, behind a clock gate %d\n" $memory_pins \
  [llength $memories] $memory_gated]
append text "ungated flip-flops by module:\n"
foreach module [lsort [dict keys $ungated]] {
  set names [dict get $ungated $module]
  append text [format "  %-40s %5d\n" $module [llength $names]]
}
append text "ungated flip-flops:\n"
foreach module [lsort [dict keys $ungated]] {
  foreach name [lsort -dictionary [dict get $ungated $module]] {
    append text "  $name\n"
  }
}
file mkdir $report_dir
set report [open $report_dir/gating.txt w]
puts -nonewline $report $text
close $report
puts -nonewline [join [lrange [split $text \n] 0 [expr { 5 + [dict size $ungated] }]] \n]
puts ""

if { !$pass } {
  error [format "%.1f%% of flip-flops are behind a clock gate, below %.1f%%" $share $target]
}
