Hold cells and area
===================

Release 1.0 (commit 5be70d9) passed sign-off with 59,655 placed cells, of which 4,534 were hold
cells, against the specification's budget of about 1,100 and the requirements' size of about
50,000 placed cells. We counted the added cells first, then changed the flow at each cause and
judged each change behind the tree and on global routes before routing. Times are in ps at FF
unless a line says otherwise.

Census of release 1.0
---------------------

``make census`` (``scripts/buffer_census.py``) sorts every cell that the layout flow added by the
prefix its command gave it (``hold``, ``rebuffer``, ``load``, ``input`` and ``output``, the tree's
``clkbuf`` and our ``sram_clock_driver``), by the first stage database that holds it, and by what it
drives. A chain of added cells is followed to its last cell, and a load that is a logic gate is
followed through logic to the register, SRAM or port behind it. Area is the LEF size and leakage the
mean over the input states of the typical-corner Liberty. The release build of 5be70d9 gave
(census-1):

==========================  =====  ====  =====  ===  =====  ========  =======
Hold cells, by end          Place  Tree  Route  ECO  Total  Area um2  Leak nW
==========================  =====  ====  =====  ===  =====  ========  =======
scan input (SI)             0      3736  38     3    3,777  300.9     302.5
register data (direct)      0      272   44     0    316    25.3      25.5
register data (via logic)   0      328   5      0    333    29.9      32.5
SRAM input                  13     26    63     0    102    8.1       8.3
scan enable                 0      6     0      0    6      0.5       0.4
port                        0      0     0      0    0      0         0
all                         13     4368  150    3    4,534  364.7     369.2
==========================  =====  ====  =====  ===  =====  ========  =======

The other added cells were 3,123 setup buffers (1,999 placed by the repair at placement on paths to
register inputs, 611 forming the ``scan_en`` tree), 63 electrical repair buffers, 189 port buffers
and 417 clock cells. "Route" is the setup repair on global routes, which also pads hold.

So the SRAM inputs were not the cause: their branches lead the channel registers enough, and 102
cells pad them. Five of every six hold cells sat on scan links. The hold repair behind the tree
padded every end under its 20 ps margin, and the chains, stitched by position after global
placement, joined flops on different clock leaves at almost every link. Behind the tree, before
repair, 3,043 scan links had less than 20 ps of hold, 1,504 less than 13 and 514 missed outright
(``flow/hold_ends.tcl`` on the tree of the release placement). Every hold cell was a BUFx2 or
BUFx4, since the delay cells fell under the ``*xp*`` pattern that keeps cells from synthesis.

Changes
-------

Each change was tried on the release placement, behind the tree, before any routing.

Scan order by leaf. ``flow/scan_restitch.tcl`` runs once the tree stands. It keeps each chain's
flops and ends and orders them by clock leaf, the leaves west to east and the flops of a leaf
together, so only the 617 links between leaves see the tree's skew. On the same tree, scan links
under 20 ps before repair fell from 3,043 to 390, under 13 ps from 1,504 to 112, and misses from 514
to 43. ``make signoff`` now runs the scan shift and the chain check on the routed design.

Delay cells for hold alone. The HB1 to HB4 cells are freed around the hold repair behind the tree
and in the ECO, and barred again after it. HB4xp67 gives about 37 ps at FF in the area of a BUFx4,
which gives 22.

Both reports stop rather than print a partial table: the census stopped on a wrong LEF path in the
first version of its make rule, and the hold-shift report stops on an empty list of ends (tried
with ``/dev/null`` as the routed list).

Margins from measurements. ``make hold-shift`` (``scripts/hold_shift.py``) compares each end's hold
slack behind the tree with the routed one, and the flow's routed figure with the sign-off's. On
release 1.0, routing took at most 5.8 ps from 99% of the ends near the old margin (register inputs,
the worst kind), and the sign-off read register ends at most 6.7 ps worse than the flow. The ECO
keeps its 13 ps (6 ps for the top plus 6.7), and the repair behind the tree aims at 13 + 6 = 19 ps
instead of 20. Behind the tree the repair then added 936 hold cells in place of 4,368, three in four
of them HB1 and HB2.

SRAM branches from their own figures. Each SRAM buffer is now hung on the nearest tree net that
gives its inputs 25 ps of hold on placement wires while the register-to-SRAM setup keeps 200 ps at
SS. A first trial took the nearest net ahead of the registers alone: those nets give only 4.5 to
14.8 ps, so the branches stay on nets near the centre of the tree, 34 to 151 um away, as in release
1.0. Every SRAM reaches at least 25.6 ps and keeps at least 477 ps of setup, and no SRAM input was
padded after the tree.

No repair of hold on global routes. On the new tree, global routes read hold at FF at -36.7 ps
(-10.6 ns in all) before repair. The SRAM branch of ``b2`` is priced there at 145 ps of wire and
buffer, against 75 ps after detailed routing and extraction. The setup repair on global routes pads
hold on these figures: it added 1,252 and 1,736 hold buffers in two trials, and neither
``-hold_margin -80`` nor leaving out its last phase changed that. With the electrical repair alone,
setup met on global routes (one end at -55.7 ps before it, fixed by slew repair), so the setup
repair there now runs only when setup misses.

Result
------

Run route-4 is the flow of commit cd1bcf8, from synthesis to the final database, with 8 threads.
Global routing left 20 gcell edges over the adjusted capacity, all with free tracks, and detailed
routing left no marker. The routed and extracted design had 105 ends under the ECO's 13 ps, the
worst at -11.1 ps, and the ECO padded them with 79 cells. The sign-off command's slack and
electrical groups passed on it (timing-11, its own ``--out``): setup +38.5 ps at SS and hold
+15.4 ps at FF.

============================  ==================  ==================
Figure                        release-2 (5be70d9) route-4 (cd1bcf8)
============================  ==================  ==================
hold cells                    4,534               1,028
  on scan inputs              3,777               336
  on register data            649                 644
  on SRAM inputs              102                 44
  on scan enable              6                   4
  behind the tree / ECO       4,368 / 3           936 / 79
  on global routes            150                 0
hold cell area, um2           364.7               69.6
hold cell leakage (TT), nW    369.2               43.3
setup buffers                 3,123               3,111
placed cells                  59,655              56,117
cell area, um2                9,880.5             9,585.3
setup at SS (sign-off)        +36.9               +38.5
hold at FF (sign-off)         +11.6               +15.4
M6 over b1 / a2               79.6% / 81.1%       81.6% / 81.1%
============================  ==================  ==================

The delay cells appear only where hold repair put them: 724 hold cells are HB1 or HB2, and the
hold repair behind the tree resized seven setup buffers into HB1. The M6 figures are the mean of
the global-route map over each lane-side macro. The census of
route-4 counts 13 hold cells at placement, on SRAM paths, as in release 1.0; these come from the
setup repair there. The register data ends now carry most hold cells. They are short paths between
registers on different leaves (the worst in the lanes' pipelines and the loader's input registers)
and were not changed here. Power and the rest of the sign-off were not run on route-4; the
recording run on a clean checkout gives them.
