# the sinks of clk, shared by the clock report and the routing session's ECO
# the tree is walked from the pad through buffers, inverters and clock gates. the test clock muxes lead to
# other clocks in this mode and antenna diodes are no sinks, and the tree builder's dummy loads have no
# output net.
proc sinks { net } {
  set pins {}
  if { $net eq "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* { }
      sg13g2_antennanp { }
      sg13g2_mux2_* { }
      sg13g2_slgcp_* { lappend pins {*}[sinks [[$inst findITerm GCLK] getNet]] }
      sg13g2_buf_* - sg13g2_dlygate* { lappend pins {*}[sinks [[$inst findITerm X] getNet]] }
      sg13g2_inv_* { lappend pins {*}[sinks [[$inst findITerm Y] getNet]] }
      default { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  return $pins
}

# the net behind the clock pad, on the core side
proc clock_root { block } {
  set root ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side ne "NULL" } {
      set root [$core_side getNet]
    }
  }
  return $root
}
