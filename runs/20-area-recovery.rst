Area recovery at 1.1 GHz
========================

Release 1.4 passes sign-off at 909 ps on a die of 40,190 um2, but its two end regions of 24 um
held little more than port buffers. This record covers the measurement of what each region holds,
the shorter outline of release 1.5, the power grid and input hold that the outline moves, the M6
use over the lane-side macros, and the trials behind each choice. The RTL stays frozen at
``e7bfc65``, and synthesis, the testbench, the limits, the modes and the constraints are those of
release 1.4.

What the regions hold
---------------------

``make region-area`` (``scripts/region_area.py``) sorts every placed cell of a DEF by floorplan
region and kind and sets the cell area against the rows of each region. The regions follow the
macros: the end regions run the full height from the core edge to the first macro's halo, the
band lies above the macros' halos between them, and the channels and the lane region below it.
The script fails on a DEF without all eight macros, a cell in no region, a LEF size missing or an
edge without pins, and was seen failing on a truncated DEF and on one without ``a3``. On the routed
layout of release 1.4, rebuilt from a clean checkout of ``7b2494c`` (rebuild-3, below):

=================  ===========  ========  =========  =====  ==========================================================================
Region             x (um)       Rows um2  Cells um2  Use    Contents (um2, cells)
=================  ===========  ========  =========  =====  ==========================================================================
west end           2.2-24.2     2,113     35.7       1.7%   139 port buffers 14.2, clock root 0.3, 23 hold cells 1.5, taps 19.7
east end           376.1-398.0  2,102     28.0       1.3%   76 port buffers 7.7, taps 20.3
band above macros  24.2-376.1   3,541     975.0      27.5%  loader and tile-buffer logic, reset synchronizer 0.6, 59 tree buffers 11.8
lane region        127.2-273.1  12,548    7,484.0    59.6%  lanes, normalizers, gather, sequencer, packer
ch0                44.9-56.9    1,026     111.6      10.9%  bank 0
ch1                94.4-106.4   1,026     327.1      31.9%  bank 1, loader
ch2                293.9-305.9  1,026     721.1      70.3%  bank 2, gather and lane cells
ch3                343.4-355.4  1,026     55.8       5.4%   bank 3
=================  ===========  ========  =========  =====  ==========================================================================

In 10 um columns from each core edge, the west end holds 164 cells (16.1 um2) in its first 10 um and
nothing beyond, and the east end 76 cells (7.7 um2). The west port buffers all sit within 1.3 um of
the core edge and the east ones within 2.1 um. The pins need only the edge: 141 on the west edge
from y = 0.78 to 99.66 um and 76 on the east edge, on M4 at least 0.096 um apart. The reset
synchronizer had already left the end region for the band. The channels are 16 um wide and hold
between 56 and 721 um2, and the lane region is about 60% full, so neither was narrowed.

Outline
-------

Commit ``6ed2ef7`` sets the end regions to 4 um: 2 um of halo and 2 um of rows for the port
buffers. The core is then 6,590 sites of 0.054 um, 355.86 x 96.12 um, and the die 360.18 x
100.44 um, 36,177 um2 (the goal is 36,200 um2, 10% under 40,190). The core's aspect is 3.70 and the
netlist fills 59.8% of it at the floorplan, so the floorplan setting of the utilization is now 60%,
and the floorplan check holds the placed design within 2 points of it. Placement density and the other
settings stay. The project's sign-off configuration adds a goal of ``die_area_um2`` at most 36,200
beside the specification's 40,200.

Power grid at the ends
----------------------

The review of the plan found that the mesh's M5 pairs, every 5.4 um from 0.3 um inside the core's
west edge, are cut over each macro and its halo, so that a row segment beside a macro is fed only by
a pair above it, and that the east end strip (356.11 to 358.02 um) lies between the pair over
``b3`` at 353.46 um and the next pitch at 358.86 um, outside the core. On the first floorplan
without a pair of our own, the grid generator itself put a pair at 356.99 um, but only from the
core's south edge up to the row band. Commit ``6ed2ef7`` places a pair 0.3 um inside the core's
east edge over the full height, the mirror of the mesh's first pair in the west strip, and the
floorplan stage then checks every row segment for an M5 strap of each supply within its length
that reaches its rails:

::

    power grid: each of 2270 row segments has M5 straps of both supplies above it

With the east strip's M5 straps taken out of a scratch copy of the script, the stage failed as it
should:

::

    Error: floorplan.tcl, 112 power grid: 638 row segments have no M5 strap above them, such as
    {ROW_0_9 (VDD)} {ROW_0_9 (VSS)} {ROW_1_9 (VDD)} {ROW_1_9 (VSS)}

