source $::env(BUILD_DIR)/platform.tcl
source $::env(BUILD_DIR)/platform_finish.tcl
source flow/eat_slice/settings.tcl
source flow/common/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Each corner reads sign-off's own extraction where one is given, else the flow's. The SPEF is read again after the
# SDC, since a load that the SDC sets is timed wrongly until then.
set corner_names {slow SS typical TT fast FF}
proc read_parasitics {} {
  global corner_names
  foreach corner $::env(CORNERS) {
    set spef $::env(BUILD_DIR)/final.spef
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
      set spef $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints constraints/eat_slice.sdc
read_parasitics
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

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

# Cells that kept their master stay where they are while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal

# Every net whose pins changed, or whose cells changed or moved, is routed again, and so is every net of the cells
# beside them. The router found no access point on an untouched neighbour's pin (DRT-1231) while its old wires stayed.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed_insts $inst
  }
}
set reach [ord::microns_to_dbu 1.0]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $reach}]} {$column <= [$box xMax] / $reach} {incr column} {
    dict lappend buckets [expr {[$box yMin] / $reach}],$column $inst
  }
}
set reroute {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $reach}]
  set column [expr {[$box xMin] / $reach}]
  set near [list $inst]
  foreach dy {-1 0 1} {
    foreach dx {-1 0 1 2} {
      set key [expr {$row + $dy}],[expr {$column + $dx}]
      if {[dict exists $buckets $key]} {
        lappend near {*}[dict get $buckets $key]
      }
    }
  }
  foreach other $near {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set reroute $name $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 60 "ECO: [llength $changed_insts] cells added, resized or moved, [dict size $reroute] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
# A pin that the router still finds no access point on has its net's wires removed as well, and the route is
# run again.
set reports $::env(BUILD_DIR)/reports
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $eco_route_iterations -output_drc $reports/11_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 3 || ![llength $blocked]} {
    error $message
  }
  foreach {line pin} $blocked {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    utl::warn FLW 61 "no access point on $pin: routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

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
