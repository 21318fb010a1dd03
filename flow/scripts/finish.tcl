# Fill, final database, DEF, netlist and parasitics

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

read_db $build/5_route.odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# Nets named like an instance get their own name, because a SPEF reader takes NAME:NODE of such a net for a
# pin of the instance and drops the parasitics there. The scan enable tree's buffers and nets share names.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# fill
# Gaps beside LVT cells take LVT fill, so every fill cell's LVT twin joins the list.
set fillers {}
foreach cell $fill_cells {
  lappend fillers $cell
  set twin [regsub {_R$} $cell _L]
  if {[[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fillers $twin
  }
}
filler_placement $fillers
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without fill, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics, from the kit's one rule set. Each corner gets its own file so that
# the views and the top read them by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
  read_spef -corner $corner $build/6_final_$corner.spef
}

set reports $build/reports
set stream [open $reports/6_final_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
