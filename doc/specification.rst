Softshell-DCE specification
===========================

Softshell-DCE completes and smooths the sparse time-of-flight depth of a phone camera with the
color image as a guide. The registration unit sends tiles of 64 by 32 pixels, halo included, that
carry a 10-bit YCbCr 4:4:4 guide and iToF depth warped to the color grid. Each tile is written
into one of two ping-pong tile buffers, gets four passes of confidence-weighted joint bilateral
diffusion in place, and its 56 by 24 interior leaves on the output stream while the next tile is
computed in the other buffer. The block is one flat ASAP7 level, ``softshell_dce``, with eight
256x128 single-port SRAMs. It is closed at 1.1 GHz (909 ps) at the slow corner, and the same layout
serves the 1.0 GHz bin, since a longer period only adds setup slack and hold does not depend on it.

The ports, beat formats, configuration registers and reset behavior are given in the interface
specification (*Softshell-DCE interface*). This document covers how the block works inside, the
arithmetic that the reference model (``model/dce_model.py``) implements bit for bit, and the
floorplan, clocking and power plan.

Data flow
---------

=================  =====================  =========================================================
Unit               Module                 Contents
=================  =====================  =========================================================
top                ``softshell_dce``      wiring, ``LANES`` parameter, scan ports
stream loader      ``dce_stream_loader``  input skid buffer, beat kind decode, framing, buffer writes
stream packer      ``dce_stream_packer``  interior reads, two pixels per beat, output skid buffer
tile buffers       ``dce_tile_buffers``   eight ``dce_sram`` (a0-a3, b0-b3), A/B muxes, SRAM registers
window gather      ``dce_window_gather``  four-row, three-word window, row copy, edge masking
pixel lane         ``dce_pixel_lane``     one per lane, four taps, weights, sums, range table copy
normalizer         ``dce_normalizer``     one per lane, reciprocal table, Newton step, rounding
sequencer          ``dce_sequencer``      buffer states, counters, addresses, configuration
wrappers           ``dce_sram``,          SRAM macro, ICG cell, reset synchronizer
                   ``dce_clock_gate``,
                   ``dce_reset_sync``
reset tree         ``dce_reset_tree``     two levels of registered reset copies
=================  =====================  =========================================================

Each buffer is four SRAMs, one per row modulo four. Row r, word column k (pixels 2k and 2k+1)
lives in bank r mod 4 at address (r div 4) x 32 + k, so a tile fills all 256 words of each bank. A
word holds two pixels in bits 123:0 in the layout of a pixel-pair beat, and bits 127:124 are
written as zero and never read. Buffer A is SRAMs ``a0`` to ``a3`` and buffer B ``b0`` to ``b3``.

A buffer goes through the states empty, loading, full, computing, done and unloading. Tiles go to
the buffers in turn, A first after a reset. The loader fills a buffer with 1,024 writes. A full
buffer is computed as soon as the lanes have finished the previous tile, and the four passes run
without a stall. The packer then reads the 672 interior words and the buffer is empty again. A
buffer is in one state at a time, so the loader, the lanes and the packer never share an SRAM in
one cycle, and the A/B muxes in front of each bank select by the buffer's state.

Configuration
~~~~~~~~~~~~~

The sequencer decodes configuration words into a staged set. When a tile-start beat is accepted,
the staged set is copied into the snapshot of the buffer that the tile goes to. Before the first
read of a tile, each lane loads its own registered copy of the range table, ratio and shift from
that buffer's snapshot. The snapshots and the lanes' copies sit in the lane region of the floorplan.

Sweep order
-----------

A pass sweeps 16 stripes of two rows, top to bottom, and a stripe sweeps its 32 word columns left
to right, one every two cycles. Cycle 0 is the clock edge at which the SRAMs sample a tile's first
read. At even cycles 2j all four banks of the computing buffer read word k of rows 2s-1, 2s, 2s+1
and 2s+2 (j = 64p + 32s + k for pass p, stripe s). At odd cycles the banks of rows 2s and 2s+1
write back word k, exactly L = 19 cycles after its read. Stripes and passes follow each other with
no gap, so a tile takes 4,096 read cycles and its last write-back lands at cycle 4,113. The next
tile's compute starts after that, and a tile leaves about every 4,120 cycles.

