# PARASITICS
# Each corner reads sign-off's own extraction where one is given, else the flow's. The SPEF is read again after the
# SDC, since a load that the SDC sets is timed wrongly until then.
proc eco_read_parasitics {flow_spef} {
  set corner_names {slow SS typical TT fast FF}
  foreach corner $::env(CORNERS) {
    set spef $flow_spef
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
      set spef $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
    }
    read_spef -corner $corner $spef
  }
}

# SNAPSHOT
# Master, location and orientation of every cell, and the pins of every signal net, before the edits.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $cells $pins]
}

# LEGALISATION
# Cells that kept their master stay where they are while the new and resized ones are legalised.
proc eco_legalise {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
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
}

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or whose cells changed or moved, loses its wires. With a reach, so does every net of
# the cells within it: in the slice the router found no access point on an untouched neighbour's pin (DRT-1231) while
# its old wires stayed.
proc eco_clear_wires {cells pins reach_um} {
  set block [ord::get_db_block]
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
      lappend changed_insts $inst
    }
  }
  set reach [ord::microns_to_dbu [expr {max($reach_um, 1.0)}]]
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
        if {$reach_um > 0 && [dict exists $buckets $key]} {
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
}

# Every net with two pins or more must have guides, or the detailed router leaves it open.
proc eco_check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 67 "[llength $missing] nets have no route guides: [lrange $missing 0 9]"
  }
}

# NON-DEFAULT RULES
# Every routed net loses its non-default rule, so that the router judges kept wires by the default rules that
# sign-off's checks apply; the wires stay as they are. The tree builder's double-spacing rules (CTS_NDR_*) sit on the
# clock nets, and the global router had disabled some of them to ease congestion (GRT-0273); judged on kept wires
# they made 416 of 532 violations in one try of the port reroute, over the whole die, far from the nets routed again.
proc eco_drop_routed_rules {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  utl::info FLW 118 "$count routed nets lose their non-default rules"
}

# GLOBAL ROUTE OF THE CHANGES
# With incremental global routing open during repair, setup repair on the routed top stopped with GRT-0703 (no route
# segment at a pin), with or without buffering; without it, every repair step ran. Incremental routing is therefore
# opened only now. It routes again the nets of each cell that moves while it is open, so every new, resized or moved
# cell, and every cell on a net whose pins changed, is moved by one site and back. eco_check_guides then stops the
# run if any net is left without guides.
proc eco_global_route_changes {cells pins} {
  set block [ord::get_db_block]
  global_route -start_incremental
  # Nets made before it opened are unknown to it, so each is made again, with the same name, type and pins.
  set new_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $pins [$net getName]]} {
      lappend new_nets $net
    }
  }
  foreach net $new_nets {
    set name [$net getName]
    set iterms [$net getITerms]
    $net rename ${name}_replaced
    set copy [odb::dbNet_create $block $name]
    $copy setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 93 "[llength $new_nets] new nets handed to incremental global routing"
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set touched $name $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      foreach iterm [$net getITerms] {
        dict set touched [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  dict for {name inst} $touched {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setLocation $x $y
  }
  utl::info FLW 92 "[dict size $touched] cells of the changes handed to incremental global routing"
  eco_clear_wires $cells $pins 0
  global_route -end_incremental
  eco_check_guides
}

# DETAILED ROUTE
# A pin that the router still finds no access point on has its net's wires removed as well, and the route is
# run again.
proc eco_detailed_route {iterations report attempts {report_step 0}} {
  set block [ord::get_db_block]
  set step_option {}
  if {$report_step > 0} {
    set step_option [list -drc_report_iter_step $report_step]
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1 {*}$step_option} \
      message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == $attempts || ![llength $blocked]} {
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
}

# NAMES
# The first free index for cells named PREFIX_N, so that a second round adds no cell under a name already used.
proc eco_next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    # insert_buffer appends a count of its own, with leading zeros, so the index is read as decimal.
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> digits] && [scan $digits %d index] == 1 && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}

# FILL, DATABASE AND EXTRACTION
# After an ECO's route: the fillers go back, the supplies are joined and checked, the database, DEF and netlist are
# written as eco.*, and the flow's extraction is written and read for every corner.
proc eco_fill_write_extract {fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_legal
  check_supplies {VDD VSS}

  write_db $::env(BUILD_DIR)/eco.odb
  write_def $::env(BUILD_DIR)/eco.def
  write_verilog $::env(BUILD_DIR)/eco.v

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
  }
}
