source $::env(BUILD_DIR)/platform.tcl
source flow/eat_top/settings.tcl
source flow/common/checks.tcl
source flow/eat_top/checks.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/common/corners.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design eat_top
source flow/common/parasitics.tcl
read_constraints constraints/eat_top.sdc

# Synthesis buffers go before the area is counted. Placement buffers afresh.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# A flop counts with the area of the scan twin that replaces it.
proc footprint {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# OUTLINE
# The spine must hold the top's cells, counted with their scan twins, at the spine utilisation, beside the walk-cache
# SRAMs. The two stacked slices and their plain channel set the height. When the spine needs more width than that
# square leaves, the square grows and the slice stacks are centred, with strips of spine above and below them.
set slice_master [$db findMaster eat_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set row_height [um [[$db findMaster $::env(TAP_CELL_NAME)] getHeight]]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "eat_slice"} continue
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + ([um [$master getWidth]] + 2 * $macro_halo) * ([um [$master getHeight]] + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + [footprint $inst]}]
  }
}
set stack [expr {2 * $slice_height + $channel_limit}]
set spine_needed [expr {($cell_area / $spine_utilisation + $sram_area) / $stack}]
if {2 * $slice_width + $spine_needed > $stack} {
  set core_side [expr {ceil((2 * $slice_width + $spine_needed) / $row_height) * $row_height}]
} else {
  set core_side [expr {floor($stack / $row_height) * $row_height}]
}
set strip [expr {max(0.0, ceil(($core_side - $stack) / 2 / $row_height) * $row_height)}]
set spine [expr {$core_side - 2 * $slice_width}]
set side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $side $side" \
  -core_area "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"
source $::env(MAKE_TRACKS)
utl::info FLW 20 [format "top cells %.0f um2 with scan flops, SRAMs %.0f um2 with halos, spine %.3f um for %.3f needed" \
  $cell_area $sram_area $spine $spine_needed]

set west $margin
set east [expr {$margin + $core_side}]
set south $margin
set north [expr {$margin + $core_side}]
set middle [expr {$side / 2}]
set spine_west [expr {$west + $slice_width}]
set spine_east [expr {$east - $slice_width}]

# SLICES
# Each copy turns its port edge toward the spine. place_macro lifts a copy by less than one M4 pitch to put its pins
# on track, so the north pair starts that much low to stay in the core.
set upper [expr {$north - $strip - $slice_height - $track_slack}]
set lower [expr {$south + $strip}]
foreach {name orientation x y} [list \
  u_slice0 R0   $west       $upper \
  u_slice1 MY   $spine_east $upper \
  u_slice2 MX   $west       $lower \
  u_slice3 R180 $spine_east $lower] {
  place_macro -macro_name $name -location "$x $y" -orientation $orientation
}
set channel_south [um [[[$block findInst u_slice2] getBBox] yMax]]
set channel_north [um [[[$block findInst u_slice0] getBBox] yMin]]

# place_macro snaps the mirrored copies by part of a site, so the spine's edges are read back from the slices.
set spine_west [um [[[$block findInst u_slice0] getBBox] xMax]]
set spine_east [um [[[$block findInst u_slice1] getBBox] xMin]]
utl::info FLW 21 [format "die %.3f um square, slices %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $side $slice_width $slice_height $spine [expr {$channel_north - $channel_south}]]

# WALK CACHE
# The two SRAMs stand back to back on the spine centre line at its north end, their pin edges toward the columns
# beside them. Those columns take the cache's logic and the upper slices' ports and clock pins.
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 2} {
  error "expected the two walk-cache SRAMs, found: $srams"
}
set sram_master [$db findMaster fakeram_256x128]
set sram_width [um [$sram_master getWidth]]
set sram_bottom [expr {$north - $port_band - [um [$sram_master getHeight]]}]
place_macro -macro_name [lindex $srams 0] -location "[expr {$middle - $sram_width}] $sram_bottom" -orientation R0
place_macro -macro_name [lindex $srams 1] -location "$middle $sram_bottom" -orientation MY
check_macros

# PLAIN CHANNELS
# Nothing is placed between stacked slices, so the ingress and egress wires have the channel mouths to themselves.
# Where the square outgrows the slice stacks, rows are also left above and below the slices, and a cell there would
# sit up to a slice's width from its logic. All those rows are cut back to the spine before the taps go in.
set slices_south [dbu $lower]
set slices_north [dbu [um [[[$block findInst u_slice0] getBBox] yMax]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel [expr {[$box yMin] >= [dbu $channel_south] && [$box yMax] <= [dbu $channel_north]}]
  set beyond [expr {[$box yMax] <= $slices_south || [$box yMin] >= $slices_north}]
  if {!$in_channel && !$beyond} continue
  set site [$row getSite]
  set step [$site getWidth]
  lassign [$row getOrigin] x0 y0
  set first [expr {$x0 + (([dbu $spine_west] - $x0 + $step - 1) / $step) * $step}]
  set count [expr {([dbu $spine_east] - $first) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first $y0 $orient HORIZONTAL $count $step
}
create_blockage -region "$west $channel_south $spine_west $channel_north"
create_blockage -region "$spine_east $channel_south $east $channel_north"

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CLOCK TRUNK AND TAPS
# The trunk will run up the spine centre from the clk pin to the die centre, and the H-tree will end beside each
# slice's clock pin at mid height of its port edge. Soft blockages there keep the placer out and leave the rows to the
# tree's buffers and to repair.
create_blockage -region "[expr {$middle - $trunk_width / 2}] $south [expr {$middle + $trunk_width / 2}] $middle" -soft
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  set x0 [expr {$x < $middle ? $x : $x - $tap_keepout}]
  create_blockage -region "$x0 [expr {$y - $tap_keepout / 2}] [expr {$x0 + $tap_keepout}] [expr {$y + $tap_keepout / 2}]" -soft
  utl::info FLW 23 [format "%s clock pin at (%.3f, %.3f) um" $name $x $y]
}

# ROUTING OVER THE SLICES
# Only M6 and M7 of the top cross a slice. The blockage stops short of the port edge so the pins keep their access.
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {$x1 - [dbu $slice_pin_clearance]}]
  } else {
    set x0 [expr {$x0 + [dbu $slice_pin_clearance]}]
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
}