Every pass is a Jacobi step: each pixel sees only values from before the pass. That holds for the
neighbors to the right, to the left and below, which the SRAM delivers before their own
write-back. The row above lane 0 (row 2s-1) has already been written back during the previous
stripe, so the window gather keeps the depth and confidence of lane 1's row as read (32 words of
64 bits, a shift register stepped on read cycles) and gives them to lane 0 in the next stripe. The
guide never changes and always comes from the SRAM. The model's ``swept_pass`` replays this
schedule, write-backs included, and its tests show that it equals the plain Jacobi pass.

Lane 0 updates row 2s and lane 1 row 2s+1, one pixel per cycle each. The right neighbor of the odd
pixel lies in word k+1, so a lane takes the even pixel of word k one cycle after the word arrives
and the odd pixel one cycle later, when word k+1 has arrived. Neighbors outside the tile (rows -1
and 32, columns -1 and 64) are given zero confidence, which gives them zero weight.

With ``LANES = 1`` a stripe is one row r: rows r-1, r and r+1 are read and row r is written, so the
column schedule and L stay the same, the row copy holds row r, and a tile takes about 8,210 cycles.

Latency
~~~~~~~

L is measured from the edge at which an SRAM samples a read to the edge at which it samples the
write-back of the same word. Reads fall on even and writes on odd cycles, so L is odd, and the
requirements allow at most 20. The table follows the odd pixel of word k, which sets L. The even
pixel runs one edge ahead of it from edge 3 to edge 16 and waits in the write-back word.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 42

   * - Edge
     - Register
     - Module
     - Step
   * - 0
     - SRAM
     - ``dce_sram``
     - the four banks sample the read of word k
   * - 1
     - read register after the A/B mux (``compute_data``)
     - ``dce_tile_buffers``
     - each bank's word, taken from buffer A or B
   * - 2
     - window (``current``)
     - ``dce_window_gather``
     - transport to the lanes and rotation from banks to rows
   * - 3, 4
     - lane inputs (``lane_center`` and neighbors)
     - ``dce_window_gather``
     - the even pixel enters at edge 3. The odd pixel enters at edge 4, once word k+1 (its right
       neighbor) has reached the read register at edge 3
   * - 5 to 10
     - lane stages 1 to 6
     - ``dce_pixel_lane``
     - input registers, color distance and threshold, range lookup and depth test, weights,
       weight sum and partial products, numerator and normalized weight sum
   * - 11 to 16
     - lane stages 7 to 12
     - ``dce_normalizer``
     - seed lookup, mantissa times seed, Newton step, partial products of N x r1, rounding, shift
       with add to base and saturation
   * - 17
     - write-back word (``writeback_word``)
     - ``dce_window_gather``
     - the odd result joins the even one
   * - 18
     - SRAM pin register (``sram_data``)
     - ``dce_tile_buffers``
     - write data next to the SRAM, with the command three edges behind the sequencer
   * - 19
     - SRAM
     - ``dce_sram``
     - the banks of rows 2s and 2s+1 sample the write-back

The sequencer registers every SRAM command three edges before the SRAM samples it (sequencer,
transport register, pin register), and it opens the write side 19 cycles after the read side.
The latency check runs the RTL with both lane counts and measures L at the SRAM pins.

Arithmetic
----------

For a center pixel with guide (Y0, Cb0, Cr0), depth d0 and confidence c0, and each of its four
neighbors i (left, right, above, below) with (Yi, Cbi, Cri, di, ci), the lane computes the
following. All values are integers in the units of the pixel format.

1. hole = (c0 = 0). thr = (d0 x R) >> 8. base = 0 for a hole, else d0.
2. A neighbor outside the tile is absent. Unless the center is a hole, a neighbor with
   abs(di - d0) > thr is dropped. Absent and dropped neighbors add nothing below.
3. D = abs(Yi - Y0) + abs(Cbi - Cb0) + abs(Cri - Cr0), and idx = min(31, D >> shift).
4. wi = (T[idx] x ci) >> 8, a 12-bit weight (at most 4,079).
5. S = sum of wi (14 bits) and N = sum of wi x (di - base) (signed, under 2^34 in magnitude).
6. If S = 0 the pixel is unchanged. Otherwise the new depth is min(2^20 - 1, max(0, base + q))
   with q = N / S from the normalizer, and the new confidence is min(S, 4095).

A hole's depth is taken as zero in N, so a filled hole does not depend on its stored depth, and
its result is the weighted mean of its neighbors. A valid pixel whose neighbors all have zero
weight keeps its depth and confidence.

Normalizer
~~~~~~~~~~

For S from 1 to 16,383:

1. e = floor(log2 S), from 0 to 13, and the mantissa m = S << (15 - e), 16 bits with bit 15 set.
2. The seed is r0 = RTAB[m[14:9]], with RTAB[i] = (2^24 + (129 + 2i)) div (2 x (129 + 2i)), the
   rounded reciprocal of the midpoint of the table interval in unsigned 0.16 format.
