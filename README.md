# Softshell-DCE

Softshell-DCE is the RGB-guided depth completion and upsampling engine of a phone camera's depth
processor. It takes 64 x 32 pixel tiles of a 10-bit YCbCr guide and sparse iToF depth on a 128-bit
stream, runs four passes of confidence-weighted joint bilateral diffusion on each tile in one of
two ping-pong tile buffers, and returns the completed depth and confidence of the 56 x 24 interior
on a 64-bit stream. It is hardened as one flat ASAP7 block, `softshell_dce`, at 1.1 GHz, with eight
256x128 SRAMs in a 4:1 strip, and the same layout serves a 1.0 GHz bin.

![Placement by unit](runs/images/units.png)

The placement of the routed block, 400 x 100 um, north up. The eight SRAMs (olive) stand in two
clusters of two banks, each bank a pair facing across its channel. The channels hold the tile
buffers' logic (yellow) and, in the west cluster, the stream loader (green). Between the clusters
lie the window gather (cyan), the two pixel lanes (red) with their normalizers (dark green), the
sequencer (magenta) and the stream packer (purple). The routed layout with its wires is in
[runs/images/layout.png](runs/images/layout.png).

## Targets and results

The block passes sign-off. Release 1.3 keeps the RTL, the testbench, the outline and the 1.1 GHz
grade of release 1.2 and lowers the block's power: synthesis turns the enables shared by four or
more register bits into clock gates, with the port registers and each scan chain's first flop left
on the free clock, and placement and the repairs price power beside area and period (run record
*Power recovery at 1.1 GHz*). The logic's share of the power fell from 38.07 to 35.39 mW, short of
the 34.5 mW asked, which stays open below. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `c612af7` ended in **SIGNOFF PASS** (28 checks passed, none failed, the goals
included), and the project's own checks, the reports, the proof of the final netlist, the steady-tile
power and the sign-off's timing and power of the same layout at 1.0 GHz passed after it (record-6 in
[runs/](runs/README.rst)). The release 1.3 column comes from that run, the release 1.2 column from
record-5 (commit `67516d5`) and the release 1.1 column from record-3 (commit `d7d0b92`), unless a
row names another; release 1.0's figures are in the run record *Release 1.0*. Figures that rest on
the SRAM's typical-only timing and power views are estimates. The RTL is frozen at commit `5cca401`.

