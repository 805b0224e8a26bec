Power recovery at 1.1 GHz
=========================

Release 1.3 lowers the block's power at the 1.1 GHz grade on the frozen RTL, the locked testbench
and the fixed outline. The target is the logic's share of the sign-off's power figure, that is
``power_mw`` less ``macro_power_mw``: at most 34.5 mW at 909 ps on the same workload, from 38.07 mW
in release 1.2.

Where the power goes (power-1)
------------------------------

We took the sign-off's power check of release-4 (commit 0c1fc50, the release 1.2 layout) apart with
``scripts/power_report.py`` (``make power-report``), and ran the power check once more over the
steady tiles alone (``signoff/softshell_dce_steady.toml``, from the first output beat of the third
tile to that of the eighth). A flop's clock-pin part is fitted per flop master from its internal
power against its clock edges and output changes: 0.58 fJ an edge for ``SDFHx1_ASAP7_75t_R``, 0.60
for LVT, 0.88 for ``SDFHx4``. The kinds add up to the sign-off's own figures (sequential 21.72 mW is
flop clock pins and flop data, clock 6.97 mW is tree and gates, combinational 9.38 mW is the rest).

==================  =======  ================  ================
Kind (mW)           Cells    Whole workload    Steady tiles
==================  =======  ================  ================
SRAMs (6.16 each)   8        49.24             49.37
flop clock pins     14,753   15.34             17.21
flop data           14,753   6.38              8.05
clock tree          394      6.96              7.73
clock gates (RTL)   3        0.01              0.01
hold cells          1,364    0.18              0.22
combinational       38,596   9.20              11.46
total               -        87.31             94.05
logic's share       -        38.07             44.68
==================  =======  ================  ================

The clock alone (flop clock pins and tree) is 22.3 mW of the 38.07. Behind the three gates of the
RTL the lanes' flops are clocked in 81% of cycles and the gather's stepped registers in 40%, and the
other 5,943 flops in every cycle (7.54 mW of clock pins and 3.70 mW of tree). By the share of cycles
in which a flop's output changes, 2,867 flops change in under 2% and draw 3.47 mW at their clock
pins. Synthesis had made 2,367 flops enable flops with a hold multiplexer. The largest groups whose
clock edges change nothing::

    group                           bits enable  clocked change max    mean  clock mW  idle mW
    buffers.sram_data                992     no   100.0%     42.11%  20.66%     1.256    0.997
    gather.row_copy                 2048     no    40.3%     20.71%  12.56%     1.045    0.719
    sequencer.snapshot               536    yes   100.0%      0.00%   0.00%     0.678    0.678
    packer.queue                     528    yes   100.0%      0.93%   0.45%     0.668    0.665
    buffers.compute_data             496     no   100.0%     60.49%  39.45%     0.629    0.381
    sequencer.staged                 268    yes   100.0%      0.00%   0.00%     0.339    0.339
    g_lane[1].lane.config_q          316    yes    81.0%      0.00%   0.00%     0.328    0.328
    g_lane[0].lane.config_q          316    yes    81.0%      0.00%   0.00%     0.328    0.328
    buffers.pack_data                256     no   100.0%      9.95%   6.02%     0.324    0.304
    buffers.load_select              168     no   100.0%      0.16%   0.16%     0.213    0.213

What each fix can gain at most, on the whole workload:

- Gating the enable flops by synthesis: their clock edges without a change cost 2.82 mW, of which
  0.39 mW fall on the port registers that stay ungated (``loader.head``, ``loader.spare``,
  ``packer.out_data`` and the handshake flags), so 2.43 mW, plus their share of the leaf nets (about
  0.28 uW a flop, 0.6 mW), less the gates' own power.
- Flops that change rarely but have no enable in the RTL (``buffers.load_select``,
  ``sequencer.table_load``, ``buffers.compute_select`` and others, about 1.0 mW of idle clock edges)
  need RTL enables, which the frozen RTL rules out.
- The tree's own cells: 2.1 mW of internal power in its buffers. Its other 4.9 mW is the switching
  of the clock nets, mostly the flops' clock pins (0.48 fF each), which only gating removes.
