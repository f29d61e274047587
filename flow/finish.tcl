set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
set reports $::env(BUILD)/reports
set build $::env(BUILD)

# filler
# only the kit's fill cells: its decap cells are left out of the fill.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# nets named as an instance
# a SPEF names a net's inner nodes NET:N and a pin INST:PIN, so a net that bears an instance's name reads back
# with its nodes taken for pins of that instance ("pin NAME:8 not found"), and sign-off's parasitics check then
# finds it partly annotated. the routing ECO of release 1.1 named the tie nets of the padding buffers that it
# takes out of the clock path as their tie cells (clk_pad_N_tie); it now names them apart, and any such net that
# is left gets the suffix _net here.
set renamed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    set new_name ${name}_net
    if { [$block findNet $new_name] ne "NULL" } {
      error "net $name bears an instance's name, and $new_name is taken"
    }
    $net rename $new_name
    lappend renamed_nets $name
  }
}
puts "final: [llength $renamed_nets] nets that bore an instance's name renamed with _net: $renamed_nets"

# final database and views
# they are written ahead of the extraction, which changes the router's wires at pins
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_db $::env(STAGE_OUTPUT)

# final timing on extracted parasitics
# each corner is extracted in a session of its own and scaled as sign-off scales it; final.spef is the
# typical extraction
set ::env(STAGE_INPUT) $build/final.odb
set ::env(EXTRACT_PREFIX) $build/final
set ::env(EXTRACT_CORNERS) {typ slow fast}
exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
  > $build/logs/6_1_extract.log 2>@1
file copy -force $build/final_typ.spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set summary [open $reports/6_1_final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s: setup worst slack %.3f tns %.3f, hold worst slack %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/6_1_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/6_1_final_hold.txt
report_design_area

# stream
# the technology file finds its LEFs relative to the DEF's folder, so it is written beside final.def.
# streamed from another folder the GDS loses its vias with only a warning.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file copy -force $platform/lef/sg13g2_tech.lef $build/objects/klayout_tech.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output $build/objects/klayout.lyt \
  --lef-files $build/objects/klayout_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $build --map-files $platform/sg13g2.map >@ stdout 2>@ stderr
set gds_files [list $platform/gds/sg13g2_stdcell.gds {*}$::env(ADDITIONAL_GDS)]
# the memories' bit-cell placeholders have no layout of their own
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=klang_tfp -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/6_1_stream.gds -rd tech_file=$build/objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $build/logs/6_1_stream.log 2>@1
if { ![file exists $build/6_1_stream.gds] } {
  error "klayout wrote no 6_1_stream.gds, see logs/6_1_stream.log"
}
