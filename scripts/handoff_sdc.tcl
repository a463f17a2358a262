set level $::env(LEVEL)
set out $::env(OUT)
foreach file $::env(KIT_FILES) {
  source $file
}

# CHECK
# The hand-off SDC must read in a bare sta session on the layout's netlist and extraction, with nothing of sign-off's
# loaded, and every reference pin must be a register's clock pin.
if {$::env(PHASE) eq "check"} {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  set failed [catch {read_sdc $out} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$out does not read: $message"
  }
  if {[regexp {(Warning|Error)[^\n]*} $messages problem]} {
    error "$out: $problem"
  }
  if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
    error "$out loaded sign-off's procedures"
  }
  set clock_pins [all_registers -clock_pins]
  set handle [open $out]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set pin [get_pins $name]
    if {[lsearch -exact [lmap clock_pin $clock_pins {get_full_name $clock_pin}] [get_full_name $pin]] < 0} {
      error "$out: reference pin $name is no register clock pin"
    }
  }
  report_checks -path_delay max -group_path_count 1 -format end
  puts "HAND-OFF SDC PASS: $out reads in sta on [file tail $::env(NETLIST)] and [file tail $::env(SPEF)]"
  exit
}

# LAYOUT
set sdc $::env(SDC)
set work $::env(WORK)
set processes {slow SS typical TT fast FF}
file mkdir $work
source flow/common/checks.tcl

source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/common/parasitics.tcl
set ::clock_tree_built [expr {$::env(STAGE) ni {2_floorplan 3_pdn 4_scan 5_place}}]

# The signed-off layout is timed on sign-off's extraction of each corner. Any earlier stage is timed on placement
# estimates, and its netlist and slow estimates stand in for the layout's own in the check.
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(PARASITICS)/[dict get $::processes $corner].spef
    if {![file isfile $spef]} {
      error "no extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}

set final [expr {$::env(STAGE) eq "final"}]
if {$final} {
  read_extraction
}

# SIGN-OFF CALLS
# Each call of at_mean_arrival goes through a wrapper that keeps its words as SDC text.
set handle [open $sdc]
set text [read $handle]
close $handle
set call_pattern {\[at_mean_arrival\s+([^\]\s]+)\s*\]}
set calls [regexp -all -inline -indices $call_pattern $text]
if {![llength $calls]} {
  error "$sdc calls no at_mean_arrival"
}
set wrapped $text
for {set index [expr {[llength $calls] / 2 - 1}]} {$index >= 0} {incr index -1} {
  lassign [lrange $calls [expr {2 * $index}] [expr {2 * $index + 1}]] call clock
  set name [string range $text {*}$clock]
  set wrapped [string replace $wrapped {*}$call "\[handoff_arrival $index $name\]"]
}

proc handoff_arrival {index clock} {
  set words [at_mean_arrival $clock]
  set literal [lrange $words 0 1]
  if {[llength $words] == 4} {
    set name [get_full_name [lindex $words 3]]
    if {[get_full_name [get_pins $name]] ne $name} {
      error "reference pin $name does not name itself"
    }
    append literal " -reference_pin \[get_pins {$name}\]"
  }
  set ::arrival_words($index) "\[list $literal\]"
  return $words
}

set handle [open $work/wrapped.sdc w]
puts -nonewline $handle $wrapped
close $handle
read_constraints $work/wrapped.sdc
if {$final} {
  read_extraction
} else {
  estimate_parasitics -placement
}

# HAND-OFF SDC
for {set index [expr {[llength $calls] / 2 - 1}]} {$index >= 0} {incr index -1} {
  set call [lindex $calls [expr {2 * $index}]]
  if {![info exists arrival_words($index)]} {
    error "$sdc: call [expr {$index + 1}] of at_mean_arrival was never made"
  }
  set text [string replace $text {*}$call $arrival_words($index)]
}
regsub -all -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text
if {[regexp {[^\n]*(at_mean_arrival|mean_clock_arrival|/opt/signoff)[^\n]*} $text line]} {
  error "$sdc: no stand-alone form for: $line"
}
set handle [open $out w]
puts -nonewline $handle $text
close $handle
foreach index [lsort -integer [array names arrival_words]] {
  utl::info FLW 123 "$sdc: at_mean_arrival call [expr {$index + 1}] is $arrival_words($index)"
}

# MEAN ARRIVALS
if {[info exists ::env(ARRIVALS)]} {
  set handle [open $::env(ARRIVALS) w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set means [lmap corner $::env(CORNERS) {format %.1f [mean_clock_arrival $clock $corner]}]
    puts $handle [format "%-10s %-6s %s" $level $clock [join [lmap mean $means {format %8s $mean}] ""]]
  }
  close $handle
}

# STAND-INS FOR THE CHECK
if {!$final} {
  write_verilog $work/$level.v
  estimate_parasitics -placement -spef_file $work/$level.spef
}
