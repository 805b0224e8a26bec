Release 1.1
===========

Release 1.1 carries the layout changes of the run record *Hold cells and area* on the RTL,
testbench and outline of release 1.0. As for release 1.0 it took two whole runs on clean
checkouts, one recording the figures and one with the release bars.

Recording run (record-3)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit d7d0b92 with an empty build
folder, 8 threads for the layout steps, and wrote ``runs/signoff.csv``. It took about 21 minutes,
14 of them in the sign-off run. The verdict was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9585.3 wire_length_um=5.5314e+05 power_mw=81.503 period_ns=1
      setup_slack_ns=0.038493 hold_slack_ns=0.015424 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3

The steps after it all passed. The scan shift and the chain check now run on the routed design,
whose chains were ordered again after the tree::

    LATENCY lanes 2: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    LATENCY lanes 1: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    fanout: 14753 registers, worst 20 sinks, 0 over 24
    SCAN 2144 shifts, 0 listed flops with a wrong value after the last shift
    8 chains of 1843 to 1844 flops
    FLOORPLAN CHECK PASS
    clock report passed
    equiv: PASS build/equiv_final/6_final_func.v equals the RTL in 17.7 s, stores RTL/netlist [14858, 14756]

The census (``make census``) and every timing figure equal those of route-4, the development build
of commit cd1bcf8, since the flow is deterministic at its fixed thread counts. The hold-shift
report of this build, read against its own sign-off tables, gave::

    ends          count    p0.1      p1      p5     p50   routed minus placed, ps, placed under 30
    register_d     2495    -5.8    -3.8    -2.2     0.5
    scan_si       10194    -4.9    -2.4    -1.3     0.0
    sram            209    -3.3    -2.8    -1.9     0.1
    flow minus sign-off on 21550 register ends under 40 ps: median 0.7, p99 2.2, p99.9 3.0, worst 4.9

Both differences are smaller than on release 1.0 (5.8 and 6.7 ps), from which the margins of 19 and
13 ps were set. The margins were kept, so the block holds +15.4 ps at FF where +6 ps is asked.

Release run (release-3)
-----------------------

``make signoff`` ran on a fresh clone of commit 73290a8, which adds the recorded figures, the
pictures and the documents to d7d0b92, with an empty build folder. It ran the sign-off command with
the release bars, under which nothing may be open, and compared the figures with
``runs/signoff.csv``. It took about 19 minutes. The verdict was::

    PASS  record       16 of 16 items passed
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9585.3 wire_length_um=5.5314e+05 power_mw=81.503 period_ns=1
      setup_slack_ns=0.038493 hold_slack_ns=0.015424 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check, the chain check on the routed design, the reports and the proof of the final
netlist (EQUIVALENT in 20.2 s) passed after it. The census, the clock report and the port summary
of the views came out identical to record-3.

Before and after
----------------

=======================  ======================  ======================  ==================
Figure                   record-2 (e8af462)      record-3 (d7d0b92)      Limit or target
=======================  ======================  ======================  ==================
setup slack, func SS     +36.9 ps                +38.5 ps                +30 ps (1.1)
hold slack, FF           +11.6 ps, both modes    +15.4 ps, both modes    +6 ps
hold slack, SS           +42.6 ps                +35.0 ps                0
``scan_en`` timed        +2,176.6 / +21.2 ps     +2,094.9 / +20.6 ps     -
port skew                30.3 ps                 28.9 ps                 50 ps
clock skew, SS / FF      47.9 / 38.5 ps          45.6 / 39.3 ps          -
IR drop                  1.07% (7.5 mV)          1.06% (7.5 mV)          3%
power                    82.0 mW                 81.5 mW                 below 82.0 (1.1)
cell area                9,880.5 um2             9,585.3 um2             below 9,880.5 (1.1)
placed cells             59,655                  56,117                  56,500 (1.1)
hold cells               4,534                   1,028                   1,500 (1.1)
wire length              572,654 um              553,144 um              -
die area                 40,190 um2              40,190 um2              40,200 um2
mutants, default draw    93% and 90%             93% and 90%             85% and 70%
coverage                 99.4% and 98.8%         99.4% and 98.8%         90%
final netlist proof      EQUIVALENT              EQUIVALENT              -
=======================  ======================  ======================  ==================

Hold at SS fell from +42.6 to +35.0 ps on the read path of ``a0``, whose clock now comes from the
root net and leads its registers by about 120 ps. SS hold was not a target.

DRC draws
---------

Three more draws of the deck ran on the routed layout of the release run, each with its own
``--out`` (``signoff run --only drc --seed N``, seeds 1 to 3, side by side). All passed, and
``scripts/drc_windows.py`` tallied the windows of the four draws::

    softshell_dce_full: 91 windows, 91 new, 91 of 451 so far, 0 markers beyond the stock rules
    drc_seed1: 91 windows, 54 new, 145 of 451 so far, 0 markers beyond the stock rules
    drc_seed2: 91 windows, 39 new, 184 of 451 so far, 0 markers beyond the stock rules
    drc_seed3: 91 windows, 20 new, 204 of 451 so far, 0 markers beyond the stock rules
    covered 204 of 451 windows (45.2%)

As on release 1.0, the draws favour the lane region, and new windows fall quickly from draw to draw.

Not run or not judged here: antenna rules (the kit has none), DRC on the 247 windows that no draw
of release 1.1 reached, and flat timing at a top, which only the top can run.
