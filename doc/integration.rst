Softshell-DCE integration notes
===============================

Softshell-DCE is one flat ASAP7 block, ``softshell_dce``, that completes the depth of 64 by 32
pixel tiles between a 128-bit input stream on its west edge and a 64-bit output stream on its east
edge. It runs from one clock at 1.0 GHz, holds eight ``fakeram_256x128`` SRAMs, and sits in a
strip between the ISP guide path to the north and the ToF front end to the south.

Views
-----

``make views`` builds every view from the routed design into ``build/softshell_dce/views/``.

===========================  ==========================================================================
File                         Contents
===========================  ==========================================================================
``softshell_dce.gds``        layout, with the eight SRAMs as references to an empty cell
``softshell_dce.lef``        abstract, pins and obstructions
``softshell_dce_ss.lib``     timing model at SS (0.63 V, 100 C)
``softshell_dce_ff.lib``     timing model at FF
``softshell_dce.v``          netlist, scan chains stitched
``softshell_dce.spef``       extracted parasitics
``softshell_dce.sdc``        functional constraints as applied to the netlist
===========================  ==========================================================================

The kit has no layout for ``fakeram_256x128``, so the GDS carries the macro as a black box of that
name. Each Liberty view is written in a session of its own corner, from the functional constraints
without the input driving cells, so the top's own drivers are counted once. The scan shift mode
is given by ``constraints/shift.sdc`` in the repository and has no Liberty view of its own.

Outline and pins
----------------

The figures are those of the sign-off run of commit ``1bdeaa6`` (run record *Sign-off from a clean checkout*).
The length follows the synthesized area, so it moves by a few um when the RTL changes.

=====================  ==================================================
Item                   Value
=====================  ==================================================
die                    400.14 x 100.44 um
core                   395.82 x 96.12 um, 2.16 um margin on every side
signal pins            217, on M4
west edge              ``clk``, ``rst_n``, ``in_valid``, ``in_ready``,
                       ``in_data``, ``scan_en``, ``scan_in``
east edge              ``out_valid``, ``out_ready``, ``out_data``,
                       ``out_first``, ``out_last``, ``scan_out``
north and south edges  no signal pins
=====================  ==================================================

Each stream's pins, both directions of its handshake included, face its neighbor: the input stream
the registration unit to the west, the output stream the write DMA to the east. The block uses M1 to
M7 for signals and
M8 and M9 for its grid, and the abstract obstructs every layer it uses, so top-level wires pass
around the block.

Power
-----

The supply pins are the block's M9 straps, 19 for ``VDD`` and 19 for ``VSS``, 1.6 um wide at a
21.6 um pitch and running north-south over the core. The top grid connects to them from above. Under them
lie an M8 mesh (1.6 um at 24 um), M7 straps, an M5 and M6 mesh and the M1 and M2 rails, with a
grid of M5 straps over each SRAM onto its own M4 rails.

The requirements allow the block a static IR drop of 3% of the supply on each rail, with 3 mW
assumed for each SRAM. The sign-off check feeds the block at its M9 pins, so the figure covers the
block alone. The top's grid down to those pins drops on top of it, so in the chip the limit is
shared between the levels, and the top-level owner must leave the block its share.

Clocks and modes
----------------

``clk`` is the only clock. The tree starts at the ``clk`` pin on the west edge.

=====  ======  ===============  =================================================================
Mode   Period  ``scan_en``      Use
=====  ======  ===============  =================================================================
func   1.0 ns  low              operation
shift  5.0 ns  high             scan shift at the tester's rate
=====  ======  ===============  =================================================================

``scan_en`` must be held low in operation. It also drives the test enable of every clock gate, so
with it high every register shifts. Scan covers every flop but the two reset synchronizer flops,
in eight chains from ``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on the east edge. In
the placement of commit ``1bdeaa6`` the chains hold 1,843 or 1,844 flops each. The netlist view
gives the order.

Reset
-----

``rst_n`` is active low and asynchronous at the port, and the block synchronizes it in both
directions. It passes as data through two flops and then through two levels of registered copies,
so assertion and release both take effect on clock edges, and the clock must run for the block to
enter reset. The path from the pin to the first synchronizer flop is bounded to 300 ps and has no
hold check. The handshake outputs fall three edges after ``rst_n`` is first sampled low, and after
a release a beat is first accepted at the sixth edge. The interface specification
(*Softshell-DCE interface*, section Reset) gives the exact edges and what a reset drops.

Port timing
-----------

The block was closed against the budgets below. The top must meet them, measured from the mean
clock arrival at the block's registers.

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

The 400 ps assume that the registration unit abuts the west end, and the 450 ps that the write
DMA lies past the east neighbor. The specification, section Port budgets, gives how much of the
cycle is left inside the block.

Streams
-------

Both streams follow the usual valid/ready rule and transfer on a rising edge of ``clk`` with both
valid and ready high. Once ``out_valid`` is high, the block holds the beat until it is taken, unless a reset intervenes. A
tile enters as one tile-start beat and 1,023 pixel-pair beats, and configuration words may come
anywhere, also inside a tile. A tile leaves as 672 beats with ``out_first`` on the first and
``out_last`` on the last, and a receiver must restart on ``out_first`` because a reset cuts a tile
without ``out_last``. With both neighbors always ready a tile leaves every 4,200 cycles or fewer,
and ``in_ready`` is high for about 1,024 of them. The interface specification (*Softshell-DCE
interface*) defines the beats, the framing, the configuration registers and what happens where
requests meet.

Estimates
---------

The only Liberty view of ``fakeram_256x128`` in the kit is typical, so both corners read it with a
10% derate. Every timing figure through an SRAM, the SRAM input hold at FF, and the block's power
with its 3 mW per SRAM are estimates, and so are the views built from them.

Open items
----------

The block passed a whole sign-off run on a clean checkout of commit ``1bdeaa6``. The README's
table of targets and measured results gives each figure and what it rests on. The thinnest margin
is hold at FF (+4.9 ps), and IR drop was judged with the block fed at its own M9 pins.
