Release 1.3
===========

Release 1.3 carries the gating and power settings of the run record *Power recovery at 1.1 GHz* on
the RTL, testbench, outline and 1.1 GHz grade of release 1.2. As for the earlier releases it took
two whole runs on clean checkouts, one recording the figures and one with the release bars.

Recording run (record-6)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit c612af7 beside the project's
folder, with an empty build folder, an empty ``HOME``, 8 threads for the layout steps, and wrote
``runs/signoff.csv``. It took about 47 minutes, 20 of them in the sign-off run. A first clone of
the same commit, placed where the sign-off command finds no lock to compare, gave the same figures
with the lock check not applicable; it was stopped and run again beside the project. The verdict
was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=49997 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9359.3 wire_length_um=5.3305e+05 power_mw=84.691 period_ns=0.909
      setup_slack_ns=0.025631 hold_slack_ns=0.013911 timed_endpoints=77094 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3

The steps after it all passed::

    LATENCY lanes 2: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    LATENCY lanes 1: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    SCAN 2144 shifts, 0 listed flops with a wrong value after the last shift
    fanout: 14753 registers, worst 21 sinks, 0 over 24
    8 chains of 1843 to 1844 flops
    FLOORPLAN CHECK PASS
    clock report passed
    equiv: PASS build/equiv_final/6_final_func.v equals the RTL in 23.8 s, stores RTL/netlist [14858, 15102]
    tiles 3 to 8 start their output at 12195.365 and 30932.265 ns; signoff/softshell_dce_steady.toml has 12195.365 and 30932.265
    tile-window: PASS

The four-state reset test passed on the RTL and on the synthesized netlist with its clock gates. Synthesis reported 346 clock
gates for 2,026 register bits. The Vt share check read no SLVT cell in the synthesized netlist, 599
(1.14%) at placement, 706 (1.32%) behind the tree and 706 (1.31%) on global routes, after routing
and in the final layout. The sign-off's slack and power checks of the same layout at 1,000 ps with
the bench at 1.0 ns (``make bin-1000``, its own ``--out``) and its power check over the steady
tiles (``make power-steady``) passed::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  power        3 of 3 items passed, 437 s
    figures: power_mw=79.325 period_ns=1 setup_slack_ns=0.11663 hold_slack_ns=0.013911
    PASS  power        3 of 3 items passed, 470 s
            note: activity is counted from 12195.4 to 30932.3 ns of the run's 37002.9
    figures: power_mw=91.231

The power report of the three runs gave, in mW (SRAMs counted with their view's power plus the 3
mW assumed for each)::

    kind              909 ps   steady   1,000 ps
    SRAM              49.297   49.434   47.113
    flop clock pins   12.826   14.496   11.672
    flop data          6.647    8.387    6.051
    clock tree         6.555    7.266    5.965
    clock gates        0.179    0.193    0.163
    hold cells         0.096    0.126    0.087
    combinational      9.091   11.330    8.274
    logic's share     35.39    41.80    32.21

The clock report gave a mean arrival of 305.3 ps at SS and 193.9 ps at FF over 14,753 registers,
skew 47.7 and 43.6 ps, the gated branches within the free tree's span at both corners, and SRAM
leads of 25.2 (``a2``) to 69.5 ps (``a3``) at FF. The path report gave the worst clock gate enable
+290.9 ps setup at SS and +48.3 ps hold at FF, ``scan_en`` +1,520.7 ps setup at SS and +23.0 ps
hold at FF. The setup budget read +17.3 ps on lane 0's ``normalizer.error_2[33]``, about 8 ps under
the sign-off, as the run record *Power recovery at 1.1 GHz* explains. The hold-shift report::

    ends          count    p0.1      p1      p5     p50   routed minus placed, ps, placed under 30
    register_d     3117    -7.5    -4.2    -2.7    -0.0
    scan_enable      32     8.2     8.2     8.8    11.8
    scan_si       10882    -5.8    -2.3    -1.2    -0.1
    sram             60    -2.9    -2.9    -2.6    -1.3
    flow minus sign-off on 21358 register ends under 40 ps: median 0.6, p99 2.6, p99.9 3.6, worst 6.4

