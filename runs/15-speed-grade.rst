Speed grade 1.1 GHz
===================

Release 1.2 is a faster bin of the same block: 1.1 GHz at SS (909 ps) in the ``func`` mode, on the
frozen RTL, the locked testbench and the fixed outline, with every other limit unchanged. A layout
that meets 909 ps also meets 1.0 GHz, since setup only gains and hold does not depend on the period.

Where the time goes (timing-12)
-------------------------------

We first timed the routed database of release-3 (commit 73290a8) with the constraints at 909 ps,
using ``flow/setup_budget.tcl`` (``make setup-budget``), which reads the final database and its
extraction at SS. It misses by 62.3 ps on 378 ends, TNS -7,554 ps, every one of them in the lanes
but three output ports::

    unit                         register                 ends     tns_ps worst_ps
    lane1.normalizer             reciprocal_3               72    -1972.6    -47.9
    lane0.normalizer             reciprocal_3               56    -1213.0    -39.5
    lane0.normalizer             error_2                    19     -613.4    -62.3
    lane0                        distance_2                 16     -455.2    -56.8
    lane1                        distance_2                 14     -450.9    -51.9
    lane1                        range_3                    28     -339.6    -32.2
    lane0.normalizer             partial_low_4              10     -300.6    -49.4
    ...                          (21 more rows, each under -230 ps of TNS)
    top                          out_data                    2      -18.3    -12.7

The normalizer's reciprocal table lookup (stage 3) and Newton error term (stage 2) and the lane's
squared colour distance (stage 2) lead. The worst paths take apart as follows (ps; the clock cost is
the launch arrival less the capture arrival and the reconvergence credit)::

    end                                          slack launch clk_q  cells  wires capture   crpr  clock  setup cells vt_l/r/sl
    g_lane[0].lane.normalizer.error_2[11]/D      -62.3  286.4  91.5  809.6    3.7   239.6   34.4   12.4   24.1    20 19/1/0
    g_lane[0].lane.distance_2[0][10]/D           -56.8  284.4  79.7  815.0    2.4   235.9   26.2   22.3   16.4    24 24/0/0
    g_lane[0].lane.normalizer.partial_high_4[29] -53.8  284.8  98.9  780.3    3.5   238.6   26.2   19.9   30.1    20 17/3/0
    g_lane[1].lane.distance_2[0][11]/D           -51.9  275.6  68.5  815.0    2.2   229.7   33.0   12.9   32.3    23 23/0/0

The data path is 780 to 830 ps of cells and under 8 ps of wire, in 18 to 24 cells that are nearly
all LVT, and the launching flop adds 68 to 103 ps. Setup time is 16 to 35 ps. After the
reconvergence credit (26 to 34 ps) the clock costs only 8.7 to 22.3 ps on the 20 worst paths. Inside
each lane's gated branch the registers' arrivals at SS spread over 10.6 ps (lane 0) and 12.8 ps
(lane 1), at a mean insertion of 282.7 and 273.7 ps against 287 to 303 ps in the other units.

So the clock was not worth a new tree. At most a third of the 62 ps could come from it, and a tree
change moves the mean arrival that the port budgets and the input hold count from, and the SRAM
branches' derived figures with it. The cells were where the time was.

Trials
------

Each trial ran the whole flow to the routed, extracted database from a copy of the working tree
on top of commit 1991e32. The flow's settings of grade-5 are those of commit c8a7b14.

grade-1: SLVT swaps at placement and behind the tree, freed for the ends under 25 and 10 ps, then
the old threshold voltage given back to each SLVT cell whose paths keep that slack
(``flow/vt_swap.tcl``). It met 909 ps in the flow (+9.8 ps), but with 57,877 placed cells, and only
24 cells stayed SLVT. The repairs did most of the work by resizing and by swapping RVT cells to
LVT; release 1.1's repair had stopped at zero slack at 1.0 GHz and had never been asked for more.
The cell count came from three places: the setup repairs pad hold as they go (280 cells at
placement on ideal clocks, 164 behind the tree while cells were still SLVT), and the setup repair on
global routes resized every cell, rebuilt 840 cones of logic and padded 139 more hold cells on the
global routes' figures.

grade-2 and grade-3: the hold cells that setup repair leaves are taken out before the hold repair
behind the tree and after the setup repair on global routes, which now changes the cells of failing
paths alone and keeps the logic. 56,727 and then 56,611 cells, +12.9 and +14.1 ps.

grade-4: the timing-driven placer keeps none of its own buffers
(``-keep_resize_below_overflow 0``). It had kept 3,415, and the repairs then reached the same slack
with 1,966 fewer cells in all: 54,645 cells. The flow read +4.4 ps, and sign-off (``--only slack``)
missed by 0.8 ps on ``out_ready`` to ``packer.queue_count[3]``, an input path whose 400 ps budget
now leaves 91 ps less, already through five SLVT cells.

grade-5: SLVT behind the tree for the ends under 20 ps, and setup repair aiming there too. The flow
read +13.75 ps, and a whole sign-off run of this build passed every check but the figures' record,
which still held release 1.1's: setup +9.1 ps, hold +12.0 ps, power 87.2 mW.

grade-6: both thresholds at 30 ps. Setup repair behind the tree then added 1,396 buffers and the
hold repair 1,552 cells: 56,794 cells for +14.7 ps in the flow. It was dropped.

grade-7: the ECO's hold margin set from grade-5's hold-shift report (below), 14 ps in place of 13.
Since the margin behind the tree and the SRAMs' hold target count from it, the tree stage changed
too: 55,030 cells, 1,280 of them hold cells, +12.9 ps in the flow, and +12.0 ps setup and +13.9 ps
hold at sign-off (``--only slack``).

