source $::env(BUILD_DIR)/platform.tcl
source $::env(BUILD_DIR)/platform_finish.tcl
source flow/eat_slice/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

eco_read_parasitics $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints constraints/eat_slice.sdc
eco_read_parasitics $::env(BUILD_DIR)/final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
remove_fillers
lassign [eco_snapshot] before pins

# REPAIR
global_route -start_incremental
repair_design -slew_margin [expr {$slew_margin / 2}] -cap_margin [expr {$cap_margin / 2}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# THRESHOLD FLAVOUR
# At most 25% of the cells may be SLVT. Data-path SLVT cells with the most setup slack take their LVT twin, whose
# footprint and pins are the same, in batches, while the worst setup slack stays above the ECO margin (or where it
# was, if lower); a batch that breaks that is undone and the swapping stops. Cells on clock nets keep their flavour, since the tree is balanced on them.
proc flavour_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# The clock network, from the port through buffers, inverters and clock gates.
set clock_cells {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
      if {[dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] 1
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

lassign [flavour_counts] cells slvt
set excess [expr {$slvt - int(floor($cells * $slvt_target / 100.0))}]
set candidates {}
if {$excess > 0} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [dict exists $clock_cells [$inst getName]]} continue
    regsub {_SL$} $master _L twin
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [$iterm getName /]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst >= $vt_swap_slack} {
      lappend candidates [list $inst $worst]
    }
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set swap_floor [expr {min([sta::worst_slack -max], $eco_setup_margin)}]
set swapped {}
set first 0
while {$excess > 0 && $first < [llength $candidates]} {
  set batch [lrange $candidates $first [expr {$first + min($excess, $vt_swap_batch) - 1}]]
  incr first [llength $batch]
  set done {}
  foreach entry $batch {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    regsub {_SL$} $master _L twin
    replace_cell [$inst getName] $twin
    lappend done [list $inst $master]
  }
  if {[sta::worst_slack -max] < $swap_floor} {
    foreach entry $done {
      replace_cell [[lindex $entry 0] getName] [lindex $entry 1]
    }
    utl::info FLW 63 [format "a batch of %d LVT swaps took setup below %.1f ps and was undone" [llength $done] \
      $swap_floor]
    break
  }
  lappend swapped {*}$done
  incr excess -[llength $done]
}
lassign [flavour_counts] cells slvt
utl::info FLW 62 [format "%d SLVT cells to LVT; SLVT now %d of %d cells (%.1f%%)" [llength $swapped] $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]

# A swapped cell keeps its footprint and pins, so its wires stay.
foreach entry $swapped {
  lassign $entry inst master
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    dict set before $name [lreplace [dict get $before $name] 0 0 [[$inst getMaster] getName]]
  }
}

eco_legalise $before
eco_clear_wires $before $pins 1.0
global_route -end_incremental

# The tree's double-spacing rules go first: on the last layout the router stopped at its limit with 1,284 violations,
# most of them M1 and M2 spacing of clock nets, which a route without the rules then mended.
set reports $::env(BUILD_DIR)/reports
eco_drop_routed_rules
eco_detailed_route $eco_route_iterations $reports/11_eco_drc.rpt 3

# Nets that this route leaves in violation are routed again by the reroute stage (make slice-reroute), which reads
# this report. Done here, the second route of one net stopped after 40 minutes of whole-block passes.

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_legal
check_supplies {VDD VSS}

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
