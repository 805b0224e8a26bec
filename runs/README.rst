Runs
====

Each run that decided something has a record beside this table. Slack is setup at SS and hold at
FF, in ps, from the flow's own timing unless the stage says sign-off. Placement figures use ideal
clocks and placement wires. Overflow counts gcell edges over the real track capacity after global
routing, DRC the router's markers after detailed routing. From timing-12 on, slack is at 909 ps, and
the grade trials ran on working trees over the commit given, whose flow the commit
named for grade-5 and grade-7 then took in. The power trials from gate-8 on ran the same way, with
the sign-off's timing and power checks on the routed layout; their stage column gives the logic's
share of the power at 909 ps, and commit afe99d9 took in the settings of price-2. So does the stage
column of trial-1 to trial-3, the layouts of the RTL with load enables; trial-1 had the power of
trial-2, since the ECO of trial-2 only swapped one input buffer's threshold voltage. The area trials
of release 1.5 ran in copies of the working tree over the commit given, area-2 to area-4 and area-8
with placement code that was not kept, and area-6 without commit 7999969, as did the trials of
release 1.6: hand-2 without the lane units' move of 05704ed, and hand-3 with that move for the
packer alone. Record-10 passed sign-off, but an own report stopped on cells that drove nothing,
which commit 24ea7ff removes. Rebuild-5 is release 1.6 built again through the final stage on a new machine, and util-1 is the
first layout of the restored outline, on the flow of the commit given, with the sign-off's timing,
clock and electrical checks. In the area and hand trials and in these two, WNS "met" means that
the flow's own timing found no setup miss at 909 ps, and overflow counts the gcell edges that the
flow's global route left over their adjusted capacity (its congestion report), not over the real
track capacity as in the other rows. Area is the standard-cell area without
macros, fill or taps, in um2. Runs route-1 and signoff-1 were made on commit 75cd4f9 with the two
floorplan changes that commit b7b3256 then took in (macros on the M4 track grid and one site
between back-to-back macros), because without them detailed routing could not reach the SRAM pins.

==============  =======  ======================  ========  ======  ========  ========  =====  ======  =================================
Run             Commit   Stage reached           WNS       TNS     Hold FF   Overflow  DRC    Area    Record
==============  =======  ======================  ========  ======  ========  ========  =====  ======  =================================
synth-lane      bcb0dfc  synthesis, one lane     +135      0       -         -         -      1,953   Trial synthesis
synth-1         078094a  synthesis               -148      -       -         -         -      6,146   Trial synthesis
place-1         624218a  placement               -123      -864    -         -         -      -       First placement
place-2         042e54d  placement, repair       +27       0       -         -         -      8,505   First placement
place-3         23a4dd9  placement, repair       +26       0       -         -         -      9,057   Register fanout
place-4         8265d60  placement, repair       +58       0       -         -         -      9,380   Register fanout
route-1         75cd4f9  routed, extracted       +34       0       +2.9      0         0      -       Clock tree and routing
signoff-1       75cd4f9  whole sign-off          +33       0       +4.9      0         0      -       First sign-off runs
route-2         b7b3256  routed, extracted       -         0       -5.0      0         0      -       Clock tree and routing
route-3         b7b3256  routed, extracted       +29       0       +2.6      0         0      9,874   Clock tree and routing
signoff-2       6018599  whole sign-off          +38.7     0       -0.9      0         0      9,874   First sign-off runs
eco-1           1bdeaa6  ECO, routed             +29       0       +8.4      0         0      9,874   Hold ECO on the routed database
release-1       1bdeaa6  sign-off, PASS          +38.7     0       +4.9      0         0      9,874   Sign-off from a clean checkout
outline-1       ec74c1f  placement               +33       0       -         -         -      -       Fixed outline
eco-2           c9db4df  ECO, routed             +28.8     0       +14.4     0         0      9,880   Scan enable, hold margin and the
                                                                                                      final proof
