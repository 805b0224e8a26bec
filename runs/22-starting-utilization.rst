Starting utilization and short resets
=====================================

Release 1.6 had two faults. Two assertions of the tile buffers stopped the simulation after a legal
reset pulse of one or two edges, and the outline of releases 1.5 and 1.6 left the netlist at 59.8%
of the core against the specification's starting utilization of 54%, while the only check of
utilization compared the placed design with a setting that had moved with the outline. This record
covers the mend, the return to the outline of release 1.4, the layout and sign-off of release 1.7,
and what the longer core cost.

Assertion windows across a reset
--------------------------------

``compute_held`` checks that ``compute_data`` equals what a load would have given wherever the
gather takes it, four and six edges after the sequencer's ``compute_step``. ``pack_held`` does the
same for ``pack_data`` four edges after a pack read. Between the antecedent and the load lie the
step and return flags (``read_step`` and ``pack_return`` on the leaf ``rst[4]``, ``pack_hit`` on the
bank leaves), which a reset clears. ``disable iff`` drops an attempt only at edges at which the
bank's leaf itself is high, so after a pulse shorter than the window an attempt whose antecedent
lay before the reset checked a register that rightly had not loaded. The gather and the packer are
reset too and never use that value.

Commit ``28d4929`` drops an attempt when a leaf that clears a flag of its own chain was high at an
edge inside its window: ``rst[4]`` two to four (or six) edges back for ``compute_held``, the bank's
two leaves four edges back and ``rst[4]`` two and three edges back for ``pack_held``. Outside a reset
both check what they checked before. ``write_held``, ``load_held`` and the loader's ``write_held``
compare a load at the edge before the check with an antecedent at the check edge itself, so no reset
lies between them, and they stay as they were. The locked testbench now runs the directed resets
at one, three and five edges.

The runs below are the four-state simulator on the testbench, with ``LANES = 1`` built from a copy
of the top whose default was changed (the bench has no parameter for it):

=============================  ================  ================  ================  ================
Run                            before, 2 lanes   before, 1 lane    after, 2 lanes    after, 1 lane
=============================  ================  ================  ================  ================
``reset_load``                 pass              pass              pass              pass
``reset_compute``              compute_held      compute_held      pass              pass
``reset_unload``               pack_held         pack_held         pass              pass
``reset_random``, six seeds    seeds 3, 5, 7     seeds 3, 5, 7     pass              pass
=============================  ================  ================  ================  ================

::

    ERROR: rtl/dce_tile_buffers.sv:243: compute_data[1] held where the gather takes it
           Time: 3040500  Scope: softshell_dce_tb.dut.buffers.g_read_check[1].compute_held
    ERROR: rtl/dce_tile_buffers.sv:247: pack_data[3] held where the packer collects it
           Time: 5471500  Scope: softshell_dce_tb.dut.buffers.g_read_check[3].pack_held

The six ``reset_random`` seeds were 1, 2, 3, 5, 7 and 8, and seeds 3, 5 and 7 failed before the
mend. Together they drew 12 resets, six of them one or two edges long. The
sign-off's bench, coverage and mutant checks on the mended RTL passed with the default draw: 15 of
15 bench runs, coverage 99.4% and 98.9%, mutants 28 of 30 and 18 of 20, the survivors those listed
in the testbench notes. The synthesized netlist of ``28d4929`` is that of release 1.6 byte for byte,
and the final proof of record-12 (below) holds the routed netlist equal to the mended RTL. Case C of
the fault, a three-edge pulse placed just before a tile's first output beat, was not run on its own.

Starting utilization
--------------------

Release 1.5 cut the end regions from 24 to 4 um, so the netlist filled 59.8% of the core at the
floorplan (60.5% placed, 61.2% routed), and set ``target_utilization`` to 0.60, against which the
floorplan check compared. Commit ``2c819f0`` takes the outline of release 1.4 back (core 395.82 x
96.12 um, die 400.14 x 100.44 um, 40,190 um2), removes the setting, and holds the placed design to
54% within the check's 2 points. On the placed release 1.6 design the check now fails:

::

    FAIL: utilization 60.5% is not within 2 points of 54%
    FLOORPLAN CHECK FAIL

