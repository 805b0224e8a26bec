Softshell-DCE specification
===========================

Softshell-DCE completes and smooths the sparse time-of-flight depth of a phone camera with the
color image as a guide. The registration unit sends tiles of 64 by 32 pixels, halo included, that
carry a 10-bit YCbCr 4:4:4 guide and iToF depth warped to the color grid. Each tile is written
into one of two ping-pong tile buffers, gets four passes of confidence-weighted joint bilateral
diffusion in place, and its 56 by 24 interior leaves on the output stream while the next tile is
computed in the other buffer. The block is one flat ASAP7 level, ``softshell_dce``, closed at
1.0 GHz at the slow corner with eight 256x128 single-port SRAMs.

The ports, beat formats, configuration registers and reset behavior are given in the interface
specification (``doc/interface.rst``). This document covers how the block works inside, the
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
requirements allow at most 20.

======  ==================================================================================
Cycles  Step
======  ==================================================================================
1       SRAM read to data registered after the A/B mux
1       transport to the window gather
2       wait for the next word (the odd pixel's right neighbor)
3       color distance, range lookup, depth test and threshold
2       weight multiply (range weight times confidence) and weight sum
2       weighted depth difference multiply and sum
5       normalizer: normalize, reciprocal table, Newton step, final multiply, rounding
2       write-back word formed and registered next to the SRAM
1       SRAM samples the write
======  ==================================================================================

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
their own, so both assertion and release are clocked. The synchronizer's output then drives two
levels of registered copies (up to 24 copies per level and 24 loads per copy), and the copies of
the second level are the only resets in the block, each serving the registers of one unit near it.
Every other flop with a reset uses one synchronously and maps to a scan flop, and datapath flops
have no reset. ``in_ready`` and ``out_valid`` are ANDed with a reset copy after their flops, so no
transfer completes once the block is in reset, and both outputs change only on clock edges. Every
clock gate enable is ORed with the reset, so gated registers are reset too. The interface
specification gives the cycle at which ``in_ready`` may first rise.

Fanout
~~~~~~

No register drives more than 24 loads after placement, where the loads of a register are the
input pins that its output reaches through buffers and inverters alone. Signals that fan out
further (the reset, the lanes' table load, the window's step and select flags, the A/B selects
and multiplier operands) are held in several registered copies in the RTL, each near its loads.
``scripts/check_fanout.tcl`` counts this on the placed design.

Clocks, modes and constraints
-----------------------------

There is one clock, ``clk``, and two modes.

=====  ======  ========  ====================  ===================  ====================
Mode   Period  scan_en   Input delay           Output delay         Uncertainty
=====  ======  ========  ====================  ===================  ====================
func   1.0 ns  0         400 ps                450 ps               30 ps setup, 8 ps hold
shift  5.0 ns  1         40% (2,000 ps)        45% (2,250 ps)       30 ps setup, 8 ps hold
=====  ======  ========  ====================  ===================  ====================

Port delays count from the mean clock arrival at the registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV derates on cells and nets and 10% on the SRAMs, whose Liberty is typical only.
Figures that rest on the SRAM view are estimates. The constraints are in ps and fF, in
``constraints/func.sdc`` and ``constraints/shift.sdc``. ``rst_n`` is asynchronous at the port, so
its path into the first synchronizer flop has a bounded delay and no hold check.

Floorplan
---------

The outline is a strip of about 4:1 between the ISP guide path to the north and the ToF front end
to the south. The core height is set by the macros: 84 um of SRAM, a 2 um halo and about 10 um of
rows for the long east-west buses give 96 um. The length follows from a starting utilization of
54%, counted as standard cells, taps and macros over the core area. With the eight macros at
16.72 x 84 = 1,404.5 um2 each (11,236 um2) and about 8,500 um2 of cells, the core is about
(11,236 + 8,500) / 0.54 / 96 = 380 um long. The synthesized area sets the final length.

The macros stand upright (R0 or MY, never rotated) flush with the south core edge, so their M4
pins on one long edge face a channel. From west to east: the input pins, loader, sequencer and
reset synchronizer; the west cluster for banks 0 and 1; the lane region with the window gather,
lanes, normalizers, snapshots and table copies; the east cluster for banks 2 and 3; the packer and
the output pins. A cluster is ``a0 | ch0 | b0 a1 | ch1 | b1``: the two SRAMs of one bank face each
other across a channel of at least 14 um that holds the bank's A/B muxes, the registers that
drive the SRAM pins and the read data registers. Over the macros only M6 runs east-west, which
is why the configuration stays in the lane region and the loader's write bus runs along the
north band. No signal pins are placed on the long edges.

Power grid
----------

M1 and M2 follow the rows, M5 and M6 form the standard-cell mesh, M7 straps tie it to an M8 and M9
mesh, and the block's power pins are the M9 straps, so signals stay on M1 to M7. Over each SRAM a
macro grid drops M5 straps onto its M4 supply rails. Static IR drop must stay within 3% of the
supply on each rail at the workload's power, with 3 mW per SRAM.

Clock tree and scan
-------------------

The tree starts at the ``clk`` pin on the west edge. Each SRAM clock pin gets its own branch one
buffer level above the leaves of its channel's registers, at least 20 ps early at FF, because the
SRAM needs 50 ps of input hold (63 ps with the 10% derate and the hold uncertainty) and a flop's
clock-to-output at FF does not cover it. The registers that drive SRAM pins are not SLVT.

Scan replaces every flop but the two reset synchronizer flops and forms eight chains stitched by
placement from west to east, ``scan_in`` on the west edge and ``scan_out`` on the east. Clock gates
take ``scan_en`` on their test enable, so gated registers shift.

Verification
------------

The reference model comes first, and the testbench compares every output beat of the RTL with it.
Workload tiles are generated by ``tests/gen_cases.py`` into ``tests/cases/`` with the model's
expected outputs. The workload run streams tiles back to back and prints ``FIGURE tile_cycles N``,
the steady-state cycles per tile, which must be 4,200 or fewer. The sign-off command
``signoff`` checks the bench, coverage and mutants, equivalence, crossings, timing in both modes,
layout, power, IR drop, DRC and LVS. The project's own scripts cover the scan shift through every
chain, a four-state reset simulation, read-to-write-back latency, register fanout after placement,
the SLVT share, utilization, pin sides, macro orientation, keep-outs, routing layers, skew and
insertion.
