Softshell-DCE release notes
===========================

Softshell-DCE is handed to the top as one flat ASAP7 block, ``softshell_dce``, first at 1.0 GHz and
from release 1.2 also at 1.1 GHz. A release is a commit whose ``make signoff``, run in a clean
clone, ends in **SIGNOFF PASS** with the release bars, under which nothing may be open, and its
figures agree with the commit's own ``runs/signoff.csv``.

Release 1.7
-----------

Release 1.7 restores the specification's starting utilization of 54% and mends two assertions (run
record *Starting utilization and short resets*). The outline is that of release 1.4 again, 400.14 x
100.44 um (40,190 um2), in which the netlist fills 53.8% of the core at the floorplan, and the
floorplan check holds the placed design to 54% within 2 points rather than to a setting of the flow.
The project's die-area goal of 36,200 um2 went with the short outline. ``compute_held`` and
``pack_held`` drop an attempt whose window holds an edge at which a reset leaf cleared a flag of
their chain, so a reset pulse of one or two edges no longer stops the simulation. The RTL is frozen
at ``28d4929``, whose synthesized netlist is that of release 1.6. The locked testbench runs its
directed resets at one, three and five edges. The interface specification now states what short
reset pulses, a stopped clock, ignored bits and a restarted tile's buffer do, when ``out_first`` and
``out_last`` mean nothing, and the latency of one tile on an idle block.

The recording run record-12 on ``259d43b`` ended in **SIGNOFF PASS** with 28 checks, and every own
check, report, the final proof, the steady-tile power and IR drop, the 1.0 GHz run and the port
table passed after it. Setup at SS gained 11 ps (+29.2 ps at 909 ps), and M6 over ``a2`` fell to
52.5%. The deeper tree of the longer core costs hold: 1,783 hold cells against the project's bar of
1,500, and the input ends hold by 6.7 ps (``scan_in``) and 8.8 ps (``in_data``) at FF at sign-off,
against 15.4 and 17.2 ps in release 1.6. The views leave ``scan_en`` 1.5 ps short of the hold
uncertainty at FF, which the integration notes give to the top.

Release 1.7 is commit ``0de3ddd``, which adds the recorded figures and documents to ``259d43b``.
Its release run, release-9, ended in **SIGNOFF PASS** with 29 checks, the record compared, and every
own check and report passed after it. Its figures and layout equal record-12's, and so do its views
but for the time stamps in the GDS and the SPEF. To rebuild it, check out ``0de3ddd`` in a clean
clone and run ``make signoff``.

The short outline of releases 1.5 and 1.6 builds from their release commits, ``2ace097`` and
``837c901``. Its extra M5 pair for a narrow east end strip stays in the power grid script, which
places it only for such a strip.

Release 1.6
-----------

Release 1.6 corrects what the block hands to the top, on the RTL, testbench, limits, modes and
outline of release 1.5 (run record *Hand-off corrections*). The Liberty views and the hand-off SPEF
come from the sign-off's own extraction, which ``make views`` runs in a run of its own. The clock
report gives the arrivals also on the views' basis, without a driving cell on ``clk``, with the
early and late means, and ``make port-table`` sets the views against the budgets of both bins and
modes and reconciles them with the sign-off's own port slack. Both modes derate the SRAM's setup
and hold checks by 10%, which the cell-delay derate had not reached. The 75 outputs leave the east
edge at the height of the row band, lane units that the placer puts beside a macro go back to the
lane region, and cells that drive nothing are removed after the tree, so M6 over ``a2`` now meets
its bar (54.4% against 54.7%). The steady-tile run includes the IR check, and the README is short,
with this history moved here. Sixteen DRC draws on the new layout reached 264 of its 407 windows
with no marker beyond the stock rules, and the 143 windows never drawn, over the SRAM clusters and
the end strips, are left to the top's full-chip DRC.

The recording run record-11 on ``24ea7ff`` ended in **SIGNOFF PASS** with 28 checks, and every own
check, report, the final proof, the steady-tile power and IR drop, the 1.0 GHz run and the port
table passed after it. An earlier recording run (record-10, ``78a4cc2``) also passed sign-off, but
one of the project's own reports found seven cells that drove nothing, which ``24ea7ff`` removes.

Release 1.6 is commit ``837c901``, which adds the recorded figures and documents to ``24ea7ff``.
Its release run, release-8, ended in **SIGNOFF PASS** with 29 checks, the record compared, and every
own check and report passed after it. Its figures equal record-11's, and so do its views but for the
time stamps in the GDS and the SPEF. To rebuild it, check out ``837c901`` in a clean clone and run
``make signoff``. Release 1.5 was rebuilt so from ``2ace097`` on the day of release 1.6 and passed
with its own figures (rebuild-4).

