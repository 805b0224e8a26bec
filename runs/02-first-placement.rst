First placement
===============

The full block was placed on the designed floorplan at 1.0 GHz with the flow's own synthesis, scan
flops swapped in after the floorplan, eight chains stitched by location, 5% OCV derates and 30 ps
of setup uncertainty, with ideal clocks and placement wire estimates at SS.

Without repair (commit ``624218a``) the worst setup slack was -123 ps and the total -864 ps. The
failing paths were all inside the lanes and normalizers: multiplier operands that reach 30 to 55
partial-product gates were driven by minimum-size cells straight from synthesis, which leaves
buffering to the layout. The placement stage then got port buffers (133 on inputs, 76 on outputs,
so that every switching port has a buffer), electrical repair and setup repair, all on placement
wires, before legalization.

=============  ========  =========  =======  =========  ==========  =============  ================
Commit         Cells     Registers  WNS      TNS        Core (um)   Utilization    Worst endpoint
=============  ========  =========  =======  =========  ==========  =============  ================
624218a        47,044    12,885     -123 ps  -864 ps    378 x 96    54.3%          normalizer
042e54d        47,044    12,885     +27 ps   0          379 x 96    54.2%          normalizer seed
23a4dd9        50,012    14,038     +26 ps   0          390 x 96    54.2%          lane distance
8265d60        51,353    14,753     +58 ps   0          396 x 96    54.2%          normalizer
=============  ========  =========  =======  =========  ==========  =============  ================

Repair resized about 8,400 cells and inserted about 30 buffers, which cost 0.3% of area, so the
RTL's pipeline split is sound and the misses were drive strength. The core length follows the
synthesized area at 54%, so it grew from 378 to 396 um as the fanout copies were added. Placed
slack moves by some tens of ps between small RTL changes (intermediate versions of the last fanout
change placed at +13, +32 and +58 ps), so the figures are a guide, not a margin.

Not run at this stage: the clock tree, hold repair, routing and extraction. The slack is with ideal
clocks.
