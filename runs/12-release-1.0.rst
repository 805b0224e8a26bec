Release 1.0
===========

Release 1.0 took two whole runs on clean checkouts, because the sign-off command either records
its figures or applies the release bars, never both in one run.

Recording run (record-2)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit e8af462 with an empty build
folder: synthesis, floorplan, scan, placement, the clock tree with both modes, routing, the hold ECO,
GDS and the views of both modes, then one whole sign-off run, the project's own checks, the clock,
path and view reports and the proof of the final netlist. It took about 22 minutes, 14 of them in
the sign-off run, and wrote ``runs/signoff.csv``. The verdict was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9880.5 wire_length_um=5.7265e+05 power_mw=82.033 period_ns=1
      setup_slack_ns=0.036927 hold_slack_ns=0.011603 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3

The steps after it all passed::

    fanout: 14753 registers, worst 20 sinks, 0 over 24
    LATENCY lanes 2: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    LATENCY lanes 1: 2 tiles, 8192 write-backs, 1344 beats checked, latency 19 to 19 cycles
    SCAN 2144 shifts, 0 listed flops with a wrong value after the last shift
    OWN CHECKS PASS
    clock report passed
    equiv: PASS build/equiv_final/6_final_func.v equals the RTL in 16.8 s, stores RTL/netlist [14858, 14756]

The goals check passed with the die at 40,190 um2 against the 40,200 um2 goal. The flow is
deterministic at its fixed thread counts, and every figure equals the one of the development
build of commit c9db4df.

=======================  ======================  ======================  ==================
Figure                   release-1 (1bdeaa6)     record-2 (e8af462)      Limit
=======================  ======================  ======================  ==================
setup slack, func SS     +38.7 ps                +36.9 ps                0
hold slack, FF           +4.9 ps                 +11.6 ps, both modes    +6 ps kept
``scan_en`` timed        no                      +2,176.6 / +21.2 ps     -
port skew                29.4 ps                 30.3 ps                 50 ps
clock skew               47.0 ps                 48.1 ps                 -
IR drop                  1.07% (7.5 mV)          1.07% (7.5 mV)          3%
power                    82.1 mW                 82.0 mW                 -
placed cells             59,697                  59,655                  about 50,000
die area                 40,190 um2              40,190 um2              40,200 um2
mutants, default draw    93% and 90%             93% and 90%             85% and 70%
coverage                 99.4% and 98.8%         99.4% and 98.8%         90%
bench runs               11                      12                      -
final netlist proof      not run                 EQUIVALENT              -
=======================  ======================  ======================  ==================

Not run or not judged here: antenna rules (the kit has none), DRC on the windows that the default
draw left out (the run record *DRC and mutant draws* covers the other draws), and flat timing at a
top, which only the top can run.

Release run
-----------

Between record-2 and the release only the testbench, its cases and the documents changed: new
stimulus for the surviving mutants in the ``workload``, ``extremes``, ``config``, ``skid`` and
``reset_load`` runs. The RTL, the constraints and the flow are those of record-2.

``make signoff`` ran on a fresh clone of commit 5be70d9 with an empty build
folder. It ran the sign-off command with the release bars, under which nothing may be open, and
compared the figures with ``runs/signoff.csv``. It took about 22 minutes. The verdict was::

    PASS  record       16 of 16 items passed
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9880.5 wire_length_um=5.7265e+05 power_mw=82.033 period_ns=1
      setup_slack_ns=0.036927 hold_slack_ns=0.011603 timed_endpoints=76056 exceptions=5
      excepted_endpoints=4 max_delays_ns=0.3
    SIGNOFF PASS softshell_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench, gate-level simulation and mutant checks ran on the new testbench and passed (mutants
93% and 90% in the default draw, coverage 99.4% and 98.8%). The own checks, the clock report, the
path and view reports and the proof of the final netlist (EQUIVALENT in 14.9 s) passed after it,
and ``make views`` wrote the GDS, LEF, netlist, SPEF, the SDC of both modes and the four Liberty
models. The clock report and the port summary of the views are identical to those of record-2,
so the integration notes hold for the release.

Not run or not judged here: antenna rules (the kit has none), DRC on the windows that the default
draw leaves out, and flat timing at a top.
