Trial synthesis
===============

The first synthesis of one lane alone and of the whole block, at the slow corner with LVT and RVT
cells and DFFHQx4 barred, before any floorplan.

One lane (lane and normalizer) came to 15,827 cells, 2,514 flops and 1,953 um2. Synthesized with
250 ps of extra uncertainty, because synthesis otherwise trades spare time for area, and then timed
at the real 30 ps, its worst setup slack was +135 ps, on the Newton step's multiply
(``normalizer.seed_2`` to ``normalizer.reciprocal_low_3``).

The whole block at commit ``078094a`` came to 45,621 cells and 11,966 registers (17,382 um2 with
the macros). Its worst slack was -148 ps in the normalizer's quotient, with 469 failing endpoints,
all in the lanes. Three long control paths were fixed in the RTL before the first commit: the
sequencer's counter step (-78 to +33 ps, by registered end-of-column, stripe and pass flags), the
loader's word count (-43 ps, by a registered last-word flag) and the A/B read select, which fanned
out to 125 loads and became six copies per bank.

The count by unit moved as the fanout work added registered copies. The first column is from a
trial script that kept the hierarchy, the other two from the flow's own synthesis script, which
optimizes across module borders.

=====================  =================  =================  =================
Unit                   078094a            23a4dd9            8265d60
=====================  =================  =================  =================
stream loader          1,161              1,280              1,298
stream packer          2,009              2,039              2,055
tile buffers           6,056              4,706              4,793
SRAM wrappers          (in buffers)       135                135
window gather          7,204              7,742              7,836
sequencer              2,328              2,667              2,588
lane 0 / lane 1        9,732 / 9,778      10,147 / 10,205    10,818 / 10,817
normalizer 0 / 1       3,681 / 3,650      4,720 / 4,718      4,648 / 4,626
reset sync and tree    5                  37                 42
top glue               17                 665                746
whole block            45,621             50,012             51,353
registers              11,966             14,038             14,753
=====================  =================  =================  =================

``LANES`` stays at 2. The block then synthesizes to about 51,000 cells, nearest the requirements'
50,000 placed cells, and meets the tile rate. One lane would come to about 33,000 cells and
8,214 cycles a tile, double the 4,200 allowed.
