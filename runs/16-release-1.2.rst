Release 1.2
===========

Release 1.2 carries the layout changes of the run record *Speed grade 1.1 GHz* on the RTL,
testbench and outline of release 1.1, with the ``func`` clock at 909 ps. As for the earlier
releases it took two whole runs on clean checkouts, one recording the figures and one with the
release bars.

Recording run (record-5)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 67516d5 with an empty build
folder, 8 threads for the layout steps, and wrote ``runs/signoff.csv``. It took about 26 minutes,
15 of them in the sign-off run. The verdict was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9508.3 wire_length_um=5.5078e+05 power_mw=87.309 period_ns=0.909
      setup_slack_ns=0.02882 hold_slack_ns=0.013419 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3

The steps after it all passed, the clock report among them::

    LATENCY lanes 2: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    LATENCY lanes 1: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    SCAN 2144 shifts, 0 listed flops with a wrong value after the last shift
    fanout: 14753 registers, worst 20 sinks, 0 over 24
    8 chains of 1843 to 1844 flops
    FLOORPLAN CHECK PASS
    buffers.a2.macro           134         175.8           197.5            37.2           21.7
    clock report passed
    equiv: PASS build/equiv_final/6_final_func.v equals the RTL in 18.2 s, stores RTL/netlist [14858, 14756]

The Vt share check read no SLVT cell in the synthesized netlist, 223 (0.42%) at placement, 508
(0.93%) behind the tree and 504 (0.92%) on global routes and after routing, and 0.91% of the
final layout's cells. The sign-off's slack check of the same layout at 1,000 ps
(``make timing-1000``, its own ``--out``) passed::

    PASS  slack        36 of 36 items passed, 226 s
    figures: period_ns=1 setup_slack_ns=0.11982 hold_slack_ns=0.013419

The hold-shift report, read against this run's own tables, gave::

    ends          count    p0.1      p1      p5     p50   routed minus placed, ps, placed under 30
    register_d     2806   -12.8    -8.2    -2.7     0.3
    scan_si       10426    -5.1    -2.2    -1.2     0.0
    sram             25    -4.5    -4.5    -3.1    -0.8
    flow minus sign-off on 21052 register ends under 40 ps: median 0.7, p99 2.1, p99.9 2.9, worst 5.3

The flow-to-sign-off difference stayed under the 7.7 ps from which the ECO's 14 ps were set. The Vt
report gave 504 SLVT cells (lane 0 136, its normalizer 131, lane 1 127, its normalizer 97, the packer
7, ports 5, the loader 1) with 4.5 uW of the 22.4 uW cell leakage at TT, and hold at FF on the ends
they feed of at least 19.6 ps on register inputs (1,417 ends) and on scan links (132 ends). No SRAM
pin is in their fan-out. The congestion report gave M6 means of 80.8% over ``b1`` and 81.5% over
``a2``.

Before and after
----------------

=======================  ======================  ======================  ==================
Figure                   record-3 (d7d0b92)      record-5 (67516d5)      Limit or target
=======================  ======================  ======================  ==================
period                   1,000 ps                909 ps                  909 ps (1.2)
setup slack, func SS     +38.5 ps                +28.8 ps                0
setup slack at 1,000 ps  +38.5 ps                +119.8 ps               0
hold slack, FF           +15.4 ps, both modes    +13.4 ps, both modes    +6 ps
hold slack, SS           +35.0 ps                +23.1 ps                0
``scan_en`` timed        +2,094.9 / +20.6 ps     +1,402.6 / +21.5 ps     -
port skew                28.9 ps                 35.2 ps                 5% of the period
clock skew, SS           45.6 ps                 46.4 ps                 -
clock insertion, SS      264.5 ps (mean)         306.4 ps (mean)         -
SLVT cells               0                       504 (0.91%)             25%
cell leakage at TT       15.9 uW                 22.4 uW                 -
IR drop                  1.06% (7.5 mV)          1.33% (9.3 mV)          3%
power                    81.5 mW                 87.3 mW                 -
cell area                9,585.3 um2             9,508.3 um2             -
placed cells             56,117                  55,110                  56,500
hold cells               1,028                   1,364                   1,500
wire length              553,144 um              550,784 um              -
M6 over b1 / a2          81.6% / 81.1%           80.8% / 81.5%           about 82%
die area                 40,190 um2              40,190 um2              40,200 um2
mutants, default draw    93% and 90%             93% and 90%             85% and 70%
coverage                 99.4% and 98.8%         99.4% and 98.8%         90%
final netlist proof      EQUIVALENT              EQUIVALENT              -
=======================  ======================  ======================  ==================

The clock tree's insertion grew by about 40 ps, since the tree was built on another placement, and
``scan_en``'s setup fell by 690 ps, since its buffer tree now comes from the electrical repair after
placement and no longer from the placer's own buffering. Both stay far inside their budgets, and
port budgets count from the mean arrival. The Liberty views do not depend on the period: the
``func`` SS view of this layout written with the constraints at 1,000 ps was identical to the one at
909 ps.

The reports that write figures fail on a bad input: ``scripts/vt_report.py`` stopped on a DEF with
one master renamed to ``SDFHx1_ASAP7_75t_XL`` and on a Liberty list without LVT, and
``scripts/macro_congestion.py`` on an empty map.

Release run (release-4)
-----------------------

``make signoff`` ran on a fresh clone of commit 0c1fc50, which adds the recorded figures, the
pictures and the documents to 67516d5, with an empty build folder. It ran the sign-off command with
the release bars, under which nothing may be open, and compared the figures with
``runs/signoff.csv``. It took about 40 minutes, since two DRC draws ran beside it. The verdict was::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9508.3 wire_length_um=5.5078e+05 power_mw=87.309 period_ns=0.909
      setup_slack_ns=0.02882 hold_slack_ns=0.013419 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check, the chain check on the routed design, the reports, the proof of the final netlist
(EQUIVALENT in 21.9 s) and the slack check at 1,000 ps (+119.8 ps setup) passed after it. The
census, clock, path, setup budget, view, Vt and congestion reports came out identical to record-5.

DRC draws
---------

Two more draws of the deck ran on the routed layout of record-5, which equals the release run's,
each with its own ``--out`` (``signoff run --only drc --seed N``, seeds 1 and 2). Both passed, and
``scripts/drc_windows.py`` tallied the windows of the three draws::

    softshell_dce_full: 91 windows, 91 new, 91 of 451 so far, 0 markers beyond the stock rules, 51716 stock markers
    drc_seed1: 91 windows, 54 new, 145 of 451 so far, 0 markers beyond the stock rules, 51193 stock markers
    drc_seed2: 91 windows, 33 new, 178 of 451 so far, 0 markers beyond the stock rules, 51945 stock markers
    covered 178 of 451 windows (39.5%)

Not run or not judged here: antenna rules (the kit has none), DRC on the 273 windows that no draw of
release 1.2 reached, power at 1.0 GHz, and flat timing at a top, which only the top can run.
