# FLOORPLAN
set utilisation 0.54                     ;# cells and macros over the core
set height_excess 25.0                   ;# height less width, so that two slices and the spine make a square die
set width_grid 0.432                     ;# sites, M3 and M5 tracks
set height_grid 2.16                     ;# an even number of rows, M4 tracks
set core_margin {0.432 0.54}             ;# x and y, so that the outer rails stay inside the block
set spine_strip 28.0                     ;# logic between the line buffer and the spine edge
set macro_halo 2.0
set tap_distance 25
set pin_layer M4
set pin_depth 0.192
set pin_margin 1.0                       ;# lowest port above the south edge

# POWER GRID
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7                      ;# static drop near 0.3% at placement, against the slice's 1%
set strap_offset 0.3

# SCAN
set unscanned {}                         ;# instance patterns, such as a synchroniser's first stage
set chain_count 8
set scan_port_buffer BUFx2_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
set utilisation_limit 0.70               ;# cells, taps and macros over the core, for routing on M2 to M5
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set signal_layers M2-M5
set clock_layers M4-M5
set slew_margin 20                       ;# percent below the limits, since extracted wires are slower than estimates
set cap_margin 20

# CLOCK TREE AND REPAIR
set clock_root_buffer BUFx12_ASAP7_75t_SL   ;# SLVT takes the tree from about 280 to 245 ps at SS
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_level 2                   ;# levels above the register leaves that feed an SRAM clock buffer
set line_buffer_master fakeram_256x128   ;# clock nets across it get a driver below it
set crossing_depth 1.08                  ;# um below the line buffer's halo for those drivers, half a row
set gate_delay_buffer BUFx2_ASAP7_75t_SL
set gate_delay_step 15                   ;# ps, delay of one such buffer in front of a clock gate at SS
set setup_margin 20                      ;# ps
set hold_margin 8                        ;# ps, the 5 ps kept for flat timing and 3 for the estimates; the ECO on
                                         ;# extracted wires mends what is left. At 15, 5,393 hold buffers, 2,376 of them on shift links

# ROUTING
set layer_adjustment 0.25                ;# tracks held back on each layer, as the platform does
set route_iterations 64

# ECO
set eco_setup_margin 5                   ;# ps, on extracted wires
set slvt_target 24.5                     ;# percent of cells, below the 25% limit
set vt_swap_slack 100                    ;# ps of setup slack that an SLVT cell needs to take its LVT twin
set vt_swap_batch 400
set eco_route_iterations 20             ;# both ECOs held one violation from about iteration 8 to 64
set eco_hold_margin 7                    ;# ps, flat timing reads a block's hold 4 to 6 ps worse
