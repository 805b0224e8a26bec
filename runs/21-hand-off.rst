Hand-off corrections
====================

Release 1.5 passes sign-off at 909 ps, but reading it as the top-level owner showed five faults in
what the block hands over: clock arrivals on another basis than the Liberty views, views written
from the flow's extraction rather than the sign-off's, an SRAM derate that missed the SRAM's own
checks, DRC coverage left unstated, and a README that had outgrown its purpose. This record covers
the corrections of release 1.6, one more attempt at M6 over ``a2``, and the runs behind them. The
RTL stays frozen at ``e7bfc65``, and the testbench, the locked limits, the modes, the outline and
the 1.1 GHz grade are those of release 1.5.

Clock arrivals on the views' basis
----------------------------------

The clock report read ``constraints/func.sdc``, whose ``BUFx4_ASAP7_75t_R`` drives every input,
``clk`` included, while ``flow/timing_view.tcl`` writes the Liberty views without port drivers.
The release 1.5 notes set the report's mean arrival at FF (171.8 ps) against the views' worst input
hold (126.8 ps) and found 45.0 ps to spare, where the block's own timing read 14.2 ps at the
``in_data`` ends. Two things were wrong in that subtraction. The clock driver adds 6.7 ps at FF
(15.8 ps at SS) to every arrival in the block's basis but not in the views, and the midway arrival
is not what a neighbor launches from: the timer takes the early arrival of the reference register
for an input's hold and the late one for its setup.

``make clock-report`` now writes two reports on the sign-off's extraction, ``clock.txt`` with the
constraints' drivers and ``clock_views.txt`` without them, each with the early and late means.
On the release 1.5 layout:

==============  =============  =============  ============  ============
Basis           SS midway      SS early/late  FF midway     FF early/late
==============  =============  =============  ============  ============
drivers         284.7 ps       261.9 / 307.5  173.5 ps      160.5 / 186.5
views           268.9 ps       247.7 / 290.0  166.8 ps      154.4 / 179.1
==============  =============  =============  ============  ============

``make port-table`` (``scripts/port_table.py``) reads the four views at 20 ps of clock and input
slew and 10 fF, counts the budgets of each mode from the views' mean arrivals (early for input hold
and output setup, late for input setup and output hold), takes off the uncertainty, and sets the
margins against the sign-off's own worst slack of each port family, taken from its timing tables of
each mode and corner, for both bins. It fails where the worst setup at SS or hold at FF of
``in_data``, ``scan_in`` or ``out_ready`` differs from the sign-off's by more than the uncertainty.
On release 1.5, with the 909 ps sign-off of rebuild-4:

::

      bin mode   corner check  family     ports  views_ps signoff_ps worst_diff port_diff bound_ps
      909 func   SS     setup  in_data      128     164.5      157.5        7.0     -35.2     30.0 *
      909 func   SS     setup  out_ready      1      35.5       25.5       10.0      10.0     30.0 *
      909 func   SS     setup  scan_in        8     270.5      263.1        7.5       7.8     30.0 *
      909 func   FF     hold   in_data      126      16.5       17.5       -1.0     -11.3      8.0 *
      909 func   FF     hold   out_ready      1      19.4       21.3       -1.9      -1.9      8.0 *
      909 func   FF     hold   scan_in        8      19.6       18.9        0.8       0.9      8.0 *

With the release 1.5 notes' basis (the drivers' midway mean as both early and late) the same table
fails, by 18.1 ps on ``in_data``, 17.2 ps on ``out_ready`` and 19.9 ps on ``scan_in`` at FF, so the
45.0 ps of the old notes was about 28 ps too generous. The worst figures of each family agree within
the uncertainty, but single ports differ by more. On the input side the views are read at one
input slew, while the block's own timing drives each input through its own port wire: read at
40 ps of input slew, the largest single-port hold difference on ``in_data`` at FF falls from
-11.3 to +7.7 ps. On the output side the block's own timing credits the clock path that the
launching register shares with the reference register (clock reconvergence pessimism of 9.6 ps at
FF and 16.0 ps at SS on ``out_data[11]``, from a path report in one corner), which a neighbor on
another tree does not get. The views are therefore the right basis for the top, and the notes now
quote it.

Parasitics in the hand-off
--------------------------