- Combinational power, 9.2 mW, is mostly switching of data nets. Downsizing can only take part of
  the cells' own internal power and input capacitance: the 8,471 logic cells of size x2 draw 1.1 mW
  of internal power (on price-2's layout), and many have no smaller usable size.

The power is higher over the steady tiles (44.68 mW of logic) than over the whole workload because
the last 6,000 cycles, the bench's wait after the last tile, clock the free tree with little data.

Two statements of release 1.2 were checked on the way. The README and the integration notes said
that the block's power counts 3 mW per SRAM. The sign-off's figure counts each SRAM with its view's
power at the workload (about 3.16 mW) plus the 3 mW assumed, 6.16 mW each and 49.24 mW in all, and
the IR drop is computed at that total. The documents now say so.

The project's setup budget read +16.8 ps on release 1.2's final database (lane 0's normalizer,
``error_2[29]``) where the sign-off read +28.8 ps (``partial_high_4[30]``), and the same end reads
+29.0 ps in the sign-off's own report. Timed once more by ``flow/setup_budget.tcl`` with the
sign-off's SS extraction in place of the flow's, the flow's timer reads +28.8 ps on
``partial_high_4[30]``, +27.7 ps on ``error_2[29]`` and +25.8 ps on ``distance_2[0][10]``. So the
difference is the extraction: the router's extraction of the final database prices these paths
about 11 ps slower than the sign-off's, while the timers agree within 3 ps. In the grade-5 trial the
order was the other way round (+13.75 ps in the flow, +9.1 ps at sign-off), on other ends. The SLVT
thresholds were derived from the loss between the tree's stage and sign-off, not from the final
extraction, so they stand; the release 1.3 record measures that loss again.

Gating by synthesis (gate-8, gate-4, gate-2)
--------------------------------------------

Synthesis now turns enables shared by at least ``SYNTH_GATE_MIN_BITS`` bits into library clock
gates, keeps the port registers out, and writes its stages and gating hints beside the netlist. A
gate draws up to about 2.8 uW while it passes the clock against 1.27 uW for a flop's clock pin, so
four flops pay for a gate once their enable is off in more than 55% of cycles, and the gated groups
are off far longer. The trials, each to a routed layout and the sign-off's timing and power:

==========  ===========  =================  =========  =========  ==========  =======
Trial       Least group  Gates, bits        Logic mW   Setup SS   Hold FF     Hold
                                                                              cells
==========  ===========  =================  =========  =========  ==========  =======
release-4   -            3 (RTL)            38.07      +28.8      +13.4       1,364
gate-8      8            176, 1,343         36.78      +25.3      +11.5       1,594
gate-4      4            346, 2,026         35.60      +27.7      +14.2       1,244
gate-2      2            353, 2,045         -          -          -           -
==========  ===========  =================  =========  =========  ==========  =======

Gate-2 was stopped after synthesis, since it gated only 19 bits more. Gate-4 took 2.47 mW off the
logic's share: the flop clock pins fell from 15.34 to 12.76 mW and the 2,019 flops behind the new
gates now draw 0.02 mW at their clock pins, while the gates draw 0.18 mW in all. The tree grew from
394 to 579 cells, most of them behind the new gates, where they rarely toggle, and its power fell
from 6.96 to 6.72 mW. The mean insertion at SS fell from 306.8 to 290.2 ps (the sign-off's figure) and the port registers
stayed within 30.4 ps of the mean clock. The placed netlist of gate-4 proved EQUIVALENT to the RTL
in 15.5 s with the hints (``clock_gates: as_enables``). No chain started behind a gate in gate-4;
the flow now makes sure of it, and the floorplan check fails a chain that does (seen failing on
gate-4's DEF with chain 0's first flop moved onto a gated net).

Power in placement and repair (price-1 to price-4)
--------------------------------------------------

With gating at four bits, the remaining clock power sits on flops without an enable in the RTL. The
router's optimizer can price power: ``set_opt_config -area_per_power`` has a register's clock pin
priced by its clock and, from 1 on, placement lines registers up for their clock, and
``-spend_slack 1`` has setup repair give slack beyond its target back for power and area.

==========  ===============================================  =========  =========  =========  =======
Trial       Change over gate-4                               Logic mW   Setup SS   Hold FF    Hold
                                                                                              cells
==========  ===============================================  =========  =========  =========  =======
price-1     spend_slack 1                                    36.05      +24.4      +12.7      1,328
price-2     spend_slack 1, area_per_power 1                  35.39      +25.6      +13.9      1,300
price-3     price-2, vectorless power test in placement      35.58      +25.2      +10.7      1,521
price-4     price-2, area_per_power 3, area_per_period 6     35.60      +8.1       +14.3      1,313
==========  ===============================================  =========  =========  =========  =======

Price-2 took 0.21 mW more: the tree from 6.72 to 6.56 mW and the combinational power from 9.21 to
9.09 mW. Spent slack alone made a worse placement for power (tree 7.04 mW), and the vectorless test
priced random activity rather than the workload's and cost 221 more hold cells. A heavier price
(price-4, with the period's price doubled beside it, as the optimizer asks from 2 on) gave a larger
tree (639 cells, 6.81 mW), setup +8.1 ps and no gain. Price-2 repeated at
eight threads gave the same layout and figures. Its settings are in ``flow/settings.tcl``.

Tree and cell sizes (tree-1, size-1)
------------------------------------

Tree-1 let the tree's leaves aim at 50 ps of clock slew at the registers in place of 37.5 ps
(``-load_ratio 0.8``), since a flop's clock-pin energy is flat from 20 to 80 ps of slew: 466 leaf
buffers in place of 500 and 18,244 um of tree wire in place of 18,980, tree power 6.40 mW. The
logic's share was 35.37 mW, but the skew moved hold cells to 1,477, near the cap, and setup to
+17.5 ps. Size-1 gave each logic cell on price-2's tree the smallest size whose paths all kept 40
ps of setup slack behind the tree (1,220 of the 1,301 cells that have a smaller usable size): 35.36
mW, and setup at sign-off fell to +7.8 ps. Neither was kept.

What limits the target
----------------------

The best trial, price-2, reaches 35.39 mW, 2.68 mW under release 1.2 and 0.89 mW above the
target. Gating took nearly all that the enable flops outside the port registers offered. What is
left in the clock is on flops that the frozen RTL gives no enable (``buffers.sram_data`` alone
draws 1.24 mW at its clock pins and changes in about a fifth of its bit-cycles), on the port
registers kept free for their hold and offsets, and on the tree's switching into the flops' clock
pins. The optimizer's power price moved the rest by about 0.2 mW, and smaller trees and cells cost
setup or hold cells for as little. The target stays open with price-2's figure.
