Softshell-DCE interface
=======================

Softshell-DCE takes tiles of guide and sparse depth on a 128-bit input stream and returns the
completed depth and confidence of each tile's interior on a 64-bit output stream. This page
specifies everything that can be seen at the ports, fully enough to build a testbench from it.
The arithmetic is given in the specification, and the reference model implements it bit for bit.

Ports
-----

Both streams are synchronous to ``clk`` and use the usual valid/ready rule: a beat transfers at a
rising edge of ``clk`` at which both valid and ready are high. Once the block asserts
``out_valid`` it holds ``out_valid``, ``out_data``, ``out_first`` and ``out_last`` until the beat
transfers, unless a reset intervenes. The block never waits for ``in_valid`` before asserting
``in_ready``. ``clk`` may stop between any two edges. The block then holds its state and outputs,
and ``rst_n`` acts only at the edges that sample it.

============  =====  =====  ====  ================================================================
Port          Dir    Width  Edge  Function
============  =====  =====  ====  ================================================================
clk           in     1      west  clock, 1.0 GHz in operation, 200 MHz in scan shift
rst_n         in     1      west  reset, active low, asynchronous at the port
in_valid      in     1      west  input beat valid
in_ready      out    1      west  input beat accepted
in_data       in     128    west  input beat, kind in bits 127:124
out_valid     out    1      east  output beat valid
out_ready     in     1      east  output beat taken
out_data      out    64     east  two finished pixels
out_first     out    1      east  first beat of a tile
out_last      out    1      east  last beat of a tile
scan_en       in     1      west  scan shift enable, held low in operation
scan_in       in     8      west  scan chain inputs
scan_out      out    8      east  scan chain outputs
============  =====  =====  ====  ================================================================

The top module is ``softshell_dce`` with one parameter, ``LANES`` (2, or 1 at half the tile rate).
In the RTL ``scan_out`` is tied low and ``scan_in`` is not read. Scan chains are stitched in the
layout, and in the netlist ``scan_en`` high turns every register except the two reset
synchronizer flops into a shift register.

Pixel format
------------

A pixel has 62 bits.

======  ==========  ===================================================================
Bits    Field       Format
======  ==========  ===================================================================
9:0     Y           guide luma, unsigned 10 bits
19:10   Cb          guide blue difference, unsigned 10 bits
29:20   Cr          guide red difference, unsigned 10 bits
49:30   depth       unsigned 16.4 fixed point, in mm (one LSB is 1/16 mm)
61:50   confidence  unsigned 0.12 fixed point, zero marks a hole
======  ==========  ===================================================================

Input beats
-----------

Bits 127:124 of ``in_data`` give the beat kind.

====  ==================  ======================================================================
Kind  Beat                Contents
====  ==================  ======================================================================
0     pixel pair          bits 61:0 the pixel of column 2k, bits 123:62 the pixel of column 2k+1
1     tile start          a pixel pair, the first of a tile (row 0, columns 0 and 1)
2     configuration word  bits 123:120 register address, bits 63:0 data, bits 119:64 ignored
3-15  reserved            accepted and discarded
====  ==================  ======================================================================

A tile is 64 columns by 32 rows, sent as one tile-start beat followed by 1,023 pixel-pair beats in
raster order (row 0 word 0, row 0 word 1, ..., row 31 word 31). Configuration words and reserved
beats may be placed anywhere, also inside a tile, and do not count as pixel pairs.

Framing
~~~~~~~

After a reset, and after each completed tile, pixel-pair beats are accepted and discarded until a
tile start arrives. A tile start that arrives before the current tile is complete drops the
partial tile, and a new tile begins with it. The new tile takes the dropped tile's buffer. A tile is complete when its 1,024th pixel pair is
accepted. So the block finds the next tile boundary after a reset of the block alone in the middle
of a tile, while the source goes on.

Configuration
~~~~~~~~~~~~~

=======  ==========  ===============================================================  ==============
Address  Data bits   Register                                                         Reset value
=======  ==========  ===============================================================  ==============
0-3      8j+7:8j     range table entry T[8a+j] for address a, j = 0..7, unsigned 0.8  T[i] = 255-8i
4        7:0         depth threshold ratio R, unsigned 0.8                            26
4        11:8        color distance shift                                             2
4        63:12       none, ignored                                                    -
5-15     -           none, the word is accepted and ignored                           -
=======  ==========  ===============================================================  ==============

