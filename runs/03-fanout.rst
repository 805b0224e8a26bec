Register fanout
===============

The requirements limit every register to 24 sinks after placement. The project counts the sinks of
a register as the input pins that its output reaches through buffers and inverters alone
(``scripts/check_fanout.tcl``), since a buffer tree spreads the load but leaves the register far
from most of it.

The first trial netlist had 181 registers over the limit. The worst were the lanes' table load
(1,093 sinks), the window gather's step flags (877) and even select (625), the sequencer's active
buffer (540), the load selects of the tile buffers (267 each), the loader's skid read pointer (256)
and the reset synchronizer (138). The fix put registered copies into the RTL, one or two cycles
ahead where timing needed it, and a two-level tree of reset copies after the synchronizer, which
moved the reset edges at the ports by two cycles (the interface specification was changed with
it). That cleared the trial netlist, but the flow's placed design still had 84 registers at 25 to
33 sinks, because the flow's synthesis optimizes across module borders. Most were multiplier
operands, whose every bit feeds one partial product per bit of the other operand, and the signed
difference's sign bit. The operands are now split into pieces of 5 to 7 bits, each with its
own copy.

=========  ======================  =========  ===========  ==========
Commit     Design                  Worst      Over 24      Registers
=========  ======================  =========  ===========  ==========
078094a    trial netlist           1,093      181          11,966
23a4dd9    placed (flow)           33         84           14,038
8265d60    placed (flow)           20         0            14,753
=========  ======================  =========  ===========  ==========

The copies cost about 2,800 registers and 5,700 cells over the first synthesis. The count is made
on the placed DEF before the clock tree, so buffers that timing repair adds later are seen through
but gate cloning would be counted.