3. One Newton step: t = m x r0 (32 bits), u = (2^32 - t) >> 15 (17 bits), r1 = (r0 x u) >> 16
   (17 bits, at most 2^16).
4. P = abs(N) x r1, sh = 16 + e, and the magnitude of q is (P + 2^(sh-1)) >> sh, with the sign of N.

This rounds to nearest with ties away from zero on the approximate reciprocal. The relative error
of r1 is below 9 x 10^-5, so a move of under 2,000 LSB (125 mm) is within one LSB of the exact
quotient. Larger moves keep the same relative error.

Reset
-----

``rst_n`` passes as data through the two flip-flops of ``dce_reset_sync``, which have no reset of
their own, so both assertion and release are clocked. ``dce_reset_tree`` then spreads the
synchronizer's output through two levels of registered copies. The first level has two copies,
and the second level has 37 leaves, each active high and given to one unit.

===================  ======
Unit                 Leaves
===================  ======
stream loader        5
stream packer        3
tile buffers         5
window gather        1
sequencer            21
pixel lanes          1 each
===================  ======

The leaves are the only resets in the block. Flops with a reset use it synchronously and map to
scan flops, and datapath flops have no reset. ``in_ready`` and ``out_valid`` are ANDed with a
leaf of their own after their flops, so no transfer completes once the block is in reset, and both
outputs change only on clock edges. Every clock gate enable is ORed with its unit's leaf, so the
gates are open during reset. The interface specification, section Reset, gives the edges at which
the ports enter and leave reset.

Fanout
~~~~~~

No register drives more than 24 sinks after placement, where the sinks of a register are the
input pins that its output reaches through buffers and inverters alone
(``scripts/check_fanout.tcl``). Signals with more loads are held in registered copies in the RTL,
each copy feeding one group of loads and set one or two cycles ahead where timing needs it:

* Selects have one copy per group of data bits: six bits for the tile buffers' A/B and load
  selects, the window's even/odd phase and the normalizer's shift, seven for the window's row
  rotation and the sequencer's table choice, eight for the loader's skid buffer count and the
  packer's bank tag, and eleven for the packer's queue select.
* Each lane takes its table load as 54 copies, one per six configuration registers, driven by six
  branch registers in the sequencer.
* Every multiplier is split into sub-products, and each operand piece has one register copy per
  sub-product that it enters, so every register bit feeds exactly one sub-product. The pieces are
  five or six bits on one side (depth, confidence, weight, difference, error and numerator) and a
  byte on the other (ratio, range weight, seed and reciprocal). The mantissa in the normalizer's
  first multiply is cut into seven-bit pieces.
* The reset reaches its loads through the two-level tree above, at most 20 leaves per first-level
  copy.

In the placed design of commit ``1bdeaa6`` the worst register drives 20 sinks and none drives more
than 24. The copies cost about 2,800 registers. The run record *Register fanout* gives the counts
before and after.

Clocks, modes and constraints
-----------------------------

There is one clock, ``clk``, and two modes.

=====  ======  ========  ====================  ===================  ====================
Mode   Period  scan_en   Input delay           Output delay         Uncertainty
=====  ======  ========  ====================  ===================  ====================
func   909 ps  0         400 ps                450 ps               30 ps setup, 8 ps hold
shift  5.0 ns  timed     40% (2,000 ps)        45% (2,250 ps)       30 ps setup, 8 ps hold
=====  ======  ========  ====================  ===================  ====================

The functional period is 909 ps for the 1.1 GHz grade. Setting ``FUNC_PERIOD_PS`` to 1000 times
the 1.0 GHz bin with the same constraints, which ``make bin-1000`` does on the routed layout,
together with a power check whose workload runs the bench at 1.0 ns.
The port delays are absolute times, so both bins give the neighbors the same 400 and 450 ps.
Synthesis reads the constraints at 1,000 ps (at 909 ps it gave release 1.1's netlist 1,297 more
cells for about 11 ps on the worst estimated path).

Port delays count from the mean clock arrival at the registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV derates on cells and nets and 10% on the SRAMs, whose Liberty is typical only.
The SRAM's derate applies to its delays and, in a derate of its own, to its setup and hold checks,
which a cell-delay derate does not reach. Both checks grow by 10%, early and late, since the timer
takes a hold check's early factor. Figures that rest on the SRAM view are estimates. The constraints are in ps and fF, in
``constraints/func.sdc`` and ``constraints/shift.sdc``. ``rst_n`` is asynchronous at the port, so
its path into the first synchronizer flop is bounded to 300 ps and has no hold check.

