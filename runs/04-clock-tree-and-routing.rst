Clock tree and routing
======================

The first pass from placement to a routed, extracted layout (run route-1) stopped in detailed
routing. The macros stood at y = 1.08 um, which put all 2,104 SRAM pins off the 48 nm M4 track
grid, so the router found no access point for them (DRT-0073). Back-to-back macros (b0 and a1, a3
and b2) stood 20 nm apart, where their M4 supply rails need 24 nm, and the router's check showed
878 spacing markers between them. The core margin moved to 2.16 um, on both the row and the M4
track grid, and back-to-back macros now stand one site apart. The router then finished with no
markers.

The tree runs on M5 wire values, since the platform's default clock wire resistance is almost three
times M5's. Each SRAM clock pin was taken off the net before the tree was built and hung back on a
buffer of its own afterwards. One buffer level above the leaves gave -12 to +6 ps of lead at FF for
some SRAMs, because their clock pins sit at the north end of the macros, 60 to 100 um from the tree's
drivers, so the script feeds each SRAM's buffer from higher up until it leads its channel's
registers by 25 ps at FF. A hold repair on global routes added about 2,900 buffers that the routed
design did not need, because global routes price the trunk about 40 ps slower than extraction, so
that stage repairs setup only.

With a hold margin of 10 ps at the tree (run route-2) the routed design missed hold at FF by 5.0 ps
on two scan inputs (``loader.spare[13]/SI`` and ``buffers.sram_data[70]/SI``), which came out 15 ps
worse after extraction than on placement wires. A margin of 20 ps (run route-3) left +2.6 ps.

=========================  ========  ========  =========  =========  ======================
Stage (route-3)            WNS SS    Hold SS   Hold FF    Cells      Utilization
=========================  ========  ========  =========  =========  ======================
tree built, before repair  met       -18.3     -35.0      55,359     55.0%
tree, after repair         met       +46.7     +19.8      59,499     55.9%
global route, repaired     met       +24.0     -33.0      59,695     55.9%
routed and extracted       +29.2     +28.7     +2.6       59,695     55.9% (507,993 fill)
=========================  ========  ========  =========  =========  ======================

The global-route hold figure at FF is pessimistic for the reason above and is not repaired. Global
routing left 18 gcell edges over the adjusted capacity, all with free tracks, so no real overflow.
M6 over the lane-side macros runs at about 81% on average (b1 and a2), against the plan's estimate of
70%, and 6 to 9% of those gcells are above 90%. The congestion maps are in ``runs/images``.

The clock report (``flow/clock_report.tcl``) of route-3 gives an insertion of 252 to 301 ps at SS
and 151 to 191 ps at FF, a spread of 48 ps and 39 ps, and every SRAM at least 26.7 ps ahead of the
earliest register of its channel at FF. The routed design holds 4,556 hold buffers, against the
plan's budget of about 1,100, since short scan paths need them as much as the SRAM inputs do, and
3,140 buffers from setup and electrical repair.

The check that CI runs on the placed design (``flow/checks.tcl``) now also holds every SRAM signal
pin to the M4 track grid and every macro to the site grid, so the first failure above shows before
routing. It was run on copies of the project with a fault planted: with the old 1.08 um margin it
failed on all eight macros (266 pins each off the grid), without the output delays on ``out_data``
it failed ``check_setup`` with 64 unconstrained endpoints, and with ``b0`` moved onto ``a1`` the grid
generator stopped the floorplan (PDN-0233), so CI fails there too.
