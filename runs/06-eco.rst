Hold ECO on the routed database
===============================

The sign-off run signoff-2 left one hold end short at FF, in both modes, by 0.9 ps: ``scan_in[4]``
into the first flop of chain 4, ``buffers.sram_data[20]``. The input's zero hold budget counts from
a reference register's clock arrival (153 ps at FF), while that flop's clock arrives at 190 ps, so
the port path with its one hold buffer was too short. Rather than route again from the tree, the
last misses are fixed on the routed database by a scripted stage, ``flow/eco.tcl``.

The stage extracts the routed design and reads the parasitics for each corner, removes the fill,
repairs only the hold ends that miss a margin of 8 ps, locks every existing cell around
legalization, destroys the wires of the nets whose pins changed, routes them again and refills. The
margin covers what sign-off reads worse than the flow: over the 12,670 FF hold ends under 30 ps it
read up to 6.3 ps worse (0.8 ps on average), the worst on input ports. Without restricting repair to
the missing ends it added 436 buffers and resized 96 cells to fix two ends.

==============================  ============  ============
Figure (route-3 layout)         Before ECO    After ECO
==============================  ============  ============
cells added                     -             2 buffers
nets rerouted                   -             4
router markers                  0             0
setup slack SS (flow)           +29.2 ps      +29.2 ps
hold slack FF (flow)            +2.6 ps       +8.4 ps
hold slack FF (sign-off)        -0.9 ps       +4.9 ps
scan_in[4] path at FF           -0.9 ps       +10.8 ps
==============================  ============  ============

The sign-off figures after the ECO come from a run of the slack, clocks, electrical and routing
checks on that layout, which all passed. The thinnest hold end left is ``loader.spare[113]/SI`` at
+4.9 ps.
