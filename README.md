# Softshell-DCE

Softshell-DCE is the RGB-guided depth completion and upsampling engine of a phone camera's depth
processor. It takes 64 x 32 pixel tiles of a 10-bit YCbCr guide and sparse iToF depth on a 128-bit
stream, runs four passes of confidence-weighted joint bilateral diffusion on each tile in one of
two ping-pong tile buffers, and returns the completed depth and confidence of the 56 x 24 interior
on a 64-bit stream. It is hardened as one flat ASAP7 block, `softshell_dce`, at 1.0 GHz, with eight
256x128 SRAMs in a 4:1 strip.

![Routed layout](runs/images/layout.png)

## Targets and results

The block passes sign-off: `make signoff` on a clean checkout of commit `1bdeaa6` ended in
**SIGNOFF PASS** (28 checks passed, none failed), and the project's own checks passed after it.
The figures below come from that run (release-1 in [runs/](runs/README.rst)) unless a row names
another. Figures that rest on the SRAM's typical-only timing and power views are estimates. The RTL
is frozen at commit `5cca401`.

| Target | Required | Result | Source |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0 | +38.7 ps | sign-off, func mode |
| Hold at SS and FF | slack >= 0 | +44.3 ps SS, +4.9 ps FF | sign-off, both modes |
| Scan shift mode | 200 MHz | setup +250.9 ps, hold +4.9 ps | sign-off, shift mode |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derate | as required | sign-off sdc check |
| Port budgets | input 400 ps, output 450 ps | as required, port registers within 29.4 ps of the mean clock (limit 50) | sign-off |
| Read to write-back latency | at most 20 cycles | 19 cycles (LANES 2 and 1) | own check, latency |
| Register fanout after placement | at most 24 sinks | worst 20 | own check, fanout |
| Cloned registers pass equivalence | proved | equiv and rtl checks pass | sign-off, equivalence proof in CI |
| SLVT share | at most 25% of cells | 0% | own check, Vt share |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.07% (7.5 mV), fed at the M9 pins | sign-off |
| Tile rate | at most 4,200 cycles a tile | 4,118 cycles, 8.65 ms per 1920x1440 frame | bench workload run |
| RTL against the model | bit for bit | 11 bench runs pass, RTL and both netlists | sign-off bench, gatesim |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.4% and 98.8%; 93% and 90% | sign-off |
| Size | about 50,000 placed cells, 8 SRAMs | 51,345 synthesized, 59,697 placed | sign-off |
| Outline | about 4:1, 54% at the start | core 395.8 x 96.1 um (4.1:1), 54.2% placed, 55.9% routed | floorplan check, sign-off |
| Pins | input stream west, output stream east, none on long edges | as required | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 | sign-off routing |
| DRC, LVS | clean | 0 markers beyond stock rules, LVS clean | sign-off |

What is open or qualified:

- No sign-off item is open, so there is no `signoff/pending` list.
- Hold at FF is the thinnest margin in the block, +4.9 ps after the ECO.
- The rtl check rests on random cycles for 1,364 of 45,439 compare points in the lanes'
  datapath, as its note says. The equivalence check of the netlist against the synthesized one
  is a full proof.
- IR drop was fed over the block's own M9 pins. The drop at chip level depends on the bumps, and the
  top and the block share the 3% budget.
- The routed design holds 4,556 hold buffers against the plan's budget of about 1,100, and M6 over
  the lane-side macros runs at about 81% against the plan's 70% (see the run records).
- DRC ran on 91 of the die's 451 windows, as the sign-off command draws them.
- Four mutants survive; none can change an output (the reasons are in [tb/README.rst](tb/README.rst)).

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
| `scripts/` | the project's own checks of the layout (floorplan, fanout, Vt share, scan chains) |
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
| `make signoff` | everything from a clean build, one whole sign-off run and the own checks |
| `make own-checks` | four-state reset, latency, SLVT share, scan shift, fanout |