Release 1.5
-----------

Release 1.5 recovers 4,014 um2 of die area, 10% of release 1.4's, at the 1.1 GHz grade (run record
*Area recovery at 1.1 GHz*). The end regions held little more than the port buffers, so they shrink
from 24 to 4 um, and the die is 360.18 x 100.44 um (36,176 um2) in place of 400.14 x 100.44 um
(40,190 um2). The height is the same and the pins stay on the short edges, so the top gives the
block about 40 um less length. The RTL (frozen at ``e7bfc65``), synthesis, testbench, limits,
modes and constraints are those of release 1.4.

Each end strip has an M5 pair of its own, and the floorplan stage fails if any row segment lacks a
strap of either supply. The supply pins are now 17 M9 straps of each supply. The loader's input
registers on five of their sixteen leaves are clocked from an earlier feed of the tree, which wins
back the hold that the shorter wires from the west pins cost. The sign-off configuration adds the
project's die-area goal of 36,200 um2. The integration notes give the new outline, pins, clock
arrivals, port timing and the power of both bins.

Two targets stay open. M6 over the lane-side macro ``a2`` reads 56.6% of the tracks in the detailed
routes against the 54.7% asked, while ``b1`` meets its bar at 50.7%. Five placements aimed at the
causes of release 1.4's rise read between 56.0% and 59.9% over ``a2``, and none was kept. About
870 nets must cross each lane-side macro, so a real cut needs fewer crossing nets. The 16 DRC draws
on the layout reached 281 of its 407 windows with no marker beyond the stock rules. The 126 windows
never drawn lie over the SRAM clusters and the end strips and hold 10.6% of the signal wire, so DRC
over the whole die stays open. The mutant seeds were not drawn again, because the RTL and the
testbench did not change.

Release 1.5 is commit ``2ace097``, which adds the recorded figures and documents to ``a8bcfc8``.
The recording run record-9 on ``a8bcfc8`` ended in **SIGNOFF PASS** with 28 checks, the goals
included. The release run release-7 on ``2ace097`` ended in **SIGNOFF PASS** with 29 checks, and
every own check, report, the final proof, the steady-tile power and the timing and power at 1.0 GHz
passed after it. Its figures and reports equal record-9's, and so do its views but for the GDS's
time stamps. To rebuild it, check out ``2ace097`` in a clean clone (``git checkout 2ace097``) and
run ``make signoff``.

Releases 1.1 to 1.4 rebuild the same way from their own commits, with their own RTL, flow,
constraints and ``runs/signoff.csv``. The locked limits, testbench and test cases committed at each
equal those of release 1.5, so the sign-off's comparison with the lock holds for them too.

Release 1.4
-----------

Release 1.4 lowers the power of the 1.1 GHz grade with load enables in the RTL, on the locked
testbench, the fixed outline and the flow of release 1.3 (run record *RTL load enables at 1.1
GHz*). The logic's share of the power falls from 35.39 to 33.44 mW and meets its bar of 34.5 mW.
The flow changes in three places. Each SRAM's clock feed also keeps the hold of the registers that
take its read data, the tree's skew is bounded at 10 ps, and the ECO repairs setup to 10 ps. The
block holds 687 clock gates, 684 of them from synthesis, each with ``scan_en`` on its test enable.
The ports, latency, tile rate and views are those of release 1.3.

The sequential proof of the new RTL against the frozen RTL of ``5cca401`` (``make seq-equiv``)
ended undecided within 1,800 s and 2,300 s, while the same harness proves the release 1.3 RTL
equal in 518 s. The RTL rests instead on the locked testbench with the assertions on every held
register, the mutant draws and the proof of each netlist against it.

Release 1.4 is commit ``7b2494c``, which adds the recorded figures and documents to ``d8658bd``
(record-8). Its release run, release-6, ended in **SIGNOFF PASS** with 29 checks, and its figures,
reports and views equal record-8's but for the GDS's time stamps. Four more DRC draws brought the
windows checked to 206 of 451 with no marker beyond the stock rules. It was rebuilt in a clean clone
with ``git checkout 7b2494c`` and ``make signoff`` on the day of release 1.5 and passed with its own
figures (rebuild-3).

Release 1.3
-----------

