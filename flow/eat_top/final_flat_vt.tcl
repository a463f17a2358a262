# FLAT HOLD SWAPS
# The slice's timing views carry none of the slice's own 5% derates, since write_timing_model leaves set_timing_derate
# out of the model, so the top's ECO rounds, timed on those views, can leave a path into a slice short of hold in the
# flat timing of both levels: on the first routed top of make signoff the view gave +7.4 ps where the flat timing gave
# -2.9 ps, at FF, about 5% of the 180 ps of clock tree and 60 ps of data path inside the slice.
# This stage times both levels flat on sign-off's extraction (scripts/flat_timing.tcl loads them), and steps the
# launching top register of each path into a slice below the margin to the next slower flavour (SL to L, L to R).
# A step stays only if every hold path from and to that register still meets the margin.
# PHASE=choose, at FF, in the mode of MODE, adds its steps to vt_swaps.txt.
# PHASE=check, at SS, makes every step in vt_swaps.txt and fails if any path from or to a stepped register misses
# setup; the swaps themselves are made on the routed database by final_vt_apply.tcl.
# Slacks are in ps, the kit's time unit. The timer names a register as the Verilog does, g_ingress[1].u_fifo/x, and the
# database and vt_swaps.txt with its brackets escaped, g_ingress\[1\].u_fifo/x.

set phase $::env(PHASE)
set swaps_file $::env(BUILD_DIR)/vt_swaps.txt
set margin 3.0
set load_only 1
set work $::env(BUILD_DIR)/flat_vt/$::env(MODE)_$::env(CORNER)
source scripts/flat_timing.tcl

set swaps [dict create]
if {[file exists $swaps_file]} {
  set handle [open $swaps_file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 3} {
      error "unreadable line in $swaps_file: $line"
    }
    lassign $line name from to
    dict set swaps [string map {\\[ [ \\] ]} $name] [list $from $to]
  }
  close $handle
}

proc lib_cell_of {master} {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] == 0} {
    error "no library cell $master"
  }
  return [lindex $cells 0]
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Stands in for the swaps chosen so far, including those of the other mode's session.
dict for {name pair} $swaps {
  lassign $pair from to
  set inst [get_cells -quiet $name]
  if {[llength $inst] == 0 || [get_property $inst ref_name] ne $from} {
    error "$name is not a $from"
  }
  replace_cell $inst [lib_cell_of $to]
}

set slice_inputs [get_pins -filter "direction == input" [lmap slice $slices {string cat $slice /*}]]

if {$phase eq "choose"} {
  for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -through $slice_inputs -slack_max $margin -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    # Read at once, since the timer frees the path objects at its next search.
    set found [lmap path $paths {list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]}]
    set stepped 0
    foreach item $found {
      lassign $item slack start end
      if {[string first / $start] < 0} {
        puts [format "NOTE  %s to %s: %.1f ps from a port, no register to step" $start $end $slack]
        continue
      }
      set inst [get_cells -of_objects [get_pins $start]]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      # An earlier step in this round may have mended the path already.
      set now [worst_slack -path_delay min -from $inst -through $slice_inputs]
      if {$now ne "" && $now >= $margin} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || $flavour eq "R"} {
        puts [format "NOTE  %s to %s: %.1f ps, %s has no slower flavour" $name $end $slack $master]
        continue
      }
      set slower [dict get {SL L L R} $flavour]
      set to ${base}_ASAP7_75t_$slower
      set into_before [worst_slack -path_delay min -to $inst]
      replace_cell $inst [lib_cell_of $to]
      set into [worst_slack -path_delay min -to $inst]
      set from_slack [worst_slack -path_delay min -from $inst]
      if {($into ne "" && $into < min($margin, $into_before)) || ($from_slack ne "" && $from_slack < 0)} {
        replace_cell $inst [lib_cell_of $master]
        puts [format "NOTE  %s to %s: %.1f ps, step to %s kept back (hold %s ps into it, %s ps from it)" \
          $name $end $slack $to $into $from_slack]
        continue
      }
      set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
      dict set swaps $name [list $first $to]
      puts [format "STEP  %s %s to %s for %s at %.1f ps, now %.1f ps" $name $master $to $end $slack $from_slack]
      incr stepped
    }
    if {$stepped == 0} break
  }
  set handle [open $swaps_file w]
  dict for {name pair} $swaps {
    puts $handle [list [string map {[ \\[ ] \\]} $name] {*}$pair]
  }
  close $handle
  set worst [worst_slack -path_delay min -through $slice_inputs]
  puts [format "FLAT VT: %d registers stepped in all; worst hold into a slice %.1f ps in %s at %s" \
    [dict size $swaps] $worst $::env(MODE) $::env(CORNER)]
} elseif {$phase eq "check"} {
  set failed 0
  dict for {name pair} $swaps {
    foreach direction {-from -to} {
      set slack [worst_slack -path_delay max $direction [get_cells $name]]
      if {$slack ne "" && $slack < 0} {
        puts [format "FAIL  setup %s %s: %.1f ps" $direction $name $slack]
        incr failed
      }
    }
  }
  if {$failed} {
    error "$failed setup misses at the stepped registers in $::env(MODE) at $::env(CORNER)"
  }
  puts "FLAT VT CHECK PASS: [dict size $swaps] stepped registers meet setup in $::env(MODE) at $::env(CORNER)"
} else {
  error "PHASE must be choose or check"
}