Port budgets
~~~~~~~~~~~~

The registration unit abuts the west end and takes 400 ps of the 909 ps cycle, and the write DMA
lies past the east neighbor, so the outputs give up 450 ps. What is left to the block is then:

* input: 909 - 400 - 30 (uncertainty) - about 40 (flop setup at SS) = about 440 ps from the pin
  to the first register,
* output: 909 - 450 - 30 = 429 ps from the clock at the launching register to the pin, its
  clock-to-output included.

At 1.0 GHz both get 91 ps more.

Both count from the mean clock arrival at the block's registers, so the tree's insertion delay
costs the block nothing. Skew still counts, because an input register clocked early or an output
register clocked late loses the difference. The
minimum delays are zero on both sides. Each stream's pins, both directions of its handshake
included, sit on the edge that faces its neighbor, so ``in_ready`` leaves on the west edge and
``out_ready`` enters on the east edge. Since release 1.6 the 75 outputs leave the east edge at the
height of the row band above the macros (y = 88.16 to 98.28 um), so that their wires pass the east
cluster beside the macros rather than over them. ``out_ready`` stays at the height of the packer
that it feeds, because it starts the block's worst setup paths. The sign-off command holds the registers on port paths to
within 5% of the period of the mean clock arrival, 45 ps at 909 ps. The run records give the figures
of each release.

Floorplan
---------

The outline is a strip between the ISP guide path to the north and the ToF front end to the
south, with the input pins on the west edge, the output pins on the east edge and no signal pins
on the long edges. It was fixed at RTL freeze from the specification's starting utilization of 54%.
The die and core are settings of the floorplan (``flow/settings.tcl``), so a new synthesis or an
ECO cannot move an edge. The floorplan script prints the utilization that the netlist gives in the
fixed core, and the placed-design check fails if the die or the core differs from the settings or
if the placed design fills the core by more than 2 points above or below 54%. The die area,
40,190 um2, is under the specification's goal of 40,200 um2. The placement figures are those of
commit ``259d43b`` (run record *Starting utilization and short resets*).

=========================================  =========================
Item                                       Value
=========================================  =========================
die (fixed)                                400.14 x 100.44 um
core (fixed)                               395.82 x 96.12 um
aspect ratio                               4.12
synthesized cells                          50,107 (14,767 registers)
utilization (cells, taps and macros)       53.8% at the floorplan,
                                           54.2% placed, 55.3% routed
bank channels                              16.0 um each
end regions                                24.03 um (west), 23.89 um
                                           (east)
lane region                                149.98 um
=========================================  =========================

Height
~~~~~~

The macros set the height. ``fakeram_256x128`` is 16.72 x 84 um with every signal pin on one long
edge in M4, so the macros stand upright (R0 or MY, never rotated) flush with the south core edge.
Above them we keep a 2 um halo and about 10 um of rows for the east-west buses, which gives
84 + 2 + 10 = 96 um, rounded to 356 rows of 0.27 um (96.12 um). The band above the halo is then
37 rows (about 10 um) over the full length. Margins of 2.16 um on every side give the die. On the
long edges that is eight rows, which also puts the macros, flush with the core edge, on the 48 nm
M4 track grid, so that the router reaches every SRAM pin. At 1.08 um it found no access to any of
them.

Length
~~~~~~

The length comes from 54% utilization of the frozen netlist, counted as standard cells, taps and
macros over the core, with every flop counted at the size of the scan flop that replaces it:

* cells 9,041.6 um2 and macros 11,235.8 um2 (eight of 1,404.5 um2),
* (9,041.6 + 11,235.8) / (0.54 x 96.12) = 390.7 um without taps,
* about 395 um with the taps (one per 25 um in each row and four at the row ends, 0.029 um2 each).

The core is 395.82 um (7,330 sites of 0.054 um), the length fixed at the first freeze, which gives
53.8% at the floorplan. So the die is 400.14 x 100.44 um, and the core's aspect of 4.12 lies inside
the floorplan check's range of 3.5 to 4.5. From west to east the strip is divided as follows.

=============  ==========  ==================================================================
Region         Length      Contents (as placed)
=============  ==========  ==================================================================
west end       24.03 um    input pins and their buffers, clock root
west cluster   98.96 um    banks 0 and 1 (``a0 | ch0 | b0 a1 | ch1 | b1``), loader, reset
                           synchronizer
