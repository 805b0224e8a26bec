Softshell-DCE integration notes
===============================

Softshell-DCE is one flat ASAP7 block, ``softshell_dce``, that completes the depth of 64 by 32
pixel tiles between a 128-bit input stream on its west edge and a 64-bit output stream on its east
edge. It runs from one clock, at 1.1 GHz in its faster bin and 1.0 GHz in the other, holds eight
``fakeram_256x128`` SRAMs, and sits in a strip between the ISP guide path to the north and the ToF
front end to the south. One layout serves both bins.

Unless a figure says otherwise, it comes from release 1.6, the recording sign-off run of commit
``24ea7ff`` on a clean checkout (record-11), and from the views and reports that the same build
wrote (run record *Hand-off corrections*).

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

The outline is that of release 1.5, which shortened it by 39.96 um against release 1.4
(400.14 um) with the same height. Release 1.6 keeps it. The die and core are settings of the flow,
so a new synthesis or an ECO of the block keeps them, and the placed-design check fails if they
move. Release 1.6 moved the 75 outputs to the height of the row band above the macros, so that
their wires pass the east macros beside them, while ``out_ready`` stays near the packer that it
feeds. The LEF view gives each pin's place.

=====================  ==================================================
Item                   Value
=====================  ==================================================
die                    360.18 x 100.44 um (36,177 um2)
core                   355.86 x 96.12 um, 2.16 um margin on every side
signal pins            217, on M4
west pins              141, from y = 0.78 to 99.66 um, at least
                       0.096 um apart
east pins              76: the outputs from y = 88.24 to 95.34 um,
                       ``out_ready`` at y = 3.85 um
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
earliest register               266.4 ps      165.1 ps
latest register                 327.0 ps      201.5 ps
mean over 14,767 registers,     284.6 ps      176.0 ps
midway between early and late
mean of the early arrivals      262.4 ps      163.1 ps
mean of the late arrivals       306.8 ps      188.9 ps
SRAM clock pins                 177.8 to      112.5 to
                                242.3 ps      147.2 ps
==============================  ============  ============

The block's own timing and the sign-off drive ``clk`` with ``BUFx4_ASAP7_75t_R`` like every input,
which adds 9.9 ps at SS and 4.6 ps at FF to each arrival (``clock.txt``). The release 1.5 notes gave
arrivals on that basis, midway, and so counted about 28 ps of input hold at FF that the top does
not have.

The SRAMs are clocked ahead of the registers that drive them on purpose, because their input hold
at FF (63 ps with the derate and the hold uncertainty) exceeds a flop's clock-to-output. Since
release 1.6 the derate reaches the SRAM's own setup and hold checks, which both constraints derate
by 10%, so the path report shows a library hold of 55.0 ps at FF and setup of 55.0 ps at SS at
the SRAM inputs. Each SRAM takes its clock from the nearest tree net that gives its inputs enough
hold and a lead of at least 20 ps at FF, and that keeps the hold of the registers taking its read
data, so the leads on the earliest of those registers differ: 21.8 ps (``a3``) to 60.8 ps
(``b0``) at FF on the routed design. The worst SRAM input holds by 13.3 ps at FF at sign-off
(``a3``), and the worst SRAM input setup at SS has 384.1 ps to spare.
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
free tree (2,576)                 266.4 to 324.0 ps       165.1 to 201.1 ps
behind lane 0's gate (2,753)      274.3 to 281.6 ps       168.9 to 178.1 ps
behind lane 1's gate (2,753)      277.4 to 281.7 ps       168.3 to 173.4 ps
behind the gather's gate (2,674)  275.6 to 282.2 ps       171.2 to 179.1 ps
behind the 684 new gates (4,011)  273.6 to 327.0 ps       166.9 to 201.5 ps
================================  ======================  ======================

