RTL load enables at 1.1 GHz
===========================

Release 1.3 left the logic's share of the power at 35.39 mW against the 34.5 mW asked, and its
record named the cause: registers that the RTL loads on every cycle although few of those loads
are ever read. This record covers the RTL change after the freeze that gives those registers load
enables, its checks before any layout work, and the layouts that followed at 909 ps.

Loads that nothing reads
------------------------

``make load-use`` (``scripts/load_use.sv`` and ``scripts/load_use.py``, commit 6adbbd3) runs the
locked testbench's workload under a monitor that counts, for each register group and each part of
it with one natural enable (an SRAM's pin register, a bank's read register), the cycles in which it
is loaded, the loads whose value is read before the next load, and the cycles in which it changes.
The script prices each group from the sign-off's power run of the same workload: the clock-pin
power on edges that change nothing, the flops' share of their leaf clock net, and the most an
enable could save, (clock pins + leaf share) x (1 - used / loaded) less 2.8 uW for each clock gate
it needs. It fails if a group's loaded share differs by more than 0.5 points from its flops'
clocked share in the power run, so both must come from the same run. It was run on release 1.3
(a clone of dbea819 with the two scripts, and the release 1.3 layout and sign-off power run). The
monitor was seen failing on a run cut short, and the script on a truncated log, a missing group
line, a corrupted count, a missing power run and a truncated DEF.