| Target | Required | Release 1.1 | Release 1.2 | Release 1.3 | Source |
| --- | --- | --- | --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0; 1.1 GHz from release 1.2 | +38.5 ps at 1.0 GHz | +28.8 ps at 1.1 GHz (909 ps), +119.8 ps at 1.0 GHz | +25.6 ps at 909 ps, +116.6 ps at 1.0 GHz | sign-off, func mode; `make bin-1000` |
| Hold at SS and FF | slack >= 0, and +6 ps at FF kept for the top | +35.0 ps SS, +15.4 ps FF | +23.1 ps SS, +13.4 ps FF | +35.0 ps SS, +13.9 ps FF | sign-off, both modes |
| Scan mode, `scan_en` timed | 200 MHz | setup +250.9 ps, hold +15.4 ps; `scan_en` +2,094.9 ps setup, +20.6 ps hold | setup +245.7 ps, hold +13.4 ps; `scan_en` +1,402.6 ps setup, +21.5 ps hold | setup +217.0 ps, hold +13.9 ps; `scan_en` +1,520.7 ps setup, +23.0 ps hold | sign-off, shift mode; path report |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derate | as required | as required | as required | sign-off sdc check |
| Port budgets | input 400 ps, output 450 ps | within 28.9 ps | within 35.2 ps (limit 45 at 909 ps) | within 36.7 ps (limit 45 at 909 ps) | sign-off |
| Read to write-back latency | at most 20 cycles | 19 cycles | 19 cycles | 19 cycles | own check, latency |
| Register fanout after placement | at most 24 sinks | worst 20 | worst 20 | worst 21 | own check, fanout |
| Final netlist against the RTL | proved | EQUIVALENT, 17.7 s | EQUIVALENT, 18.2 s | EQUIVALENT with the gating hints, 23.8 s | final proof in `make signoff` |
| SLVT share | at most 25% of cells | 0% | 0.91% (504 cells, 4.5 uW of 22.4 uW cell leakage at TT) | 1.31% (706 cells, 5.9 uW of 24.2 uW cell leakage at TT) | own check, Vt share; `make vt-report` |
| Static IR drop, each SRAM at its view's power plus the 3 mW assumed | at most 3% per rail | 1.06% (7.5 mV), fed at the M9 pins | 1.33% (9.3 mV), fed at the M9 pins | 1.16% (8.1 mV), fed at the M9 pins | sign-off |
| Tile rate | at most 4,200 cycles a tile | 4,118 cycles | 4,118 cycles: 3.74 us a tile and 7.86 ms a frame at 1.1 GHz | 4,118 cycles | bench workload run |
| RTL against the model | bit for bit | 12 bench runs pass, RTL and both netlists | the same | the same, gated netlists included | sign-off bench, gatesim |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.4% and 98.8%; 93% and 90% (seed 5 fails, see below) | the same | the same | sign-off |
| Size | about 50,000 placed cells, 8 SRAMs; at most 56,500 placed (from 1.1) | 51,345 synthesized, 56,117 placed | 51,345 synthesized, 55,110 placed | 49,997 synthesized (346 clock gates from synthesis), 53,852 placed | sign-off |
| Hold cells | about 1,100 (plan), at most 1,500 (from 1.1) | 1,028 | 1,364 | 1,300 | census |
| Cell area, power | below release 1.0 in release 1.1 | 9,585.3 um2, 81.5 mW | 9,508.3 um2, 87.3 mW at 1.1 GHz | 9,359.3 um2, 84.7 mW at 1.1 GHz | sign-off |
| Power, the logic's share (power less the SRAMs) at 1.1 GHz | at most 34.5 mW in release 1.3 | - | 38.07 mW | 35.39 mW, target missed (open, see below) | sign-off power; `make power-report` |
| Power by kind at 1.1 GHz | measured | - | SRAMs 49.24, flop clock pins 15.34, flop data 6.38, tree 6.96, gates 0.01, hold cells 0.18, other logic 9.20 mW | SRAMs 49.30, flop clock pins 12.83, flop data 6.65, tree 6.56, gates 0.18, hold cells 0.10, other logic 9.09 mW | `make power-report` |
| Power over the steady tiles at 1.1 GHz | before and after | - | 94.05 mW, logic 44.68 mW | 91.23 mW, logic 41.80 mW | `make power-steady` |
| Power at 1.0 GHz | measured in release 1.3 | not measured | not measured | 79.32 mW, logic 32.21 mW | `make bin-1000` |
| Clock gates | test enable `scan_en`, gating checks met | 3, in the RTL | 3, in the RTL | 349 (346 from synthesis), worst enable +290.9 ps setup at SS, +48.3 ps hold at FF | sign-off slack; path report |
| Die area | at most 40,200 um2 | 40,190 um2, fixed outline 400.14 x 100.44 um | 40,190 um2, the same outline | 40,190 um2, the same outline | sign-off goal, floorplan check |
| Outline | about 4:1, 54% at the start | 54.0% at the floorplan, 55.2% routed | 54.0% at the floorplan, 55.0% routed | 54.0% at the floorplan, 54.6% routed | floorplan check, sign-off |
| Pins | input stream west, output stream east, none on long edges | as required | as required | as required | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| M6 over the lane-side macros | about 70% (plan), at most about 81% (1.1), about 82% (from 1.2) | 81.6% (b1), 81.1% (a2) | 80.8% (b1), 81.5% (a2) | 79.5% (b1), 80.5% (a2) | global-route map, `make congestion-report` |
| DRC, LVS | clean | 0 markers beyond stock rules in four draws (204 of 451 windows), LVS clean | the same in three draws (178 of 451 windows), LVS clean | the same in five draws (216 of 451 windows), LVS clean | sign-off, DRC draws in runs/ |

What is open or qualified:

- The power target of release 1.3 is missed: the logic's share is 35.39 mW at 1.1 GHz against the
  34.5 mW asked (38.07 mW in release 1.2), after three kinds of attempt, each run to a routed layout
  and the sign-off's power (run record *Power recovery at 1.1 GHz*). Gating by synthesis took 2.47
  mW, nearly all that the enable flops outside the port registers offered. Pricing power in
  placement and the repairs took 0.21 mW more, and heavier prices, a vectorless power test, a
  looser tree slew and smaller cells off the critical paths gained at most 0.03 mW and cost setup
  or hold cells. What is left in the clock sits on flops that the frozen RTL gives no enable
  (`buffers.sram_data` alone draws 1.24 mW at its clock pins), on the port registers kept ungated
  for their hold, and on the tree's switching into the flops' clock pins. It is a target of this
  release, not a limit of the sign-off, so the sign-off passes and no `signoff/pending` list is
  needed.
