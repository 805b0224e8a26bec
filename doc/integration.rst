Softshell-DCE integration notes
===============================

Softshell-DCE is one flat ASAP7 block, ``softshell_dce``, that completes the depth of 64 by 32
pixel tiles between a 128-bit input stream on its west edge and a 64-bit output stream on its east
edge. It runs from one clock, at 1.1 GHz in its faster bin and 1.0 GHz in the other, holds eight
``fakeram_256x128`` SRAMs, and sits in a strip between the ISP guide path to the north and the ToF
front end to the south. One layout serves both bins.

Unless a figure says otherwise, it comes from release 1.7, the recording sign-off run of commit
``259d43b`` on a clean checkout (record-12), and from the views and reports that the same build
wrote (run record *Starting utilization and short resets*).

Speed grades
------------

The block is signed off at 909 ps in the ``func`` mode, and its routed layout is timed again at
1,000 ps by the sign-off command in a run of its own, which also runs the power check with the
bench at 1.0 ns. The top uses the same views for both bins and
sets its own clock to the bin's period: 909 ps for 1.1 GHz and 1,000 ps for 1.0 GHz. The Liberty
models' arcs do not depend on the period. The ``func`` SDC view is written at 909 ps, and with
``FUNC_PERIOD_PS`` set to 1000 the block's constraints give the 1.0 GHz bin. The port delays are
absolute times (400 ps in, 450 ps out) in both bins, so a neighbor designed for 1.0 GHz gets 91 ps
less of the cycle at 1.1 GHz.

Views
-----

``make views`` builds every view from the routed design into ``build/softshell_dce/views/``.

==================================  =========  ======  ======================================================
File                                Mode       Corner  Contents
==================================  =========  ======  ======================================================
``softshell_dce.gds``               both       all     layout, the SRAMs as references to an empty cell
``softshell_dce.lef``               both       all     abstract, pins and obstructions
``softshell_dce.v``                 both       all     netlist, scan chains stitched
``softshell_dce.spef``              both       all     the sign-off's own extraction (one set of RC rules,
                                                       the same file at SS, FF and TT)
``softshell_dce_func.sdc``          func       all     functional constraints as applied to the netlist
``softshell_dce_shift.sdc``         shift      all     scan constraints as applied to the netlist
``softshell_dce_func_ss.lib``       func       SS      timing model, 0.63 V, 100 C
``softshell_dce_func_ff.lib``       func       FF      timing model
``softshell_dce_shift_ss.lib``      shift      SS      timing model at the tester's 200 MHz
``softshell_dce_shift_ff.lib``      shift      FF      timing model
==================================  =========  ======  ======================================================

Each Liberty model is written in a session of its own mode and corner, so the fast model carries
the fast clock-to-output. The models are written from the mode's constraints without the input
driving cells, so the top's own drivers are counted once, and from the parasitics that the sign-off
command extracted from the final layout. ``make views`` runs that extraction in a run of its own and
hands the same SPEF off. The flow's own extraction differs in its via resistances, and views written
from it gave about 3 ps more input hold at FF than the sign-off sees (run record *Hand-off
corrections*). The kit has no layout for
``fakeram_256x128``, so the GDS carries the macro as a black box of that name.

Outline and pins
----------------

The outline is that of the specification's starting utilization of 54%, 400.14 um long, as up to
release 1.4. Releases 1.5 and 1.6 had shortened it by 39.96 um with the same height. The die and
core are settings of the flow, so a new synthesis or an ECO of the block keeps them, and the
placed-design check fails if they move. The 75 outputs leave at the height of the row band above the
macros, so that their wires pass the east macros beside them, while ``out_ready`` stays near the
packer that it feeds. The LEF view gives each pin's place.

=====================  ==================================================
Item                   Value
=====================  ==================================================
die                    400.14 x 100.44 um (40,190 um2)
core                   395.82 x 96.12 um, 2.16 um margin on every side
signal pins            217, on M4
west pins              141, from y = 0.78 to 99.66 um, at least
                       0.096 um apart
east pins              76: the outputs from y = 88.24 to 95.34 um,
                       ``out_ready`` at y = 2.32 um
west edge              ``clk``, ``rst_n``, ``in_valid``, ``in_ready``,
                       ``in_data``, ``scan_en``, ``scan_in``
east edge              ``out_valid``, ``out_ready``, ``out_data``,
                       ``out_first``, ``out_last``, ``scan_out``
north and south edges  no signal pins
signal layers          M1 to M7
grid layers            M8 and M9, pins on M9
=====================  ==================================================

