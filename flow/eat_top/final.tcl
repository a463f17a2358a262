source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/eat_top/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/8_eco.odb

# NET NAMES
# The H-tree gives each of its buffers and the net that it drives one name, which a Verilog netlist cannot hold (sign-off's
# equivalence check stopped on clock_bar_east). Each such net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 95 "$renamed nets named like an instance renamed"

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# TIMING ON EXTRACTED PARASITICS
# M8 and M9 carry no resistance in the platform, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_constraints constraints/eat_top.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
check_antennas
set reports $::env(BUILD_DIR)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/9_final_hold.rpt
report_clock_skew > $reports/9_final_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