Release 1.3 lowers the power of the 1.1 GHz grade with clock gates from synthesis, on the frozen
RTL, the locked testbench and the fixed outline (run record *Power recovery at 1.1 GHz*). The block
holds 349 clock gates, 346 of them from synthesis, each with ``scan_en`` on its test enable, so the
chains shift as before. The logic's share of the power falls from 38.07 to 35.39 mW but misses the
34.5 mW bar by 0.89 mW, the only target of the release not met. The top uses the views of
``make views`` as in release 1.2, and the integration notes give the power of both bins and what
the top must know about the gates.

Release 1.3 is commit ``d22e57b``, which adds the recorded figures and documents to ``c612af7``
(record-6). Its release run, release-5, ended in **SIGNOFF PASS** with 29 checks, and its figures,
census, reports and views equal record-6's (run record *Release 1.3*). Four more DRC draws brought
the windows checked to 216 of 451 with no marker beyond the stock rules. It is rebuilt in a clean
clone with ``git checkout d22e57b`` and ``make signoff``, as release-5 itself was.

Release 1.2
-----------

Release 1.2 adds a 1.1 GHz bin at SS in the ``func`` mode, on the frozen RTL, the locked testbench
and the fixed outline (run record *Speed grade 1.1 GHz*). One layout serves both bins, because
setup only gains at 1.0 GHz and hold does not depend on the period. The top sets its clock to
909 ps for the 1.1 GHz bin and to 1,000 ps for the 1.0 GHz bin and uses the same views for both.
The integration notes give the clock insertion, SRAM clock arrivals, port timing, hold margin and
power at 1.1 GHz.

Release 1.2 is commit ``0c1fc50`` (record-5 on ``67516d5``). Its release run, release-4, ended in
**SIGNOFF PASS** with 29 checks, and every own check, report, the final proof and the timing at
1.0 GHz passed after it (run record *Release 1.2*). Two more DRC draws brought the windows checked
to 178 of 451 with no marker beyond the stock rules. It is rebuilt in a clean clone with
``git checkout 0c1fc50`` and ``make signoff``, which rebuild-2 did on the day of release 1.3.

Release 1.1
-----------

Release 1.1 recovers hold cells and area on the frozen RTL and the locked testbench, with the
outline unchanged (run records *Hold cells and area* and *Release 1.1*). It has 1,028 hold cells in
place of 4,534 and 56,117 placed cells in place of 59,655, less cell area and power, and more setup
and hold slack. The project's bars of at most 56,500 placed cells and 1,500 hold cells date from
this release. It hands over the same views as release 1.0, from ``make views``:

* the GDS, with the SRAMs as references to an empty cell, and the LEF abstract,
* the netlist with the scan chains stitched and ordered by clock leaf, and the SPEF,
* the applied SDC of the ``func`` and ``shift`` modes,
* Liberty models of each mode at SS and FF, each written in a timing run of its own.

Release 1.1 is commit ``73290a8`` (record-3 on ``d7d0b92``). Its release run, release-3, ended in
**SIGNOFF PASS** with 29 checks, and every own check, report and the final proof passed after it.
Its figures, census and views equal record-3's. Three more DRC draws brought the windows checked to
204 of 451 with no marker beyond the stock rules. In a clean clone, ``git checkout 73290a8`` and
``make signoff`` rebuild it at 1.0 GHz with its own flow, constraints, integration notes and
``runs/signoff.csv``, which rebuild-1 did on the day of release 1.3.

Release 1.0
-----------

Release 1.0 is the first hand-off, the block at 1.0 GHz at SS on the 400.14 x 100.44 um outline
(run record *Release 1.0*). Its views are those listed under release 1.1, with the chains in
placement order.

Release 1.0 is commit ``5be70d9``. The recording run record-2 on ``e8af462`` ended in **SIGNOFF
PASS** with 28 checks. The release run release-2, ``make signoff`` in a clean clone at
``git checkout 5be70d9``, compared the figures with that commit's ``runs/signoff.csv`` and ended in
**SIGNOFF PASS** with 29 checks, and every own check, report and the final proof passed after it.
No later rebuild of it is recorded.

Figures of releases 1.3 to 1.5
------------------------------

The columns come from the recording runs named in the first row, unless a row says otherwise. The
figures of releases 1.0 to 1.2 are in their run records. Setup and power are at 909 ps unless a
row names 1,000 ps, and every figure through the SRAMs is an estimate, as each SRAM has only a
typical view and counts in the power with the view's power plus 3 mW assumed.