The extra M5 pair of the 4 um east end strip is placed only for an end strip narrower than the mesh
pitch, so this outline does not get it, and the floorplan's check that every row segment has straps
of both supplies passes on its 2,270 segments. The project's die-area goal of 36,200 um2, which held
the short outline, is dropped with it. The placement of release 1.6 (lane units beside the macros
back to the lane region, outputs at the band's height) is kept.

This machine was new, so release 1.6 was first built again from ``cfa4ef2`` through the final stage
(rebuild-5). Its synthesized netlist equals that of the mended RTL, and its layout gave release
1.6's figures (1,291 hold cells, 54,363 placed cells, hold +14.2 ps at FF in the flow). The new
outline then went through the same flow once (util-1), and the sign-off's timing, clock and
electrical checks on it passed:

===========================================  ========================  ========================
Figure                                       release 1.6 (record-11)   release 1.7 (record-12)
===========================================  ========================  ========================
die                                          36,176 um2                40,190 um2
utilization at the floorplan / placed        59.8% / 60.5%             53.8% / 54.2%
core utilization (routed, without fill)      61.2%                     55.3%
setup at SS, 909 ps / 1,000 ps               +18.2 / +109.2 ps         +29.2 / +120.2 ps
hold at FF / SS                              +13.3 / +34.9 ps          +6.7 / +35.2 ps
hold at in_data / scan_in ends, FF           17.2 / 15.4 ps            8.8 / 6.7 ps
port registers from the mean clock (SS)      35.3 ps                   34.1 ps
mean clock arrival, views' basis, SS / FF    284.6 / 176.0 ps          309.1 / 188.9 ps
clock skew over the registers (SS)           60.6 ps                   55.7 ps
worst SRAM input hold at FF                  13.3 ps                   29.9 ps
hold cells (census)                          1,291                     1,783
setup cells (census)                         516                       1,306
placed cells / cell area                     54,363 / 9,536.0 um2      55,813 / 9,632.4 um2
SLVT                                         1.11%                     0.16%
power, logic's share at 909 ps               82.53 / 33.31 mW          82.59 / 33.38 mW
steady tiles, logic's share                  89.00 / 39.66 mW          89.10 / 39.78 mW
1.0 GHz bin, logic's share                   77.36 / 30.32 mW          77.41 / 30.38 mW
IR drop, whole workload / steady tiles       0.98% / 1.17%             1.39% / 1.40%
M6 routed over b1 / a2                       49.3% / 54.4%             53.2% / 52.5%
overflowed gcell edges, b1 / a2 / all        11 / 27 / 66              7 / 19 / 36
wire length                                  546,360 um                524,422 um
fanout, latency, tile rate                   21, 19, 4,118             21, 19, 4,118
===========================================  ========================  ========================

Setup gained 11 ps, M6 over ``a2`` fell by two points and the overflow halved, since the lane region
and the clusters have room to spread. The IR drop rose from 0.98% to 1.39% with two more M9 pairs of
each supply; the worst point is now at a cell in ``ch1`` (``buffers.a1._191_``), and we did not
trace why. The hold figures moved the other way, below.

Hold cells
----------

The census counts 1,783 hold cells against the project's bar of 1,500. They sit on register inputs
in the lanes far more than before. Counted by the register that each hold chain feeds:

========================================  ============  ============
Registers fed                             release 1.6   release 1.7
========================================  ============  ============
lanes' ``neighbor_1`` (from the gather)   187           377
lanes' ``config_q`` (from the sequencer)  7             85
lanes' ``guide`` (from the gather)        7             54
all hold cells                            1,291         1,783
========================================  ============  ============

A timing run on both final layouts at FF (openroad on the final DEF and SPEF, not kept) gave the
mean clock skew of the hold paths into these registers: -44.6 against -40.0 ps into ``neighbor_1``,
-44.0 against -36.0 ps into ``config_q`` and -61.8 against -57.4 ps into ``guide``, the capture
later each time. The clock report on the views' basis shows why: at FF the gather's gated branch
reaches its registers at 183.0 ps on average, and the lanes' branches at 188.9 and 187.1 ps. The
tree builder balances gated branches coarsely, and in the longer core it reaches every register
12.9 ps later at FF than before. We did not change the tree in this release, so the bar stays
missed and is listed in the README with this cause.

Input hold at FF
----------------

The worst hold at sign-off is at ``scan_in[7]`` into ``loader.spare[96]``, +6.7 ps at FF in both
modes, and the ``in_data`` ends read +8.8 ps. The flow read +15.6 ps at the same end, above the ECO's
14 ps margin, so the ECO left it. The sign-off's reference register for the input delay arrives
4.6 ps earlier than the flow's, and the capturing register 2.9 ps later, on its extraction:

::

    flow      184.54  input external delay    222.35 capture clock   15.60 slack (MET)
    sign-off  179.9   input external delay    225.2  capture clock    6.67 slack (MET)

That is a gap of 8.9 ps, where the ECO's margin allows 7.7 ps (the largest that register ends have
shown). The end keeps 0.7 ps beyond the 6 ps that the block holds back for the top. The views read
``scan_en`` 1.5 ps short at FF once the uncertainty is taken off, while the sign-off, with the
budget's input driver, reads +8.4 ps. The integration notes give both figures.

Release 1.7 sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``259d43b``, with only the system's
path and an empty home, rebuilt everything and ended in SIGNOFF PASS (record-12):

::

    figures: bench_tile_cycles=4118 synth_cells=50107 die_area_um2=40190 core_area_um2=38046 cell_area_um2=9632.4 wire_length_um=5.2442e+05 power_mw=82.586 period_ns=0.909 setup_slack_ns=0.029162 hold_slack_ns=0.006667 timed_endpoints=78178 exceptions=5 excepted_endpoints=4 max_delays_ns=0.3
    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and report passed after it: the four-state reset check on the RTL and the netlist,