lane region    149.98 um   window gather, lanes, normalizers, sequencer, snapshots, packer
east cluster   98.96 um    banks 2 and 3 (``a2 | ch2 | b2 a3 | ch3 | b3``)
east end       23.89 um    output pins and their buffers
=============  ==========  ==================================================================

A cluster is four macros, two channels and a gap of one site or two between the back-to-back macros
(``b0`` and ``a1``), because their M4 supply rails need 24 nm where abutting macros would leave
20 nm. No region constraints are given to the placer. It puts the loader into the west cluster's
channels and the row band above it, and the packer into the east part of the lane region. The
configuration snapshots, the staged set and the lanes' table copies all land in the lane region.
We tried to keep the lane region's units out of the channels and each bank's logic in its own
channel, with fences, blockages and moves after global placement (run record *Area recovery at
1.1 GHz*). Since release 1.6 one of these moves stands: cells of the lanes, the gather, the
sequencer and the packer that the global placer puts beside a macro, below the band, go back to
the lane region's edge at the same height before legalization. With the outputs in the band the
placer had pulled the packer's output stage into ``ch2``, so that 118 packer nets crossed ``a2``
(run record *Hand-off corrections*).

Bank channels
~~~~~~~~~~~~~

The two SRAMs of one bank face each other across a channel (``a`` in MY with its pins to the east,
``b`` in R0 with its pins to the west), and ``b`` of one bank backs onto ``a`` of the next. The
channel is meant for the bank's logic next to the SRAM pins:

* write registers of both SRAMs, 2 x 134 (124 data, 8 address, enable and write),
* read registers after the A/B mux, 124 for the lanes and 64 for the packer,
* load selects and hit flags, 2 x 24.

That is about 500 scan flops of 0.36 um2 (``SDFHx1``, 1.35 x 0.27 um) and about 440 mux bits, some
240 um2 in all. A 16 um channel keeps 12 um of rows between the two 2 um halos, 1,008 um2 over the
macro height, so the bank logic fills about a quarter of it. The rest is left for the hold buffers
on the SRAM inputs, the SRAM clock branches and the routing of 2 x 267 M4 pins. The floorplan check
requires at least 14 um. In the placement of commit ``8265d60`` the channels held between 48 and
397 um2 of cells. The write
registers of banks 0 to 2 sit in their own channels and most of bank 3's in ``ch2``, while most
read registers sit at the west edge of the lane region.

Tracks over the macros
~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run north-south, so over a macro only M6 carries wires
east and west. With the M6 pitch of 0.064 um from the technology LEF, a macro's 84 um hold about
1,312 tracks. The core grid's M6 pairs (two 0.288 um straps every 5.4 um) cross the macros too, and with
their 0.072 um spacing to wide metal the 16 pairs over a macro take 212 tracks, leaving about 1,100.
The busiest cross-section is a cluster's lane-side macro. From the RTL's widths the wires that cross
``b1`` are these:

===============================================================  =====
Bus                                                              Wires
===============================================================  =====
read data of banks 0 and 1 to the window gather                  248
write-back words of lanes 0 and 1 to banks 0 and 1               248
unload data of banks 0 and 1 to the packer                       128
loader writes to banks 2 and 3 (data, address, bank, buffer)     136
configuration words and tile events, loader and sequencer        74
compute commands for banks 0 and 1                               21
unload commands for banks 0 and 1                                12
total                                                            867
===============================================================  =====

A few reset and scan wires come on top. That fills 79% of the free
M6 tracks over ``b1``. The row band above the macros adds 252 M4 and
163 M6 tracks at the same cross-section, so the cross-section as a whole is at about 57%. ``a2`` in
the east cluster sees the mirror image, with the output stream in place of the configuration
words, and came to about 870. With the outputs in the band since release 1.6, the 75 output wires
pass ``a2`` above it, which leaves about 795. A copy of the configuration at the west end would add its 268 bits
to this count, which is why the snapshots and table copies stay in the lane region. In the placed
DEF of commit ``8265d60``, 812 nets had pins on both sides of ``b1`` and 832 on both sides of
``a2``.

Power grid
----------

M1 and M2 follow the rows, M5 and M6 form the standard-cell mesh, M7 straps tie it to an M8 and M9
mesh, and the block's power pins are the M9 straps, so signals stay on M1 to M7. Over each SRAM a
macro grid drops M5 straps onto its M4 supply rails. Static IR drop must stay within 3% of the
supply on each rail at the workload's power, in which each SRAM counts with 3 mW assumed on top of
the power of its view (see *Power*).