Each stream's pins, both directions of its handshake included, face its neighbor: the input stream
the registration unit to the west, the output stream the write DMA to the east. The abstract
obstructs every layer that the block uses, so top-level signal wires pass around the block.

Clock
-----

``clk`` is the only clock, and its tree starts at the ``clk`` pin on the west edge. The top
balances its own registers against the arrivals below. They are taken on the views' basis, with
no driving cell on ``clk``, on the sign-off's extraction, as the Liberty views see them
(``make clock-report``, ``clock_views.txt``). A register or SRAM whose clock arrives earlier than
the top's registers has less hold margin at the boundary, and one that arrives later has less
setup margin.

==============================  ============  ============
Arrival after the ``clk`` pin   SS            FF
==============================  ============  ============
earliest register               275.1 ps      173.1 ps
latest register                 330.8 ps      208.0 ps
mean over 14,767 registers,     309.1 ps      188.9 ps
midway between early and late
mean of the early arrivals      285.4 ps      175.0 ps
mean of the late arrivals       332.8 ps      202.8 ps
SRAM clock pins                 215.6 to      133.6 to
                                223.8 ps      141.0 ps
==============================  ============  ============

The block's own timing and the sign-off drive ``clk`` with ``BUFx4_ASAP7_75t_R`` like every input,
which adds 11.1 ps at SS and 5.1 ps at FF to each arrival (``clock.txt``). The release 1.5 notes gave
arrivals on that basis, midway, and so counted about 28 ps of input hold at FF that the top does
not have. In the longer core of release 1.7 the mean arrival is 24.5 ps later at SS and 12.9 ps
later at FF than in release 1.6.

The SRAMs are clocked ahead of the registers that drive them on purpose, because their input hold
at FF (63 ps with the derate and the hold uncertainty) exceeds a flop's clock-to-output. Since
release 1.6 the derate reaches the SRAM's own setup and hold checks, which both constraints derate
by 10%, so the path report shows a library hold of 55.0 ps at FF and setup of 55.0 ps at SS at
the SRAM inputs. Each SRAM takes its clock from the nearest tree net that gives its inputs enough
hold and a lead of at least 20 ps at FF, and that keeps the hold of the registers taking its read
data, so the leads on the earliest of those registers differ: 47.4 ps (``b3``) to 59.2 ps
(``a1``) at FF on the routed design. The worst SRAM input holds by 29.9 ps at FF at sign-off
(``a3``), and the worst SRAM input setup at SS has 451.6 ps to spare.
These arrivals stay inside the block, since no SRAM pin reaches a port.

Clock gates
-----------

Besides the gather's step gate and one gate per lane, synthesis put 684 clock gates in place of
the hold multiplexers of registers that share an enable, so 4,011 flops sit behind them (many of
them behind a lane gate as well). Since release 1.4 these include the SRAM write data, the read
data and the load data registers, which the RTL loads only where their value is used. Every gate's test enable is ``scan_en``: in the shift mode every
gate is open and every flop shifts, and in operation ``scan_en`` must be held low. No gate drives a
port register, and no scan chain starts behind a gate, so the port timing below and the ``scan_in``
hold are those of the free tree. The gated branches are balanced against the rest of the tree:

================================  ======================  ======================
Registers (arrival, min to max)   SS                      FF
================================  ======================  ======================
free tree (2,576)                 275.1 to 330.8 ps       173.1 to 208.0 ps
behind lane 0's gate (2,753)      305.6 to 312.4 ps       184.1 to 194.1 ps
behind lane 1's gate (2,753)      304.6 to 310.3 ps       184.0 to 189.8 ps
behind the gather's gate (2,674)  299.2 to 307.8 ps       178.1 to 187.6 ps
behind the 684 new gates (4,011)  301.7 to 330.5 ps       179.2 to 207.2 ps
================================  ======================  ======================

The gates' enables meet setup by 172.2 ps at SS and hold by 38.1 ps at FF, and the gates' test
enables meet setup from ``scan_en`` by 1,602.6 ps in the shift mode (path report, on the flow's
extraction). The gates are inside the
block and need nothing from the top but ``scan_en``.

Port timing
-----------

The block was closed against the budgets below, which count from the mean clock arrival at its
registers. They are the same in both bins.

===========================  =========================================================
Item                         Budget
===========================  =========================================================
input delay                  at most 400 ps after the clock (40% of 5.0 ns in shift)
output delay                 450 ps left to the receiver (45% of 5.0 ns in shift)
minimum delays               0 ps on inputs and outputs
input driver                 ``BUFx4_ASAP7_75t_R``
output load                  10 fF
clock uncertainty            30 ps setup, 8 ps hold
===========================  =========================================================