The uses come from the RTL. Write data is used when its SRAM has ``sram_enable & sram_write``.
Compute read data is used at each of the window gather's steps (``current`` and ``row_copy`` take
it) and two cycles after one (``lane_right`` takes the odd pixel's right neighbor). The monitor
also checked in every cycle that the gather's ``even_select`` is high the cycle after a step and low
two cycles after. Pack read data is used in the packer's collect stage, load data behind a load hit
and the loader's write data with ``write_valid``. For the rarely changing copies, used counts the
loads that change them, since an enable there would have to compare D with Q.

==========================================  =====  =====  ======  ======  =======  ========  =======  =======
Group (release 1.3)                         Bits   Gates  Loaded  Used    Changed  Clock mW  Leaf mW  Save mW
==========================================  =====  =====  ======  ======  =======  ========  =======  =======
``buffers.sram_data``                       992    8      100.0%  12.59%  80.93%   1.239     0.321    1.342
``buffers.compute_data``                    496    1      100.0%  40.31%  78.49%   0.625     0.168    0.471
``buffers.pack_data``                       256    4      100.0%  3.31%   3.42%    0.320     0.083    0.379
``buffers.load_select``                     168    8      100.0%  0.16%   0.16%    0.210     0.054    0.241
``gather.writeback_word``                   248    2      100.0%  40.29%  80.60%   0.312     0.087    0.233
``sequencer.table_load``                    108    2      100.0%  0.04%   0.04%    0.135     0.041    0.170
``buffers.load_data_q``                     124    1      100.0%  20.15%  20.16%   0.156     0.041    0.154
``loader.write_data``                       124    1      100.0%  20.15%  20.16%   0.155     0.040    0.153
``buffers.compute_select``                  84     4      100.0%  0.02%   0.02%    0.105     0.031    0.125
``gather.even_result``                      124    2      100.0%  40.29%  80.33%   0.155     0.042    0.112
``loader.config_data``                      64     1      100.0%  0.00%   20.16%   0.081     0.020    0.099
``gather.word_rotation``                    65     4      100.0%  1.26%   1.26%    0.081     0.022    0.091
``packer.collect_data``                     64     1      100.0%  13.22%  13.24%   0.080     0.020    0.084
``gather.lane_*`` (each of five)            124    2      100.0%  80.58%  80%      0.155     0.041    0.033
``gather.row_copy``                         2,048  1      40.3%   40.29%  36.57%   1.030     0.245    -0.002
``gather.current``                          496    1      40.3%   40.29%  39.22%   0.250     0.063    -0.003
==========================================  =====  =====  ======  ======  =======  ========  =======  =======

The savings are upper bounds. They leave out the enable logic, any tree cells below new gates and
timing, and also what else an enable gains (less data power in the flops, fewer toggles on the SRAM
write-data pins). Against the plan's first reading, ``sram_data`` is written in 12.6% of cycles,
not about 15%, and offers 1.34 mW, not about 1.0. ``compute_data`` and ``pack_data`` are read in
40.3% and 3.3% of cycles as expected. The four rarely changing copies offer 0.63 mW together, not
about 1.0, and each would need a comparison of D with Q. ``row_copy`` reads every entry on every
step, so no enable can help it. An addressed copy would, but that is a change of its own and was
not priced. We took the first three rows, which need no comparison and offer 2.19 mW against the
0.89 mW needed, and the two load data registers behind them (0.31 mW), which share the load's
timing. The copies, ``writeback_word`` (whose use follows the write schedule 19 cycles after the
read) and the rest stay as they are.

RTL change
----------

Commit a14ea4b changes ``dce_tile_buffers``, ``dce_stream_loader`` and the top's wiring only. Each
kind of enable is one named signal:

=========================  ====================================================  ======================
Register                   Load enable                                           Reset leaf ORed in
=========================  ====================================================  ======================
``sram_data[x][b]``        ``sram_data_load``: ``load_hit | compute_hit &        ``rst[2x + b/2]``
                           compute_write_q``, the next value of ``sram_write``
``compute_data[b]``        ``compute_load``: ``read_step[2] | read_step[4]``,    ``rst[b/2]``
                           the gather's step four and six edges after the
                           sequencer issues it
``pack_data[b]``           ``pack_load``: ``pack_return[1][b]``, a pack hit      ``rst[b/2]``
                           on bank b three edges earlier
``load_data_q``            ``load_data_load``: ``load_valid``                    ``rst[0]``
``loader.write_data``      ``write_load``: ``take_start | take_pixels``, the     ``rst[1]`` of the loader
                           next value of ``write_valid``
=========================  ====================================================  ======================

``compute_data`` follows the gather's step (``gather_step``, now also an input of the tile
buffers) rather than the reads, so that the gather sees the frozen RTL's value in every cycle that
it reads, also where a bank was not read (design review DR-20). Every enable has its unit's reset
leaf ORed in (DR-21). Each held register carries an assertion that, in every cycle where its value
is used, it equals the previous edge's next value (``$past`` of the old D input): at the SRAM's
``ce & we``, at the gather's step and two cycles later, at the packer's collect stage (the pack
read issued four cycles earlier), and behind a load hit or ``write_valid``. Ports, the SRAM access
pattern, the pipeline and latency 19 are unchanged, and the interface specification needed no
change, because no held register reaches a port.

Each assertion was seen failing with its enable cut, in a copy of the RTL run with the workload in
the four-state simulator:

==============================================  ======================================================
Cut                                             Result
==============================================  ======================================================
``compute_load`` without ``read_step[4]``       ``compute_held`` fails at 5,142.5 ns (tile end); the
                                                bench still passes
``sram_data_load`` without the compute writes   ``write_held`` fails at 1,063.5 ns, bench fails
``pack_load`` tied to the reset                 ``pack_held`` fails at 5,162.5 ns, bench fails
``load_data_load`` tied to the reset            ``load_held`` fails at 14.5 ns
``write_load`` without ``take_start``           ``write_held`` in the loader fails at 1,036.5 ns; the
                                                bench still passes
==============================================  ======================================================

Two of the cuts leave every bench run passing, because the values they change sit in the halo, so
only the assertions see them.

Function
--------

On the new RTL, before any layout work:

- The locked testbench passes all twelve runs in the sign-off's Verilator build (``signoff run
  --only design,bench``), assertions included, and the workload in the four-state simulator
  (``make bench-sim``), with ``FIGURE tile_cycles 4118``.
- The four-state reset check passes on the RTL and on the synthesized netlist with its 684 clock
  gates (``make reset-x``), and latency is 19 cycles with two lanes and one (``make latency``).
