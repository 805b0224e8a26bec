Softshell-DCE integration notes
===============================

Softshell-DCE is one flat ASAP7 block, ``softshell_dce``, that completes the depth of 64 by 32
pixel tiles between a 128-bit input stream on its west edge and a 64-bit output stream on its east
edge. It runs from one clock, at 1.1 GHz in its faster bin and 1.0 GHz in the other, holds eight
``fakeram_256x128`` SRAMs, and sits in a strip between the ISP guide path to the north and the ToF
front end to the south. One layout serves both bins.

Unless a figure says otherwise, it comes from release 1.5, the recording sign-off run of commit
``a8bcfc8`` on a clean checkout (record-9), and from the views and reports that the same build
wrote (run record *Area recovery at 1.1 GHz*).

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
``softshell_dce.spef``              both       all     extracted parasitics (one set of RC rules serves both
                                                       corners)
``softshell_dce_func.sdc``          func       all     functional constraints as applied to the netlist
``softshell_dce_shift.sdc``         shift      all     scan constraints as applied to the netlist
``softshell_dce_func_ss.lib``       func       SS      timing model, 0.63 V, 100 C
``softshell_dce_func_ff.lib``       func       FF      timing model
``softshell_dce_shift_ss.lib``      shift      SS      timing model at the tester's 200 MHz
``softshell_dce_shift_ff.lib``      shift      FF      timing model
==================================  =========  ======  ======================================================

Each Liberty model is written in a session of its own mode and corner, so the fast model carries
the fast clock-to-output. The models are written from the mode's constraints without the input
driving cells, so the top's own drivers are counted once. The kit has no layout for
``fakeram_256x128``, so the GDS carries the macro as a black box of that name.

Outline and pins
----------------

The outline is fixed. A new synthesis or an ECO of the block keeps it, and the placed-design
check fails if it moves. Release 1.5 shortened it by 39.96 um against release 1.4 (400.14 um), with
the same height, so the top's floorplan must give the block the new length. The LEF view gives
each pin's place.

=====================  ==================================================
Item                   Value
=====================  ==================================================
die                    360.18 x 100.44 um (36,177 um2)
core                   355.86 x 96.12 um, 2.16 um margin on every side
signal pins            217, on M4
west pins              141, from y = 0.78 to 99.66 um, at least
                       0.096 um apart
east pins              76, from y = 0.97 to 50.60 um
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
balances its own registers against the arrivals below, which are taken midway between early and
late from the clock report on the routed design. A register or SRAM whose clock arrives earlier
than the top's registers has less hold margin at the boundary, and one that arrives later has
less setup margin.

==============================  ============  ============
Arrival after the ``clk`` pin   SS            FF
==============================  ============  ============
earliest register               268.7 ps      160.5 ps
latest register                 315.0 ps      190.3 ps
mean over 14,767 registers      283.7 ps      171.8 ps
SRAM clock pins                 186.8 to      108.4 to
                                231.9 ps      143.9 ps
==============================  ============  ============

The SRAMs are clocked ahead of the registers that drive them on purpose, because their input hold
at FF (63 ps with the derate and the hold uncertainty) exceeds a flop's clock-to-output. Each SRAM
takes its clock from the nearest tree net that gives its inputs enough hold and a lead of at least
20 ps at FF, and that keeps the hold of the registers taking its read data, so the leads on the
earliest of those registers differ: 40.2 ps (``a3``) to 66.7 ps (``a1``) at FF on the routed
design. ``a0``, ``a3`` and ``b3`` hang on nets 90 to 135 um away, and the others on nets 30 to
85 um away.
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
free tree (2,576)                 269.4 to 314.2 ps       164.7 to 190.3 ps
behind lane 0's gate (2,753)      270.2 to 278.9 ps       164.2 to 172.0 ps
behind lane 1's gate (2,753)      268.7 to 275.0 ps       160.7 to 167.6 ps
behind the gather's gate (2,674)  275.5 to 282.2 ps       166.6 to 175.9 ps
behind the 684 new gates (4,011)  268.7 to 315.0 ps       160.5 to 190.1 ps
================================  ======================  ======================