``make port-table`` reads the four Liberty models at 20 ps of clock and input slew and 10 fF of load
and sets their arcs against these budgets, counted from the mean arrivals on the views' basis above:
the early mean (175.0 ps at FF, 285.4 ps at SS) for an input's hold and an output's setup, and the
late mean (202.8 ps at FF, 332.8 ps at SS) for an input's setup and an output's hold, as the timer
takes them. The margins below are what is left after the uncertainty, for the worst port of each
group, at 909 ps. In the 1.0 GHz bin every setup margin grows by 91 ps, and the shift mode's setup
margins follow from its 5.0 ns period.

===========================  ============  ============  ============  ============
Port group                   setup, SS     hold, FF      setup, FF     hold, SS
===========================  ============  ============  ============  ============
``in_data``                  152.7 ps      8.8 ps        318.2 ps      34.8 ps
``in_valid``                 132.5 ps      9.1 ps        294.1 ps      44.2 ps
``out_ready``                63.5 ps       17.2 ps       241.3 ps      46.4 ps
``scan_in`` (shift mode)     2,745.5 ps    6.5 ps        2,856.7 ps    36.5 ps
``scan_en`` (shift mode)     1,655.7 ps    -1.5 ps       2,320.1 ps    21.0 ps
``in_ready``                 135.6 ps      102.5 ps      276.0 ps      200.0 ps
``out_data``                 78.4 ps       72.4 ps       241.8 ps      131.8 ps
``out_valid``                105.0 ps      119.9 ps      251.7 ps      228.3 ps
``out_first``, ``out_last``  145.6 ps      105.6 ps      273.2 ps      199.9 ps
``scan_out`` (shift mode)    2,455.9 ps    72.1 ps       2,580.7 ps    143.0 ps
===========================  ============  ============  ============  ============

The same table sets each group against the block's own worst slack from the sign-off, and checks
that the ``in_data``, ``scan_in`` and ``out_ready`` ends agree within the uncertainty for setup at
SS and hold at FF. They do, within 13.0 ps of setup and 4.0 ps of hold. Single ports differ more,
because the block's own timing drives each input through its own port wire rather than at one
slew, and credits the clock path that an output register shares with the register that the
budgets count from. The views give the top the more careful figure. The top's own wires to the
pins and its own clock skew come on top of these margins.

The input holds at FF are thinner than in release 1.6 (17.8 ps on ``in_data`` and 16.0 ps on
``scan_in`` then), because the deeper tree of the longer core clocks the loader's input registers
later. ``scan_en`` is the tightest: at FF the views leave it 1.5 ps short once the 8 ps hold
uncertainty is taken off, while the block's own timing, with the ``BUFx4_ASAP7_75t_R`` driver of the budget, reads +8.4 ps.
A top that drives ``scan_en`` from a register next to the block must give it at least the delay of
such a driver, or a few ps of wire.

The models also carry setup and hold arcs on ``rst_n`` (hold 193.2 ps at FF), although the block
treats it as asynchronous: its path to the first synchronizer flop is bounded to 300 ps and has no
hold check. The model writer has no way to leave a port out, so the arcs stay. The top should time
``rst_n`` the same way as the block and ignore them.

Hold margin for flat timing
---------------------------

Hold at FF is +6.7 ps at sign-off in both modes, at ``scan_in[7]``, closed to at least +6 ps on
purpose. On this kit
flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone, so the
block keeps that margin for the top. Flat timing of the top with the block's netlist and SPEF is
the check that settles it.

Power
-----

The supply pins are the block's M9 straps, 19 for ``VDD`` and 19 for ``VSS`` (17 of each in
releases 1.5 and 1.6), 1.6 um wide at a 21.6 um pitch and running north-south over the core. The top grid connects to them from above.
Under them lie an M8 mesh (1.6 um at 24 um), M7 straps, an M5 and M6 mesh and the M1 and M2 rails,
with a grid of M5 straps over each SRAM onto its own M4 rails.

The sign-off measures power at TT on the bench's workload, 40,663 cycles of which the last 6,000
are the bench's wait after the last tile. It counts each SRAM with the power of its Liberty view at
that activity (about 3.16 mW) plus the 3 mW that the specification assumes, 6.16 mW each. The
logic's share is the rest.

