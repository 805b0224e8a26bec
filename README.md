# Softshell-DCE

Softshell-DCE is the RGB-guided depth completion and upsampling engine of a phone camera's depth
processor. It takes 64 x 32 pixel tiles of a 10-bit YCbCr guide and sparse iToF depth on a 128-bit
stream, runs four passes of confidence-weighted joint bilateral diffusion on each tile in one of
two ping-pong tile buffers, and returns the completed depth and confidence of the 56 x 24 interior
on a 64-bit stream. It is hardened as one flat ASAP7 block, `softshell_dce`, at 1.0 GHz, with eight
256x128 SRAMs in a 4:1 strip.

![Placement by unit](runs/images/units.png)

The placement of the routed block, 400 x 100 um, north up. The eight SRAMs (olive) stand in two
clusters of two banks, each bank a pair facing across its channel. The channels hold the tile
buffers' logic (yellow) and, in the west cluster, the stream loader (green). Between the clusters
lie the window gather (cyan), the two pixel lanes (red) with their normalizers (dark green), the
sequencer (magenta) and the stream packer (purple). The routed layout with its wires is in
[runs/images/layout.png](runs/images/layout.png).

## Targets and results

The block passes sign-off. Release 1.1 keeps the RTL, the testbench and the outline of release 1.0
and changes the layout flow: the scan chains are ordered by clock leaf after the clock tree, hold
is repaired with delay cells to margins measured on the routed design, and hold is no longer
padded on global routes (run record *Hold cells and area*). `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout of commit `d7d0b92` ended in **SIGNOFF PASS** (28 checks passed, none failed,
the goals included), and the project's own checks, the clock, path, view, census and hold-shift
reports and the proof of the final netlist passed after it (record-3 in [runs/](runs/README.rst)).
The release 1.1 column comes from that run and the release 1.0 column from record-2 (commit
`e8af462`), unless a row names another. Figures that rest on the SRAM's typical-only timing and
power views are estimates. The RTL is frozen at commit `5cca401`.

| Target | Required | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0 | +36.9 ps | +38.5 ps | sign-off, func mode |
| Hold at SS and FF | slack >= 0, and +6 ps at FF kept for the top | +42.6 ps SS, +11.6 ps FF | +35.0 ps SS, +15.4 ps FF | sign-off, both modes |
| Scan mode, `scan_en` timed | 200 MHz | setup +250.9 ps, hold +11.6 ps; `scan_en` +2,176.6 ps setup, +21.2 ps hold | setup +250.9 ps, hold +15.4 ps; `scan_en` +2,094.9 ps setup, +20.6 ps hold | sign-off, shift mode; path report |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derate | as required | as required | sign-off sdc check |
| Port budgets | input 400 ps, output 450 ps | port registers within 30.3 ps of the mean clock (limit 50) | within 28.9 ps | sign-off |
| Read to write-back latency | at most 20 cycles | 19 cycles (LANES 2 and 1) | 19 cycles | own check, latency |
| Register fanout after placement | at most 24 sinks | worst 20 | worst 20 | own check, fanout |
| Final netlist against the RTL | proved | EQUIVALENT (scan_en low), 16.8 s | EQUIVALENT, 17.7 s | final proof in `make signoff` |
| SLVT share | at most 25% of cells | 0% | 0% | own check, Vt share |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.07% (7.5 mV) | 1.06% (7.5 mV), fed at the M9 pins | sign-off |
| Tile rate | at most 4,200 cycles a tile | 4,118 cycles, 8.65 ms per 1920x1440 frame | 4,118 cycles | bench workload run |
| RTL against the model | bit for bit | 12 bench runs pass, RTL and both netlists | the same | sign-off bench, gatesim |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.4% and 98.8%; 93% and 90% | 99.4% and 98.8%; 93% and 90% (seed 5 fails, see below) | sign-off |
| Size | about 50,000 placed cells, 8 SRAMs | 51,345 synthesized, 59,655 placed | 51,345 synthesized, 56,117 placed | sign-off |
| Hold cells | about 1,100 (plan), at most 1,500 (release 1.1) | 4,534 | 1,028 | census |
| Cell area, power | below release 1.0 in release 1.1 | 9,880.5 um2, 82.0 mW | 9,585.3 um2, 81.5 mW | sign-off |
| Die area | at most 40,200 um2 | 40,190 um2 | 40,190 um2, fixed outline 400.14 x 100.44 um | sign-off goal, floorplan check |
| Outline | about 4:1, 54% at the start | core 395.8 x 96.1 um (4.1:1), 54.0% at the floorplan, 55.9% routed | 54.0% at the floorplan, 55.2% routed | floorplan check, sign-off |
| Pins | input stream west, output stream east, none on long edges | as required | as required | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| M6 over the lane-side macros | about 70% (plan), at most about 81% (release 1.1) | 79.6% (b1), 81.1% (a2) | 81.6% (b1), 81.1% (a2) | global-route map |
| DRC, LVS | clean | 0 markers beyond stock rules in every draw (263 of 451 windows), LVS clean | the same in four draws (204 of 451 windows), LVS clean | sign-off, DRC draws in runs/ |

What is open or qualified:

- No sign-off item is open, so there is no `signoff/pending` list.
- DRC runs on 91 of the die's 451 windows a run, drawn by the sign-off command with a weight on
  signal wires. Ten draws on release 1.0 together reached 263 windows (58.3%), every one of the lane
  region's and few over the SRAM clusters and the end regions, which hold few signal wires and are
  drawn rarely. No draw found a marker beyond the stock rules, but 188 windows were never checked,
  so DRC over the whole die stays open (run record *DRC and mutant draws*). Four draws on release
  1.1 reached 204 windows (45.2%), again without a marker beyond the stock rules (run record
  *Release 1.1*).
- Hold at FF is +15.4 ps, of which 6 ps are kept for flat timing at the top. Only the top's flat
  timing can show what is really left.
- The sign-off's rtl check rests on random cycles for 1,370 of 45,439 compare points in the lanes'
  datapath, as its note says. The final netlist is also proved equal to the RTL in full by the
  equivalence tool, with `scan_en` low.
- IR drop was fed over the block's own M9 pins. The drop at chip level depends on the bumps, and the
  top and the block share the 3% budget.
- The routed design holds 1,028 hold cells, within the 1,500 of release 1.1 and near the plan's
  1,100. Most now pad register inputs behind short paths across clock leaves (644), which were not
  changed. M6 over the lane-side macro `b1` rose from 79.6% to 81.6% (see the run records).
- Some mutants survive in every draw. Each was read against the RTL, those of seeds 4 and 6 also
  by runs that compared the mutant's ports with the design's, and none can change an output (the
  reasons are in
  [tb/README.rst](tb/README.rst)). The draw with seed 5 fails the control bar at 13 of 20, because
  seven of its control mutants are loads of the lanes' configuration copy, which no input can show;
  it stays a listed miss. Seeds 1 and 2 meet the control bar with no mutant to spare.

## Release 1.1

Release 1.1 recovers hold cells and area on the frozen RTL and the locked testbench: 1,028 hold
cells in place of 4,534, 56,117 placed cells in place of 59,655, less cell area and power, and more
setup and hold slack, with the outline unchanged (run records *Hold cells and area* and *Release
1.1*). It hands over the same views as release 1.0, from `make views`:

- the GDS, with the SRAMs as references to an empty cell, and the LEF abstract,
- the netlist with the scan chains stitched and ordered by clock leaf, and the SPEF,
- the applied SDC of the `func` and `shift` modes,
- Liberty models of each mode at SS and FF, each written alone in its session.

The [integration notes](doc/integration.rst) give the new clock insertion, SRAM clock arrivals,
port timing and hold margin.

Release 1.1 is commit `73290a8`. Its `make signoff` on a clean checkout ran the sign-off command with
the release bars (`--release`, nothing open), compared the figures with `runs/signoff.csv`, and
ended in **SIGNOFF PASS** (29 checks passed), with every own check, report and the final proof
passing after it (release-3, run record *Release 1.1*). Its figures, census and views equal those
of the recording run in the table above.

## Release 1.0

Release 1.0 is commit `5be70d9`. Its `make signoff` on a clean checkout ran the sign-off command
with the release bars (`--release`, nothing open), compared the figures with the `runs/signoff.csv`
of that commit, and ended in **SIGNOFF PASS** (29 checks passed), with every own check, report and
the final proof passing after it (release-2, run record *Release 1.0*). Its views are those listed
for release 1.1, with the chains in placement order.

What rests on estimates: every figure through the SRAMs, whose only timing and power view is
typical (both corners read it with a 10% derate), the SRAM clock arrivals that the top balances
against, the block's power with 3 mW per SRAM, and the IR drop, fed at the M9 pins rather than from
bumps. The [integration notes](doc/integration.rst) give the top-level owner the clock insertion,
port timing, hold margin, IR share, outline and pins.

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
| `scripts/` | the project's own checks of the layout (floorplan, fanout, Vt share, scan chains), the port summary of the Liberty views, the census of added cells, the hold shift report and the tally of DRC windows |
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
| `make signoff` | everything from a clean build, one whole sign-off run with the release bars, the own checks (the scan shift and chain check on the routed design), the clock, path, view, census and hold-shift reports and the proof of the final netlist; `SIGNOFF_FLAGS=--record` records the figures instead |
| `make own-checks` | four-state reset, latency, SLVT share, scan shift, fanout |
| `make clock-report path-report view-report` | clock insertion and skew, worst routed paths of both modes, port timing of the Liberty views |
| `make census hold-shift` | cells added by the layout flow by kind, stage and load; hold slack from placement to routing and from the flow to the sign-off |
| `make equiv-final` | proof of the final netlist against the RTL |