# ROUTING IN THE CHANNELS
# M2 and M3 are kept out of the channels. The global router had put port wires there for a slice's width, and at
# their resistance such a wire read over 0.4 ns of slew at SS on its input buffer.
foreach {x0 x1} [list $west $spine_west $spine_east $east] {
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $channel_south] \
      [dbu $x1] [dbu $channel_north]
  }
}

# PINS
suppress_message PPL 70

# Spreads ports evenly over a stretch of one edge, taking the layers in turn. place_pin snaps each to its track.
proc place_ports {ports edge from to layers} {
  global side pin_length
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location "0 $along";     set size "$pin_length $width" }
      east  { set location "$side $along"; set size "$pin_length $width" }
      south { set location "$along 0";     set size "$width $pin_length" }
      north { set location "$along $side"; set size "$width $pin_length" }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# West ingress and east egress take the middle of their edges. M4 serves only the channel mouth, where no slice lies
# beneath, and M6 the rest, which crosses the slices to the spine.
set mouth_count [expr {int(($channel_north - $channel_south - 2 * $mouth_margin) / $mouth_pitch)}]
foreach {edge patterns} {
  west {in_valid in_ready in_last in_hdr* in_data*}
  east {out_valid out_ready out_last out_addr* out_data*}
} {
  set ports [port_names $patterns]
  place_ports [lrange $ports 0 [expr {$mouth_count - 1}]] $edge \
    [expr {$channel_south + $mouth_margin}] [expr {$channel_north - $mouth_margin}] M4
  set rest [lrange $ports $mouth_count end]
  set half [expr {[llength $rest] / 2}]
  place_ports [lrange $rest 0 [expr {$half - 1}]] $edge \
    [expr {$middle - $pin_span / 2}] [expr {$channel_south - $mouth_margin}] M6
  place_ports [lrange $rest $half end] $edge \
    [expr {$channel_north + $mouth_margin}] [expr {$middle + $pin_span / 2}] M6
}

# The IOMMU walk port sits over the spine's north end. APB, scan and the resets sit over its south end, either side
# of clk, which is on the centre line where the trunk starts.
place_ports [port_names {walk_req_valid walk_req_ready walk_req_data* walk_rsp_valid walk_rsp_ready walk_rsp_data*}] \
  north [expr {$spine_west + $spine_margin}] [expr {$spine_east - $spine_margin}] {M5 M7}
place_ports [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
  south [expr {$spine_west + $spine_margin}] [expr {$middle - $trunk_width / 2}] {M5 M7}
place_ports clk south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_ports [port_names {rst_n scan_en scan_in* scan_out*}] \
  south [expr {$middle + $trunk_width / 2}] [expr {$spine_east - $spine_margin}] {M5 M7}

# SPINE REGIONS
# The walk queue with the walk cache is held to the spine's north end under the IOMMU pins, and the APB bridge with
# the registers to its south end, each band just tall enough for its cells. Ingress and egress take the middle, which
# their pins and the slices' ports pull them to. The regions are inclusive, so repair buffers may join them.
proc unit_cells {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance matches $patterns"
  }
  return $found
}

proc hold_to_region {name cells x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $cells {
    $region addInst $inst
  }
  utl::info FLW 24 [format "region %s holds %d cells in (%.1f %.1f) (%.1f %.1f) um" $name [llength $cells] $x0 $y0 $x1 $y1]
}

proc band_height {cells} {
  global spine spine_utilisation
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [footprint $inst]}]
  }
  expr {$area / $spine_utilisation / $spine}
}

set walk_cells [unit_cells {u_walk_queue/*}]
set walk_bottom [expr {min($sram_bottom - 2 * $macro_halo, $north - [band_height $walk_cells] - $sram_area / $spine)}]
hold_to_region walk $walk_cells $spine_west $walk_bottom $spine_east $north
set apb_cells [unit_cells {u_apb_bridge/* u_registers/*}]
set apb_top [expr {$south + max([band_height $apb_cells], $port_band)}]
hold_to_region apb $apb_cells $spine_west $south $spine_east $apb_top

# DATABASE
write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
