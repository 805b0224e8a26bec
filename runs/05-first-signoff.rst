First sign-off runs
===================

The sign-off command ran whole three times on routed layouts.

The first (signoff-1, the layout of route-1) failed two checks. ``slack`` missed the bound on
``rst_n`` into the first synchronizer flop by 24 ps::

    fail setup/func/SS: -0.023787 ns (at least 0), rst_n to reset_sync.sync1$_DFF_P_/D

The zero input delay of ``rst_n`` was given against the mean clock arrival, so after the tree its
start moved to a reference register's clock arrival (286 ps), and the 300 ps bound had 14 ps left
for a 25 ps wire. The delay now names the clock without a reference pin. ``gatesim`` failed all
eleven runs on the synthesized netlist from a random start::

    BENCH ERROR run workload edge 3 (3000): output changed while stalled: valid 0 ...

The netlist powered up with ``out_valid`` high before the reset had acted, and the bench took its
fall for a broken hold. The bench now judges holds only after the power-up reset has acted, which
is what the interface specification promises. With both fixes the same layout passed every check
but ``record`` (signoff-1, second run).

The third (signoff-2) ran on route-3 from a clean build of commit 6018599. It passed 27 checks and
failed ``slack`` on one hold end at FF, in both modes, by under a picosecond, besides ``record``::

    fail hold/func/FF: -0.000917 ns (at least 0), scan_in[4] to buffers.sram_data[20]$_DFF_P_/SI

The scan input arrives at the reference register's clock time (153 ps) and the capturing flop's
clock at 190 ps, so a port path with one hold buffer falls short. This is left to the ECO stage on
the routed database.

=================  ==============  ==========================================
Figure             signoff-2       Limit
=================  ==============  ==========================================
setup slack SS     +38.7 ps        0
hold slack FF      -0.9 ps         0
clock skew         47 ps           -
port skew          29.4 ps         50 ps (5% of the period)
clock slew         34 ps           60 ps
IR drop            1.07%           3%
power              82.1 mW         -
DRC markers        0               stock rules only
router markers     0               0
lines, branches    99.4%, 98.8%    90%
mutants            93%, 90%        85%, 70%
tile cycles        4,118           4,200
=================  ==============  ==========================================

Not judged by these runs: antennas (the kit has no rules), the SRAM's timing beyond its typical
view (figures that touch it are estimates), and IR drop with real bump positions (the grid was fed
over its M9 pin shapes).
