source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/eat_top/vias.tcl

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
report_check_types -max_slew -max_capacitance -violators

lassign [eco_snapshot] cells pins
remove_fillers

# APB CLOCK DELAY
# In shift one tester clock drives clk and pclk, so the crossings between them are timed there with hold. The APB
# tree ends about 400 ps before the spine's, which the hold repair would have to make up on every crossing. A chain
# of delay buffers ahead of the APB tree's root brings its mean to that of the core registers that it meets, in the
# bridge, the register file and the reset block. In func the two clocks are
# asynchronous, every crossing is bounded without clock latency, and the APB ports' budgets follow the tree.
proc clock_sink_mean {clock patterns} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
        break
      }
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

set apb_root [get_pins clkbuf_0_pclk/A]
set apb_root_inst [$block findInst clkbuf_0_pclk]
set apb_delays 0
set apb_index [eco_next_index apb_clock_delay]
for {set round 0} {$round < 3} {incr round} {
  set core_mean [clock_sink_mean clk {u_apb_bridge/* u_registers/* u_reset/*}]
  set apb_mean [clock_sink_mean pclk *]
  utl::info FLW 70 [format "mean clock arrival %.1f ps at the core registers beside the bridge, %.1f ps at the APB registers" \
    $core_mean $apb_mean]
  set count [expr {int(round(($core_mean - $apb_mean) / $delay_step))}]
  if {$count <= 0} break
  lassign [$apb_root_inst getLocation] x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [get_full_name [get_nets -of_objects $apb_root]] -load_pins $apb_root -buffer_cell $delay_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name apb_clock_delay_$apb_index \
      -net_name apb_clock_delay_${apb_index}_net
    incr apb_delays
    incr apb_index
  }
  estimate_parasitics -placement
  eco_read_parasitics $::env(BUILD_DIR)/final.spef
}
utl::info FLW 71 "$apb_delays delay buffers ahead of the APB clock tree"

# CLOCK PIN SLEW
# A register far from its leaf buffer gets a buffer half way along its clock wire.
set clock_slew_repair 90.0         ;# ps at SS
set clock_repair_buffer BUFx8_ASAP7_75t_L
set clock_fixes 0
set clock_index [eco_next_index clock_repair]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_repair} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set from [[sta::sta_to_db_pin $driver] getAvgXY]
  set to [[sta::sta_to_db_pin $pin] getAvgXY]
  set x [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
  set y [expr {([lindex $from 2] + [lindex $to 2]) / 2}]
  utl::info FLW 72 [format "%s: clock slew %.1f ps, driven by %s" [get_full_name $pin] [get_property $pin slew_max] \
    [get_full_name $driver]]
  insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell $clock_repair_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_repair_$clock_index \
    -net_name clock_repair_${clock_index}_net
  incr clock_fixes
  incr clock_index
}
utl::info FLW 73 "$clock_fixes clock pins buffered"

# EARLY SINKS
# A spine register whose clock comes more than the skew budget before the latest one gets delay ahead of its clock
# pin. One register in an ingress FIFO arrived 25 ps before any other.
set skew_budget 95.0               ;# ps at SS with late derating, about 90 without, against 100 over both levels
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "eat_slice"} {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
}
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
set skew_fixes 0
set skew_index [eco_next_index clock_skew]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival >= $latest - $skew_budget} continue
  set count [expr {int(ceil(($latest - $skew_budget - $arrival) / $delay_step))}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  utl::info FLW 74 [format "%s: clock at %.1f ps against the latest %.1f ps, %d delay buffers" [get_full_name $pin] \
    $arrival $latest $count]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $delay_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_skew_$skew_index \
      -net_name clock_skew_${skew_index}_net
    incr skew_fixes
    incr skew_index
  }
}
utl::info FLW 75 "$skew_fixes delay buffers ahead of early spine registers"

# PARASITICS AND ROUTER FOR THE REPAIRS
# The repairs estimate the nets that they change on placement and keep sign-off's extraction for the rest. They
# report each cell that they swap to the global router, which must know every net by then: in a round that inserted no
# clock buffers above, the setup repair stopped with a segmentation fault in the router's callback of its first flavour
# swap (grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster). Opening and closing incremental global routing
# here, with nothing changed, lets the same repair run (+12.1 ps from -8.5 ps in a trial on that round's database).
# The repairs themselves run with it closed, for the reason given with GRT-0703 in flow/common/eco.tcl.
estimate_parasitics -placement
eco_read_parasitics $::env(BUILD_DIR)/final.spef
global_route -start_incremental
global_route -end_incremental

# REPAIR IN FUNC
# A round on a database that an earlier round routed keeps the nets that it did not touch, and estimates the rest.
# After the first round, with half these slew and cap margins and 5 ps of setup margin, the routed wires of its repair
# buffers came out longer than estimated: 27 pins over the slew limit by up to 79 ps and three outputs 7 ps short.
set slew_margin 20                 ;# percent below the limits
set cap_margin 20
set eco_setup_margin 12            ;# ps, on sign-off's extraction
set eco_hold_margin 6
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# HOLD IN SHIFT
# The shift constraints are the functional ones with scan_en high and the crossings' hold checks back in.
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
report_worst_slack -min
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
report_worst_slack -max
report_worst_slack -min

eco_legalise $cells

# GLOBAL ROUTE OF THE CHANGES
eco_global_route_changes $cells $pins
write_db $::env(BUILD_DIR)/eco_placed.odb

# DETAILED ROUTE
# Only the changed nets lack wires, and every other wire is kept, as in the port reroute and the hold round; the routed
# nets lose their non-default rules first. Until 2026-12-24 this round removed every wire and routed all nets again
# from their guides (about 135 minutes at 12 threads), since with the untouched wires kept the router's third
# iteration had stopped on a pin without access point (DRT-1231) in four tries, each on other pins of untouched
# registers. Those tries ran before the changes' global route was shared with the hold round and before the routed
# nets' rules were dropped, which removed most of the port reroute's violations on kept wires. eco_detailed_route
# clears the wire of a net with a blocked pin and starts again, up to four times.
eco_drop_routed_rules
set reports $::env(BUILD_DIR)/reports
eco_detailed_route 20 $reports/10_eco_drc.rpt 4 1

remove_loose_grid_vias

# FILL, DATABASE AND EXTRACTION
eco_fill_write_extract $fill_cells
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
