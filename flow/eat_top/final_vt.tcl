source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

# THRESHOLD-VOLTAGE ECO
# The kit's R, L and SL flavours of a cell share its outline, pins and routing obstructions, and differ only in their
# implant layers. Swapping flavours on the routed top therefore needs no new wire, and sign-off's own extraction
# stays valid for the result. Each round of buffering and full rerouting before this moved slack by 20 ps either
# way on other paths; this round moves only the paths that it swaps.

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
source flow/common/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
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

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set vt_setup_margin 5.0            ;# ps kept on setup by the slower flavour
set vt_hold_margin 2.0             ;# ps sought on hold
set vt_slew_margin 5.0             ;# percent below the slew limit sought
set vt_walk_port_margin 20.0       ;# ps added to the walk port's input budget, below

# WALK PORT MARGIN
# The SDC takes each port's budget against the register nearest the mean clock arrival. The top alone leaves the
# slices out of that mean, as it leaves out every macro, while the flat timing of both levels counts the slices'
# registers too, and so picks a register about 16 ps later at SS (522.8 against 506.9 ps on the routed top of
# runs/2026-12-24-flat-walk-port.rst). A later reference for an input is a later launch: there the 24 walk
# response inputs missed setup by up to 5.8 ps in the flat timing while the top alone gave them +10.1 ps. This
# session therefore adds a budget 20 ps above the SDC's 650 ps to those inputs, which the setup swaps then answer.
# The SDC itself is unchanged, and the margin does not reach the sign-off.
proc vt_walk_port_budget {} {
  set walk_inputs [get_ports {walk_req_ready walk_rsp_valid walk_rsp_data[*]}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {650.0 + $::vt_walk_port_margin}] -add_delay $walk_inputs
}
vt_walk_port_budget
report_checks -path_delay max -through [get_ports {walk_rsp_data[43]}] -format full_clock_expanded
report_worst_slack -max
report_tns -max

# FLAVOURS
# The flavours of a cell that may be used, slowest first (R, L, SL).
proc vt_flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  set flavours {}
  foreach candidate [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL] {
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $candidate]} {
        set barred 1
      }
    }
    if {!$barred || $candidate eq $master} {
      lappend flavours $candidate
    }
  }
  return $flavours
}

# Names here are the timer's; the database escapes the brackets in its own.
proc vt_master {inst_name} {
  get_property [get_cells $inst_name] ref_name
}

proc vt_swap {inst_name master} {
  replace_cell [get_cells $inst_name] $master
}

# The worst setup slack through any output of a cell.
proc vt_setup_through {inst_name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of a path: the launching register, the cells of its data part and the capturing register, in that order.
# Clock-tree cells are not among them.
proc vt_path_cells {path} {
  set names {}
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$started} {
      set started [expr {[get_full_name $pin] eq [get_full_name $start]}]
      if {!$started} continue
    }
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output" && [get_full_name $pin] ne [get_full_name $end]
        && [get_full_name $pin] ne [get_full_name $start]} continue
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {$inst_name ni $names} {
      lappend names $inst_name
    }
  }
  return $names
}

