# Flow settings by stage (um unless named)

# Libraries
# SLVT cells are read with the others but barred, except in the setup repair that swaps them in.
set vt_list {L R SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set macro_master fakeram_256x128

# Floorplan
# The outline was fixed at RTL freeze from 54% utilization of the frozen netlist: cells, taps and macros
# fill 53.8% of a 395.82 um core, and each end region keeps 24 um of rows for the port logic.
set core_length 395.82
set core_height 96.12
set core_margin_x 2.16
# On the 0.27 um row grid and the 48 nm M4 track grid, so the macros' pins, flush south, lie on tracks
set core_margin_y 2.16
set die_length 400.14
set die_height 100.44
set tap_distance 25.0
set macro_halo 2.0
set bank_channel 16.0
set end_region 24.0
set pin_layer M4
set west_ports {clk rst_n in_valid in_ready in_data[*] scan_en scan_in[*]}
# The outputs leave at the height of the row band above the macros, so that their wires pass the east
# macros beside them rather than over them on M6. out_ready stays near the packer that it feeds.
set east_outputs {out_valid out_data[*] out_first out_last scan_out[*]}
set east_inputs {out_ready}
set pin_layer_vertical M5

# Routing layers
set signal_layer_low M2
set signal_layer_high M7
set clock_layer_low M4
set route_adjustment 0.25

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
# Each end strip gets a pair of its own this far inside its end of the core, since the mesh's pairs over
# the macros and their halos are cut.
set m5_end_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 24.0
set m9_width 1.6
set m9_pitch 21.6
set sram_m5_pitch 2.16

# Placement
set place_threads 8
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R
set slew_margin 10
set cap_margin 10
set setup_margin 0

# Power
# Placement and the repairs price power beside area and period, and a register's clock pin counts by
# its clock. Setup repair gives slack beyond its target back for power and area.
set area_per_power 1
set spend_slack 1
# SLVT
# Ends under these setup slacks get SLVT cells, and keep them only while that slack needs them. Clocks are
# ideal at placement, and on release 1.1 timed at 1.1 GHz the tree cost the worst paths up to 22.3 ps
# after reconvergence credit, hence 25 there. Behind the tree, the worst ends lost up to 9.6 ps from this
# stage to the sign-off in the trials, and 20 keeps about 10 ps beyond that. Setup repair behind the tree
# aims at the same 20 ps; at 30 it added about 1,400 buffers and 1,500 hold cells.
set slvt_slack_place 25
set slvt_slack_tree 20

# Hold
# On the routed layout of the 1.1 GHz trials, sign-off read hold at FF up to 7.7 ps worse than the flow on
# register ends (0.7 ps at the median; 6.7 ps on release 1.0). The block keeps 6 ps of hold for flat timing
# at the top, so the ECO aims at 6 + 7.7, rounded up. Hold repair behind the tree aims further by what
# routing took from the ends near its old margin on release 1.0, 6 ps (the 99th percentile of every kind
# of end, register inputs the worst at 5.8), so that few ends are left for the ECO.
set eco_hold_margin 14
set route_hold_loss 6
set hold_margin [expr {$eco_hold_margin + $route_hold_loss}]

# Setup in the ECO
# On the first routed layout of release 1.4 the flow's extraction read the packer's input ends from
# out_ready 9.6 ps better than the sign-off (-1.9 against -11.5 ps), because the sign-off's mean clock
# arrival, from which the port budgets count, came 7.3 ps later. The ECO therefore repairs setup at SS
# to 10 ps wherever the flow reads less.
set eco_setup_margin 10

# Scan
set scan_chains 8
set reset_sync_instance *reset_sync

# Clock tree
# Each SRAM's clock is led until its inputs need no hold cells before or after routing, while the register
# to SRAM paths keep a fifth of the period at SS beyond the derate on the SRAM's typical-only view.
set sram_hold_target [expr {$hold_margin + $route_hold_loss}]
# The SRAM's hold rests on its typical-only view, so each SRAM also leads the earliest register that drives
# it by the 20 ps that the clock report asks at FF on the routed design, with the routing allowance on top.
set sram_lead_target [expr {20 + $route_hold_loss}]
set sram_setup_floor 200
# The loader's input registers may be clocked this much ahead of the mean arrival, well inside the
# sign-off's port-register bound of 5% of the period.
set input_offset_bound 30
set input_feed_reach 40