The sign-off extracts the final layout with the kit's rules and its own via resistances (17.2 ohm
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, from its extraction script),
while the flow's final stage extracts with the same rules and the technology LEF's values. The
sign-off writes the same file for SS, FF and TT (byte for byte, one set of rules), so one SPEF serves
every corner. ``make views`` now runs the sign-off's parasitics check in a run of its own
(``build/signoff/softshell_dce_parasitics``), writes each Liberty view from that extraction of its
corner, hands that SPEF off, and fails if the SS and FF files differ. On the release 1.5 layout the
views moved as follows:

==============================  ===============  ================
View figure                     flow extraction  sign-off's
==============================  ===============  ================
worst input setup, func SS      157.4 ps         153.4 ps
worst input hold, func SS       205.9 ps         209.7 ps
worst input hold, func FF       126.8 ps         129.9 ps
latest clock-to-output, FF      355.8 ps         358.2 ps
earliest clock-to-output, FF    276.7 ps         277.4 ps
scan_en setup, shift SS         1,305.2 ps       1,281.7 ps
==============================  ===============  ================

The views from the flow's extraction gave the top about 3 ps of input hold at FF that the sign-off
does not see.

SRAM check derate
-----------------

``set_timing_derate -cell_delay`` on ``fakeram_256x128`` does not reach the setup and hold values of
the SRAM's checks. The new SRAM section of the path report, on the release 1.5 database with the
old and the new constraints:

::

    before   -50.0 1023.7   library setup time      392.4   slack (MET)    (SS, buffers.b3.macro)
             50.0  195.7    library hold time       31.6    slack (MET)    (FF, buffers.b2.macro)
    after    -55.0 1018.7   library setup time      387.4   slack (MET)
             55.0  200.7    library hold time       26.6    slack (MET)

Both modes now add ``-cell_check -early 1.10`` and ``-cell_check -late 1.10`` on the SRAM, so its
hold at FF counts as 55 + 8 = 63 ps, as the specification says. The SRAM feeds lead by the same
rule as before and now find 5 ps more to lead.

M6 over the lane-side macros
----------------------------

Release 1.5 used 56.6% of the M6 tracks over ``a2`` against the 54.7% bar. The east pins spanned
y = 0.97 to 50.60 um, so the 75 outputs crossed the east cluster on M6. Commit ``05704ed`` puts
them at the band's height (y = 88.16 to 98.28 um) and keeps ``out_ready`` at its loads' height.
Each trial ran the flow from the floorplan in a copy of the working tree with the SRAM check derate,
was judged at the tree stage by the census and then routed:

=============  ===============================================  =========  =========  ======  ======  ============
Trial          Flow                                             Hold at    Cells at   a2      b1      Overflow,
                                                                the tree   the tree                   a2 / all
=============  ===============================================  =========  =========  ======  ======  ============
hand-1         release 1.5 with the check derate                1,914      55,772     57.8%   50.1%   760 / 867
hand-2         hand-1 with the outputs in the band              1,165      54,189     56.0%   48.9%   106 / 145
hand-3         hand-2, packer cells beside the macros moved     1,500      54,467     55.7%   49.3%   202 / 235
               back to the lane region
hand-4         hand-2, lane units beside the macros moved       1,281      54,317     54.6%   49.3%   48 / 70
               back (the move of ``7999969``)
hand-5         hand-4, cells that drive nothing removed         1,281      54,308     54.4%   49.3%   27 / 66
=============  ===============================================  =========  =========  ======  ======  ============

Hand-1 alone needed 1,914 hold cells at the tree stage, more than any earlier placement of this
outline, so it could not stand. With the outputs in the band (hand-2) no output net crossed ``a2``,
but the placer pulled the packer's output stage (``out_data`` and ``collect_data`` registers and
their multiplexers, 391 cells) into ``ch2``, and 118 packer nets crossed ``a2`` back to the rest of
the packer. Moving the lane units that land beside a macro back to the lane region (hand-4) left two
packer nets over ``a2`` and 746 nets in all (777 in hand-2, 817 in hand-1), and brought ``a2``
under its bar. Its sign-off slack read +23.0 ps setup at SS and +13.5 ps hold at FF. Moving only the
packer's cells (hand-3) left the gather and lane 0 in ``ch2`` and took 1,500 hold cells. The output
ends gained setup from the move: ``out_data`` +95.1 ps at SS against +81.2 ps in release 1.5, and
``out_ready`` +30.7 against +25.5 ps.