The grid now has 17 VDD and 17 VSS straps on M9 in place of 19 of each.

Input hold
----------

The census counts the hold cells on each input port's path by stage since commit ``afab61e``. The
shorter wires cost ``in_data`` hold as the review expected. On the release 1.4 layout the tree
stage put 56 cells on ``in_data`` and the ECO 1. On the first trial of the short outline (area-1)
the tree stage put 61 and the ECO 30 more, on ends that the routed wires left under the ECO's
14 ps. Commit ``3329ed3`` clocks the loader's input registers earlier where a tree
net within 40 um allows it: after the tree, each leaf that clocks registers taking ``in_data`` or
``in_valid`` moves them to a buffer of its own on the nearest feed that gains at least 2 ps of
worst hold at FF on placement wires, keeps them within 30 ps of the mean clock arrival and keeps
the setup and hold of the paths they launch. On the release placement 5 of the 16 leaves moved
(45 registers, 4.1 ps early to 8.6 ps late against the mean), and the others found no feed that
arrives earlier by more than a buffer adds.

=======================  ==========  ==========  ==========  ==========
Hold cells               in_data,    in_data,    scan_in     all
                         tree        ECO
=======================  ==========  ==========  ==========  ==========
release 1.4 (rebuild-3)  56          1           2           1,445
area-1, short outline    61          30          10          1,501
area-6, early inputs     57          20          7           1,236
=======================  ==========  ==========  ==========  ==========

The fall of the total in area-6 comes from the tree stage's repair of register and scan links
(409 and 580 cells against 575 and 693 in release 1.4), not from the inputs, and it varies from one
placement to the next by up to 400 cells (area-5 and area-7 below), so the 1,500 allowed is judged
on each release's own census.

M6 over the lane-side macros
----------------------------

``make m6-routed`` gives the share of the M6 tracks that the detailed routes use over each SRAM
and, since commit ``e9aec4d``, the gcell edges of the flow's own global route that end over their
capacity over each SRAM. It was seen failing on a report with an entry that it cannot read. The
bars are 53.6% over ``b1`` and 54.7% over ``a2``, the target's 82% on the global-route map at
release 1.3's ratio of map to routes.

To trace the rise of release 1.4 we counted, for each net with M6 wire over a macro, the register
or port behind it (through buffers and inverters) on release 1.3 (record-6) and release 1.4
(rebuild-3). Over ``a2`` the nets rose from 728 to 776 and their wire from 11,770 to 12,271 um:

==================================  ============  ============
Nets over ``a2`` from               release 1.3   release 1.4
==================================  ============  ============
``gather.row_copy``                 0             72
other gather and lane registers     1             39
tile buffers' multiplexers          35            63
``buffers.sram_data``               22            45
read data (SRAM outputs, compute    263           267
and pack data registers)
write-back word                     173           137
load data                           95            76
packer                              100           55
ports and the rest                  39            22
total                               728           776
==================================  ============  ============

Two changes stand out. The placer spread the gather's row copy of lane 1's row and other gather and lane cells across
``a2`` into ``ch2``, which held 721 um2 of cells (70%), and it took write data registers of the
east banks across ``a2`` into the lane region, so that each SRAM's data crossed instead of the
write-back word once for all four. Over ``b1`` the rise was smaller (703 to 723 nets): tile-buffer
multiplexers (+29), ``sram_data`` (+18) and the ports (+11). Neither change follows from the new
clock gates: their enables cross ``a2`` on 8 nets in both releases and ``b1`` on 2 against none.

We attacked both causes on the short outline, each trial routed:

======  =========================================================  ======  ======  ==========  =====
Trial   Placement                                                  a2      b1      Overflow,   Hold
                                                                                   a2 / all    cells
======  =========================================================  ======  ======  ==========  =====
area-1  as release 1.4                                             57.0%   50.5%   559 / 634   1,501
area-2  SRAM input registers and their input cones moved beside    59.5%   56.8%   1,264 /     1,249
        their pins after global placement                                          1,967
