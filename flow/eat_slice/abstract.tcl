source $::env(BUILD_DIR)/platform.tcl
source flow/common/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/common/parasitics.tcl
set ::clock_tree_built [expr {$::env(STAGE) ne "5_place"}]
read_constraints $::env(BUILD_DIR)/abstract.sdc

# The routed slice is timed on its extracted wires, the globally routed one on its routes, and any earlier stage on
# placement estimates.
if {$::env(STAGE) eq "final"} {
  read_spef $::env(BUILD_DIR)/final.spef
} elseif {$::env(STAGE) eq "8_groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# VIEWS
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {$::env(VIEWS) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/eat_slice.lef
} else {
  write_timing_model -library_name eat_slice_$::env(CORNERS) -cell_name eat_slice $view_dir/eat_slice_$::env(CORNERS).lib
}
