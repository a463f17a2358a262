source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/eat_top/vias.tcl

# HOLD BUFFERS ON THE ROUTED TOP
# After the port reroute the west input wires are shorter, so their data reaches the spine's spare registers earlier;
# on sign-off's extraction three of them missed hold at FF by up to 3.8 ps, and the flavour ECO had already put every
# cell of those paths in the slowest flavour. This round inserts hold buffers on the endpoints below the margin, in
# func and in shift, legalises only the new cells, routes globally only the nets that changed, and routes those in
# detail with every other wire kept. Nothing else is resized, moved or buffered.
set hold_margin 6.0                ;# ps sought on hold, on sign-off's extraction
set hold_setup_margin 5.0          ;# ps of setup that a hold buffer must leave

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $route_clock_layers
set block [ord::get_db_block]

eco_read_parasitics $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints constraints/eat_top.sdc
set_propagated_clock [all_clocks]
eco_read_parasitics $::env(BUILD_DIR)/final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

lassign [eco_snapshot] cells pins
remove_fillers

# HOLD IN FUNC AND SHIFT
# The shift constraints are the functional ones with scan_en high and the crossings' hold checks back in.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
report_worst_slack -max
report_worst_slack -min

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    utl::info FLW 119 "hold buffer [$inst getName] ([[$inst getMaster] getName])"
    incr added
  }
}
utl::info FLW 120 "$added hold buffers added"
# With no endpoint below the margin the round writes nothing, and make top-final-hold keeps the final database.
if {$added == 0} {
  utl::info FLW 121 "no endpoint below the hold margin: the final database stays as it is"
  exit 0
}

eco_legalise $cells
eco_global_route_changes $cells $pins

# DETAILED ROUTE
# Only the changed nets lack wires. The routed nets carry no non-default rule since the port reroute.
set reports $::env(BUILD_DIR)/reports
eco_detailed_route 20 $reports/13_hold_drc.rpt 3 1
remove_loose_grid_vias

# FILL, DATABASE AND EXTRACTION
eco_fill_write_extract $fill_cells
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area