A recording run of the hand-4 flow (record-10, commit ``78a4cc2``) ended in SIGNOFF PASS, but its
SLVT report stopped on two cone ends without hold slack. Seven cells drove nothing: the leaf buffers
``clkbuf_leaf_93_clk`` and ``clkbuf_leaf_94_clk``, whose registers had all moved to earlier input
feeds, and five inverters that setup repair left at the tree stage. Commit ``24ea7ff`` removes such
cells at the end of the tree stage (nine, with the cells that fed only them) and makes the final
stage fail on any that remain. That check failed on the ECO database of ``78a4cc2`` (7 cells) and
passed on release 1.5's. Hand-5 is that flow.

DRC coverage
------------

The layout changed, so the DRC draws began again on the release 1.6 layout: the sign-off's own draw
in record-11 and seeds 1 to 15, each with its own output folder, beside the other work, tallied by
``scripts/drc_windows.py`` (draws-7). The seeds ran on a copy of the working tree whose final DEF
equals record-11's:

::

    softshell_dce_full: 82 windows, 82 new, 82 of 407 so far, 0 markers beyond the stock rules, 48511 stock markers
    drc16_seed1: 82 windows, 47 new, 129 of 407 so far, 0 markers beyond the stock rules, 49346 stock markers
    drc16_seed2: 82 windows, 28 new, 157 of 407 so far, 0 markers beyond the stock rules, 49078 stock markers
    drc16_seed3: 82 windows, 21 new, 178 of 407 so far, 0 markers beyond the stock rules, 48723 stock markers
    drc16_seed4: 82 windows, 19 new, 197 of 407 so far, 0 markers beyond the stock rules, 48476 stock markers
    drc16_seed5: 82 windows, 12 new, 209 of 407 so far, 0 markers beyond the stock rules, 48687 stock markers
    drc16_seed6: 82 windows, 4 new, 213 of 407 so far, 0 markers beyond the stock rules, 50164 stock markers
    drc16_seed7: 82 windows, 7 new, 220 of 407 so far, 0 markers beyond the stock rules, 49448 stock markers
    drc16_seed8: 82 windows, 6 new, 226 of 407 so far, 0 markers beyond the stock rules, 49547 stock markers
    drc16_seed9: 82 windows, 5 new, 231 of 407 so far, 0 markers beyond the stock rules, 47720 stock markers
    drc16_seed10: 82 windows, 8 new, 239 of 407 so far, 0 markers beyond the stock rules, 48484 stock markers
    drc16_seed11: 82 windows, 8 new, 247 of 407 so far, 0 markers beyond the stock rules, 48516 stock markers
    drc16_seed12: 82 windows, 5 new, 252 of 407 so far, 0 markers beyond the stock rules, 48152 stock markers
    drc16_seed13: 82 windows, 6 new, 258 of 407 so far, 0 markers beyond the stock rules, 47372 stock markers
    drc16_seed14: 82 windows, 2 new, 260 of 407 so far, 0 markers beyond the stock rules, 47118 stock markers
    drc16_seed15: 82 windows, 4 new, 264 of 407 so far, 0 markers beyond the stock rules, 49046 stock markers

No window held a marker beyond the rules that stock blocks break too. Together the 16 draws checked
264 of 407 windows (64.9%), marked ``#`` below, north up and west to the left:

::

    ......####.....##.##....########....#
    ##..############################.....
    #.##...##..################.###.#....
    #......##..###############..##.......
    ...##...##..##############.###.....##
    #...#...##.###############..###.#...#
    ...#..####.################.##..###..
    .###..####.###############.......##..
    ......#.##..###############.###..##..
    .####.#.##.################.##...##..
    ...#...##..####################..#.#.

The draws brought fewer new windows each time, from 47 in the first seed to 2 to 8 in the last
ones. The 143 windows never drawn lie over the SRAM clusters and the two end strips (with the pins,
the port buffers and each strip's own M5 pair). They hold 13.7% of the signal wire (74,981 of
546,360 um), and 127 of them under 1,000 um each, so the wire-weighted draw reaches them rarely.
Release 1.5's 16 draws reached 281 windows of its own layout. DRC over the whole die stays open,
and the integration notes leave those windows to the top's full-chip run.

Release 1.6 sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``24ea7ff``, with only the system's
path and an empty home, rebuilt everything and ended in SIGNOFF PASS (record-11):

::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and report passed after it, with the port table, the final proof (31.4 s), the
steady-tile power and IR drop, and the 1.0 GHz run. The largest setup loss from the tree stage to
sign-off is 7.9 ps (``packer.out_data[30]``), under the 9.6 ps from which the SLVT threshold was set.
The worst setup end at SS is now ``out_ready`` into the packer, +18.2 ps, which the flow's own
timing read as met.