- Coverage passes, and the mutant draws give the figures below, on a14ea4b and again on e7bfc65
  (section *Fanout*), which drew the same mutants but for seed 4:

  =======  ==================  ==================  ===========================================
  Seed     All (bar 26 of 30)  Control (bar 14)    Survivors in the changed RTL
  =======  ==================  ==================  ===========================================
  default  28 of 30            18 of 20            none (``pack_return`` stuck at 1 proved
                                                   equivalent)
  1        29 of 30            15 of 20            none
  2        28 of 30            14 of 20            none
  3        28 of 30            15 of 20            none
  4        28 of 30            16 of 20            ``read_step[2]`` inverted in
                                                   ``compute_load``; the reset of ``read_step``
                                                   (a14ea4b) or of its own leaf (e7bfc65)
  5        26 of 30            13 of 20 (fails)    ``pack_return`` stuck at 1
  6        28 of 30            19 of 20            none
  =======  ==================  ==================  ===========================================

  Every survivor was read against the RTL, and none can change an output; the reasons are in the
  testbench notes, section *Mutants that survive*. The new ones load compute or pack data more
  often than needed, or leave ``read_step`` unreset for five cycles after a reset. The
  ``read_step[2]`` mutant is caught by ``compute_held``, but mutants run without assertions. Seed
  5 fails the control bar at 13 of 20 as in release 1.3, with six of its survivors on the lanes'
  configuration copy, and stays a listed miss.
- The placed, stitched and repaired netlist is proved equal to the new RTL with the synthesis
  run's gating hints (``make equiv``: EQUIVALENT, 30.4 s).
- A sequential proof of the new RTL against 5cca401 (``make seq-equiv``) ended undecided, within
  1,800 s and again within 2,300 s. Its harness presents each SRAM's data input as
  ``(ce & we) ? wdata : 0`` in both designs (DR-22). The same harness proves the release 1.3 RTL
  equal to 5cca401 in 518 s and finds a changed reset value in 51 s, but an inverted datapath bit
  also ends undecided, so a difference deep in the datapath is out of its reach at this budget. The
  outcome is not a pass. The function of the new RTL rests on the locked testbench with the
  assertions, the mutant draws and the proofs of each netlist against the new RTL.

Layout
------

The first layout ran with release 1.3's flow and settings. Synthesis put 684 clock gates on 4,018
bits (346 on 2,026 in release 1.3) and gave 50,583 cells. Placement met 909 ps with +9.7 ps.

Behind the tree, SRAM ``a0`` had been hung on the tree's root net, 112 ps ahead of its
registers, and its read data then needed 115 hold cells at ``compute_data``. The feed had been
chosen for the SRAM's input hold and lead alone, and a feed early enough for those was the nearest
one. With the read data registers now behind clock gates of their own, a feed that early costs
hold on every read data bit. Commit bb3156c makes the choice hold the registers that take the
read data to the hold margin as well: ``a0`` is then fed from a level-1 net with a lead of 82.7 ps
and 39.3 ps of read hold, and those hold cells fall to 38.