latency 19 cycles in both lane configurations, the SLVT share, the scan shift through all eight
chains, fanout (worst 21), the floorplan and chain check on the routed design (55.3%), the final
proof (equivalent in 24.6 s), the steady-tile window, the 1.0 GHz run, the port table, the
steady-tile power and IR drop, and the setup stages (largest loss from the tree stage to sign-off
6.7 ps, at ``g_lane[0].lane.normalizer.error_2[14]``). Its layout DEF equals util-1's.

DRC coverage
------------

The die is now 41 by 11 windows of 10 um, 451 in all, and the sign-off's drc check draws 91 of them
a run. The layout changed, so the draws began again: the sign-off's own draw in record-12 and seeds
1 to 12, each with its own output folder and beside the other work, on a copy of the working tree
whose final DEF equals record-12's, tallied by ``scripts/drc_windows.py`` (draws-8):

::

    softshell_dce_full: 91 windows, 91 new, 91 of 451 so far, 0 markers beyond the stock rules, 51285 stock markers
    drc17_seed1: 91 windows, 51 new, 142 of 451 so far, 0 markers beyond the stock rules, 51457 stock markers
    drc17_seed2: 91 windows, 31 new, 173 of 451 so far, 0 markers beyond the stock rules, 52126 stock markers
    drc17_seed3: 91 windows, 23 new, 196 of 451 so far, 0 markers beyond the stock rules, 49608 stock markers
    drc17_seed4: 91 windows, 15 new, 211 of 451 so far, 0 markers beyond the stock rules, 51571 stock markers
    drc17_seed5: 91 windows, 20 new, 231 of 451 so far, 0 markers beyond the stock rules, 49820 stock markers
    drc17_seed6: 91 windows, 10 new, 241 of 451 so far, 0 markers beyond the stock rules, 49758 stock markers
    drc17_seed7: 91 windows, 12 new, 253 of 451 so far, 0 markers beyond the stock rules, 50855 stock markers
    drc17_seed8: 91 windows, 8 new, 261 of 451 so far, 0 markers beyond the stock rules, 51087 stock markers
    drc17_seed9: 91 windows, 8 new, 269 of 451 so far, 0 markers beyond the stock rules, 50708 stock markers
    drc17_seed10: 91 windows, 9 new, 278 of 451 so far, 0 markers beyond the stock rules, 50286 stock markers
    drc17_seed11: 91 windows, 4 new, 282 of 451 so far, 0 markers beyond the stock rules, 51327 stock markers
    drc17_seed12: 91 windows, 8 new, 290 of 451 so far, 0 markers beyond the stock rules, 49472 stock markers

No window held a marker beyond the rules that stock blocks break too. Together the 13 draws
checked 290 of 451 windows (64.3%), marked ``#`` below, north up and west to the left:

::

    ...##....#......#####....###..##....###..
    ##.#########.#######################.#..#
    #....#.#.######################.#..###.##
    #...##..#.##.###############..##...##....
    ....##...##.################..##...##...#
    #....#...###.###############.####..##.#..
    .....##.#.##.###.###########.###..#......
    .##.#.#..###################..#....#...#.
    .....##.###.################..##..#...#..
    .######..###.###################..##.....
    ....##...###.###################...##....

The draws brought fewer new windows each time, from 51 in the first seed to 4 to 9 in the last
ones. The 161 windows never drawn lie mostly over the SRAM clusters and the two end strips, now
24 um wide with little wire in them. They hold 11.3% of the signal wire (59,427 of 524,422 um), and
147 of them under 1,000 um each. DRC over the whole die stays open, and the integration notes leave
those windows to the top's full-chip run.

Release run
-----------

``make signoff`` on a clean checkout of ``0de3ddd``, which adds the recorded figures and documents
to ``259d43b``, with only the system's path and an empty home (release-9):

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check, report, the port table, the final proof (23.9 s), the steady-tile power and IR
drop and the 1.0 GHz run passed after it. Its layout DEF equals record-12's, and its views equal
record-12's but for the time stamps in the GDS and the SPEF header.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``37792bb``, with only the system's path and an empty home, while
four DRC draws ran beside it, ended with 7 passed and 1 failed in 7 min 22 s. The failure was the
sign-off's mutant check, which could not start one bench run:

::

    ERROR mutants      0 of 1 items passed, 92 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=reset_random,seed=4.sh: Text file busy

The same ``make bench-signoff`` in that clone, run again at once, passed (mutants 2 of 2). The
script was still held open for writing when the command started it, which looks like a race inside
the sign-off command under load. We did not change CI for it.

What was not run
----------------

The sequential proof against the RTL of ``5cca401`` was not run again. No trial of the clock tree
or of the ECO's input margins was made for the hold cells or the input hold. The release 1.5 and
1.6 layouts were not rebuilt on this machine beyond rebuild-5's flow through the final stage.
