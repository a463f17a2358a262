# FLOORPLAN
set channel_limit 12.0        ;# plain channel between stacked slices
set margin 2.16               ;# die edge to core, a whole number of sites, rows and M4 pitches
set spine_utilisation 0.55    ;# top cells with scan flops over the spine's free area
set track_slack 0.048         ;# place_macro moves a copy up by less than this to put its pins on track
set port_band 10.8            ;# north port registers between the walk-cache SRAMs and the die edge
set macro_halo 2.0
set tap_distance 25
set pin_span 50.0             ;# west and east pins, centred on the channel mouth
set pin_length 0.6
set mouth_margin 0.5
set mouth_pitch 0.096         ;# two M4 tracks
set spine_margin 3.0          ;# north and south pins from the slices' edges
set slice_pin_clearance 0.5   ;# routing blockages over a slice stop short of its port edge
set trunk_width 4.0
set tap_keepout 4.0

# POWER GRID
set rail_width 0.018
set row_pitch 0.54
set bump_pitch 50.0           ;# for each rail
set bump_pad 16.0
set mesh_strap 1.6            ;# M8 and M9
set mesh_straps_per_pad 4

# SCAN
set unscanned {*_sync/first*}  ;# synchroniser first stages
set lockup_cell DLLx1_ASAP7_75t_L
set scan_band 2.16            ;# serpentine rows of a segment

# PLACEMENT
set place_density 0.55
set port_buffer BUFx6f_ASAP7_75t_L  ;# drives the M6 wire across a slice to a west or east pin
set setup_margin 0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# CLOCK TREE
set trunk_step 100.0
set trunk_buffer BUFx16f_ASAP7_75t_SL   ;# SLVT: the LVT H-tree took 317 ps to the taps at SS
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_offset 1.5             ;# tap buffers stand this far into the spine from the slice clock pins
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 30.0            ;# ps, a delay buffer's own delay at SS, for the first guess of a chain's length
set balance_tolerance 10.0     ;# ps, between clock groups and between the spine and the slices
set balance_rounds 8
set hold_margin 10.0           ;# ps

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7        ;# estimates during placement and repair
set route_clock_layers M6-M7
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set drc_report_step 1            ;# router iterations between violation reports
# Each threshold flavour has its own well layers, so every flavour needs its own fill.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
