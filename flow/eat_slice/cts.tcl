source $::env(BUILD_DIR)/platform.tcl
source flow/eat_slice/settings.tcl
source flow/common/checks.tcl
source flow/eat_slice/chains.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/5_place.odb
source flow/common/parasitics.tcl
read_constraints constraints/eat_slice.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the flops, so their clock pins
# leave the net while the tree is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# Each net below the root reached through clock buffers alone, with its parent net and its scan flops.
proc clock_tree {root buffers} {
  set tree [dict create $root {parent "" flops {}}]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master in $buffers} {
        set child [[$inst getFirstOutput] getNet]
        if {$child ne "NULL"} {
          dict set tree $child [dict create parent $net flops {}]
          lappend pending $child
        }
      } elseif {[string match SDF* $master]} {
        dict set tree $net flops [concat [dict get $tree $net flops] [list $load]]
      }
    }
  }
  return $tree
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc tree_flops {tree} {
  set flops {}
  dict for {net entry} $tree {
    lappend flops {*}[dict get $entry flops]
  }
  return $flops
}

# Puts count buffers in front of the pin, next to its instance.
proc delay_pin {pin count master name} {
  set block [ord::get_db_block]
  lassign [[$pin getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block "${name}_net_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
  }
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the nearest net a few levels above the leaves of
# the ungated register tree. A leaf would clock its 25 fF pin some 30 ps after the flops.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {pin root} $sram_clocks {
  set tree [clock_tree $root $clock_buffers]
  set level {}
  dict for {net entry} $tree {
    if {[llength [dict get $entry flops]]} {
      lappend level $net
    }
  }
  for {set step 0} {$step < $sram_clock_level} {incr step} {
    set parents {}
    foreach net $level {
      set parent [dict get $tree $net parent]
      lappend parents [expr {$parent eq "" ? $net : $parent}]
    }
    set level [lsort -unique $parents]
  }
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach net $level {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  $buffer setLocation [expr {[[$sram getBBox] xMax] + [ord::microns_to_dbu $macro_halo]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 50 [format "%s/clk from %s, %.1f um from its driver" [$sram getName] [$nearest getName] \
    [ord::dbu_to_microns $best]]
  incr index
}

# LINE BUFFER CROSSINGS
# The line buffer blocks M1 to M4 from the north edge down, so a clock wire between its west side and the strip east
# of it runs round its south end, while the placement estimate takes the straight line. The tree builder centres the
# tree on the line buffer's west edge, and the strip's registers came some 60 ps late at FF on routed clock nets.
# Each clock net with loads on the far side of the line buffer hands them to a twin of its driver (a buffer where the
# driver is the port) below the line buffer, where every estimate from either side follows the real route. Branch
# balancing below then sees the detour and allows for it.
proc line_buffer_side {x y} {
  global crossing_west crossing_east crossing_south
  if {$y <= $crossing_south} {
    return south
  }
  if {$x < $crossing_west} {
    return west
  }
  if {$x > $crossing_east} {
    return east
  }
  return under
}

proc pin_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [line_buffer_side $x $y]
}

# The tree builder leaves some buffers over the line buffer, so its side of each is known only once they are legal.
detailed_placement

set line_buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_buffer_master} {
    set line_buffer $inst
  }
}
if {$line_buffer eq ""} {
  error "no $line_buffer_master instance"
}
set halo [ord::microns_to_dbu $macro_halo]
set line_box [$line_buffer getBBox]
set crossing_west [expr {[$line_box xMin] - $halo}]
set crossing_east [expr {[$line_box xMax] + $halo}]
set crossing_south [expr {[$line_box yMin] - $halo}]
set mouth_y [expr {$crossing_south - [ord::microns_to_dbu $crossing_depth]}]

# The clock nets from the port down, through buffers, inverters and clock gates.
set clock_port [$block findBTerm clk]
set pending [list [$clock_port getNet]]
set clock_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets $net
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set crossing_buffer [[ord::get_db] findMaster $clock_root_buffer]
set twins 0
set moved 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bbox [[lindex [$clock_port getBPins] 0] getBBox]
    set side [line_buffer_side [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  } else {
    set side [pin_side $driver]
  }
  if {$side ni {west east}} continue
  set far [expr {$side eq "west" ? "east" : "west"}]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [pin_side $load] eq $far} {
      lappend loads $load
    }
  }
  if {![llength $loads]} continue
  # Spread along the line buffer's south edge, since every point there serves equally.
  set x [expr {$crossing_west + ($twins * [ord::microns_to_dbu 2.0]) % ($crossing_east - $crossing_west)}]
  set movable [expr {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]}]
  set near 0
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && $load ni $loads} {
      incr near
    }
  }
  if {$movable && !$near} {
    # A driver whose loads are all on the far side moves below the line buffer itself.
    [$driver getInst] setLocation $x $mouth_y
    utl::info FLW 53 [format "%s: all %d loads on the %s side of the line buffer, driver moved below it" \
      [$net getName] [llength $loads] $far]
    incr twins
    incr moved [llength $loads]
    continue
  }
  set twin_net [odb::dbNet_create $block "clk_crossing_net_$twins"]
  $twin_net setSigType CLOCK
  if {$movable} {
    set source [$driver getInst]
    set twin [odb::dbInst_create $block [$source getMaster] "clk_crossing_$twins"]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
  } else {
    set twin [odb::dbInst_create $block $crossing_buffer "clk_crossing_$twins"]
    [$twin findITerm A] connect $net
  }
  $twin setLocation $x $mouth_y
  $twin setPlacementStatus PLACED
  [$twin findITerm Y] connect $twin_net
  foreach load $loads {
    $load disconnect
    $load connect $twin_net
  }
  utl::info FLW 53 [format "%s: %d loads on the %s side of the line buffer moved to %s" [$net getName] \
    [llength $loads] $far [$twin getName]]
  incr twins
  incr moved [llength $loads]
}
utl::info FLW 54 "$twins clock drivers below the line buffer take $moved loads across it"