# HOLD
# On each path that misses hold, each of its cells in turn takes the flavour that gives the path the most hold, as long
# as every path through the cell's outputs and the path's own endpoint keep the setup margin, until the path has the
# hold margin. A slower flavour lengthens a data cell and a launching register's clock to output; for the capturing
# register the flavours' hold times differ.
proc vt_fix_hold {label} {
  set swaps 0
  for {set round 0} {$round < 5} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $::vt_hold_margin -sort_by_slack -group_path_count 200 \
      -endpoint_path_count 1]
    if {![llength $paths]} break
    # The timer frees its path objects once the netlist changes, so each path is read into names first.
    set work {}
    foreach path $paths {
      lappend work [get_full_name [get_property $path endpoint]] [vt_path_cells $path]
    }
    set before $swaps
    foreach {endpoint_name inst_names} $work {
      set endpoint [get_pins -quiet $endpoint_name]
      if {![llength $endpoint]} continue
      foreach inst_name $inst_names {
        if {[get_property $endpoint slack_min] >= $::vt_hold_margin} break
        set master [vt_master $inst_name]
        set best $master
        set best_hold [get_property $endpoint slack_min]
        foreach flavour [vt_flavours $master] {
          if {$flavour eq $master} continue
          vt_swap $inst_name $flavour
          set hold [get_property $endpoint slack_min]
          if {$hold > $best_hold && [vt_setup_through $inst_name] >= $::vt_setup_margin
              && [get_property $endpoint slack_max] >= $::vt_setup_margin} {
            set best $flavour
            set best_hold $hold
          }
        }
        vt_swap $inst_name $best
        if {$best ne $master} {
          utl::info FLW 77 [format "%s hold: %s %s to %s, %s at %.1f ps" $label $inst_name $master $best \
            $endpoint_name $best_hold]
          incr swaps
        }
      }
    }
    if {$swaps == $before} break
  }
  return $swaps
}

# A swap marks its cell's nets for the global router, which crashes (signal 11 in addDirtyNet) unless incremental
# global routing has been started. With it started, swapped cells' nets lost their detailed wires (in_valid,
# beat[106]), ended or not. This session therefore only chooses the swaps and writes them to a list;
# final_vt_apply.tcl makes them on the routed database read afresh, with no router loaded.
global_route -start_incremental

# SETUP
# Only flavour swaps: no buffer, no resizing, no pin swap.
repair_timing -setup -sequence vt_swap -setup_margin $vt_setup_margin -repair_tns 100 -skip_last_gasp

# SLEW
# A pin over the slew limit gets its net's driver in the fastest flavour that keeps the driver's hold.
set slew_swaps 0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  # The driver is found across module edges: the timer's net of a pin inside a module lists only that module's pins.
  set drivers {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && ![$other is_top_level_port] && [get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  $connected finish
  if {[llength $drivers] != 1} {
    utl::info FLW 76 "slew: $pin_name has [llength $drivers] cell outputs on its net"
    continue
  }
  set driver [lindex $drivers 0]
  set inst_name [get_full_name [get_cells -of_objects $driver]]
  set master [vt_master $inst_name]
  set flavours [vt_flavours $master]
  set fastest [lindex $flavours end]
  if {$fastest eq "" || $fastest eq $master} {
    utl::info FLW 76 "slew: $pin_name is driven by $inst_name, a $master"
    continue
  }
  set slew [get_property $pin slew_max]
  vt_swap $inst_name $fastest
  set hold [get_property $driver slack_min]
  if {[get_property $pin slew_max] >= $slew || ($hold ne "" && $hold < $vt_hold_margin)} {
    utl::info FLW 76 [format "slew: %s as a %s gives %.1f ps at %s and %.1f ps of hold; kept a %s" $inst_name $fastest \
      [get_property $pin slew_max] $pin_name $hold $master]
    vt_swap $inst_name $master
    continue
  }
  utl::info FLW 78 [format "slew: %s %s to %s, %s from %.1f to %.1f ps" $inst_name $master $fastest $pin_name $slew \
    [get_property $pin slew_max]]
  incr slew_swaps
}
utl::info FLW 79 "$slew_swaps drivers of pins over the slew limit swapped to a faster flavour"

# HOLD IN FUNC AND SHIFT
set hold_swaps [vt_fix_hold func]
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
incr hold_swaps [vt_fix_hold shift]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
utl::info FLW 84 "$hold_swaps steps to slower flavours for hold"

# SWAP LIST
# One line for each cell whose master changed: its name, its old master and its new one.
set handle [open $::env(BUILD_DIR)/vt_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 85 "the flavour ECO added $name"
  }
  set now [[$inst getMaster] getName]
  if {$now ne [dict get $masters $name]} {
    puts $handle [list $name [dict get $masters $name] $now]
    incr swapped
  }
}
close $handle
utl::info FLW 86 "$swapped cells to swap, listed in $::env(BUILD_DIR)/vt_swaps.txt"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