The gates' enables meet setup by 107.0 ps at SS and hold by 43.1 ps at FF, and the gates' test
enables meet setup from ``scan_en`` by 1,149.1 ps in the shift mode (path report, on the flow's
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
the early mean (163.1 ps at FF, 262.4 ps at SS) for an input's hold and an output's setup, and the
late mean (188.9 ps at FF, 306.8 ps at SS) for an input's setup and an output's hold, as the timer
takes them. The margins below are what is left after the uncertainty, for the worst port of each
group, at 909 ps. In the 1.0 GHz bin every setup margin grows by 91 ps, and the shift mode's setup
margins follow from its 5.0 ns period.

===========================  ============  ============  ============  ============
Port group                   setup, SS     hold, FF      setup, FF     hold, SS
===========================  ============  ============  ============  ============
``in_data``                  178.6 ps      17.8 ps       314.0 ps      41.5 ps
``in_valid``                 50.3 ps       42.9 ps       250.1 ps      93.7 ps
``out_ready``                27.2 ps       32.5 ps       228.9 ps      71.3 ps
``scan_in`` (shift mode)     2,748.4 ps    16.0 ps       2,854.4 ps    52.4 ps
``scan_en`` (shift mode)     1,071.5 ps    28.6 ps       1,926.5 ps    85.8 ps
``in_ready``                 59.8 ps       134.7 ps      241.4 ps      272.7 ps
``out_data``                 81.2 ps       86.1 ps       252.5 ps      175.3 ps
``out_valid``                144.8 ps      94.6 ps       276.7 ps      182.1 ps
``out_first``, ``out_last``  92.1 ps       117.1 ps      260.9 ps      248.4 ps
``scan_out`` (shift mode)    2,445.2 ps    69.9 ps       2,570.1 ps    149.5 ps
===========================  ============  ============  ============  ============

The same table sets each group against the block's own worst slack from the sign-off, and checks
that the ``in_data``, ``scan_in`` and ``out_ready`` ends agree within the uncertainty for setup at
SS and hold at FF. They do, within 8.9 ps of setup and 2.6 ps of hold. Single ports differ more,
because the block's own timing drives each input through its own port wire rather than at one
slew, and credits the clock path that an output register shares with the register that the
budgets count from. The views give the top the more careful figure. The top's own wires to the
pins and its own clock skew come on top of these margins.

The models also carry setup and hold arcs on ``rst_n`` (hold 194.9 ps at FF), although the block
treats it as asynchronous: its path to the first synchronizer flop is bounded to 300 ps and has no
hold check. The model writer has no way to leave a port out, so the arcs stay. The top should time
``rst_n`` the same way as the block and ignore them.

Hold margin for flat timing
---------------------------

Hold at FF is +13.3 ps at sign-off in both modes, closed to at least +6 ps on purpose. On this kit
flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone, so the
block keeps that margin for the top. Flat timing of the top with the block's netlist and SPEF is
the check that settles it.

Power
-----

The supply pins are the block's M9 straps, 17 for ``VDD`` and 17 for ``VSS`` (19 of each before
release 1.5), 1.6 um wide at a 21.6 um pitch and running north-south over the core. The top grid connects to them from above.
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
SRAMs (8)                      49.22         49.34         47.04
flop clock pins                10.85         12.59         9.87
flop data                      5.92          7.55          5.39
clock tree                     7.58          8.41          6.90
clock gates                    0.61          0.67          0.55
hold cells                     0.09          0.12          0.08
other logic                    8.27          10.32         7.53
total                          82.53         89.00         77.36
logic's share                  33.31         39.66         30.32
=============================  ============  ============  ============

The steady tiles are the five tile intervals over which the bench measures the tile rate, with
loading, computing and unloading all at work. The 1.0 GHz figures come from the same layout with the
bench at 1.0 ns. Leakage is 1.06 mW at TT.

The specification allows a static IR drop of 3% of the supply on each rail. The block's drop, fed
at its own M9 pins, is 0.98% (6.9 mV of 0.7 V) at the power of the whole workload at 1.1 GHz
(82.5 mW with the SRAMs counted as above), and 1.17% (8.2 mV) at the power of the steady tiles
(89.0 mW), which is the one to plan with. Since the drops of the two levels add, that leaves 1.83%
of the supply (12.8 mV) to the top's grid down to those pins.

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
kit's deck on 82 of the die's 407 windows of 10 um in each run, drawn with a weight on signal wires,
and passes when no window holds a marker beyond the rules that stock blocks also break. On the
release 1.6 layout the sign-off's own draw and seeds 1 to 15 reached 264 windows, none with a
marker beyond the stock rules. The 143 windows never drawn lie over the SRAM clusters and the two
end strips, where few signal wires run, and where the pins, the port buffers and each end strip's
own M5 pair are. The run record *Hand-off corrections* gives their map. The top's
full-chip DRC is the first to see those windows in full.

Estimates
---------

The only Liberty view of ``fakeram_256x128`` in the kit is typical, so both corners read it with a
10% derate on its delays and on its setup and hold checks. Every timing figure through an SRAM, the SRAM input hold at FF, the SRAM clock arrivals
that the top balances against, and the block's power, whose SRAM part is the view's typical power
plus the 3 mW assumed for each, are estimates, and so are the views built from them. The IR drop
is that of the block fed at its own M9 pins, not from the package's bumps.