# BRANCH BALANCING
# The tree builder balances the branches behind clock gates against the free tree only coarsely, and its leaves
# spread over some 45 ps at SS. Every early gate, then every early leaf buffer and SRAM clock buffer, gets buffers in
# front of its input: a first guess from the gap to the target, then one more where half a buffer's delay is still
# missing. The target lies half a buffer below the latest leaf, so the tree ends within about one buffer's delay.
set_propagated_clock [all_clocks]
set root [lindex $sram_clocks 1]
set delay_buffer [[ord::get_db] findMaster $gate_delay_buffer]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Each last net of a tree that drives registers or an SRAM, with the pins behind it and the input pin that delays
# them all. On a net that also feeds further buffers, each register is delayed on its own, since a delay in front of
# the net's driver would reach the children too.
proc clock_leaves {root gates buffers} {
  set leaves {}
  set trees [list [clock_tree $root $buffers]]
  foreach gate $gates {
    lappend trees [clock_tree [[$gate findITerm GCLK] getNet] $buffers]
  }
  foreach tree $trees {
    set parents {}
    dict for {net entry} $tree {
      dict set parents [dict get $entry parent] 1
    }
    dict for {net entry} $tree {
      if {[dict exists $parents $net]} {
        foreach flop [dict get $entry flops] {
          lappend leaves [list $flop [list $flop]]
        }
        continue
      }
      set sinks [dict get $entry flops]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend sinks $iterm
        }
      }
      if {![llength $sinks]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      lappend leaves [list [$inst findITerm $input] $sinks]
    }
  }
  return $leaves
}

set delays 0
foreach {pass guess} {first 1 second 0} {
  estimate_parasitics -placement
  set target [mean_arrival [tree_flops [clock_tree $root $clock_buffers]]]
  foreach gate $gates {
    set flops [tree_flops [clock_tree [[$gate findITerm GCLK] getNet] $clock_buffers]]
    if {![llength $flops]} continue
    set gap [expr {$target - [mean_arrival $flops]}]
    set count [expr {$guess ? int($gap / $gate_delay_step) : ($gap > $gate_delay_step / 2)}]
    if {$count > 0} {
      delay_pin [$gate findITerm CLK] $count $delay_buffer "gate_delay_[incr delays]"
      utl::info FLW 51 [format "%s %.1f ps early, %d buffers in front" [$gate getName] $gap $count]
    }
  }
}

# The leaves are found once the gates are delayed. A delay buffer adds more in front of a leaf than in front of a
# gate, so the second pass takes its step from what the first one gained.
estimate_parasitics -placement
set leaves [clock_leaves $root $gates [concat $clock_buffers $gate_delay_buffer]]
set arrivals {}
foreach leaf $leaves {
  lappend arrivals [mean_arrival [lindex $leaf 1]]
}
set target [expr {[tcl::mathfunc::max {*}$arrivals] - $gate_delay_step / 2.0}]
set counts {}
foreach leaf $leaves arrival $arrivals {
  set count [expr {int(($target - $arrival) / $gate_delay_step)}]
  if {$count > 0} {
    delay_pin [lindex $leaf 0] $count $delay_buffer "leaf_delay_[incr delays]"
  }
  lappend counts $count
}

estimate_parasitics -placement
set gained 0.0
set buffers 0
set later {}
foreach leaf $leaves arrival $arrivals count $counts {
  set now [mean_arrival [lindex $leaf 1]]
  lappend later $now
  if {$count > 0} {
    set gained [expr {$gained + $now - $arrival}]
    incr buffers $count
  }
}
set step [expr {$buffers ? $gained / $buffers : $gate_delay_step}]
set added 0
foreach leaf $leaves now $later {
  set gap [expr {$target - $now}]
  set count [expr {int(round($gap / $step))}]
  if {$count > 0} {
    delay_pin [lindex $leaf 0] $count $delay_buffer "leaf_delay_[incr delays]"
    incr added $count
  }
}
utl::info FLW 52 [format "%d leaves toward %.1f ps, %d delay buffers of %.1f ps, then %d more" [llength $leaves] \
  $target $buffers $step $added]

# SCAN CHAINS
set reports $::env(BUILD_DIR)/reports
stitch_chains $chain_count $scan_port_buffer $reports/scan_chains.txt

estimate_parasitics -placement
detailed_placement
check_legal
global_connect

# CHECKS
check_macros
check_supplies {VDD VSS}

# REPORTS
# Timing here still counts the ports from ideal clocks, until the next stage reads the SDC with the tree built.
report_clock_skew > $reports/6_cts_skew.rpt
report_clock_latency > $reports/6_cts_latency.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_cts_hold.rpt
report_clock_skew

# Arrivals at SS, midway between early and late, at every register and SRAM clock pin.
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    lappend arrivals [mean_arrival [list [$inst findITerm CLK]]]
  } elseif {[$master isBlock]} {
    lappend arrivals [mean_arrival [list [$inst findITerm clk]]]
  }
}
set arrivals [lsort -real $arrivals]
set file [open $reports/6_cts_clock.txt w]
puts $file [format "clock pins %d, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
foreach pin [get_pins */*/u_macro/clk] {
  puts $file [format "%s %.1f ps" [get_full_name $pin] \
    [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
}
close $file
report_worst_slack -max
report_worst_slack -min

write_db $::env(BUILD_DIR)/6_cts.odb
