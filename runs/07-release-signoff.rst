Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 1bdeaa6 with an empty build folder: synthesis,
floorplan, scan, placement, clock tree, routing, the hold ECO, GDS and views, then one whole
sign-off run with ``--record`` and the project's own checks. It took about 17 minutes on this
machine, of which the sign-off run was about 12. The run wrote ``runs/signoff.csv``.

The verdict was::

    SIGNOFF PASS softshell_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=4118 synth_cells=51345 die_area_um2=40190 core_area_um2=38046
      cell_area_um2=9873.6 wire_length_um=5.7431e+05 power_mw=82.069 period_ns=1
      setup_slack_ns=0.038728 hold_slack_ns=0.004911

Lines from the report that qualify it::

    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1364 of 45439 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed
            note: the deck ran on 91 of the die's 451 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The own checks that followed all passed: the four-state reset simulation on the RTL and on the
synthesized netlist, the latency (19 cycles on all 8,192 write-backs of two tiles, for ``LANES`` 2
and 1, with the one-lane outputs equal to the model's), the SLVT share (0% in every netlist), the
scan shift through all eight chains of the placed netlist (2,144 shifts, no flop wrong), the
register fanout (worst 20) and the clock report (skew 47 ps at SS and 39 ps at FF, every SRAM at
least 27.6 ps ahead of its channel's registers at FF).

===================  ===============  ==================
Figure               Result           Limit
===================  ===============  ==================
setup slack, func    +38.7 ps (SS)    0
setup slack, shift   +250.9 ps (SS)   0
hold slack           +4.9 ps (FF)     0
port skew            29.4 ps          50 ps
clock slew           34 ps            60 ps
IR drop              1.07% (7.5 mV)   3%
power                82.1 mW          -
placed cells         59,697           about 50,000
utilization          55.9% (routed)   54% at the start
===================  ===============  ==================

Not run or not judged here: antenna rules (the kit has none), DRC on the 360 windows the deck did
not draw, the SRAM's timing and power beyond its typical view, and IR drop with real bump places.
The rest of the rtl comparison rests on random cycles, as the note says. Hold at FF, +4.9 ps, is
the thinnest margin left.