draws-1         4da7f5c  DRC and mutants         -         -       -         -         0      -       DRC and mutant draws
record-2        e8af462  sign-off, PASS          +36.9     0       +11.6     0         0      9,880   Release 1.0
release-2       5be70d9  release, PASS           +36.9     0       +11.6     0         0      9,880   Release 1.0
census-1        5be70d9  census of release-2     -         -       -         -         -      9,880   Hold cells and area
route-4         cd1bcf8  ECO, routed             +28.7     0       +13.2     0         0      9,585   Hold cells and area
timing-11       cd1bcf8  sign-off timing         +38.5     0       +15.4     -         -      -       Hold cells and area
record-3        d7d0b92  sign-off, PASS          +38.5     0       +15.4     0         0      9,585   Release 1.1
release-3       73290a8  release, PASS           +38.5     0       +15.4     0         0      9,585   Release 1.1
draws-2         73290a8  DRC draws               -         -       -         -         0      -       Release 1.1
timing-12       73290a8  setup budget, 909       -62.3     -7,554  -         -         -      9,585   Speed grade 1.1 GHz
grade-1         1991e32  ECO, routed, 909        +9.8      0       +13.3     0         0      9,757   Speed grade 1.1 GHz
grade-2         1991e32  ECO, routed, 909        +12.9     0       +13.4     0         0      9,624   Speed grade 1.1 GHz
grade-3         1991e32  ECO, routed, 909        +14.1     0       +13.1     0         0      9,615   Speed grade 1.1 GHz
grade-4         1991e32  ECO, routed, 909        +4.4      0       +13.2     0         0      9,473   Speed grade 1.1 GHz
grade-5         c8a7b14  sign-off, 909           +9.1      0       +12.0     0         0      9,475   Speed grade 1.1 GHz
grade-6         1991e32  ECO, routed, 909        +14.7     0       +13.4     0         0      9,637   Speed grade 1.1 GHz
grade-7         7d0bddb  sign-off timing, 909    +12.0     0       +13.9     0         0      9,500   Speed grade 1.1 GHz
record-4        2350efb  sign-off, PASS; own     +12.0     0       +13.9     0         0      9,500   Speed grade 1.1 GHz
                         clock report failed
grade-8         67516d5  sign-off timing, 909    +28.8     0       +13.4     0         0      9,508   Speed grade 1.1 GHz
record-5        67516d5  sign-off, PASS          +28.8     0       +13.4     0         0      9,508   Release 1.2
release-4       0c1fc50  release, PASS           +28.8     0       +13.4     0         0      9,508   Release 1.2
draws-3         67516d5  DRC draws               -         -       -         -         0      -       Release 1.2
power-1         0c1fc50  power, 38.07 mW         +28.8     0       +13.4     0         0      9,508   Power recovery at 1.1 GHz
gate-8          ba54c3e  sign-off, 36.78 mW      +25.3     0       +11.5     0         0      -       Power recovery at 1.1 GHz
gate-4          ba54c3e  sign-off, 35.60 mW      +27.7     0       +14.2     0         0      -       Power recovery at 1.1 GHz
price-1         73c45ef  sign-off, 36.05 mW      +24.4     0       +12.7     0         0      -       Power recovery at 1.1 GHz
price-2         73c45ef  sign-off, 35.39 mW      +25.6     0       +13.9     0         0      9,359   Power recovery at 1.1 GHz
price-3         73c45ef  sign-off, 35.58 mW      +25.2     0       +10.7     0         0      -       Power recovery at 1.1 GHz
price-4         afe99d9  sign-off, 35.60 mW      +8.1      0       +14.3     0         0      -       Power recovery at 1.1 GHz
tree-1          73c45ef  sign-off, 35.37 mW      +17.5     0       +14.1     0         0      -       Power recovery at 1.1 GHz
size-1          73c45ef  sign-off, 35.36 mW      +7.8      0       +13.8     0         0      -       Power recovery at 1.1 GHz
record-6        c612af7  sign-off, PASS          +25.6     0       +13.9     0         0      9,359   Release 1.3
release-5       d22e57b  release, PASS           +25.6     0       +13.9     0         0      9,359   Release 1.3
draws-4         c612af7  DRC draws               -         -       -         -         0      -       Release 1.3
rebuild-1       73290a8  release 1.1, PASS       +38.5     0       +15.4     0         0      9,585   Release 1.3
rebuild-2       0c1fc50  release 1.2, PASS       +28.8     0       +13.4     0         0      9,508   Release 1.3
trial-1         bb3156c  sign-off, 32.63 mW      -11.5     -106    +15.0     0         0      -       RTL load enables at 1.1 GHz
trial-2         4add08f  sign-off, 32.63 mW      +7.7      0       +15.0     0         0      -       RTL load enables at 1.1 GHz
trial-3         e56dc12  sign-off, 33.22 mW      +30.5     0       +14.3     0         0      -       RTL load enables at 1.1 GHz
record-7        e56dc12  sign-off, PASS; own     +30.5     0       +14.3     0         0      9,622   RTL load enables at 1.1 GHz
                         fanout check failed