The mesh's M5 pairs stand every 5.4 um from 0.3 um inside the core's west edge, and like the M1
and M2 rails they are cut over each macro and its halo. A row segment beside a macro is therefore
fed only by an M5 pair above it. Each end strip, 22 um of rows beyond the halo, holds four pairs
of the mesh. An end strip narrower than the mesh pitch could fall between two pairs, and the grid
script then places a pair of its own 0.3 um inside the core's east edge. The floorplan stage checks
every one of the 2,270 row segments for an M5 strap of each supply within its length and fails if
one has none. The die carries 19 VDD and 19 VSS straps on M9, 1.6 um wide every 21.6 um.

Clock tree and scan
-------------------

The tree starts at the ``clk`` pin on the west edge and is built from LVT buffers, with its trunk
nets at double spacing. Its skew is bounded at 10 ps. Unbounded, the tree builder spends skew on
timing, and with the clock gates of release 1.4 it clocked the gather's step branch about 10 ps
late at FF, so that many register-to-register transfers fell under the hold margin and took hold
cells. The SRAM clock pins are taken off the net while the tree is built, and
each SRAM then gets a buffer of its own at its clock pin, hung on a tree net ahead of the registers
that drive its pins.

The lead of each SRAM clock is sized from the SRAM's input hold. The typical-only view asks for
50 ps of hold, 63 ps with the 10% derate and the 8 ps uncertainty, while a channel register's
clock-to-output and wire at FF give about 40 to 55 ps, so with no lead every SRAM input would miss
hold and need padding. Hold slack at an SRAM input moves one for one with the SRAM's clock arrival,
so the clock script tries the nearest tree net ahead of the registers, works out the arrival that
the target needs, and takes the nearest net that is early enough. The target is the worst input
hold at FF on placement wires of at least 26 ps, which is the 20 ps margin of the hold repair (see
*Hold margin*) plus 6 ps that routing may take, so that no SRAM input needs a hold cell before or
after routing. Because that hold rests on the typical-only view, the SRAM must also lead the
earliest register that drives it by 20 ps at FF on the routed design, which the clock report checks,
and the script asks 26 ps on placement wires. The lead costs the register-to-SRAM paths setup at SS,
and a net is refused if their worst setup slack falls under 200 ps, which is 22% of the period beyond
the derate on the typical-only view. The read data registers (``compute_data`` and ``pack_data``)
sit behind clock gates of their own, so a net that leads far more than needed costs hold on every
read data bit. A net is therefore taken only once the hold at those registers also reaches the
20 ps margin. Without that, ``a0`` hung on the root net 112 ps ahead of its registers, and its
read data needed 115 hold cells. The nets near the SRAMs often lead by too little, so some
branches hang on nets near the centre of the tree, up to about 200 um away. Where no net gives an
SRAM its lead, because a long branch wire costs more than the earlier net gains, the registers that
drive it and are clocked within 26 ps of it get a clock buffer of their own on their leaf, which
delays them by one buffer (26 ps at FF for the 16 registers behind ``a3`` in release 1.2). The clock script prints the input hold, lead and setup of each SRAM, and
the run record of each release gives them. They rest on the typical-only SRAM view and are
estimates.

The input delay counts from the mean clock arrival, so a leaf that reaches the loader's input
registers later than the mean would need hold cells on every ``in_data`` bit at FF. After the tree
is built and the port budgets are read, each leaf that clocks registers taking ``in_data`` or
``in_valid`` is tried once: those registers move to a buffer of their own fed from a tree net
within 40 um, and the move stays only if their worst hold at FF on placement wires gains at least
2 ps, their clock stays within 30 ps of the mean arrival (the sign-off allows 45 ps), and the paths
they launch keep their setup and hold. In release 1.7 twelve of the nineteen leaves moved, 201
registers, between 16.0 ps early and 8.7 ps late against the mean. The other leaves have no tree
net near them that arrives earlier by more than a buffer adds, so their registers keep their leaf
and get hold cells as before.

Scan replaces every flop but the two reset synchronizer flops. After global placement the flops
are dealt into eight horizontal bands of equal count, and each band is chained west to east from
its ``scan_in`` pin on the west edge to its ``scan_out`` pin on the east. Each chain holds 1,845 or
1,846 flops. Once the tree stands, each chain is ordered again with the same flops and ends: the
clock leaves of its flops west to east, and the flops of one leaf together. Neighbours then share a
leaf, whose clock reaches them within a few ps, and only the 1,490 links between leaves see the skew
of the tree. Ordered by position alone, 3,043 scan links had less than 19 ps of hold at FF before
repair, and 390 after ordering by leaf. Clock gates take ``scan_en`` on their test enable, so gated
registers shift.

