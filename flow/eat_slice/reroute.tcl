source $::env(BUILD_DIR)/platform.tcl
source $::env(BUILD_DIR)/platform_finish.tcl
source flow/eat_slice/settings.tcl
source flow/common/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# NETS IN VIOLATION
# The nets that the router's report of the stage before (REROUTE_REPORT, by default the ECO's) names lose their wires and are routed again from their guides, the rest of
# the routing staying as it is. A clock net among them also loses its non-default rule: the ECO left one such net
# 17 nm inside the line buffer's M4 obstruction, where its double-width wire met the macro's edge.
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
# The fill goes first and comes back after routing: with it in place the router counted 191 M1 and M2 spacing
# violations against the fillers that it could not mend.
remove_fillers
set report $reports/11_eco_drc.rpt
if {[info exists ::env(REROUTE_REPORT)] && $::env(REROUTE_REPORT) ne ""} {
  set report $::env(REROUTE_REPORT)
}
set file [open $report]
set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] {set name}]]
close $file
if {![llength $names]} {
  error "the ECO's router report names no net, so there is nothing to route again"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the router's report names $name, which is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL"} {
    $net setNonDefaultRule NULL
    utl::warn FLW 65 "$name: non-default rule [$rule getName] taken off"
  }
  utl::info FLW 66 "$name is routed again"
}

# DETAILED ROUTE
detailed_route -droute_end_iter $eco_route_iterations -output_drc $reports/12_reroute_drc.rpt -verbose 1
check_antennas -report_file $reports/12_reroute_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_legal
check_supplies {VDD VSS}

write_db $::env(BUILD_DIR)/reroute.odb
write_def $::env(BUILD_DIR)/reroute.def

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/reroute.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/reroute.spef
}
set ::clock_tree_built 1
read_constraints constraints/eat_slice.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/reroute.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