========================================  ==========================  ==========================  ==========================
Figure                                    Release 1.3                 Release 1.4                 Release 1.5
========================================  ==========================  ==========================  ==========================
recording run                             record-6 (``c612af7``)      record-8 (``d8658bd``)      record-9 (``a8bcfc8``)
setup at SS, 909 / 1,000 ps               +25.6 / +116.6 ps           +16.6 / +107.6 ps           +23.5 / +114.6 ps
hold at SS / FF                           +35.0 / +13.9 ps            +37.6 / +14.1 ps            +36.4 / +14.1 ps
input hold at FF, in_data / scan_in       \-                          14.3 / 17.0 ps (rebuild-3)  14.2 / 15.1 ps
scan mode setup / hold                    +217.0 / +13.9 ps           +219.2 / +14.1 ps           +242.2 / +14.1 ps
``scan_en`` setup / hold                  +1,520.7 / +23.0 ps         +1,441.5 / +15.2 ps         +1,351.6 / +30.2 ps
port registers from the mean clock        36.7 ps                     18.7 ps                     28.8 ps
latency, fanout, tile rate                19, 21, 4,118               19, 21, 4,118               19, 21, 4,118
final proof, with gating hints            23.8 s                      23.0 s                      32.2 s
sequential proof against ``5cca401``      \-                          undecided (1,800, 2,300 s)  not run (RTL of 1.4)
SLVT cells                                706 (1.31%)                 910 (1.64%)                 847 (1.54%)
cell leakage at TT, of it SLVT            24.2 / 5.9 uW               27.1 / 8.3 uW               25.6 / 7.4 uW
static IR drop, fed at the M9 pins        1.16% (8.1 mV)              1.20% (8.4 mV)              1.16% (8.1 mV)
RTL against the model                     bit for bit, gated too      also held-reg assertions    as release 1.4
coverage, lines / branches                99.4% / 98.8%               99.4% / 98.9%               99.4% / 98.9%
mutants, default draw                     93% / 90%                   93% / 90%, seed 5 fails     93% / 90%
synthesized / placed cells                49,997 / 53,852             50,107 / 55,400             50,107 / 55,089
clock gates (from synthesis)              349 (346)                   687 (684)                   687 (684)
worst gate enable, SS setup / FF hold     +290.9 / +48.3 ps           +113.6 / +46.0 ps           +129.3 / +44.5 ps
hold cells (census)                       1,300                       1,445                       1,236
cell area                                 9,359.3 um2                 9,574.1 um2                 9,551.2 um2
power / logic's share                     84.7 / 35.39 mW             82.8 / 33.44 mW             82.4 / 33.11 mW
steady tiles / logic's share              91.23 / 41.80 mW            89.29 / 39.79 mW            88.91 / 39.44 mW
1,000 ps / logic's share                  79.32 / 32.21 mW            77.60 / 30.43 mW            77.27 / 30.13 mW
power of the SRAMs                        49.30 mW                    49.36 mW                    49.33 mW
power of the flop clock pins              12.83 mW                    10.86 mW                    10.84 mW
power of the flop data                    6.65 mW                     5.77 mW                     5.78 mW
power of the clock tree                   6.56 mW                     7.62 mW                     7.32 mW
power of the clock gates                  0.18 mW                     0.63 mW                     0.63 mW
power of the hold cells                   0.10 mW                     0.11 mW                     0.08 mW
power of the other logic                  9.09 mW                     8.45 mW                     8.46 mW
die                                       40,190 um2                  40,190 um2                  36,176 um2
signal layers                             M2 to M7                    M2 to M7                    M2 to M7
M6 on the global-route map, b1 / a2       79.5% / 80.5%               not measured                84.1% / 94.4%, not a measure
M6 routed, b1 / a2                        52.0% / 53.7%               53.6% / 55.9%               50.7% / 56.6%
flow's overflowed edges, b1 / a2 / all    \-                          14 / 219 / 300              5 / 417 / 498
DRC draws, windows drawn                  5, 216 of 451               5, 206 of 451               16, 281 of 407
DRC markers beyond stock rules, LVS       0, clean                    0, clean                    0, clean
========================================  ==========================  ==========================  ==========================

Uncertainty, OCV and pins are as specified in all three. The port registers are allowed 45 ps from
the mean clock at 909 ps. From release 1.4 on, the map's global route stops after five rounds, so
its reading is not a measure. The input hold of release 1.4 was measured on its rebuild with the
method of release 1.5 (``make hold-shift``, the flow's timing on the final SPEF). Seed 5 of the
mutant draws fails the control bar at 13 of 20, as the testbench notes explain under *Mutants that
survive*.