===========================================  ======================  ======================
Figure                                       release 1.5 (record-9)  release 1.6 (record-11)
===========================================  ======================  ======================
die                                          36,176 um2              36,176 um2
core utilization (routed, without fill)      61.2%                   61.2%
setup at SS, 909 ps / 1,000 ps               +23.5 / +114.6 ps       +18.2 / +109.2 ps
hold at FF / SS                              +14.1 / +36.4 ps        +13.3 / +34.9 ps
port registers from the mean clock (SS)      28.8 ps                 35.3 ps
SRAM library hold / setup (path report)      50.0 / 50.0 ps          55.0 / 55.0 ps
hold cells (census)                          1,236                   1,291
hold at in_data / scan_in ends, FF           17.5 / 18.9 ps          17.2 / 15.4 ps
placed cells / cell area                     55,089 / 9,551.2 um2    54,363 / 9,536.0 um2
SLVT                                         1.54%                   1.11%
power, logic's share at 909 ps               82.43 / 33.11 mW        82.53 / 33.31 mW
steady tiles, logic's share                  88.91 / 39.44 mW        89.00 / 39.66 mW
1.0 GHz bin, logic's share                   77.27 / 30.13 mW        77.36 / 30.32 mW
IR drop, whole workload / steady tiles       1.16% / not run         0.98% / 1.17%
M6 routed over b1 / a2                       50.7% / 56.6%           49.3% / 54.4%
overflowed gcell edges, b1 / a2 / all        5 / 417 / 498           11 / 27 / 66
clock skew over the registers (SS)           47.3 ps                 60.6 ps
wire length                                  548,615 um              546,360 um
fanout, latency, tile rate                   21, 19, 4,118           21, 19, 4,118
===========================================  ======================  ======================

The hold at the ``in_data`` and ``scan_in`` ends is the sign-off's, and the skew is that of the
clock report on the views' basis, on both layouts. The skew over all registers grew by 13 ps at SS,
and the latest register arrival moved from 301.1 to 327.0 ps. We did not trace that rise or what it
costs the worst setup end. Setup still meets at both periods, and the gating checks pass (enables +107.0 ps setup at SS and +43.1 ps hold
at FF, test enables +1,149.1 ps in the shift mode, on the flow's extraction).

The clock report on the views' basis and the port table on release 1.6 give the notes' figures:

::

      SS: midway 284.6 ps, early 262.4 ps, late 306.8 ps
      FF: midway 176.0 ps, early 163.1 ps, late 188.9 ps
      909 func   SS     setup  in_data      128     178.6      181.6       -3.1       7.7     30.0 *
      909 func   SS     setup  out_ready      1      27.2       18.2        8.9       8.9     30.0 *
      909 func   SS     setup  scan_in        8     257.5      249.8        7.7       7.9     30.0 *
      909 func   FF     hold   in_data      124      17.8       17.2        0.6     -21.2      8.0 *
      909 func   FF     hold   out_ready      1      32.5       35.2       -2.6      -2.6      8.0 *
      909 func   FF     hold   scan_in        8      16.0       15.4        0.6       0.6      8.0 *
     1000 func   SS     setup  out_ready      1     118.2      109.2        8.9       8.9     30.0 *
    port table passed: the marked ends agree within the uncertainty

The steady-tile run (``make power-steady``) now runs the IR check too: 89.00 mW and 1.17% (8.2 mV)
on either rail, against 82.53 mW and 0.98% (6.9 mV) over the whole workload. The integration notes
plan the top's share with the steady figure.

Release run
-----------

``make signoff`` on a clean checkout of ``837c901``, which adds the recorded figures and documents
to ``24ea7ff``, with only the system's path and an empty home (release-8):

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check, report, the port table, the final proof, the steady-tile power and IR drop and the
1.0 GHz run passed after it. Its layout DEF equals record-11's, its sign-off figures equal them but
for the RTL simulation's time, and its views equal them but for the time stamps in the GDS and the
SPEF header.

Release 1.5 rebuilt
-------------------

``make signoff`` on a clean checkout of ``2ace097``, with only the system's path and an empty home,
ended in SIGNOFF PASS (29 checks, the record compared, 16 of 16), and every own check, report, the
final proof, the steady-tile power and the 1.0 GHz run passed after it (rebuild-4). Its figures
equal record-9's: setup +23.5 ps at SS, hold +14.1 ps at FF, 82.43 mW, 55,089 placed cells and
36,176 um2. Its layout equals the release 1.5 layout used above (same DEF).
