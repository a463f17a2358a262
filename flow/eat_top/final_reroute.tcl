source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/eat_top/vias.tcl

# PORT WIRES ROUTED AGAIN
# West and east port wires cross a slice on M6 to their buffers at the spine's edge. The global router took some of
# them down the die's edge, through the channel on M4 and then along M3 and M5 in the spine, up to 130 um longer than
# the straight line, although most M6 tracks over the slices stay free; three input buffers broke the slew limit on
# sign-off's extraction. Each input port net whose slew on that extraction comes within the margin of the limit loses
# its wire and gets guides of its own: a band of three rows on M6 and M7 from its pin straight to the buffer's
# columns, and M1 to M7 in three columns at the buffer. Every other wire stays, and the router routes the cleared nets
# from these guides. Nothing is placed or resized.
set reroute_slew_margin 10.0       ;# percent below the slew limit
set reroute_band 1                 ;# routing cells either side of the pin's row and of the buffer's column

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $route_clock_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/eat_top.sdc
set_propagated_clock [all_clocks]
eco_read_parasitics $::env(BUILD_DIR)/final.spef
report_check_types -max_slew -violators

# CHOICE OF NETS
# Only inputs: their buffers stand at the spine's edge and take the whole port wire at their pins. The limit is the
# kit's default max_transition, the only slew limit on these pins.
set port_slew_limit 320.0          ;# ps
set chosen {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set pin [get_pins [[lindex [$net getITerms] 0] getName]]
  set slew [get_property $pin slew_max]
  if {$slew > $port_slew_limit * (1.0 - $reroute_slew_margin / 100.0)} {
    utl::info FLW 110 [format "%s: slew %.1f ps at %s" $name $slew [get_full_name $pin]]
    dict set chosen $name $net
  }
}
proc report_port_slacks {chosen when} {
  dict for {name net} $chosen {
    set setup [get_property [get_ports $name] slack_max]
    set hold [get_property [get_ports $name] slack_min]
    utl::info FLW 115 [format "%s %s: setup slack %.1f ps, hold slack %.1f ps" $name $when $setup $hold]
  }
}
report_port_slacks $chosen before
utl::info FLW 111 "[dict size $chosen] port nets routed again"
# With no such port net the round writes nothing, and make top-final-reroute keeps the final database.
if {[dict size $chosen] == 0} {
  utl::info FLW 112 "no port net within $reroute_slew_margin% of its slew limit: the final database stays as it is"
  exit 0
}

# GUIDES
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_index {grid value} {
  set index 0
  for {set i 0} {$i < [llength $grid]} {incr i} {
    if {[lindex $grid $i] <= $value} {
      set index $i
    }
  }
  return $index
}
proc cell_edge {grid index limit} {
  if {$index < 0} {
    return [lindex $grid 0]
  }
  if {$index >= [llength $grid]} {
    return $limit
  }
  return [lindex $grid $index]
}
proc add_guide {net layer_name x0 y0 x1 y1 at_pin} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$at_pin} {
    $guide setIsConnectedToTerm 1
  }
}
set upper {M6 M7}
set stack {M1 M2 M3 M4 M5 M6 M7}
dict for {name net} $chosen {
  set bterm [lindex [$net getBTerms] 0]
  set iterm [lindex [$net getITerms] 0]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$iterm getAvgXY] found cell_x cell_y
  set pin_row [cell_index $grid_y $pin_y]
  set pin_column [cell_index $grid_x $pin_x]
  set cell_row [cell_index $grid_y $cell_y]
  set cell_column [cell_index $grid_x $cell_x]
  set band_y0 [cell_edge $grid_y [expr {$pin_row - $reroute_band}] [$die yMax]]
  set band_y1 [cell_edge $grid_y [expr {$pin_row + $reroute_band + 1}] [$die yMax]]
  set column_x0 [cell_edge $grid_x [expr {$cell_column - $reroute_band}] [$die xMax]]
  set column_x1 [cell_edge $grid_x [expr {$cell_column + $reroute_band + 1}] [$die xMax]]
  set band_x0 [expr {min([cell_edge $grid_x $pin_column [$die xMax]], $column_x0)}]
  set band_x1 [expr {max([cell_edge $grid_x [expr {$pin_column + 1}] [$die xMax]], $column_x1)}]
  set column_y0 [expr {min($band_y0, [cell_edge $grid_y [expr {$cell_row - $reroute_band}] [$die yMax]])}]
  set column_y1 [expr {max($band_y1, [cell_edge $grid_y [expr {$cell_row + $reroute_band + 1}] [$die yMax]])}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  foreach layer $upper {
    add_guide $net $layer $band_x0 $band_y0 $band_x1 $band_y1 [expr {$layer eq $pin_layer}]
  }
  foreach layer $stack {
    add_guide $net $layer $column_x0 $column_y0 $column_x1 $column_y1 [expr {$layer eq "M1"}]
  }
  utl::info FLW 113 [format "%s: guides from (%.2f, %.2f) to (%.2f, %.2f) um" $name [ord::dbu_to_microns $pin_x] \
    [ord::dbu_to_microns $pin_y] [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]]
}

# DETAILED ROUTE
# The router keeps the wires that it finds and routes the nets without one. The fillers come out for the route and go
# back after it, as in the flow. On the top of 2026-12-24 the router's first iteration stopped after 35 minutes on a
# pin without access point (DRT-1231) on an untouched register's scan enable, with or without the fillers; the retry
# clears that net's wire and starts again in the same session, which keeps the first attempt's violations. Nets
# named in REROUTE_CLEAR lose their wires before the first attempt instead. The violations are reported after every
# iteration.
set reports $::env(BUILD_DIR)/reports
remove_fillers
if {[info exists ::env(REROUTE_CLEAR)]} {
  foreach name $::env(REROUTE_CLEAR) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 116 "REROUTE_CLEAR names no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 117 "$name routed again (REROUTE_CLEAR)"
  }
}
# 236 nets carry the tree builder's double-spacing rules, and in the third try 416 of the 532 violations left after the
# router's second iteration lay between a clock net and its neighbours, so eco_drop_routed_rules runs first.
eco_drop_routed_rules
eco_detailed_route 20 $reports/12_reroute_drc.rpt 3 1
remove_loose_grid_vias

# FILL, DATABASE AND EXTRACTION
eco_fill_write_extract $fill_cells
dict for {name net} $chosen {
  set pin [get_pins [[lindex [$net getITerms] 0] getName]]
  utl::info FLW 114 [format "%s: slew %.1f ps at %s on the flow's extraction" $name [get_property $pin slew_max] \
    [get_full_name $pin]]
}
report_port_slacks $chosen after
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
