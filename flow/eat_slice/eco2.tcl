source $::env(BUILD_DIR)/platform.tcl
source $::env(BUILD_DIR)/platform_finish.tcl
source flow/eat_slice/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

# The ECO buffers for slew on estimated wires, and its router can lay them longer: on one layout a wire buffer that
# it added left 12 pins at 0.360 ns against 0.32 ns on sign-off's extraction. The reroute of the nets in violation
# also took hold from +6.0 to +2.7 ps. This round mends both on sign-off's extraction of the result.
set slew_repair_margin 10.0        ;# percent below the limit that a resized driver must bring each pin to
set split_buffer BUFx6f_ASAP7_75t_L

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

eco_read_parasitics $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints constraints/eat_slice.sdc
eco_read_parasitics $::env(BUILD_DIR)/final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min

# SLEW VIOLATIONS
# A report line of any other form stops the run, so that no violation goes unread.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set violators {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(-+|max slew|Pin\s+Limit\s+Slew\s+Slack)$} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+\s+\(VIOLATED\)(\s+\S+)?$} $line -> pin limit slew]} {
      lappend violators [list $pin $limit $slew]
      continue
    }
    error "slew report: unread line '$line'"
  }
  return $violators
}

proc net_slew_ratio {net limit} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew / $limit)}]
  }
  return $worst
}

set violators [slew_violators]
utl::info FLW 130 "[llength $violators] pins over their slew limit on sign-off's extraction"
set nets {}
foreach entry $violators {
  lassign $entry name limit slew
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew report names $name, which is not in the design"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "slew report names $name, which is on no net of a cell"
  }
  set net [$iterm getNet]
  utl::info FLW 131 [format "%s: %s over %s on %s" $name $slew $limit [$net getName]]
  if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] > $limit} {
    dict set nets [$net getName] $limit
  }
}

lassign [eco_snapshot] cells pins
remove_fillers

# RESIZING
# Each size of the driver's function and flavour is timed on the kept, extracted wires, and the smallest that brings
# every pin of the net within the margin, with the driver's inputs within their limits, is kept.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result [$iterm getNet]
    }
  }
  return $result
}
set to_split {}
dict for {name limit} $nets {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "$name has no driving cell to resize"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> function flavour]} {
    error "$master: no size family known"
  }
  set target [expr {1.0 - $slew_repair_margin / 100.0}]
  set current [[$inst getMaster] getWidth]
  set sizes {}
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_${flavour}] {
    set cell_name [get_name $cell]
    if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $cell_name] || [get_property $cell dont_use]} continue
    set db_master [[ord::get_db] findMaster $cell_name]
    if {$db_master ne "NULL" && [$db_master getWidth] > $current} {
      lappend sizes [list $cell_name [$db_master getWidth]]
    }
  }
  set sizes [lsort -unique -index 0 $sizes]
  set before [net_slew_ratio $net $limit]
  set chosen ""
  foreach entry [lsort -integer -index 1 $sizes] {
    set size [lindex $entry 0]
    replace_cell [$inst getName] $size
    set ratio [net_slew_ratio $net $limit]
    set inputs_ok 1
    foreach input [input_nets $inst] {
      if {[net_slew_ratio $input $limit] > 1.0} {
        set inputs_ok 0
      }
    }
    utl::info FLW 133 [format "%s: driver %s as %s, worst pin at %.0f%% of the limit" $name [$inst getName] $size \
      [expr {100.0 * $ratio}]]
    if {$ratio <= $target && $inputs_ok} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [$inst getName] $master
    utl::warn FLW 134 [format "%s: no size of %s brings it within %.0f%% of the limit (%.0f%% as it is)" $name \
      $master [expr {100.0 * $target}] [expr {100.0 * $before}]]
    lappend to_split $name
  } else {
    utl::info FLW 135 [format "%s: %s %s resized to %s, worst pin from %.0f%% to %.0f%% of the limit" $name \
      [$inst getName] $master $chosen [expr {100.0 * $before}] [expr {100.0 * [net_slew_ratio $net $limit]}]]
  }
}

# SPLITTING
# A net that no size mends has its farther half of loads put behind a buffer at their centre. Its new wires have no
# extraction until after the route.
set index [eco_next_index slew_split]
foreach name $to_split {
  set net [$block findNet $name]
  lassign [[driver_of $net] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [$iterm getName /] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set loads [lsort -integer -index 3 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} {
    error "$name: too few loads to split"
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell $split_buffer -net $name -load_pins [get_pins [lmap load $far {lindex $load 0}]] \
    -location [list $x $y] -buffer_name slew_split_$index
  utl::info FLW 136 [format "%s: %d of %d loads behind slew_split_%d at (%.2f, %.2f) um" $name [llength $far] \
    [llength $loads] $index $x $y]
  incr index
}

# HOLD
report_worst_slack -min
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
report_worst_slack -min
report_worst_slack -max

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && ![string match slew_split_* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 138 "$added hold buffers added"
if {[dict size $nets] == 0 && $added == 0} {
  utl::info FLW 132 "no pin over its slew limit and no endpoint below the hold margin: the final database stays as it is"
  exit 0
}

# ROUTE OF THE CHANGES
eco_legalise $cells
eco_global_route_changes $cells $pins
eco_drop_routed_rules
set reports $::env(BUILD_DIR)/reports
eco_detailed_route $eco_route_iterations $reports/13_eco2_drc.rpt 3 1

# FILL, DATABASE AND EXTRACTION
eco_fill_write_extract $::env(FILL_CELLS)
dict for {name limit} $nets {
  set net [$block findNet $name]
  utl::info FLW 137 [format "%s: worst pin at %.0f%% of the limit on the flow's extraction" $name \
    [expr {100.0 * [net_slew_ratio $net $limit]}]]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