The first routed layout (trial-1) read -1.9 ps at SS in the flow and -11.5 ps in the sign-off,
all on the packer's input ends from ``out_ready``::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: packer.read_select[45]$_DFF_P_
        0.3406 ^ gather.row_copy[1649]$_DFF_P_/CLK     (the sign-off's reference, 333.3 ps in the flow)
        0.0762    0.8187 ^ input13370/Y (BUFx2_ASAP7_75t_R)
       -0.0115   slack (VIOLATED)

The port budgets count from the mean clock arrival, and the sign-off's came 7.3 ps later than the
flow's, so the flow's extraction, which read these ends within 0.9 ps of the sign-off in release
1.3, now read them 9.6 ps better. Commit 4add08f lets the ECO repair setup to 10 ps wherever the
flow reads less. It swapped the input buffer to LVT, and the sign-off then read +7.7 ps (trial-2).

Power
-----

On trial-2 the sign-off's power at 909 ps over the whole workload is 81.95 mW, with the logic's
share at 32.63 mW against the 34.5 mW asked (35.39 mW in release 1.3). By kind:

==================  =======  ================  ================
Kind (mW)           Cells    Release 1.3       Trial-2
==================  =======  ================  ================
SRAMs               8        49.30             49.32
flop clock pins     14,766   12.83             10.85
flop data                    6.65              5.73
clock tree          659      6.56              6.71
clock gates         687      0.18              0.65
hold cells          1,861    0.10              0.11
combinational                9.09              8.59
logic's share                35.39             32.63
==================  =======  ================  ================

What each enable took at its flops' clock pins, against the most that the table offered:

=========================  ================  ================  ================
Group                      Release 1.3 (mW)  Trial-2 (mW)      Table's most (mW)
=========================  ================  ================  ================
``buffers.sram_data``      1.239             0.157             1.342
``buffers.compute_data``   0.625             0.253             0.471
``buffers.pack_data``      0.320             0.011             0.379
``buffers.load_data_q``    0.156             0.032             0.154
``loader.write_data``      0.155             0.031             0.153
=========================  ================  ================  ================

The clock pins of the five groups fell by 2.01 mW, and the flops' data power by 0.92 mW, since the
held registers no longer pass the muxes' changes on. The 338 new gates cost 0.47 mW themselves, and
the tree 0.16 mW more.

Hold cells
----------

Trial-2 held 1,861 hold cells against the 1,500 asked (1,300 in release 1.3), and 56,415 placed
cells against 56,500. Before repair, 724 register inputs behind the tree were under the 20 ps hold
margin at FF (451 in release 1.3). The new ones were mostly transfers into the lanes'
``config_q`` (205 against 30), into the gather's ``current`` and ``row_copy`` (134 against 9) and
at the loader's input registers (57 against 32). The tree builder, unbounded, spends skew on
timing, and with the 338 new gates it clocked the gather's step branch about 10 ps later at FF
than the registers that feed it. Three attempts, each judged by the ends under the margin at the
tree stage and the first also routed:

==========================================  ==============  ===========  ============
Attempt                                     Ends under the  Hold cells,  Placed cells
                                            margin (tree)   routed
==========================================  ==============  ===========  ============
read hold in the SRAM feed (bb3156c)        724             1,861        56,415
tree built without timing                   584             -            -
skew bounded at 10 ps (e56dc12)             554             1,555        56,059
==========================================  ==============  ===========  ============

The bound was taken (trial-3): it also raised setup at sign-off from +7.7 to +30.5 ps, because the
tree no longer trades the lanes' setup for skew, and it cost 88 tree buffers and 0.59 mW. What is
left is mostly direct transfers between registers with little logic between them, the gather's lane
inputs into the lanes' first stage (270 cells) and ``current`` into the lane inputs (106), whose
clock-to-output at FF hardly exceeds the hold time plus the 20 ps margin. On trial-3 the target of
1,500 hold cells was still missed by 55. The RTL of e7bfc65 (section *Fanout*) synthesized to 468
cells fewer, and its layout with the same flow came to 1,445 hold cells, under the target.

Fanout
------

The recording run of e56dc12 (record-7) ended in SIGNOFF PASS with 28 checks, but the project's own
fanout check failed after it::

    fanout: 14766 registers, worst 34 sinks, 1 over 24
    34 reset_tree.reset\[8\]$_DFF_P_/QN

That leaf is the tile buffers' first reset, which the new ``read_step`` and ``pack_return`` flags
(13 flops) and the new enables had joined. Commit e7bfc65 gives the flags a reset leaf of their own,
appended after the lanes' leaves so that no other leaf moves. It is a change to the RTL after its
freeze, so the bench, the reset check, the latency check and the mutant draws ran again on it before
the layout.

Congestion picture
------------------

The first recording run of e7bfc65 stopped in the step that draws the congestion pictures. That
step routes the placement again in the viewer's own global router, which on this layout was still
removing overflow after 25 minutes on one thread, while the flow's router had ended with no gcell
edge over its real capacity. The run was stopped there. Commit d8658bd stops the picture's routing
after five rounds (2.5 minutes on the same placement), so the pictures show that router's estimate,
and the flow's M6 report stays the measure of congestion over the macros.

Recording run (record-8)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of d8658bd beside the project's folder,
with an empty build folder, an empty ``HOME`` and 8 threads for the layout steps, and wrote
``runs/signoff.csv``. It took 43 minutes. The verdict was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=50107 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9574.1 wire_length_um=5.604e+05 power_mw=82.798 period_ns=0.909
      setup_slack_ns=0.01655 hold_slack_ns=0.014133 timed_endpoints=78178 exceptions=5

The steps after it all passed::

    RESET_X PASS (RTL and synthesized netlist)
    LATENCY lanes 2 and 1: latency 19 to 19 cycles
    SCAN 2146 shifts, 0 listed flops with a wrong value after the last shift
    fanout: 14767 registers, worst 21 sinks, 0 over 24
    8 chains of 1845 to 1846 flops
    equiv: PASS build/equiv_final/6_final_func.v equals the RTL in 23.0 s
    tile-window: PASS
    bin-1000: power_mw=77.602 period_ns=1 setup_slack_ns=0.10755 hold_slack_ns=0.014133

The worst setup end at SS is ``packer.out_data[35]`` from ``out_ready`` (+16.6 ps), and the
lanes' worst ends sit at +33 ps. Hold at FF is +14.1 ps in both modes, on a scan link inside lane
1. The port registers sit within 18.7 ps of the mean clock arrival (limit 45.45 ps), and the SRAMs
lead the registers that drive them by 33.0 to 52.9 ps at FF. The hold cells number 1,445 and the
placed cells 55,400. Compared with trial-3 of e56dc12, synthesis gave 468 cells fewer on the same
settings, and the tree stage left 1,413 hold buffers where it had left 1,491.

Setup from the tree stage to sign-off
-------------------------------------

``make setup-stages`` on record-8 times the sign-off's 40 worst setup ends at SS again on the tree
stage's database and on the final database::

    packer.out_data: 22 ends, sign-off +16.5 to +31.3, tree minus sign-off +18.1 to +22.8,
      final minus sign-off -0.1 to +0.9
    g_lane[1].lane.normalizer.reciprocal_3: 6 ends, sign-off +33.0 to +34.5, tree minus sign-off
      -12.8 to -12.2, final minus sign-off -9.4 to -8.3
    largest loss from the tree stage to sign-off: 22.8 ps at packer.out_data[21]$_DFFE_PP_/D
      (+41.2 at the tree stage, +18.4 at sign-off)

On trial-3 the 40 worst ends were all lane ends and all gained from the tree stage (6.9 to 22.8
ps). On record-8 the packer's input ends from ``out_ready`` lose up to 22.8 ps, more than the 9.6
ps from which the 20 ps SLVT threshold behind the tree was set, so we derived the thresholds
again. Those ends lose after the tree, with the mean clock arrival from which the port budgets
count, and the flow's final extraction reads them within 0.9 ps of the sign-off. The ECO repairs
them there to 10 ps, which left +16.5 ps at sign-off. The lane ends, for which the thresholds were
made, still gain. So the thresholds stay at 25 and 20 ps.

Before and after
----------------

=======================  ======================  ======================  ==================
Figure                   record-6 (c612af7)      record-8 (d8658bd)      Limit or target
=======================  ======================  ======================  ==================
setup slack, func SS     +25.6 ps                +16.6 ps                0
setup slack at 1,000 ps  +116.6 ps               +107.6 ps               0
hold slack, FF           +13.9 ps, both modes    +14.1 ps, both modes    +6 ps
power at 909 ps          84.69 mW                82.80 mW                -
logic's share            35.39 mW                33.44 mW                34.5 mW
steady tiles             91.23 mW (41.80)        89.29 mW (39.79)        -
power at 1,000 ps        79.32 mW (32.21)        77.60 mW (30.43)        -
clock gates              349                     687                     -
hold cells               1,300                   1,445                   1,500
placed cells             53,852                  55,400                  56,500
SLVT cells               706 (1.31%)             910 (1.64%)             25%
port skew                36.7 ps                 18.7 ps                 45.45 ps
IR drop                  1.16%                   1.20%                   3%
M6 over b1, a2           79.5%, 80.5%            not measured            about 82%
M6 routed, b1 and a2     52.0%, 53.7%            53.6%, 55.9%            -
final proof              23.8 s                  23.0 s                  600 s
=======================  ======================  ======================  ==================

The M6 figures of record-8 come from the congestion pictures' own route, which now stops after five
rounds and reads 85.7% over ``b1`` and 89.2% over ``a2``. That map had not converged, so it is no
measure of the routed design. The flow's global route ended with 303 gcell edges over their
adjusted capacity, against 58 in release 1.3, all with free tracks, and detailed routing ended with
no marker. ``make m6-routed`` (``scripts/macro_m6_routed.py``, seen failing on a DEF cut before its
macros) reads the detailed routes instead, as M6 wire length over each macro against all of its
1,312 tracks::

    macro              release 1.3 (record-6)   release 1.4 (record-8)
    buffers.b1.macro   52.0%                    53.6%
    buffers.a2.macro   53.7%                    55.9%

So the lane-side macros carry 3% (``b1``) and 4% (``a2``) more M6 wire, about 82% and 84% on the
map's scale of release 1.3. The extra wires are the enables and gated clocks of the 338 new gates
in the channels. The M6 target stays open, because its own measure could not be made.

What was not run
----------------

The sequential proof stays undecided. Seeds 1 to 6 of the mutant check ran on a14ea4b and e7bfc65
but not on the later commits, which change no RTL. The hold shift report on record-8 reads the
flow's hold at most 5.9 ps better than the sign-off's on register ends (p99.9 3.1 ps), so the ECO's
14 ps margin stands.

Release run (release-6)
-----------------------

``make signoff`` ran on a fresh clone of 7b2494c beside the project's folder, with the release bars,
an empty build folder, an empty ``HOME`` and 8 threads for the layout steps. It took 56 minutes,
with two DRC draws on the recording run's layout beside it. The verdict was::

    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_tile_cycles=4118 synth_cells=50107 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9574.1 wire_length_um=5.604e+05 power_mw=82.798 period_ns=0.909
      setup_slack_ns=0.01655 hold_slack_ns=0.014133 timed_endpoints=78178 exceptions=5

Every own check, report, the final proof (EQUIVALENT in 28.0 s), the steady-tile power, the timing
and power at 1.0 GHz and the setup stages passed after it. The clock, path, census, Vt, power,
hold-shift, congestion, setup-stage, setup-budget and view-port reports are equal byte for byte to
record-8's, and so are the views but for the GDS, whose records differ only in the time stamps of
the library and its 209 structures.

DRC draws
---------

Besides the sign-off's own draw, ``signoff run --only drc --seed N`` drew seeds 1 to 4 on
record-8's layout. ``scripts/drc_windows.py`` tallies them::

    softshell_dce_full: 91 windows, 91 new, 91 of 451 so far, 0 markers beyond the stock rules
    drc_seed1: 91 windows, 49 new, 140 of 451 so far, 0 markers beyond the stock rules
    drc_seed2: 91 windows, 31 new, 171 of 451 so far, 0 markers beyond the stock rules
    drc_seed3: 91 windows, 19 new, 190 of 451 so far, 0 markers beyond the stock rules
    drc_seed4: 91 windows, 16 new, 206 of 451 so far, 0 markers beyond the stock rules

As before, the draws fall mostly in the lane region, and the SRAM clusters and end regions stay
mostly undrawn. DRC over the whole die stays open.
