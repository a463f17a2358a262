source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/eat_top/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
source flow/common/parasitics.tcl
read_constraints constraints/eat_top.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster eat_slice] getWidth]]

# PORT BUFFERS
# A west or east port's net runs from its pin across a slice to its buffer at the spine's edge. Timing-driven placement
# and repair would buffer that wire, and the legaliser put such buffers far from the path, up to 140 um off the pin's
# level, so the nets are kept from both.
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
set die [$block getDieArea]

proc side_port_buffers {} {
  global block die port_buffer
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } else {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $port_buffer} {
        lappend found $net $inst $side [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $found
}

foreach {net inst side y} [side_port_buffers] {
  $net setDoNotTouch 1
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The placer had left some port buffers in mid-spine, and the router took their wires through the spine. Each goes to
# the spine's edge on its port's side, level with its pin, so that its wire crosses the slice straight.
set spine_west [[[$block findInst u_slice0] getBBox] xMax]
set spine_east [[[$block findInst u_slice1] getBBox] xMin]
set edge_margin [ord::microns_to_dbu 1.0]
set moved 0
foreach {net inst side y} [side_port_buffers] {
  set width [[$inst getMaster] getWidth]
  set x [expr {$side eq "west" ? $spine_west + $edge_margin : $spine_east - $edge_margin - $width}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 72 "$moved west and east port buffers moved to the spine's edges"

# REPAIR
# Repair leaves a net under case analysis alone, so scan_en is freed while its 23,000 pins get their buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# DETAILED PLACEMENT
# The west and east port buffers can only sit in the spine, a slice's width from their pins, so they may move that far.
detailed_placement -max_displacement [expr {int(ceil(1.1 * $slice_width))}]
optimize_mirroring
check_legal
check_macros
global_connect

# CHECKS
check_supplies {VDD VSS}
estimate_parasitics -placement
check_endpoints

# REPORTS
set reports $::env(BUILD_DIR)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_place_hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/5_place_setup_$corner.end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def