The gates' enables meet setup by 129.3 ps at SS and hold by 44.5 ps at FF, and the gates' test
enables meet setup from ``scan_en`` by 1,551.3 ps in the shift mode. The gates are inside the
block and need nothing from the top but ``scan_en``.

Port timing
-----------

The block was closed against the budgets below, which count from the mean clock arrival at its
registers (283.7 ps at SS and 171.8 ps at FF after the pin edge). They are the same in both bins.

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

``make view-report`` reads the four Liberty models at 20 ps of clock and input slew and 10 fF of
load. Its times count from the clock edge at the ``clk`` pin.

========================  ========================  ========================  =======================
Figure                    func SS                   func FF                   shift FF
========================  ========================  ========================  =======================
worst input setup         157.4 ps (out_ready)      61.4 ps (out_ready)       606.9 ps (scan_en)
worst input hold          205.9 ps (in_data[32])    126.8 ps (out_ready)      126.8 ps (out_ready)
latest clock-to-output    612.4 ps (out_data[56])   355.8 ps (out_data[10])   355.8 ps
earliest clock-to-output  487.5 ps (scan_out[3])    276.7 ps (scan_out[3])    276.7 ps
========================  ========================  ========================  =======================

Against the budgets this leaves, at SS and 909 ps, an input that arrives 400 ps after the mean
arrival (683.7 ps after the pin edge) 67.9 ps ahead of the 751.6 ps that ``out_ready`` needs, and
the latest output 130.3 ps ahead of the 742.7 ps at which the receiver's 450 ps begin. In the 1.0
GHz bin both gain 91 ps. At FF an input that changes at the mean arrival (171.8 ps) holds 45.0 ps
longer than ``out_ready`` needs, and the earliest output changes 104.9 ps after the mean arrival.
In the shift mode at SS, ``scan_en`` needs 1,305.2 ps of setup against 5 ns. The 30 ps and 8 ps of
uncertainty are the top's to apply, as are its own wires to the pins.

The models also carry setup and hold arcs on ``rst_n`` (hold 175.1 ps at FF), although the block
treats it as asynchronous: its path to the first synchronizer flop is bounded to 300 ps and has no
hold check. The top should time ``rst_n`` the same way and ignore those arcs.

Hold margin for flat timing
---------------------------

Hold at FF is +14.1 ps at sign-off in both modes, closed to at least +6 ps on purpose. On this kit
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
SRAMs (8)                      49.33         49.47         47.14
flop clock pins                10.84         12.58         9.87
flop data                      5.78          7.37          5.26
clock tree                     7.32          8.13          6.66
clock gates                    0.63          0.70          0.58
hold cells                     0.08          0.10          0.07
other logic                    8.46          10.57         7.70
total                          82.43         88.91         77.27
logic's share                  33.11         39.44         30.13
=============================  ============  ============  ============

The steady tiles are the five tile intervals over which the bench measures the tile rate, with
loading, computing and unloading all at work. The 1.0 GHz figures come from the same layout with the
bench at 1.0 ns. Leakage is 1.07 mW at TT.

The specification allows a static IR drop of 3% of the supply on each rail. At the workload's power
at 1.1 GHz, 82.4 mW with the SRAMs counted as above, the block drops 1.16% (8.1 mV of 0.7 V), fed
at its own M9 pins. That leaves 1.84% of the supply (12.9 mV) to the top's grid down to those pins,
since the drops of the two levels add.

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

Estimates
---------

The only Liberty view of ``fakeram_256x128`` in the kit is typical, so both corners read it with a
10% derate. Every timing figure through an SRAM, the SRAM input hold at FF, the SRAM clock arrivals
that the top balances against, and the block's power, whose SRAM part is the view's typical power
plus the 3 mW assumed for each, are estimates, and so are the views built from them. The IR drop
is that of the block fed at its own M9 pins, not from the package's bumps.
