# Softshell-DCE

Softshell-DCE is the RGB-guided depth completion and upsampling engine of a phone camera's depth
processor. It takes 64 x 32 pixel tiles of a 10-bit YCbCr guide and sparse iToF depth on a 128-bit
stream, runs four passes of confidence-weighted joint bilateral diffusion on each tile in one of
two ping-pong tile buffers, and returns the completed depth and confidence of the 56 x 24 interior
on a 64-bit stream. It is hardened as one flat ASAP7 block, `softshell_dce`, at 1.1 GHz, with eight
256x128 SRAMs in a 4:1 strip, and the same layout serves a 1.0 GHz bin.

![Placement by unit](runs/images/units.png)

The placement of the routed block, 360 x 100 um, north up. The eight SRAMs (olive) stand in two
clusters of two banks, each bank a pair facing across its channel. The channels hold the tile
buffers' logic (yellow) and, in the west cluster, the stream loader (green). Between the clusters
lie the window gather (cyan), the two pixel lanes (red) with their normalizers (dark green), the
sequencer (magenta) and the stream packer (purple). The end regions beyond the clusters are 4 um
wide and hold only the port buffers. The routed layout with its wires is in
[runs/images/layout.png](runs/images/layout.png).

## Targets and results

The block passes sign-off. Release 1.5 recovers area: the end regions, which held little more than
the port buffers, shrink from 24 to 4 um, so the die is 360.18 x 100.44 um (36,176 um2) in place of
400.14 x 100.44 um (40,190 um2), on the RTL frozen at commit `e7bfc65` and the synthesis, testbench,
limits, modes and constraints of release 1.4 (run record *Area recovery at 1.1 GHz*). `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `a8bcfc8` ended in **SIGNOFF PASS** (28 checks
passed, none failed, the goals included), and the project's own checks, the reports, the proof of
the final netlist, the steady-tile power and the sign-off's timing and power of the same layout at
1.0 GHz passed after it (record-9 in [runs/](runs/README.rst)). The release 1.5 column comes from
that run, the release 1.4 column from record-8 (commit `d8658bd`) and the release 1.3 column from
record-6 (commit `c612af7`), unless a row names another; the figures of releases 1.0 to 1.2 are in
their run records. Figures that rest on the SRAM's typical-only timing and power views are
estimates.

| Target | Required | Release 1.3 | Release 1.4 | Release 1.5 | Source |
| --- | --- | --- | --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0; 1.1 GHz from release 1.2 | +25.6 ps at 909 ps, +116.6 ps at 1.0 GHz | +16.6 ps at 909 ps, +107.6 ps at 1.0 GHz | +23.5 ps at 909 ps, +114.6 ps at 1.0 GHz | sign-off, func mode; `make bin-1000` |
| Hold at SS and FF | slack >= 0, and +6 ps at FF kept for the top | +35.0 ps SS, +13.9 ps FF | +37.6 ps SS, +14.1 ps FF | +36.4 ps SS, +14.1 ps FF | sign-off, both modes |
| Input hold at FF, `in_data` and `scan_in` ends | at least the ECO's 14 ps (1.5) | - | 14.3 and 17.0 ps (rebuilt, release 1.5's measure) | 14.2 and 15.1 ps | flow timing on the final SPEF, `make hold-shift` |
| Scan mode, `scan_en` timed | 200 MHz | setup +217.0 ps, hold +13.9 ps; `scan_en` +1,520.7 ps setup, +23.0 ps hold | setup +219.2 ps, hold +14.1 ps; `scan_en` +1,441.5 ps setup, +15.2 ps hold | setup +242.2 ps, hold +14.1 ps; `scan_en` +1,351.6 ps setup, +30.2 ps hold | sign-off, shift mode; path report |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derate | as required | as required | as required | sign-off sdc check |
| Port budgets | input 400 ps, output 450 ps | within 36.7 ps (limit 45 at 909 ps) | within 18.7 ps (limit 45 at 909 ps) | within 28.8 ps (limit 45 at 909 ps) | sign-off |
| Read to write-back latency | at most 20 cycles | 19 cycles | 19 cycles | 19 cycles | own check, latency |
| Register fanout after placement | at most 24 sinks | worst 21 | worst 21 | worst 21 | own check, fanout |
| Final netlist against the RTL | proved | EQUIVALENT with the gating hints, 23.8 s | EQUIVALENT with the gating hints, 23.0 s | EQUIVALENT with the gating hints, 32.2 s | final proof in `make signoff` |
| New RTL against the frozen RTL | tried with a budget (1.4) | - | undecided within 1,800 s and 2,300 s (open) | not run again (the RTL is that of 1.4) | `make seq-equiv` |
| SLVT share | at most 25% of cells | 1.31% (706 cells, 5.9 uW of 24.2 uW cell leakage at TT) | 1.64% (910 cells, 8.3 uW of 27.1 uW cell leakage at TT) | 1.54% (847 cells, 7.4 uW of 25.6 uW cell leakage at TT) | own check, Vt share; `make vt-report` |
| Static IR drop, each SRAM at its view's power plus the 3 mW assumed | at most 3% per rail | 1.16% (8.1 mV), fed at the M9 pins | 1.20% (8.4 mV), fed at the M9 pins | 1.16% (8.1 mV), fed at the M9 pins | sign-off |
| Tile rate | at most 4,200 cycles a tile | 4,118 cycles | 4,118 cycles | 4,118 cycles | bench workload run |
| RTL against the model | bit for bit | the same, gated netlists included | the same, with the assertions on the held registers | the same | sign-off bench, gatesim |
| Coverage, mutants | 90% lines and branches; 85% and 70% | the same | 99.4% and 98.9%; 93% and 90% (seed 5 fails, see below) | 99.4% and 98.9%; 93% and 90% | sign-off; seeds 1 to 6 in the run record |
| Size | about 50,000 placed cells, 8 SRAMs; at most 56,500 placed (from 1.1) | 49,997 synthesized (346 clock gates from synthesis), 53,852 placed | 50,107 synthesized (684 clock gates from synthesis), 55,400 placed | 50,107 synthesized (684 clock gates from synthesis), 55,089 placed | sign-off |
| Hold cells | about 1,100 (plan), at most 1,500 (from 1.1) | 1,300 | 1,445 | 1,236 | census |
| Cell area, power | below release 1.0 in release 1.1 | 9,359.3 um2, 84.7 mW at 1.1 GHz | 9,574.1 um2, 82.8 mW at 1.1 GHz | 9,551.2 um2, 82.4 mW at 1.1 GHz | sign-off |
| Power, the logic's share (power less the SRAMs) at 1.1 GHz | at most 34.5 mW from release 1.3 | 35.39 mW, target missed | 33.44 mW, target met | 33.11 mW, target met | sign-off power; `make power-report` |
| Power by kind at 1.1 GHz | measured | SRAMs 49.30, flop clock pins 12.83, flop data 6.65, tree 6.56, gates 0.18, hold cells 0.10, other logic 9.09 mW | SRAMs 49.36, flop clock pins 10.86, flop data 5.77, tree 7.62, gates 0.63, hold cells 0.11, other logic 8.45 mW | SRAMs 49.33, flop clock pins 10.84, flop data 5.78, tree 7.32, gates 0.63, hold cells 0.08, other logic 8.46 mW | `make power-report` |
| Power over the steady tiles at 1.1 GHz | before and after | 91.23 mW, logic 41.80 mW | 89.29 mW, logic 39.79 mW | 88.91 mW, logic 39.44 mW | `make power-steady` |
| Power at 1.0 GHz | measured from release 1.3 | 79.32 mW, logic 32.21 mW | 77.60 mW, logic 30.43 mW | 77.27 mW, logic 30.13 mW | `make bin-1000` |
| Clock gates | test enable `scan_en`, gating checks met | 349 (346 from synthesis), worst enable +290.9 ps setup at SS, +48.3 ps hold at FF | 687 (684 from synthesis), worst enable +113.6 ps setup at SS, +46.0 ps hold at FF | 687 (684 from synthesis), worst enable +129.3 ps setup at SS, +44.5 ps hold at FF | sign-off slack; path report |
| Die area | at most 40,200 um2; at most 36,200 um2 from release 1.5 | 40,190 um2, the same outline | 40,190 um2, the same outline | 36,176 um2 (360.18 x 100.44 um) | sign-off goal, floorplan check |
| Pins | input stream west, output stream east, none on long edges | as required | as required | as required | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| M6 over the lane-side macros | about 70% (plan), at most about 81% (1.1), about 82% (from 1.2); routed at most 53.6% (b1) and 54.7% (a2) from 1.5 | 79.5% (b1), 80.5% (a2); routed 52.0%, 53.7% | not measured on the map (open, see below); routed 53.6% (b1), 55.9% (a2) | routed 50.7% (b1), 56.6% (a2, open); flow's global route 5 and 417 of 498 overflowed edges | global-route map, `make congestion-report`; routed, `make m6-routed` |
| DRC, LVS | clean | the same in five draws (216 of 451 windows), LVS clean | 0 markers beyond stock rules in five draws (206 of 451 windows), LVS clean | 0 markers beyond stock rules in 16 draws (281 of 407 windows), LVS clean | sign-off, DRC draws in runs/ |

What is open or qualified:

- M6 over the lane-side macros misses its bar over `a2`. The detailed routes (`make m6-routed`) use
  56.6% of the M6 tracks over `a2` against the 54.7% asked (55.9% in release 1.4) and 50.7% over
  `b1` against 53.6% (met). The flow's own global route left 417 of its 498 overflowed gcell edges
  over `a2` and 5 over `b1`, and detailed routing ended with no marker. The rise of release 1.4 was
  traced to gather and lane cells that the placer spread across `a2` into `ch2` and to write data
  registers of the east banks placed west of `a2`. Five placements aimed at those causes (registers
  moved beside their SRAM pins, channels reserved for each bank's logic, a fence around the lane
  region, lane cells moved back from the channels, and two of these together) read between 56.0%
  and 59.9% over `a2`; the best, 56.0%, came with 1,553 hold cells and was not kept (run record
  *Area recovery at 1.1 GHz*). About 870 nets must cross each lane-side macro by the
  specification's count, and only M6 runs east and west over it, so a real cut needs fewer
  crossing nets. The map of the viewer's own global route, which stops after five rounds, reads
  94.4% over `a2` and 84.1% over `b1` and is not a measure.
- DRC runs on 82 of the die's 407 windows a run, drawn by the sign-off command with a weight on
  signal wires. The sign-off's own draw and seeds 1 to 15 on the release 1.5 layout reached 281
  windows (69.0%), and no draw found a marker beyond the stock rules. The 126 windows never drawn lie
  over the SRAM clusters and the end regions and hold 10.6% of the signal wire, most of them under
  1,000 um each, so the draws reach them rarely and DRC over the whole die stays open (run record
  *Area recovery at 1.1 GHz*).
- The sequential proof of the release 1.4 RTL against the frozen RTL of `5cca401` (`make
  seq-equiv`) ended undecided within 1,800 s and 2,300 s, while the same harness proves the release
  1.3 RTL equal in 518 s. The RTL rests on the locked testbench with the assertions on every held
  register, the mutant draws, and the proofs of each netlist against it. Release 1.5 did not change
  the RTL.
- No sign-off item is open.
- Hold at FF is +14.1 ps, of which 6 ps are kept for flat timing at the top. Only the top's flat
  timing can show what is really left.
- The hold cells depend on the placement more than on any setting: the trials of the short outline
  needed between 1,226 and 1,636 at the same settings. Release 1.5's 1,236 is its own census.
- The sign-off's rtl check rests on random cycles for 1,378 of 45,481 compare points in the lanes'
  datapath, as its note says. The final netlist is also proved equal to the RTL in full by the
  equivalence tool, with `scan_en` low and the synthesis run's gating hints.
- IR drop was fed over the block's own M9 pins. The drop at chip level depends on the bumps, and the
  top and the block share the 3% budget.
- Some mutants survive in every draw. Each was read against the RTL, and none can change an output
  (the reasons are in [tb/README.rst](tb/README.rst)). The draw with seed 5 fails the control bar at
  13 of 20, because most of its control mutants are loads of the lanes' configuration copy, which
  no input can show; it stays a listed miss. The seeds were not drawn again for release 1.5, whose
  RTL and testbench are those of release 1.4.
- The SLVT thresholds stand: on release 1.5 the sign-off's worst setup ends lose at most 9.1 ps from
  the tree stage to the sign-off (`packer.read_select[3]`), under the 9.6 ps from which the 20 ps
  threshold was set (`make setup-stages`).

## Release 1.5

Release 1.5 recovers 4,014 um2 of die area, 10% of release 1.4's, at the 1.1 GHz grade, on the RTL,
synthesis, testbench, limits, modes and constraints of release 1.4 (run record *Area recovery at
1.1 GHz*). The outline is 360.18 x 100.44 um with the same height, so the top gives the block about
40 um less length. The pins stay on the short edges, and the supply pins are 17 M9 straps of each
supply.
Each end strip has an M5 pair of its own, and the floorplan stage fails if any row segment lacks a
strap of either supply. The loader's input registers on five of their sixteen leaves are clocked
from an earlier feed of the tree, which gains them hold against the shorter wires from the west
pins. The project's sign-off configuration adds a die-area goal of 36,200 um2. The
[integration notes](doc/integration.rst) give the new outline, pins, clock arrivals, port timing and
power of both bins.

Release 1.5 is commit `2ace097`, which adds the recorded figures and documents to `a8bcfc8`. Its
`make signoff` on a clean checkout ran the sign-off command with the release bars (`--release`,
nothing open), compared the figures with `runs/signoff.csv`, and ended in **SIGNOFF PASS** (29
checks passed), with every own check, report, the final proof, the steady-tile power and the timing
and power at 1.0 GHz passing after it (release-7, run record *Area recovery at 1.1 GHz*). Its
figures and reports equal those of the recording run in the table above, and its views too but for
the GDS's time stamps.

Releases 1.1 to 1.4 stay buildable from their commits: in a clean clone, `git checkout 73290a8`,
`0c1fc50`, `d22e57b` or `7b2494c` and `make signoff` rebuild them with their own RTL, flow,
constraints and `runs/signoff.csv`. The locked limits, testbench and test cases committed at each
equal those of release 1.5, so the sign-off's comparison with the lock holds for them too. Release
1.4 was rebuilt so on the day of release 1.5 and ended in **SIGNOFF PASS** (29 checks passed) with
its own figures (rebuild-3, run record *Area recovery at 1.1 GHz*); releases 1.1 and 1.2 were
rebuilt on the day of release 1.3.

## Release 1.4

Release 1.4 lowers the power of the 1.1 GHz grade with load enables in the RTL, on the locked
testbench, the fixed outline and the flow of release 1.3, with three changes to the flow: each SRAM's
clock feed also keeps the hold of the registers that take its read data, the tree's skew is bounded
at 10 ps, and the ECO repairs setup to 10 ps (run record *RTL load enables at 1.1 GHz*). The block
holds 687 clock gates, 684 of them from synthesis, each with `scan_en` on its test enable. The
ports, the latency, the tile rate and the views are as in release 1.3, and the top sets its clock
to 909 ps or 1,000 ps for the bin. The [integration notes](doc/integration.rst) give the power of
both bins by kind and the insertion of the gated branches.

Release 1.4 is commit `7b2494c`, which adds the recorded figures and documents to `d8658bd`. Its
`make signoff` on a clean checkout ran the sign-off command with the release bars (`--release`,
nothing open), compared the figures with `runs/signoff.csv`, and ended in **SIGNOFF PASS** (29
checks passed), with every own check, report, the final proof, the steady-tile power and the timing
and power at 1.0 GHz passing after it (release-6, run record *RTL load enables at 1.1 GHz*). Its
figures and reports equal those of the recording run in the table above, and its views too but for
the GDS's time stamps. Four more DRC draws on its layout brought the windows checked to 206 of 451,
with no marker beyond the stock rules.

Releases 1.1, 1.2 and 1.3 stay buildable from their commits: in a clean clone, `git checkout
73290a8`, `git checkout 0c1fc50` or `git checkout d22e57b` and `make signoff` rebuild them with their
own RTL, flow, constraints and `runs/signoff.csv`. The locked limits, testbench and test cases
committed at each equal those of release 1.4, so the sign-off's comparison with the lock holds for
them too. Releases 1.1 and 1.2 were rebuilt so on the day of release 1.3 (run record *Release 1.3*),
and release 1.3's own release run was made on a clean checkout of `d22e57b`.

## Release 1.3

Release 1.3 lowers the power of the 1.1 GHz grade on the frozen RTL, the locked testbench and the
fixed outline (run record *Power recovery at 1.1 GHz*). The block now holds 349 clock gates, 346 of
them from synthesis, each with `scan_en` on its test enable, so the chains shift as before. The
top uses the views of `make views` as in release 1.2 and sets its clock to 909 ps or 1,000 ps for the
bin. The [integration notes](doc/integration.rst) give the power of both bins by kind, the
insertion of the gated branches and what the top must know about the gates.

Release 1.3 is commit `d22e57b`, which adds the recorded figures and documents to `c612af7`. Its
`make signoff` on a clean checkout ran the sign-off command with the release bars (`--release`,
nothing open), compared the figures with `runs/signoff.csv`, and ended in **SIGNOFF PASS** (29
checks passed), with every own check, report, the final proof, the steady-tile power and the
timing and power at 1.0 GHz passing after it (release-5, run record *Release 1.3*). Its figures,
census, reports and views equal those of the recording run in the table above. Four more DRC draws
on its layout brought the windows checked to 216 of 451, with no marker beyond the stock rules.

Releases 1.1 and 1.2 were rebuilt from their commits on the day of release 1.3, each ending in
**SIGNOFF PASS** with its own figures (run record *Release 1.3*).

## Release 1.2

Release 1.2 is a faster bin of the same block: 1.1 GHz at SS in the `func` mode, on the frozen RTL,
the locked testbench and the fixed outline (run record *Speed grade 1.1 GHz*). One layout serves
both bins, since setup only gains at 1.0 GHz and hold does not depend on the period. The top sets
its clock to 909 ps for the 1.1 GHz bin and to 1,000 ps for the 1.0 GHz bin, and uses the same views
for both, listed under release 1.1. The [integration notes](doc/integration.rst) give the clock
insertion, SRAM clock arrivals, port timing, hold margin and power at 1.1 GHz.

Release 1.2 is commit `0c1fc50`. Its `make signoff` on a clean checkout ran the sign-off command with
the release bars (`--release`, nothing open), compared the figures with `runs/signoff.csv`, and
ended in **SIGNOFF PASS** (29 checks passed), with every own check, report, the final proof and the
timing at 1.0 GHz passing after it (release-4, run record *Release 1.2*). Its figures, census and
reports equal those of the recording run in the table above. Two more DRC draws on its layout
brought the windows checked to 178 of 451, with no marker beyond the stock rules.

## Release 1.1

Release 1.1 recovers hold cells and area on the frozen RTL and the locked testbench: 1,028 hold
cells in place of 4,534, 56,117 placed cells in place of 59,655, less cell area and power, and more
setup and hold slack, with the outline unchanged (run records *Hold cells and area* and *Release
1.1*). It hands over the same views as release 1.0, from `make views`:

- the GDS, with the SRAMs as references to an empty cell, and the LEF abstract,
- the netlist with the scan chains stitched and ordered by clock leaf, and the SPEF,
- the applied SDC of the `func` and `shift` modes,
- Liberty models of each mode at SS and FF, each written alone in its session.

Release 1.1 is commit `73290a8`. Its `make signoff` on a clean checkout ran the sign-off command with
the release bars (`--release`, nothing open), compared the figures with `runs/signoff.csv`, and
ended in **SIGNOFF PASS** (29 checks passed), with every own check, report and the final proof
passing after it (release-3, run record *Release 1.1*). Its figures, census and views equal those
of the recording run in the table above. Release 1.1 stays buildable: in a clean clone,
`git checkout 73290a8` and `make signoff` rebuild it at 1.0 GHz with its own flow, constraints,
integration notes and `runs/signoff.csv`.

## Release 1.0

Release 1.0 is commit `5be70d9`. Its `make signoff` on a clean checkout ran the sign-off command
with the release bars (`--release`, nothing open), compared the figures with the `runs/signoff.csv`
of that commit, and ended in **SIGNOFF PASS** (29 checks passed), with every own check, report and
the final proof passing after it (release-2, run record *Release 1.0*). Its views are those listed
for release 1.1, with the chains in placement order.

What rests on estimates: every figure through the SRAMs, whose only timing and power view is
typical (both corners read it with a 10% derate), the SRAM clock arrivals that the top balances
against, the block's power, in which each SRAM counts with its view's power plus the 3 mW assumed
(6.16 mW each at the workload), and the IR drop, fed at the M9 pins rather than from bumps. The
[integration notes](doc/integration.rst) give the top-level owner the clock insertion, the clock
gates, port timing, hold margin, power, IR share, outline and pins.

## What is where

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `model/` | bit-exact Python reference model |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro (overwrites on write) |
| `tb/` | self-checking testbench and its test plan |
| `tests/` | model tests, case generator and generated cases, lane unit bench, own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks of the layout (floorplan, fanout, Vt share, scan chains), the port summary of the Liberty views, the census of added cells, the cell area by floorplan region, the hold shift, Vt, power and SRAM congestion reports, the routed M6 use over each SRAM, the check of the steady power window and the tally of DRC windows |
| `signoff/` | sign-off configuration and locked limits (a `pending` list holds open items when there are any) |
| `runs/` | table of runs, run records, pictures and sign-off figures |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their versions and commands |

## Building

The project needs the installed sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout's Python module and the
ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, case check, lane bench, bench with coverage and mutants, flow through placement, equivalence, early sign-off, fanout |
| `make place` | synthesis, floorplan, scan and placement |
| `make route final views` | clock tree, routing, ECO, GDS and the hand-off views in `build/softshell_dce/views/` |
| `make signoff` | everything from a clean build, one whole sign-off run with the release bars, the own checks (the scan shift and chain check on the routed design), the clock, path, setup budget, view, census, hold-shift, Vt, congestion, routed M6 and region reports, the proof of the final netlist, the steady-tile power, the sign-off's timing and power at 1.0 GHz and the power report; `SIGNOFF_FLAGS=--record` records the figures instead |
| `make own-checks` | four-state reset, latency, SLVT share, scan shift, fanout |
| `make clock-report path-report view-report` | clock insertion and skew, worst routed paths of both modes, port timing of the Liberty views |
| `make setup-budget bin-1000` | worst setup paths at SS taken apart by cell, wire, clock and setup time; the sign-off's slack and power checks of the same layout at 1,000 ps with the bench at 1.0 ns, in `build/signoff/softshell_dce_1000` |
| `make power-steady tile-window power-report` | the sign-off's power check over the steady tiles alone, the check of its window against the bench's tile times, and power by kind, unit, tree level and gate with each register group's activity |
| `make vt-report congestion-report` | cells and TT leakage by threshold voltage, SLVT cells by unit and hold at the ends they feed; mean M6 congestion over each SRAM |
| `make m6-routed region-area` | the share of M6 tracks that the detailed routes use over each SRAM, with the flow's overflowed gcell edges over it; cell area by floorplan region and kind against the rows |
| `make census hold-shift` | cells added by the layout flow by kind, stage and load, and the hold cells on each input port's path; hold slack from placement to routing and from the flow to the sign-off |
| `make equiv-final` | proof of the final netlist against the RTL |
| `make setup-stages load-use` | the sign-off's worst setup ends timed at the tree stage and on the final database; loads, uses and changes of register groups over the workload, priced with the sign-off's power run |
| `make seq-equiv` | sequential proof of the RTL against the frozen RTL of `5cca401` from reset, with a 1,800 s budget (ends undecided on release 1.4) |