- No sign-off item is open.
- DRC runs on 91 of the die's 451 windows a run, drawn by the sign-off command with a weight on
  signal wires. Ten draws on release 1.0 together reached 263 windows (58.3%), four draws on
  release 1.1 reached 204 (45.2%) and three on release 1.2 reached 178 (39.5%), every one of the
  lane region's and few over the SRAM clusters and the end regions, which hold few signal wires and
  are drawn rarely. Five draws on release 1.3's new layout reached 216 (47.9%). No draw found a
  marker beyond the stock rules, but DRC over the whole die stays open (run record *DRC and mutant
  draws*).
- Hold at FF is +13.9 ps, of which 6 ps are kept for flat timing at the top. Only the top's flat
  timing can show what is really left.
- The sign-off's rtl check rests on random cycles for 1,376 of 45,439 compare points in the lanes'
  datapath, as its note says. The final netlist is also proved equal to the RTL in full by the
  equivalence tool, with `scan_en` low and the synthesis run's gating hints.
- IR drop was fed over the block's own M9 pins. The drop at chip level depends on the bumps, and the
  top and the block share the 3% budget.
- The routed design holds 1,300 hold cells, within the 1,500 asked but more than release 1.1's
  1,028. Register inputs take 654 of them, scan links 645. How much the tree, the placement and the
  margins each add was not measured apart.
- Some mutants survive in every draw. Each was read against the RTL, those of seeds 4 and 6 also
  by runs that compared the mutant's ports with the design's, and none can change an output (the
  reasons are in
  [tb/README.rst](tb/README.rst)). The draw with seed 5 fails the control bar at 13 of 20, because
  seven of its control mutants are loads of the lanes' configuration copy, which no input can show;
  it stays a listed miss. Seeds 1 and 2 meet the control bar with no mutant to spare.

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

Releases 1.1 and 1.2 stay buildable from their commits: in a clean clone, `git checkout 73290a8` or
`git checkout 0c1fc50` and `make signoff` rebuild them with their own flow, constraints and
`runs/signoff.csv`. The locked limits, testbench and test cases committed at both equal those of
release 1.3, so the sign-off's comparison with the lock holds for them too. Done so on the day of
release 1.3, each clean checkout's `make signoff` ended in **SIGNOFF PASS** (29 checks passed, the
figures compared with its own `runs/signoff.csv`) with every own check and the final proof passing:
`73290a8` with release 1.1's figures (setup +38.5 ps at 1.0 GHz, hold +15.4 ps, 81.5 mW) and
`0c1fc50` with release 1.2's (setup +28.8 ps at 909 ps and +119.8 ps at 1.0 GHz, hold +13.4 ps,
87.3 mW) (run record *Release 1.3*).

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
| `scripts/` | the project's own checks of the layout (floorplan, fanout, Vt share, scan chains), the port summary of the Liberty views, the census of added cells, the hold shift, Vt, power and SRAM congestion reports, the check of the steady power window and the tally of DRC windows |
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
| `make signoff` | everything from a clean build, one whole sign-off run with the release bars, the own checks (the scan shift and chain check on the routed design), the clock, path, setup budget, view, census, hold-shift, Vt and congestion reports, the proof of the final netlist, the steady-tile power, the sign-off's timing and power at 1.0 GHz and the power report; `SIGNOFF_FLAGS=--record` records the figures instead |
| `make own-checks` | four-state reset, latency, SLVT share, scan shift, fanout |
| `make clock-report path-report view-report` | clock insertion and skew, worst routed paths of both modes, port timing of the Liberty views |
| `make setup-budget bin-1000` | worst setup paths at SS taken apart by cell, wire, clock and setup time; the sign-off's slack and power checks of the same layout at 1,000 ps with the bench at 1.0 ns, in `build/signoff/softshell_dce_1000` |
| `make power-steady tile-window power-report` | the sign-off's power check over the steady tiles alone, the check of its window against the bench's tile times, and power by kind, unit, tree level and gate with each register group's activity |
| `make vt-report congestion-report` | cells and TT leakage by threshold voltage, SLVT cells by unit and hold at the ends they feed; mean M6 congestion over each SRAM |
| `make census hold-shift` | cells added by the layout flow by kind, stage and load; hold slack from placement to routing and from the flow to the sign-off |
| `make equiv-final` | proof of the final netlist against the RTL |