``scan_en`` reaches the SE pins of 14,765 flops and every clock gate's test enable. The shift mode leaves it
free, so it is timed from the port like any input, under the 40% budget (2,000 ps) at the tester's
200 MHz, and the same mode times the capture paths with ``scan_en`` low. From the clock tree on,
the flow repairs both modes at SS and FF, so the net gets a buffer tree and its hold is padded
where it reaches flops near the west edge. The functional mode holds ``scan_en`` at 0 by case
analysis.

Clock gates
~~~~~~~~~~~

Besides the three gates of the RTL (the gather's step and one per lane), synthesis turns every
enable shared by at least four register bits into a library clock gate (``ICGx1`` and its sizes) in
place of the registers' hold multiplexers. A gate draws up to about 2.8 uW at 1.1 GHz while it
passes the clock, and a flop's clock pin draws 1.27 uW (0.58 fJ an edge at TT, fitted from the
sign-off's instance power), so four flops pay for their gate once their enable is off in more than
55% of cycles. The registers that get gates are held far longer: the sequencer's ``snapshot`` and
``staged`` registers and the lanes' ``config_q`` never change in the workload, and the packer's
``queue`` changes in under 1% of cycles. With two bits as the least group synthesis gated only 19
bits more. In release 1.3 synthesis gates 2,026 bits behind 346 gates, many of them behind a lane
gate.

Release 1.4 gives five register groups an enable in the RTL, because the measurement of release 1.3
showed that they load on every cycle while few loads are read (run record *RTL load enables at
1.1 GHz*). Each enable is one named signal, ORed with its unit's reset leaf like the RTL gates.
The last column gives the share of cycles in which each loads over the workload.

========================  =======================================  ==================  =====
Register                  Loads when                               Enable              Loads
========================  =======================================  ==================  =====
``buffers.sram_data``     its SRAM writes at the next edge         ``sram_data_load``  12.6%
``buffers.compute_data``  the gather's step and two cycles later   ``compute_load``    40.3%
``buffers.pack_data``     a pack read of its bank returns          ``pack_load``       3.3%
``buffers.load_data_q``   a loader write is on its way             ``load_data_load``  20.2%
``loader.write_data``     ``write_valid`` is set at the next edge  ``write_load``      20.2%
========================  =======================================  ==================  =====

``compute_data`` follows the gather's step, not the reads, because the gather also takes banks that
were not read (row -1 in stripe 0, row 32 in stripe 15 and the word past the last), and so it
sees the same values as before in every cycle that it reads. An assertion on each group checks that
in every cycle where the value is used it equals what a load at the previous edge would have given.
Synthesis gates these enables as the others, so release 1.4 holds 684 gates from synthesis on
4,018 bits.

The loader's ``head``, ``spare`` and ``ready_q`` registers and the packer's output registers stay on
the free clock, so that the input hold and the port-register offsets keep their release 1.2
margins, and each scan chain's first flop is taken from a free branch when the chains are ordered
after the tree, so that ``scan_in`` is timed against an ungated clock. Every gate's test enable is
``scan_en``, so in the shift mode every flop is clocked and the chains keep their length. The gates
are sinks of the clock tree like flops, and the tree builder balances their branches against the
rest. Synthesis writes its gating hints beside the netlist, and the equivalence proofs read them.

Hold margin
~~~~~~~~~~~

Hold at FF is closed to at least +6 ps in both modes, not to zero. On this kit, flat timing at a
top has read hold inside a block 4 to 6 ps worse than the block timed alone, so the 6 ps are left
for the top. On the routed layouts of the 1.1 GHz trials the sign-off timer read hold at FF up to
7.7 ps worse than the router's extraction on register ends (0.7 ps at the median; 6.7 ps on release
1.0), so the hold ECO on the routed database pads every end under 6 + 7.7, rounded up to 14 ps.