area-3  channels kept from the global placer, then each bank's     59.1%   59.7%   979 /       1,226
        write registers (with the wrapper's inverters) and read                    2,529
        multiplexers moved into its channel
area-4  lane, gather, sequencer and packer fenced into the lane    59.9%   65.1%   1,439 /     1,307
        region during global placement, the rest kept out                          5,799
area-5  lane units that land beside a macro moved back to the      56.0%   50.5%   160 / 244   1,553
        lane region's edge
area-8  area-5 and area-2 together                                 58.5%   57.0%   1,048 /     1,480
                                                                                   1,740
======  =========================================================  ======  ======  ==========  =====

Moving registers into the channels (area-2, area-3) took their wires off ``a2`` but put the
multiplexers' outputs or the shared write-back and load data there instead, and crowded the
channels' mouths in the global route. The fence (area-4) kept the tile buffers' read and write
registers out of the lane region altogether, so their data crossed both lane-side macros. Only
moving the lane units back (area-5) helped, by one point over ``a2`` and with the flow's overflow
over ``a2`` down from 559 to 160 edges, but with the input clocks of area-6 it read 56.2% against
56.6% without it (area-7 against area-6, the same tree code), within what routing alone moves, and
its tree stage needed 1,636 hold cells, over the 1,500 allowed. Commit ``6d05afc`` took it back.
M6 over ``b1`` meets its bar wherever the channels were left to the placer (area-1, area-5 and the
release), and M6 over ``a2`` stays open at 56.6% in release 1.5 (56.0% at best in area-5). About 870 nets must cross a lane-side macro by the
specification's count (*Tracks over the macros*), and the row band above carries only some of
them, so a real cut needs fewer crossing nets, not other places for the same cells.

Trials
------

Each trial ran the flow from the floorplan to the final database in a copy of the working tree.
Slack is the flow's own at the ECO (SS setup at 909 ps, FF hold).

======  ============================================  =====  ========  =======  =====
Trial   Flow                                          WNS    Hold FF   Cells    Notes
======  ============================================  =====  ========  =======  =====
area-1  ``6ed2ef7``                                   met    +14.4     55,339
area-2  ``6ed2ef7`` with the register move            met    +14.1     55,712
area-3  ``6ed2ef7`` with channel blockages and moves  met    +14.1     55,425   first try 56,853 cells
area-4  ``6ed2ef7`` with the lane fence               met    +14.9     54,936
area-5  ``7999969``                                   met    +14.3     54,797
area-6  ``3329ed3`` without ``7999969``               met    +14.2     55,089   sign-off slack +23.5 / +14.1
area-7  ``3329ed3``                                   met    +14.3     54,895
area-8  ``7999969`` with the register move            met    +14.4     55,071
======  ============================================  =====  ========  =======  =====

Area-6 is the release flow: commit ``a8bcfc8`` builds exactly its layout. The sign-off's slack
and electrical checks on it read +23.5 ps setup at SS and +14.1 ps hold at FF, and the fanout
check 21 sinks at worst.

Release 1.4 rebuilt
-------------------

``make signoff`` on a clean checkout of ``7b2494c`` (rebuild-3), with only the system's path and an
empty home, ended in **SIGNOFF PASS** (29 checks passed, the figures compared with that commit's
``runs/signoff.csv``), with its own checks and reports passing after it. Its figures are those of
release 1.4: setup +16.6 ps at SS, hold +14.1 ps at FF, 82.80 mW, 55,400 placed cells, 40,190 um2.
The measurements above that name release 1.4 come from this build.

Sign-off
--------

record-9 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``a8bcfc8``:

::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=50107 die_area_um2=36176 core_area_um2=34205
      cell_area_um2=9551.2 wire_length_um=5.4862e+05 power_mw=82.434 period_ns=0.909
      setup_slack_ns=0.023548 hold_slack_ns=0.014078 timed_endpoints=78178 exceptions=5

Every own check, report and the final proof (32.2 s) passed after it, as did the steady-tile power
and the timing and power at 1.0 GHz. release-7 is ``make signoff`` with the release bars on a clean
checkout of ``2ace097``, which adds this record's figures and the documents to ``a8bcfc8``:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks, reports and final proof (24.2 s) passed, and its DEF, SPEF, netlist, Liberty,
LEF, SDC and reports equal those of record-9; the GDS differs in its time stamps only.

===========================================  ======================  ======================
Figure                                       release 1.4 (record-8)  release 1.5 (record-9)
===========================================  ======================  ======================
die                                          40,190 um2              36,176 um2
core utilization (routed, without fill)      55.1%                   61.2%
setup at SS, 909 ps / 1,000 ps               +16.6 / +107.6 ps       +23.5 / +114.6 ps
hold at FF / SS                              +14.1 / +37.6 ps        +14.1 / +36.4 ps
port registers from the mean clock (SS)      18.7 ps                 28.8 ps
hold cells (census)                          1,445                   1,236
hold cells on in_data (tree stage + ECO)     56 + 1                  57 + 20
hold at in_data / scan_in ends, FF (flow)    14.3 / 17.0 ps          14.2 / 15.1 ps
placed cells / cell area                     55,400 / 9,574.1 um2    55,089 / 9,551.2 um2
SLVT                                         1.64%                   1.54%
power, logic's share at 909 ps               82.80 / 33.44 mW        82.43 / 33.11 mW
steady tiles, logic's share                  89.29 / 39.79 mW        88.91 / 39.44 mW
1.0 GHz bin, logic's share                   77.60 / 30.43 mW        77.27 / 30.13 mW
IR drop                                      1.20%                   1.16%
M6 routed over b1 / a2                       53.6% / 55.9%           50.7% / 56.6%
overflowed gcell edges, b1 / a2 / all        14 / 219 / 300          5 / 417 / 498
wire length                                  560,397 um              548,615 um
fanout, latency, tile rate                   21, 19, 4,118           21, 19, 4,118
===========================================  ======================  ======================

The shorter die costs nothing in timing, power or cells. Setup gains 6.9 ps at SS, the wires are
11.8 mm shorter, and the port registers lie further from the mean clock (28.8 ps against the 45 ps
allowed), because five leaves of input registers now hang on their own feeds and the tree's mean
moved 7.4 ps earlier at SS. Over ``a2`` the routed M6 share and the global route's overflow rose,
and that target stays open, as above.

DRC over the die
----------------

The sign-off's drc check runs the deck on 82 of the die's 407 windows of 10 um a run, drawn with a
weight on signal wires. Besides its own draw in record-9 we ran it with seeds 1 to 15 on the
release layout, each with its own output folder and beside the other work, and
``scripts/drc_windows.py`` found each run's windows and tallied them:

::

    softshell_dce_full: 82 windows, 82 new, 82 of 407 so far, 0 markers beyond the stock rules, 46740 stock markers
    drc_seed1: 82 windows, 46 new, 128 of 407 so far, 0 markers beyond the stock rules, 48360 stock markers
    drc_seed2: 82 windows, 28 new, 156 of 407 so far, 0 markers beyond the stock rules, 46623 stock markers
    drc_seed3: 82 windows, 27 new, 183 of 407 so far, 0 markers beyond the stock rules, 46235 stock markers
    drc_seed4: 82 windows, 22 new, 205 of 407 so far, 0 markers beyond the stock rules, 47231 stock markers
    drc_seed5: 82 windows, 14 new, 219 of 407 so far, 0 markers beyond the stock rules, 47019 stock markers
    drc_seed6: 82 windows, 6 new, 225 of 407 so far, 0 markers beyond the stock rules, 48522 stock markers
    drc_seed7: 82 windows, 8 new, 233 of 407 so far, 0 markers beyond the stock rules, 47667 stock markers
    drc_seed8: 82 windows, 7 new, 240 of 407 so far, 0 markers beyond the stock rules, 48232 stock markers
    drc_seed9: 82 windows, 8 new, 248 of 407 so far, 0 markers beyond the stock rules, 47192 stock markers
    drc_seed10: 82 windows, 10 new, 258 of 407 so far, 0 markers beyond the stock rules, 46768 stock markers
    drc_seed11: 82 windows, 6 new, 264 of 407 so far, 0 markers beyond the stock rules, 47023 stock markers
    drc_seed12: 82 windows, 5 new, 269 of 407 so far, 0 markers beyond the stock rules, 47340 stock markers
    drc_seed13: 82 windows, 6 new, 275 of 407 so far, 0 markers beyond the stock rules, 47365 stock markers
    drc_seed14: 82 windows, 2 new, 277 of 407 so far, 0 markers beyond the stock rules, 47433 stock markers
    drc_seed15: 82 windows, 4 new, 281 of 407 so far, 0 markers beyond the stock rules, 48454 stock markers

No window held a marker beyond the 13 rules that stock blocks break too. Together the 16 draws
checked 281 of 407 windows (69.0%), marked ``#`` below, north up and west to the left:

::

    #.....####....######....########....#
    ################################.....
    #.##...##..####################.#....
    #......##..###############..##.......
    ...##...##..##############.###.....##
    #...#...##.####################.#...#
    ...#..####.################.##..###..
    .###..####################..##..#.#..
    ......#.#######################..##..
    .####.#.##.################.#....###.
    ...#...##..####################.#####

The draws brought fewer new windows each time, from 46 in the first seed to 2 to 6 in the last
ones. The 126 windows never drawn lie over the SRAM clusters and the end regions, where few
signal wires run. Together they hold 10.6% of the signal wire (58,130 of 548,615 um), and 111 of
them hold under 1,000 um each, against 1,348 um in an average window (``drc_windows.py --wires``).
The weighted draw reaches them rarely, so DRC over the whole die stays open.