record-8        d8658bd  sign-off, PASS          +16.6     0       +14.1     0         0      9,574   RTL load enables at 1.1 GHz
release-6       7b2494c  release, PASS           +16.6     0       +14.1     0         0      9,574   RTL load enables at 1.1 GHz
draws-5         d8658bd  DRC draws               -         -       -         -         0      -       RTL load enables at 1.1 GHz
rebuild-3       7b2494c  release 1.4, PASS       +16.6     0       +14.1     0         0      9,574   Area recovery at 1.1 GHz
area-1          6ed2ef7  ECO, routed, 909        met       0       +14.4     634       0      -       Area recovery at 1.1 GHz
area-2          6ed2ef7  ECO, routed, 909        met       0       +14.1     1,967     0      -       Area recovery at 1.1 GHz
area-3          6ed2ef7  ECO, routed, 909        met       0       +14.1     2,529     0      -       Area recovery at 1.1 GHz
area-4          6ed2ef7  ECO, routed, 909        met       0       +14.9     5,799     0      -       Area recovery at 1.1 GHz
area-5          7999969  ECO, routed, 909        met       0       +14.3     244       0      -       Area recovery at 1.1 GHz
area-6          3329ed3  sign-off timing, 909    +23.5     0       +14.1     498       0      -       Area recovery at 1.1 GHz
area-7          3329ed3  ECO, routed, 909        met       0       +14.3     278       0      -       Area recovery at 1.1 GHz
area-8          7999969  ECO, routed, 909        met       0       +14.4     1,740     0      -       Area recovery at 1.1 GHz
record-9        a8bcfc8  sign-off, PASS          +23.5     0       +14.1     0         0      9,551   Area recovery at 1.1 GHz
release-7       2ace097  release, PASS           +23.5     0       +14.1     0         0      9,551   Area recovery at 1.1 GHz
draws-6         a8bcfc8  DRC draws               -         -       -         -         0      -       Area recovery at 1.1 GHz
rebuild-4       2ace097  release 1.5, PASS       +23.5     0       +14.1     0         0      9,551   Hand-off corrections
hand-1          aa4e4a8  ECO, routed, 909        met       0       +14.2     867       0      -       Hand-off corrections
hand-2          05704ed  ECO, routed, 909        met       0       +14.2     145       0      -       Hand-off corrections
hand-3          05704ed  ECO, routed, 909        met       0       +15.3     235       0      -       Hand-off corrections
hand-4          05704ed  sign-off timing, 909    +23.0     0       +13.5     70        0      -       Hand-off corrections
record-10       78a4cc2  sign-off, PASS          +23.0     0       +13.5     0         0      9,537   Hand-off corrections
hand-5          24ea7ff  ECO, routed, 909        met       0       +14.2     66        0      -       Hand-off corrections
record-11       24ea7ff  sign-off, PASS          +18.2     0       +13.3     0         0      9,536   Hand-off corrections
release-8       837c901  release, PASS           +18.2     0       +13.3     0         0      9,536   Hand-off corrections
draws-7         24ea7ff  DRC draws               -         -       -         -         0      -       Hand-off corrections
rebuild-5       cfa4ef2  ECO, routed, 909        met       0       +14.2     66        0      9,536   Starting utilization and short resets
util-1          2c819f0  sign-off timing, 909    +29.2     0       +6.7      36        0      9,632   Starting utilization and short resets
record-12       259d43b  sign-off, PASS          +29.2     0       +6.7      0         0      9,632   Starting utilization and short resets
release-9       0de3ddd  release, PASS           +29.2     0       +6.7      0         0      9,632   Starting utilization and short resets
draws-8         259d43b  DRC draws               -         -       -         -         0      -       Starting utilization and short resets
==============  =======  ======================  ========  ======  ========  ========  =====  ======  =================================

The pictures in ``images/`` are written by ``make final`` and ``make route`` (``flow/unit_image.tcl``,
``flow/layout_image.tcl`` and ``flow/congestion_image.tcl``) and were copied here from the build of
the run that the README names. The unit picture, the routed layout and the M6 congestion maps come
from record-12; the congestion maps are the estimate of a route that stops after five rounds.