Hold is first repaired behind the tree on placement wires. On release 1.0 routing took up to 5.8 ps
from the ends near that repair's margin (the 99th percentile of register inputs, the worst kind of
end), so the repair behind the tree aims at 14 + 6 = 20 ps, and few ends are left for the ECO.
Global routes price the long SRAM branches about twice as slow as the extraction after detailed
routing (145 ps against 75 ps at FF for one branch), so hold is not repaired on global routes, and
the hold cells that the setup repair there adds as it goes are taken out again. ``make hold-shift``
measures both differences on each layout. Hold cells may be the HB delay cells, which synthesis and
setup repair never use. One of them gives up to 37 ps at FF, where a BUFx2 gives about 14 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT cells, and the tree is LVT. SLVT cells come in only through setup
repair, at placement and behind the tree. Each repair first swaps threshold voltages alone, with
SLVT freed for the ends whose slack is under a threshold, and then repairs the rest by sizing and
buffers with SLVT barred again. Every SLVT cell is then given back its old threshold voltage, or
LVT, unless a path through it would fall under the threshold, the cells with most slack first. The
thresholds are 25 ps at placement, where the clocks are still ideal and the tree cost the worst
paths of release 1.1 up to 22.3 ps after reconvergence credit, and 20 ps behind the tree, where the
worst ends lost up to 9.6 ps from that stage to sign-off in the trials. Hold repair runs after the
swaps, and the ECO on the routed database uses no SLVT cell. The share stays about 1%, far under the
specification's 25%, and ``make vt-report`` gives the count by unit, the leakage at TT and the hold
at FF of the ends that SLVT cells feed.

Power
-----

The sign-off measures power at TT on the bench's workload run at 909 ps: 40,663 cycles (37.0 us),
of which the last 6,000 are the bench's wait after the last tile, with the activity of every pin
from a simulation of the final netlist and the extracted parasitics. Each SRAM counts with the
power of its Liberty view at that activity, about 3.16 mW, plus the 3 mW that the specification
assumes, so 6.16 mW each and 49.2 mW for the eight, and the static IR drop is computed at that
total. The rest is the logic's share, which the layout can change. In release 1.2 it was 38.07 mW
of 87.31 mW, and releases 1.3 and 1.4 aim at 34.5 mW at the same grade. Release 1.3 reached 35.39
mW with gating from synthesis alone, and release 1.4 33.44 mW with the RTL load enables.

``make power-report`` takes the sign-off's figure apart by kind and unit. A flop's clock pin is
priced by fitting each flop master's internal power to its clock edges and its output changes, so
the clock-pin part is what the flop draws with its data at rest (0.58 fJ an edge for ``SDFHx1``).
The report also gives the tree by level and by gated branch, and for each register group the share
of cycles in which its bits change, which bounds what gating can save. ``make power-steady`` runs
the power check over the five tile intervals in which the bench measures the tile rate (from
12,195.4 to 30,932.3 ns, held to the bench's tile times by ``make tile-window``), and ``make
bin-1000`` times the same layout at 1,000 ps and runs its power check with the bench at 1.0 ns, as
the check's period rule asks.

Verification
------------

The reference model comes first, and the testbench compares every output beat of the RTL with it.
Workload tiles are generated by ``tests/gen_cases.py`` into ``tests/cases/`` with the model's
expected outputs. The workload run streams tiles back to back and prints ``FIGURE tile_cycles N``,
the steady-state cycles per tile, which must be 4,200 or fewer. The sign-off command
``signoff`` checks the bench, coverage and mutants, equivalence, crossings, timing in both modes,
layout, power, IR drop, DRC and LVS. The project's own scripts cover the scan shift through every
chain, a four-state reset simulation, read-to-write-back latency, register fanout after placement,
the SLVT share, the fixed outline, utilization, pin sides, macro orientation, keep-outs, routing
layers, skew and insertion. ``make signoff`` also proves the final netlist equal to the RTL with
``scan_en`` low, since the sign-off's own comparison with the RTL rests on random cycles for part
of the lanes' datapath.

RTL freeze
----------

The RTL was first frozen at commit ``5cca401``, after the fanout work and the removal of registers
that drove nothing, once a whole sign-off run had passed the bench, coverage, mutants, equivalence
and gate-level simulation on it. Releases 1.0 to 1.3 are built from that RTL. The power
measurement of release 1.3 was the reason for one change after it, the load enables of release 1.4,
reviewed as DR-20 to DR-23 in the design review (commit ``a14ea4b``). Its first recording run
found one reset leaf of the tile buffers over the fanout limit, so the flags that time the new
enables got a leaf of their own (commit ``e7bfc65``). Release 1.7 changes only two assertions of
the tile buffers, whose windows reached back across a reset shorter than themselves (DR-38, commit
``28d4929``). The synthesized netlist is the same byte for byte. The RTL is frozen at ``28d4929``,
which passed the bench with its assertions, the reset and latency checks, coverage and the mutant
draw of the sign-off. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and goes through the same review as the plan. Coverage runs in CI from
the freeze on.
