Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. A second review later added DR-12 to DR-14, and the review of the power
recovery plan of release 1.3 added DR-15 to DR-19, and the review of the RTL power plan of
release 1.4 added DR-20 to DR-23, and the review of the area recovery plan of release 1.5 added
DR-24 to DR-27. A review of release 1.5 as handed off added DR-28 to DR-32, and the review of the
plan that answered it DR-33 to DR-37. Two faults found in release 1.6 added DR-38 and DR-39.
Each row gives the failing case, the
fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lane 0 saw row 2s-1 already updated in the same pass while lane 1 saw row 2s old. The
       missing row -1 then reached rows 0 to 6 after four passes, and interior rows 4 to 6 (168
       of 1,344 pixels) depended on the tile edge.
     - high
     - Every pass is a Jacobi step. The window gather keeps lane 1's row depth and confidence as
       read (32 x 64 bits) and gives it to lane 0 in the next stripe.
     - Model tests ``test_swept_order_equals_jacobi`` and ``test_interior_isolated_from_tile_edge``,
       and the bench compares the RTL with the model.
   * - DR-2
     - The platform's ``fakeram_256x128`` model ORs a write into the old word, so a depth falling
       from 0x000C8 to 0x000B4 was stored as 0x000FC.
     - high
     - The project's own overwrite model of the macro, ``sim/fakeram_256x128.sv``, is used in every
       simulation and named as the macro's model in the sign-off configuration.
     - Bench runs with depths that fall across passes, on RTL and netlists.
   * - DR-3
     - Framing by count alone: a block reset 500 beats into a tile, with the source going on, cut
       every later tile into 524 beats of one and 500 of the next.
     - high
     - Beat kind 1 marks a tile's first pixel pair. The loader discards pixel beats until one
       arrives, drops a partial tile, and discards beats past the 1,024th.
     - Bench runs that reset the block alone in mid-load, mid-compute and mid-unload.
   * - DR-4
     - With one lane a word column took four cycles and L became 21 or 22.
     - medium
     - With ``LANES = 1`` a stripe is one row, so the two-cycle column schedule and L = 19 stay. The
       throughput target is then missed and listed.
     - Model test for the one-lane order, and a ``LANES = 1`` build measured for L.
   * - DR-5
     - ``in_ready`` and ``out_valid`` came from flops with a synchronous reset, so a beat was taken
       at the edge after ``rst_n`` fell and lost.
     - medium
     - Both are ANDed with the reset synchronizer's output after their flops (see DR-13 for the
       synchronizer itself).
     - Bench run with ``rst_n`` falling mid-cycle and both handshakes pending.
   * - DR-6
     - At power-up a lane's clock gate closed while its valid and write-enable flops were still X,
       and an X write reached an SRAM with ``ce_in`` high.
     - medium
     - Every clock gate enable is ORed with the synchronized reset.
     - Four-state reset simulation: no X on control outputs, valid bits, ``ce_in`` or ``we_in``.
   * - DR-7
     - The SRAM needs 63 ps of input hold with derate and uncertainty, and a flop's clock-to-output at
       FF (37 to 56 ps) does not cover it on a shared leaf net.
     - medium
     - Each SRAM clock pin gets its own buffer, hung on the nearest tree net that gives its inputs
       at least 26 ps of hold at FF on placement wires while the register-to-SRAM setup keeps 200 ps
       at SS. Drivers of SRAM pins are not SLVT, and about 1,100 hold cells are budgeted.
     - The clock script's SRAM input hold and setup, the clock report's SRAM offsets at FF, and hold
       at FF in sign-off (estimates, typical-only SRAM view).
   * - DR-8
     - The row band above the macros was what 54% and 4:1 left over: 4.3 um with one lane, too
       little for the loader bus.
     - medium
     - The core height is set by the macros at 96 um and the length by the utilization.
     - The floorplan script derives the outline from the synthesized area, and the CI floorplan check holds it.
   * - DR-9
     - Only M6 runs east-west over the macros. About 600 wires cross a cluster's lane-side macro on
       70% of its M6 tracks, and a copy of the configuration there would exceed 100%.
     - low
     - Configuration snapshots and table copies sit in the lane region.
     - The global-route congestion map at the cluster edges.
   * - DR-10
     - A hole with neighbors at 1,600 and 1,601 LSB rounded to 1,601 with a stored depth of 0 and to
       1,600 with 3,200.
     - low
     - A hole's depth is taken as zero in N.
     - Model test ``test_hole_result_ignores_stored_depth``.
   * - DR-11
     - The plan said the streams stall only when the neighbors stall, but computation sets the rate.
     - low
     - The interface specification states the duty cycles and the tile rate.
     - Workload run, ``FIGURE tile_cycles`` held to 4,200.
   * - DR-12
     - The plan added the center as a fifth tap, which the requirements do not have. With a center
       at 1,000 mm and four neighbors at 1,016 mm, confidence 0.25 and table weight 0.5, the
       requirements give 1,016 mm and confidence 0.5, the plan 1,012.8 mm and 0.625. Model and RTL
       came from the plan, so the bit-exact comparison could not show it.
     - high
     - Four neighbor taps only. S = 0 leaves the pixel unchanged, which keeps an isolated valid
       pixel.
     - Model tests ``test_four_neighbors_only`` and ``test_zero_weight_keeps_pixel``, and the bench.
   * - DR-13
     - The synchronizer cleared at once when ``rst_n`` fell, so ``in_ready`` and ``out_valid`` could
       fall inside a neighbor's input delay, 50 ps before an edge, and a neighbor could see half a
       transfer.
     - medium
     - ``rst_n`` passes as data through both synchronizer flops, so assertion and release are
       clocked, and the handshake outputs change only on clock edges.
     - Bench run with ``rst_n`` falling mid-cycle, and output timing of both from their flops.
   * - DR-14
     - After a reset in mid-unload the next tile began with an ordinary beat, so a receiver that
       counts 672 beats or waits for ``out_last`` placed a good tile at wrong addresses.
     - medium
     - New output ``out_first`` on the first beat of each tile, on which a receiver restarts.
     - Bench run that resets in mid-unload and checks ``out_first`` on the next tile.
   * - DR-15
     - The plan measured the 1.0 GHz bin's power by setting the constraints' period to 1,000 ps
       alone. The workload still ran the bench at 0.909 ns, faster than the mode's clock, so the
       power check fails on the clock's period.
     - medium
     - The 1.0 GHz bin's timing and power come from a sign-off run of its own whose workload runs
       the bench at 1.0 ns (``signoff/softshell_dce_1000.toml``, ``make bin-1000``).
     - That run's power check, in the release 1.3 record.
   * - DR-16
     - Synthesis would gate the loader's ``head`` and ``spare`` registers, which capture
       ``in_data`` (input hold +15.7 ps at FF), and the packer's output registers (the worst port
       register, +22.2 ps from the mean clock against 45.45 ps). A gate's delay moves these
       clocks, and padding 128 input bits would eat most of the hold cells left under the cap. A
       gated first flop of a chain would move the clock that ``scan_in`` is timed against.
     - medium
     - Port registers are kept out of gating, and each chain's first flop is taken from a free
       branch of the tree when the chains are ordered after the tree.
     - Input, output and ``scan_in`` hold and the port-register offset before and after, in the
       release 1.3 record; the floorplan check fails a chain that starts behind a gate.
   * - DR-17
     - RTL enables on the tile buffers' select tags change their next-state function, so the new
       RTL could not be proved against the frozen RTL, and the frozen function would rest on the
       locked testbench alone.
     - medium
     - Gating comes from synthesis only, and the RTL stays frozen at ``5cca401``. Release 1.4
       changes the RTL after all, with the safeguards of DR-20 to DR-23.
     - The final proof of the gated netlist against the RTL.
   * - DR-18
     - The proof synthesized again and required the same netlist, while a gated netlist needs the
       synthesis run's gating hints, which can change the netlist a little. Either the proof lacks
       the hints or the comparison of netlists fails.
     - high
     - The flow's synthesis writes its stages and hints beside the netlist, stamped with the
       netlist's hash, and the proof reads them.
     - ``make equiv`` in CI and the final proof, both on the gated netlist.
   * - DR-19
     - The plan's target (-4.57 mW) was set before any measurement. The enable flops and those
       changing in under 2% of cycles draw 3.97 mW, each gate adds power of its own, and 6,000 of
       the workload's 40,663 cycles are the bench's wait after the last tile.
     - medium
     - The target is 3.6 mW off the logic's share on the sign-off workload, and the records also
       give the power over the steady tiles alone, before and after.
     - The power tables of the power recovery record and of the release 1.3 record.
   * - DR-20
     - Loading the compute read data only when a read returns would change what the window gather
       takes where no read returns. In stripe 15 row 32 is absent and bank 0 is not read, yet the
       gather still takes ``compute_data[0]`` into its window and lane 1's lower neighbor. The
       same holds for bank 3 at stripe 0 from pass 1 on, and for banks 2 and 3 when the tile's
       last odd pixel takes its right neighbor. Only zero confidence hides the held value, so an
       assertion of equality wherever the value is used fails about 960 cycles into the first
       tile.
     - medium
     - ``compute_data`` loads at the gather's step and two cycles later (``compute_load``), for
       every bank, so the gather sees the frozen RTL's value in every cycle that it reads.
     - The assertion ``compute_held`` in every bench run, seen failing with the later take cut.
   * - DR-21
     - An enable on a register without a reset is low through reset, so the register keeps its
       unknown power-up value until its first load, and the four-state reset check fails on the
       RTL and on the gated netlist.
     - medium
     - Every register without a reset that gets an enable has its unit's reset leaf ORed into the
       enable, as the RTL clock gate wrapper does.
     - The four-state reset check on the RTL and on the synthesized netlist.
   * - DR-22
     - A sequential proof of the new RTL against ``5cca401`` with the SRAMs cut out compares each
       SRAM's data input, and the held ``sram_data`` differs from the frozen one in cycles with the
       write enable low, so the proof ends not equivalent.
     - medium
     - For that proof only, a harness outside ``rtl/`` presents each SRAM's data input as
       ``(ce & we) ? wdata : 0`` in both designs. Its outcome is recorded as it comes, and an
       undecided or failing proof is never counted as a pass.
     - The sequential proof in the release 1.4 record.
   * - DR-23
     - A stuck-at-1 mutant on a new enable is the frozen RTL, so every run passes, and mutants are
       drawn without assertions. Only a proof can replace such a mutant, and it may stay
       undecided, while the default draw had few control mutants to spare.
     - medium
     - Each kind's enable is written once as one named signal, ``compute_data`` loads wherever
       the gather reads it, and the mutant check runs on the new RTL for the default seed and
       seeds 1 to 6 before any layout work. A survivor gets a better test where one can exist, or
       stays a listed miss with its reason.
     - The mutant draws in CI and in the release 1.4 record.
   * - DR-24
     - The mesh's M5 pairs are cut over each macro and its halo, as are the rails, so a row segment
       beside a macro is fed only by a pair above it. With 4 um end regions the east strip lies
       between the pair over ``b3`` (cut) and the next pitch, outside the core, so its 318 row
       segments below the band reach no strap, and the grid, IR and LVS checks fail.
     - high
     - An end strip narrower than the mesh pitch gets an M5 pair of its own placed from its end of
       the core (the west strip holds the mesh's first pair), and the floorplan stage fails when a
       row segment has no strap of either supply above it. The 24 um end strips of release 1.7 hold
       four pairs of the mesh each.
     - The floorplan stage's check, seen failing with the east strip's straps taken out (638
       supplies of 319 row segments); CI's early run; the sign-off's grid, IR and LVS checks.
   * - DR-25
     - The hold cells stood at 1,445 against 1,500. The shorter wires from the west pins to the
       loader take about 7 ps of hold from the ``in_data`` ends, which already sit at the ECO's
       14 ps, so each padded bit needs about one cell more, about 80 in all.
     - medium
     - The input ends' hold is planned with the outline: each leaf of the loader's input
       registers moves to an earlier feed of the free tree where one within reach gains hold
       inside the port-register bound, and the hold cells on each input port's path are counted
       by stage.
     - The census at the tree stage and of the routed layout, and the sign-off's hold at FF, in
       the release 1.5 record.
   * - DR-26
     - The plan's routed bar of 58% of the M6 tracks over the lane-side macros is looser than the
       target of about 82% on the global-route map. At release 1.3's ratios 82% is 53.6% routed
       over ``b1`` and 54.7% over ``a2``, and release 1.4 reads 55.9% over ``a2``.
     - medium
     - Bars of 53.6% over ``b1`` and 54.7% over ``a2`` routed, with the flow's own global route's
       overflow over each macro. The rise of release 1.4 is traced to the nets that cross and
       attacked at its cause, or M6 stays open with its best figure.
     - ``make m6-routed`` with the flow's congestion report, in the release 1.5 record. Open for
       ``a2``.
   * - DR-27
     - The floorplan check compares the die with the settings and the specification's goal stays
       at 40,200 um2, so a later widening of the new 36,177 um2 outline would pass every check.
     - low
     - The project's sign-off configuration adds a goal of 36,200 um2 for ``die_area_um2``
       beside the specification's. Release 1.7 drops it with the short outline (DR-39).
     - The sign-off's goals in every run.
   * - DR-28
     - The integration notes gave clock arrivals from the clock report, which drives every input,
       ``clk`` included, with a buffer, and set them against Liberty views written without port
       drivers. An input changing at the mean arrival was said to hold 45.0 ps longer than
       ``out_ready`` needs at FF, while the block's own timing read 14.2 ps at the ``in_data``
       ends.
     - high
     - The clock report also runs on the views' basis, without drivers and on the sign-off's
       extraction, and gives the early and late mean arrivals. ``make port-table`` sets the
       views' arcs against the budgets of both bins and modes and fails where the worst setup
       at SS or hold at FF of ``in_data``, ``scan_in`` or ``out_ready`` differs from the
       sign-off's own by more than the uncertainty.
     - ``make port-table`` in the release 1.6 record, seen failing with the arrivals of the
       release 1.5 notes (18.1 ps on ``in_data`` at FF).
   * - DR-29
     - The hand-off SPEF and the Liberty views came from the flow's extraction, while the
       sign-off extracts with its own via resistances and read hold at FF up to 7.7 ps worse on
       register ends.
     - medium
     - ``make views`` runs the sign-off's parasitics check in a run of its own, writes every
       Liberty view from its extraction of the view's corner and hands that SPEF off. The target
       fails if the SS and FF extractions differ.
     - The views of the release 1.6 record and ``make port-table``.
   * - DR-30
     - Both modes derated the SRAM with ``-cell_delay`` only, which does not reach the setup and
       hold values of its checks, so the 50 ps hold at FF was timed as 58 ps with the
       uncertainty, not 63 ps.
     - medium
     - A check derate of 1.10, early and late, on the SRAM in both modes.
     - The path report's SRAM input paths (library setup and hold 55.0 ps at SS and FF) and the
       sign-off's slack in the release 1.6 record.
   * - DR-31
     - The README called DRC clean although 126 of the 407 windows, over the SRAM clusters and
       both end strips, were never drawn, and the integration notes did not say so.
     - medium
     - The README's table and the integration notes give the windows drawn, and the run record
       the map of the windows never drawn. The draws are repeated on each new layout.
     - The 16 DRC draws on the release 1.6 layout.
   * - DR-32
     - The README had grown to 277 lines with six release histories, and its table mixed the
       specification's targets with the project's release bars.
     - low
     - A short README with the specification's targets and the project's bars in separate tables,
       and the history in the release notes.
     - The README and the release notes.
   * - DR-33
     - Taking the core grid's M6 pairs off the lane-side SRAMs cannot lower the routed M6 figure,
       which counts all 1,312 tracks over a macro, the tracks under the straps included.
     - medium
     - Dropped. Every M6 trial is judged by ``make m6-routed`` on the routed trial.
     - The routed M6 figures of each trial in the release 1.6 record.
   * - DR-34
     - Without the M6 pairs over an SRAM no via joins its M5 grid to M7, so the SRAMs would float
       and the grid, macro and LVS checks fail.
     - high
     - The pairs over the SRAMs stay.
     - None needed.
   * - DR-35
     - Moving ``out_ready`` to the band with the outputs puts 38 to 97 um of wire on the block's
       worst setup end (``packer.out_data``, +23.5 ps), which placement cannot judge.
     - high
     - Only the 75 outputs move to the band's height. ``out_ready`` stays at its loads' height,
       and the move is judged on the routed trial.
     - The routed trial's port timing and ``make m6-routed`` in the release 1.6 record.
   * - DR-36
     - The trials would be judged on overflow and setup alone, while the short outline's
       placements needed 1,226 to 1,636 hold cells at the same settings, and the SRAM check derate
       takes 5 ps from each SRAM input.
     - medium
     - Each trial is judged at the tree stage by the census against 1,500 hold cells and 56,500
       placed cells before it is routed.
     - The census of each trial in the release 1.6 record.
   * - DR-37
     - ``make power-steady`` ran the power check alone, so no IR figure existed at the steady
       tiles' power.
     - low
     - The steady-tile run includes the IR check.
     - The steady-tile run in the release 1.6 record.
   * - DR-38
     - A reset pulse sampled low at one or two edges stops the simulation on ``compute_held`` or
       ``pack_held``. Their antecedents look four and six edges back, and the reset clears the
       step and return flags between antecedent and load, while ``disable iff`` covers only the
       edges at which the leaf itself is high, so an attempt from before the reset checks a load
       that rightly never came.
     - medium
     - Each attempt is dropped when a reset leaf that clears a flag of its own chain was high at an
       edge inside its window. The other held-register assertions have no reset between their
       antecedent and their load.
     - The locked bench's directed resets of one, three and five edges and ``reset_random``, in
       both lane configurations.
   * - DR-39
     - Release 1.5 shortened the core after the outline had been fixed, so the netlist filled 59.8%
       of the core against the specification's starting utilization of 54%, and the floorplan
       check passed because it compared with a setting that had moved with the outline.
     - high
     - The outline of release 1.4 again (core 395.82 x 96.12 um, 53.8% at the floorplan), and the
       floorplan check holds the placed design to 54% within 2 points, with no setting between.
     - ``make ci-flow`` and ``make chains-final``; the check seen failing on the placed release 1.6
       design (60.5%).