A configuration word is written into the staged set when it is accepted. Each tile is computed
with a copy of the staged set taken when its tile-start beat is accepted. So a word takes effect
for the first tile whose start beat follows it on the stream, and a word inside a tile takes
effect for the next one. The order of beats on the stream alone decides, and the block's
internal state has no influence. A word that arrives before a tile start and a word that arrives
right after it therefore land in different tiles, even back to back.

Output beats
------------

=======  ============================================
Bits     Field
=======  ============================================
19:0     depth of the pixel of column 2k
31:20    confidence of the pixel of column 2k
51:32    depth of the pixel of column 2k+1
63:52    confidence of the pixel of column 2k+1
=======  ============================================

The halo is four pixels on each side, so a tile leaves as its 56 by 24 interior: rows 4 to 27,
word columns 2 to 29, 672 beats in raster order. ``out_first`` is high on the first beat of each
tile and ``out_last`` on the last. Tiles leave in the order in which they were completed on the
input. A receiver that sees ``out_first`` abandons any unfinished tile and restarts its count,
since a reset of the block cuts a tile without ``out_last``.

Throughput
----------

The block holds two tiles. One is computed (four passes, 4,096 cycles plus a pipeline drain of 19)
while the other is unloaded (672 beats) and then loaded again (1,024 beats). Computation sets the
rate: with both neighbors always ready, a tile leaves every 4,200 cycles or fewer, so ``in_ready``
is high for about 1,024 and ``out_valid`` for 672 of those cycles. A tile start waits, with
``in_ready`` low, until a buffer is free. Configuration words, reserved beats and discarded pixel
pairs are accepted while the input skid buffer has room, even when no buffer is free, unless a
waiting tile start holds the stream. Backpressure on the output delays the unloading, which
delays the next load. Nothing stalls a tile once its computation has started.

With ``LANES = 1`` a tile takes about 8,210 cycles.

On an idle block the first beat of a tile leaves at most 4,200 cycles (8,400 with ``LANES = 1``)
after its last pixel pair is accepted.

Reset
-----

``rst_n`` may fall and rise at any time. It is sampled by two flip-flops in series, and the output
of the second is spread through two levels of registered copies, so that no register drives more
than 24 loads. These copies are the only reset inside the block, so the block enters and leaves
reset on clock edges, three edges after the one at which ``rst_n`` is sampled. Number the rising edges of ``clk`` by
when ``rst_n`` is sampled.

* Assertion. If ``rst_n`` is first sampled low at edge k, ``in_ready`` and ``out_valid`` are low
  after edge k+3. No beat transfers at edge k+4 or any later edge while ``rst_n`` stays low. A
  beat that transfers at edge k+3 or earlier is a normal transfer and was taken by the block
  before it entered reset.
* Release. If ``rst_n`` is sampled high at edges 1 to 5 after being low, ``in_ready`` is low until
  edge 5 and high after it, and a beat offered with ``in_valid`` high is accepted at edge 6.
  ``out_valid`` stays low until a tile has been computed. A pulse shorter than three edges
  follows both rules: beats may transfer up to edge k+3, and none transfers from edge k+4 through
  edge 5 of the release.
* Effect. A reset drops every tile in the block (loading, waiting, computing or unloading), ends
  a tile that is leaving without ``out_last``, returns the staged configuration to the reset
  values, and restarts framing, so the next tile start goes to the first buffer and is computed
  with the reset values unless configuration words precede it.

Even after power-up with unknown register contents, ``in_ready`` and ``out_valid`` are defined
(0 or 1, no X) after edge k+3, and ``out_first``, ``out_last`` and ``scan_out`` after edge k+4, as
long as the clock runs. ``out_data`` is undefined, and ``out_first`` and ``out_last`` have no
meaning, while ``out_valid`` is low.

Where requests meet
-------------------

================================================  ===========================================================
Case                                              Outcome
================================================  ===========================================================
configuration word and tile start                 stream order decides (see Configuration)
tile start while a tile is incomplete             the partial tile is dropped, the new one starts
tile start while no buffer is free                ``in_ready`` falls, the beat waits
loading, computing and unloading of one buffer    never at once: a buffer is in one state at a time
read and write-back of one word                   the read comes first, the write-back 19 cycles later
two lanes and the row above                       every pass sees only values from before the pass
``rst_n`` falls with a beat pending               no transfer from edge k+4 on (see Reset)
``out_ready`` low on the last beat                ``out_last`` holds until taken, the next tile waits
================================================  ===========================================================
