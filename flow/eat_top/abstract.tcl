source $::env(BUILD_DIR)/platform.tcl
source $::env(BUILD_DIR)/platform_views.tcl
source flow/common/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/common/parasitics.tcl
set stage $::env(STAGE)

# ABSTRACT
if {$::env(VIEWS) eq "lef"} {
  set lef $::env(BUILD_DIR)/eat_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle

  set owner ""
  set pins [dict create]
  set obstruction_layers {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words - width - height
      }
      PIN {
        set owner [lindex $words 1]
        dict set pins $owner {use SIGNAL rects {}}
      }
      OBS {
        set owner OBS
      }
      USE {
        if {$owner ni {"" OBS}} {
          dict set pins $owner use [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
        if {$owner eq "OBS"} {
          lappend obstruction_layers $layer
        }
      }
      RECT {
        if {$owner ni {"" OBS}} {
          dict with pins $owner {lappend rects [list $layer {*}[lrange $words 1 4]]}
        }
      }
      END {
        if {[llength $words] == 1 ? $owner eq "OBS" : [lindex $words 1] eq $owner} {
          set owner ""
        }
      }
    }
  }
  if {![info exists width]} {
    error "$lef has no SIZE"
  }
  set obstruction_layers [lsort -unique $obstruction_layers]

  # Every routing layer is obstructed, each supply has straps across the die on M9, and each signal pin meets the
  # outline. pdngen also leaves short supply pins where the M8 and M9 straps end at the die's edge.
  set edge 0.001
  set faults {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstruction_layers} {
      lappend faults "no obstruction on $layer"
    }
  }
  set supplies {}
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply] || [dict get $pins $supply use] ne $use} {
      lappend faults "no $use pin $supply"
      continue
    }
    set straps 0
    set stubs [dict create]
    foreach rect [dict get $pins $supply rects] {
      lassign $rect layer x0 y0 x1 y1
      if {$layer eq "M9" && (($y0 < $edge && $y1 > $height - $edge) || ($x0 < $edge && $x1 > $width - $edge))} {
        incr straps
      } else {
        dict incr stubs $layer
      }
    }
    if {$straps == 0} {
      lappend faults "$supply has no strap across the die on M9"
    }
    lappend supplies "$supply on $straps M9 straps across the die with edge pins\
      ([join [lmap {layer count} $stubs {string cat "$count on $layer"}] {, }])"
  }
  set signal_layers [dict create]
  dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} continue
    set on_edge 0
    set layers {}
    foreach rect [dict get $pin rects] {
      lassign $rect layer x0 y0 x1 y1
      lappend layers $layer
      if {min($x0, $y0) < $edge || $x1 > $width - $edge || $y1 > $height - $edge} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      lappend faults "$name is off the outline"
    }
    foreach layer [lsort -unique $layers] {
      dict incr signal_layers $layer
    }
  }
  if {[llength $faults]} {
    error "$lef: [join $faults {, }]"
  }
  utl::info FLW 122 [format "eat_top.lef: %s by %s um, %d signal pins (%s), %s, obstructions on %s" $width $height \
    [expr {[dict size $pins] - 2}] [join [lmap {layer count} $signal_layers {string cat "$count on $layer"}] {, }] \
    [join $supplies {, }] [join $obstruction_layers { }]]
} else {
  # TIMING MODEL
  # The routed top is timed on sign-off's extraction of this corner, and any earlier stage on placement estimates.
  # The extraction is read again after the SDC, as in the ECO rounds, since a load that the SDC sets is timed wrongly
  # until then.
  set corner $::env(CORNERS)
  set ::clock_tree_built [expr {$stage ni {2_floorplan 3_pdn 4_scan 5_place}}]
  if {$stage eq "final"} {
    set spef $::env(VIEW_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
    if {![file isfile $spef]} {
      error "no extraction $spef for the $corner view"
    }
    read_spef $spef
    read_constraints $::env(BUILD_DIR)/abstract.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
  } else {
    read_constraints $::env(BUILD_DIR)/abstract.sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
  }
  set lib $::env(BUILD_DIR)/eat_top_$corner.lib
  write_timing_model -library_name eat_top_$corner -cell_name eat_top $lib

  # The walk-cache SRAMs have a typical view only, so every corner's model is marked as an estimate.
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set note "estimate: the walk-cache SRAMs are timed on their typical view at every corner"
  if {$stage ne "final"} {
    append note ", and the wires on placement estimates of $stage"
  }
  if {![regsub {(\n\s*comment\s*:\s*)"[^"]*"} $text "\\1\"$note\"" text]} {
    error "$lib has no comment to mark"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}