record-4: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2350efb, which holds
grade-7's flow, ended in SIGNOFF PASS (28 checks) with the same figures, but the clock report, one of
the project's own checks, failed::

    buffers.a2.macro           134         172.9           183.7            32.4           10.8
    buffers.a3.macro           134         176.5           183.5            27.9            6.9
    buffers.b3.macro           134         176.6           183.5            28.5            6.9
    FAIL: buffers.a2.macro: clocked 10.8 ps ahead of its earliest register at FF, under 20 ps

Since release 1.1 the clock script chose each SRAM's branch by the SRAM's input hold alone, and in
this tree the registers that drive ``a2``, ``a3`` and ``b3`` sit up to 160 um away, so their wires
cover the SRAMs' hold (35 to 37 ps on placement wires) with little lead. The clock report still asks
20 ps of lead, because the hold figure rests on the typical-only SRAM view. The check stays as it
is, and the flow now meets it (grade-8).

grade-8: the clock script also asks each SRAM to lead the earliest register that drives it by 26 ps
on placement wires (20 ps for the check and 6 ps for routing), and scores each tree net by the
smaller margin of hold and lead. No net gave ``a3`` more than 16.4 ps, because a branch from an
earlier net runs 150 to 200 um and its wire costs more than the net gains, and a larger branch
buffer did not help (14.9 ps with BUFx16f). So the 16 registers that drive ``a3`` within 26 ps of
its clock got a buffer of their own on their two leaves, which raised the lead to 42.3 ps. The
clock report then passed, with a2 the closest at 21.7 ps routed: 55,110 cells, 1,364 hold cells,
+16.8 ps and +14.2 ps in the flow. This is the flow of release 1.2.

==========  ==================  =======  =======  ========  =======  =====  =========
Run         Change              Cells    Area     Setup     Hold FF  SLVT   Hold cells
==========  ==================  =======  =======  ========  =======  =====  =========
grade-1     SLVT swap, restore  57,877   9,757.1  +9.8      +13.3    24     1,402
grade-2     hold padding out    56,727   9,623.7  +12.9     +13.4    69     1,026
grade-3     and on global route 56,611   9,614.7  +14.1     +13.1    69     910
grade-4     placer buffers off  54,645   9,473.3  +4.4      +13.2    299    917
grade-5     SLVT under 20 ps    54,654   9,474.7  +13.75    +13.4    463    912
grade-6     both at 30 ps       56,794   9,637.2  +14.7     +13.4    504    1,648
grade-7     ECO hold margin 14  55,030   9,500.3  +12.9     +14.2    551    1,280
grade-8     SRAM lead 26 ps     55,110   9,508.3  +16.8     +14.2    504    1,364
==========  ==================  =======  =======  ========  =======  =====  =========

Setup and hold are the flow's, at 909 ps. Sign-off read grade-4 at -0.8 ps, grade-5 at +9.1 ps
setup and +12.0 ps hold, and grade-7 at +12.0 ps and +13.9 ps.

Thresholds and hold margin
--------------------------

The SLVT thresholds are derived in the settings. At placement the clocks are ideal, and on the
release 1.1 layout the tree cost the worst paths up to 22.3 ps after the reconvergence credit, so
the ends under 25 ps get SLVT there. Behind the tree the worst ends lost up to 9.6 ps from the tree
stage to sign-off in the trials (grade-5: +18.7 to +9.1), so 20 ps keeps about 10 ps beyond that.

``make hold-shift`` on grade-5, read against its own sign-off tables, gave::

    ends          count    p0.1      p1      p5     p50   routed minus placed, ps, placed under 30
    register_d     2894   -12.2    -8.7    -2.7     0.2
    scan_si       10480    -4.2    -2.3    -1.2     0.0
    flow minus sign-off on 21368 register ends under 40 ps: median 0.7, p99 2.1, p99.9 3.7, worst 7.7

The flow-to-sign-off difference grew from 6.7 to 7.7 ps, so the ECO's margin went from 13 to
6 + 7.7 rounded up, 14 ps (grade-7). Routing took more from register inputs too (8.7 ps at the
99th percentile against 5.8), but the repair behind the tree still aims 6 ps beyond the ECO's margin,
at 20 ps, since the ECO pads the few ends that this leaves.

SLVT cells and hold
-------------------

``make vt-report`` on grade-5, with release-3's hold ends as the layout before::

    vt         cells   share  leakage_TT_nW
    SLVT         463   0.85%         4072.5
    LVT        16738  30.63%        14957.9
    RVT        37453  68.53%         3087.2
    total      54654                22117.6

    unit                           slvt
    lane0                           137
    lane1                           126
    lane0.normalizer                108
    lane1.normalizer                 78
    packer                            9
    top                               5

    ends                          count    worst       p1   median
    register_d before              1466     20.6     29.1     91.4
    register_d after               1466     19.6     30.4     89.3
    scan_si before                  107     18.0     19.1     27.8
    scan_si after                   107     18.9     19.0     22.9

Release 1.1 had 13,889 LVT and 42,228 RVT cells and 15.9 uW of leakage at TT. The 463 SLVT cells
add 4.1 uW, and the extra LVT cells 2.6 uW. Hold at FF on the ends that the SLVT cells feed, and on
the scan links out of the SLVT flops, stayed within about a picosecond of release 1.1 at the worst
end, because the hold repair behind the tree runs after the swaps and sees them.

Not run here: flat timing at a top, and DRC on the windows that the sign-off's draws did not reach.