The flow-to-sign-off difference stayed under the 7.7 ps from which the ECO's 14 ps were set. The Vt
report gave 706 SLVT cells (lane 0 193, lane 1 191, their normalizers 170 and 143, the packer 9)
with 5.9 uW of the 24.2 uW cell leakage at TT, and hold at FF of at least 18.9 ps on the register
inputs (1,491 ends) and 18.7 ps on the scan links (184 ends) that they feed. The census gave 1,300
hold cells (register inputs 654, scan links 645, ``scan_en`` 1) and 594 clock tree cells. The
congestion report gave M6 means of 79.5% over ``b1`` and 80.5% over ``a2``. The view report gave,
at FF, the worst input hold 149.0 ps (``in_data[51]``) and the earliest output 285.7 ps
(``scan_out[2]``).

Setup from the tree stage to sign-off
-------------------------------------

The SLVT threshold behind the tree (20 ps) was set from the worst ends' loss between the tree stage
and sign-off in the speed-grade trials, up to 9.6 ps. On record-6 the sign-off's 40 worst setup ends
at SS were timed again by the flow's timer on the tree stage's database (placement parasitics, as
the tree stage's repair sees them) and on the final database with the flow's extraction, by a
script run once in a scratch folder and not kept in the project. The ends fall in two groups:

===================================  =====  ================  =================  ===============
Ends                                 Count  Sign-off, ps      Tree stage minus   Final database
                                                              sign-off, ps       minus sign-off
===================================  =====  ================  =================  ===============
``packer.read_select``, from         10     +25.6 to +34.9    +3.8 to +7.2       +0.0 to +0.9
``out_ready``
lane and normalizer registers        30     +28.4 to +34.9    -7.5 to -13.9      -5.2 to -12.5
===================================  =====  ================  =================  ===============

The worst sign-off end is now ``packer.read_select[44]`` (+25.6 ps), an input path from
``out_ready`` on the east edge. The packer ends lose up to 7.2 ps from the tree stage to sign-off,
and the flow's extraction of the final database reads them within 0.9 ps of the sign-off, so the
loss comes with the routed wires; that their routes from the pin run longer than the placement
estimate fits this, but the paths were not taken apart wire by wire. The lane ends are long logic
cones inside the lane region, where both of the flow's estimates price the wires slower than the
sign-off's extraction: they gain
7.5 to 13.9 ps from the tree stage, and the flow's final extraction still reads them 5 to 13 ps
low, so the setup budget's worst end (``normalizer.error_2[33]``, +17.3 ps there) is a lane end and
not the sign-off's. In release 1.2 the sign-off's worst ends were lane ends as well, which is why
the budget and the sign-off then named ends of the same region. The largest loss from the tree
stage (7.2 ps) stays under the 9.6 ps from which the 20 ps were set, so the thresholds stand.

Before and after
----------------

=======================  ======================  ======================  ==================
Figure                   record-5 (67516d5)      record-6 (c612af7)      Limit or target
=======================  ======================  ======================  ==================
setup slack, func SS     +28.8 ps                +25.6 ps                0
setup slack at 1,000 ps  +119.8 ps               +116.6 ps               0
hold slack, FF           +13.4 ps, both modes    +13.9 ps, both modes    +6 ps
hold slack, SS           +23.1 ps                +35.0 ps                0
``scan_en`` timed        +1,402.6 / +21.5 ps     +1,520.7 / +23.0 ps     -
clock gates              3                       349                     -
port skew                35.2 ps                 36.7 ps                 5% of the period
clock skew, SS           46.4 ps                 47.7 ps                 -
clock insertion, SS      306.4 ps (mean)         305.3 ps (mean)         -
SLVT cells               504 (0.91%)             706 (1.31%)             25%
cell leakage at TT       22.4 uW                 24.2 uW                 -
IR drop                  1.33% (9.3 mV)          1.16% (8.1 mV)          3%
power at 909 ps          87.31 mW                84.69 mW                -
logic's share            38.07 mW                35.39 mW                34.5 mW (1.3)
steady tiles             94.05 mW                91.23 mW                -
power at 1,000 ps        not measured            79.32 mW                -
synthesized cells        51,345                  49,997                  -
placed cells             55,110                  53,852                  56,500
hold cells               1,364                   1,300                   1,500
cell area                9,508.3 um2             9,359.3 um2             -
wire length              550,784 um              533,050 um              -
M6 over b1 / a2          80.8% / 81.5%           79.5% / 80.5%           about 82%
die area                 40,190 um2              40,190 um2              40,200 um2
final netlist proof      EQUIVALENT              EQUIVALENT, with hints  -
=======================  ======================  ======================  ==================

Every target of the release but the logic's power is met. The logic's share misses 34.5 mW by 0.89
mW; the run record *Power recovery at 1.1 GHz* gives the attempts and what limits it.

Release run (release-5)
-----------------------

``make signoff`` ran on a fresh clone of commit d22e57b, which adds the recorded figures, the
pictures and the documents to c612af7, beside the project's folder, with an empty build folder and
an empty ``HOME``. It ran the sign-off command with the release bars, under which nothing may be
open, and compared the figures with ``runs/signoff.csv``. It took about 55 minutes, 26 of them in
the sign-off run, with two DRC draws and another build running beside it. The verdict was::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=4118 synth_cells=49997 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9359.3 wire_length_um=5.3305e+05 power_mw=84.691 period_ns=0.909
      setup_slack_ns=0.025631 hold_slack_ns=0.013911 timed_endpoints=77094 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check, the chain check on the routed design, the reports, the proof of the final netlist
(EQUIVALENT in 27.6 s), the tile window check, the slack and power checks at 1,000 ps (+116.6 ps
setup, 79.325 mW) and the power check over the steady tiles (91.231 mW) passed after it. The census,
clock, path, setup budget, view, Vt, congestion, hold-shift and power reports came out identical to
record-6, and so did the hand-off views, byte for byte but for the GDS, whose header holds the time
of writing; KLayout's layout comparison found the two GDS files identical.

DRC draws
---------

Four more draws of the deck ran on the routed layout of record-6, which equals the release run's,
each with its own ``--out`` (``signoff run --only drc --seed N``, seeds 1 to 4). All passed, and
``scripts/drc_windows.py`` tallied the windows of the five draws::

    softshell_dce_full: 91 windows, 91 new, 91 of 451 so far, 0 markers beyond the stock rules, 52925 stock markers
    drc_seed1: 91 windows, 54 new, 145 of 451 so far, 0 markers beyond the stock rules, 51993 stock markers
    drc_seed2: 91 windows, 33 new, 178 of 451 so far, 0 markers beyond the stock rules, 51964 stock markers
    drc_seed3: 91 windows, 22 new, 200 of 451 so far, 0 markers beyond the stock rules, 51108 stock markers
    drc_seed4: 91 windows, 16 new, 216 of 451 so far, 0 markers beyond the stock rules, 51856 stock markers
    covered 216 of 451 windows (47.9%)

Releases 1.1 and 1.2 rebuilt
----------------------------

To show that the earlier releases still build from their commits, ``make signoff`` ran on fresh
clones of commit 73290a8 (release 1.1) and commit 0c1fc50 (release 1.2), beside the project's
folder, each with an empty build folder and an empty ``HOME``, one after the other. Their copies
of the locked limits, testbench and test cases equal today's lock. Both ran the sign-off command
with the release bars and compared the figures with their own ``runs/signoff.csv``::

    73290a8: SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      figures: ... cell_area_um2=9585.3 wire_length_um=5.5314e+05 power_mw=81.503 period_ns=1
      setup_slack_ns=0.038493 hold_slack_ns=0.015424 timed_endpoints=76056 ...
    0c1fc50: SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      figures: ... cell_area_um2=9508.3 wire_length_um=5.5078e+05 power_mw=87.309 period_ns=0.909
      setup_slack_ns=0.02882 hold_slack_ns=0.013419 timed_endpoints=76056 ...

The own checks, the floorplan check and the proof of the final netlist passed after each (EQUIVALENT
in 23.4 s and 19.8 s), and release 1.2's slack check at 1,000 ps gave +119.8 ps as before.

Not run or not judged here: antenna rules (the kit has none), DRC on the 235 windows that no draw of release 1.3
reached, and flat timing at a top, which only the top can run.