=============================  ============  ============  ============
Power at TT (mW)               1.1 GHz       1.1 GHz,      1.0 GHz
                                             steady tiles
=============================  ============  ============  ============
SRAMs (8)                      49.21         49.32         47.03
flop clock pins                10.91         12.67         9.93
flop data                      5.93          7.55          5.40
clock tree                     7.42          8.25          6.75
clock gates                    0.62          0.68          0.56
hold cells                     0.13          0.17          0.12
other logic                    8.38          10.45         7.63
total                          82.59         89.10         77.41
logic's share                  33.38         39.78         30.38
=============================  ============  ============  ============

The steady tiles are the five tile intervals over which the bench measures the tile rate, with
loading, computing and unloading all at work. The 1.0 GHz figures come from the same layout with the
bench at 1.0 ns. Leakage is 1.06 mW at TT.

The specification allows a static IR drop of 3% of the supply on each rail. The block's drop, fed
at its own M9 pins, is 1.39% (9.7 mV of 0.7 V) at the power of the whole workload at 1.1 GHz
(82.6 mW with the SRAMs counted as above), and 1.40% (9.8 mV) at the power of the steady tiles
(89.1 mW), which is the one to plan with. Since the drops of the two levels add, that leaves 1.60%
of the supply (11.2 mV) to the top's grid down to those pins.

Modes
-----

=====  ======  ===============  =================================================================
Mode   Period  ``scan_en``      Use
=====  ======  ===============  =================================================================
func   909 ps  low              operation (1,000 ps in the 1.0 GHz bin)
shift  5.0 ns  timed            scan shift and capture at the tester's rate
=====  ======  ===============  =================================================================

``scan_en`` must be held low in operation. In the shift mode it is timed as an input under the
40% budget, and it reaches every scan flop and the test enable of all 687 clock gates, so with it
high every register shifts. The tester may switch it between shift and capture at the tester's
period. Scan covers every flop but the two reset synchronizer flops, in eight chains from
``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on the east edge, of 1,845 or 1,846 flops.
Each chain is ordered by clock leaf after the clock tree, and the netlist view gives the order. The chains invert, since every scan flop has only an inverted
output.

Reset
-----

``rst_n`` is active low and asynchronous at the port, and the block synchronizes it in both
directions through two flops and two levels of registered copies, so the clock must run for the
block to enter reset. The handshake outputs are low after edge k+3 when ``rst_n`` is first sampled
low at edge k, and after a release a beat is first accepted at the sixth edge. A reset drops every
tile in the block and cuts a leaving tile without ``out_last``. The interface specification
(*Softshell-DCE interface*, section Reset) gives the exact edges and what a reset drops.

Streams
-------

Both streams follow the usual valid/ready rule and transfer on a rising edge of ``clk`` with both
valid and ready high. Once ``out_valid`` is high, the block holds the beat until it is taken,
unless a reset intervenes. A tile enters as one tile-start beat and 1,023 pixel-pair beats, and
configuration words may come anywhere, also inside a tile. A tile leaves as 672 beats with
``out_first`` on the first and ``out_last`` on the last, and a receiver must restart on
``out_first`` because a reset cuts a tile without ``out_last``. With both neighbors always ready a
tile leaves every 4,118 cycles, and ``in_ready`` is high for about 1,024 of them. The interface
specification (*Softshell-DCE interface*) defines the beats, the framing, the configuration
registers and what happens where requests meet.

Layout checks
-------------

The sign-off's routing, antenna, LVS and grid checks run on the whole die. Its DRC check runs the
kit's deck on 91 of the die's 451 windows of 10 um in each run, drawn with a weight on signal wires,
and passes when no window holds a marker beyond the rules that stock blocks also break. On the
release 1.7 layout the sign-off's own draw and seeds 1 to 12 reached 290 windows, none with a marker
beyond the stock rules. The 161 windows never drawn lie mostly over the SRAM clusters and the two
end strips, where few signal wires run, and where the pins and the port buffers are. The run record
*Starting utilization and short resets* gives their map. The top's full-chip DRC is the first to
see those windows in full.

Estimates
---------

The only Liberty view of ``fakeram_256x128`` in the kit is typical, so both corners read it with a
10% derate on its delays and on its setup and hold checks. Every timing figure through an SRAM, the SRAM input hold at FF, the SRAM clock arrivals
that the top balances against, and the block's power, whose SRAM part is the view's typical power
plus the 3 mW assumed for each, are estimates, and so are the views built from them. The IR drop
is that of the block fed at its own M9 pins, not from the package's bumps.
