# Softshell-DCE

Softshell-DCE is the RGB-guided depth completion and upsampling engine of a phone camera's depth
processor. It takes 64 x 32 pixel tiles of a 10-bit YCbCr guide and sparse iToF depth on a 128-bit
stream, runs four passes of confidence-weighted joint bilateral diffusion on each tile in one of
two ping-pong tile buffers, and returns the completed depth and confidence of the 56 x 24 interior
on a 64-bit stream. It is hardened as one flat ASAP7 block, `softshell_dce`, at 1.1 GHz, with eight
256x128 SRAMs in a 4:1 strip, and the same layout serves a 1.0 GHz bin.

![Placement by unit](runs/images/units.png)

The placement of the routed block, 400 x 100 um, north up: SRAMs olive, tile buffers yellow, stream
loader green, window gather cyan, pixel lanes red, normalizers dark green, sequencer magenta and
stream packer purple. The routed wires are in [runs/images/layout.png](runs/images/layout.png).

## Targets and results

The block passes sign-off. Release 1.7 restores the outline of the specification's starting
utilization of 54%, whose core releases 1.5 and 1.6 had shortened until the netlist filled 59.8% of
it, and holds the floorplan check to 54% rather than to a setting. It also mends two assertions of the tile buffers whose windows
reached back across a reset shorter than themselves. The RTL is frozen at `28d4929`, whose
synthesized netlist is that of release 1.6 byte for byte. Testbench, limits and modes are those of
release 1.6, but the locked bench's directed resets now last one, three and five edges.

Figures of release 1.7 come from record-12, `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `259d43b` (**SIGNOFF PASS**, run record *Starting utilization and short
resets*), and those of release 1.6 from record-11 on `24ea7ff`. Release 1.7 is commit `0de3ddd`,
whose `make signoff` on a clean checkout ended in **SIGNOFF PASS** with the release bars and equal
figures (release-9). Every figure through the SRAMs'
typical-only view is an estimate, such as the SRAM clock arrivals, the power (each SRAM at its view's
power plus 3 mW assumed) and the IR drop. DRC has run on part of the die only (below). The
[release notes](doc/release_notes.rst) hold the history of every release and name each release
commit.

| Target | Specification | Release 1.7 | Release 1.6 |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C) | 1.0 GHz with slack >= 0, and the 1.1 GHz grade at 909 ps | +29.2 ps at 909 ps, +120.2 ps at 1.0 GHz | +18.2 ps at 909 ps, +109.2 ps at 1.0 GHz |
| Hold at SS and FF | slack >= 0, with +6 ps kept at FF for the top | +35.2 ps at SS, +6.7 ps at FF | +34.9 ps at SS, +13.3 ps at FF |
| Scan mode (`shift`), `scan_en` timed | 200 MHz | setup +222.3 ps (the `rst_n` bound), hold +6.7 ps, `scan_en` +1,616.0 ps setup and +8.4 ps hold | setup +256.9 ps, hold +13.3 ps, `scan_en` +1,047.6 ps setup and +26.3 ps hold |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derate (10% on the SRAMs) | as specified, the SRAM's setup and hold checks derated too | as specified, the SRAM's setup and hold checks derated too |
| Port budgets | input 400 ps, output 450 ps | met, port registers within 34.1 ps of the mean clock in the functional mode (45 ps allowed) | met, port registers within 35.3 ps of the mean clock (45 ps allowed) |
| Read to write-back latency | at most 20 cycles | 19 cycles | 19 cycles |
| Register fanout after placement | at most 24 sinks | worst 21 | worst 21 |
| Final netlist against the RTL | equivalent | equivalent with the synthesis gating hints (24.6 s) | equivalent with the synthesis gating hints (31.4 s) |
| SLVT share | at most 25% of cells | 0.16% (89 cells) | 1.11% (603 cells) |
| Static IR drop | at most 3% per rail | 1.39% (9.7 mV) over the workload, 1.40% (9.8 mV) over the steady tiles, fed at the M9 pins | 0.98% (6.9 mV) over the workload, 1.17% (8.2 mV) over the steady tiles |
| Tile rate | at most 4,200 cycles a tile | 4,118 cycles | 4,118 cycles |
| RTL against the model | bit for bit | bit for bit, RTL and gated netlists, with the assertions on the held registers | bit for bit, RTL and gated netlists, with the assertions on the held registers |
| Coverage, mutants | 90% of lines and branches, mutants 85% and 70% | 99.4% and 98.9%, mutants 93% and 90% | 99.4% and 98.9%, mutants 93% and 90% |
| Size | about 50,000 placed cells, 8 SRAMs | 55,813 placed (50,107 synthesized), 8 SRAMs | 54,363 placed (50,107 synthesized), 8 SRAMs |
| Outline | a strip of about 4:1, starting utilization 54%, die at most 40,200 um2 | 400.14 x 100.44 um (40,190 um2), aspect 4.12, 53.8% at the floorplan | 360.18 x 100.44 um (36,176 um2), aspect 3.70, 59.8% at the floorplan, missed |
| Pins | input stream west, output stream east, none on the long edges | as specified, the outputs at the height of the row band | as specified, the outputs at the height of the row band |
| Layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 |
| DRC, LVS | clean | 0 markers beyond the stock rules in 13 draws, 290 of 451 windows drawn (161 never drawn, mostly over the SRAM clusters and the end strips); LVS clean | 0 markers beyond the stock rules in 16 draws, 264 of 407 windows drawn; LVS clean |

The project adds bars of its own: placed and hold cells since release 1.1, the logic's power since
release 1.3, and routed M6 since release 1.5. The die-area bar of 36,200 um2 that releases 1.5 and
1.6 added held the short outline and went with it.

| Bar | Limit | Release 1.7 | Release 1.6 |
| --- | --- | --- | --- |
| Placed cells | at most 56,500 | 55,813 | 54,363 |
| Hold cells (census) | at most 1,500 | 1,783, missed | 1,291 |
| Logic's share of power (power less the SRAMs) at 1.1 GHz | at most 34.5 mW | 33.38 mW | 33.31 mW |
| M6 routed over `b1` | at most 53.6% | 53.2% | 49.3% |
| M6 routed over `a2` | at most 54.7% | 52.5% | 54.4% |

## Open

- The hold cells miss the project's bar: 1,783 against 1,500 (1,291 in release 1.6). The transfers
  from the gather and the sequencer into the lanes' `neighbor_1`, `config_q` and `guide` registers
  take 516 of them, against 201. At FF the gather's gated branch reaches its registers at 183.0 ps
  on average and the lanes' branches at 188.9 and 187.1 ps, so data into the lanes leaves early,
  and in the longer core the mean arrival is 12.9 ps later at FF than in release 1.6. The tree was not changed in this release (run
  record *Starting utilization and short resets*).
- Input hold at FF is 8.8 ps on `in_data` and 6.7 ps on `scan_in` at sign-off (17.2 and 15.4 ps in
  release 1.6), 0.7 ps over the 6 ps kept for the top. The flow reads these ends up to 8.9 ps better
  than the sign-off, more than the 7.7 ps that its ECO margin allows for. The views leave `scan_en`
  1.5 ps short of the 8 ps hold uncertainty at FF, where the sign-off, with the budget's input
  driver, reads +8.4 ps (integration notes, section *Port timing*).
- M6 over `b1` meets its bar by 0.4 points (53.2% against 53.6%).
- DRC runs on 91 of the die's 451 windows a run, drawn with a weight on signal wires, so the windows
  over the SRAM clusters and the end strips are reached rarely. DRC over the whole die stays open for
  the top's full-chip run (run record *Starting utilization and short resets*).
- Hold at FF keeps 6 ps for flat timing at the top, which alone can show what is really left.
- The sequential proof of the release 1.4 RTL against the frozen RTL of `5cca401` (`make seq-equiv`)
  ended undecided (run record *RTL load enables at 1.1 GHz*).
- The sign-off's rtl check rests on random cycles for 1,379 of 45,481 compare points in the lanes,
  so the equivalence tool also proves the final netlist equal to the RTL in full.
- The top and the block share the 3% IR budget, because the drop at chip level depends on the bumps.
- Some mutants survive every draw but cannot change an output, and seed 5 fails the control bar at
  13 of 20 (testbench notes, section *Mutants that survive*).
- The SLVT thresholds hold while the worst setup ends lose under 9.6 ps from the tree stage to
  sign-off (6.7 ps on release 1.7, `make setup-stages`).
- The short outline of releases 1.5 and 1.6 builds from their release commits, `2ace097` and `837c901`. Its
  extra M5 pair for an east end strip narrower than the mesh pitch stays in the power grid script,
  which places it only for such an outline.

## Building

The project needs the installed sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout's Python module and the
ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, case check, lane bench, bench with coverage and mutants, flow through placement, equivalence, early sign-off, fanout |
| `make place`, `make route final views` | synthesis, floorplan, scan and placement, then clock tree, routing, ECO, GDS, the sign-off's extraction and the hand-off views in `build/softshell_dce/views/` |
| `make signoff` | everything from a clean build, one whole sign-off run with the release bars, the own checks, the reports below, the final proof, the steady-tile power and the timing and power at 1.0 GHz (`SIGNOFF_FLAGS=--record` records the figures instead) |
| `make own-checks equiv-final seq-equiv` | four-state reset, latency, SLVT share, scan shift and fanout, the proof of the final netlist against the RTL, and the sequential proof against the RTL of `5cca401` with a 1,800 s budget |
| `make clock-report path-report view-report port-table setup-budget setup-stages` | clock insertion and skew with and without the port drivers, worst routed paths of both modes (SRAM inputs included), port timing of the Liberty views, the views against the port budgets of both bins reconciled with the sign-off's port slack, worst setup paths by cell, wire, clock and setup time, worst setup ends from the tree stage to sign-off |
| `make power-report power-steady tile-window bin-1000 load-use` | power by kind, unit, tree level and gate, power and IR drop over the steady tiles and the check of its window, slack and power at 1,000 ps in `build/signoff/softshell_dce_1000`, register loads and uses over the workload |
| `make vt-report census hold-shift region-area` | cells and TT leakage by threshold voltage, cells added by the flow and the hold cells on each input's path, hold slack from placement to routing and from the flow to the sign-off, cell area by floorplan region |
| `make congestion-report m6-routed` | mean M6 congestion over each SRAM on the global-route map, and the M6 tracks that the detailed routes use over each SRAM with the flow's overflowed gcell edges |

## What is where

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review, [release notes](doc/release_notes.rst) |
| `model/` | bit-exact Python reference model |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro (overwrites on write) |
| `tb/` | self-checking testbench and its test plan |
| `tests/` | model tests, case generator and generated cases, lane unit bench, own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks of the layout (floorplan, fanout, Vt share, scan chains) and its reports (port summary, census, region area, hold shift, Vt, power, congestion, routed M6, steady power window, DRC windows) |
| `signoff/` | sign-off configuration and locked limits (a `pending` list holds open items when there are any) |
| `runs/` | table of runs, run records, pictures and sign-off figures |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their versions and commands |
