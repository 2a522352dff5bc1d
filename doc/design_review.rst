Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits with errors and mode changes, and the budgets.
Each finding below comes with the case that breaks the unfixed plan. Findings S1 to S5 come from a second reading of the plan, done after the RTL was written, and each was run on the design as it stood.
Findings C1 to C4 come from a review of the first change after the RTL freeze, done with the specification and the change alone before the change was built (see the closure changes below). Findings G1 to G7 come from a review of the same kind of the clock gates split by region in the flow, before the split entered the flow. The plan and the specification carry every fix.
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block row j+1 is classified into slot (j+1) mod 8, which ahead of the classifier still holds row j-7. A pass overtakes the classifier and carries a halftone label from 28 lines above into row j. With halftone in rows 0 to 2, a full-width text band in rows 3 to 5 and white paper below, row 9 takes label 9 and growth floods the white region.
     - high
     - The incoming row is outside the mask (no seed, passes nothing) until the classifier's sweep has ended. Row states are fixed per pass, and the write mask travels with the column. Every row is invalid after reset and at each strip start.
     - bench run ``test=regions``, the image above in 40 lines, checked against the model
   * - R2
     - With a three-cycle read-to-write latency the classifier writes in a regularizer read phase, and an overtaking pass reads the word being written. The kit's model returns the old word, so only silicon shows it.
     - medium
     - Write-back exactly four cycles after the read, so write-backs use phases 0 to 2 and the classifier phase 3. The filter's read in phase 3 is 64 columns away from the classifier's write. The label-map wrapper asserts that no write and read meet on one word.
     - the wrapper's assertion, active in every bench run
   * - R3
     - A drain of exactly 13 lines stops with the last pixels, including the one with ``pix_out_strip_end``, still inside the block.
     - high
     - Drain until the output pixel carrying strip end has been taken.
     - bench runs ``test=edges`` (strips of 1, 6, 17 and 3 lines, back to back and with none following, backpressure in the drain) and ``test=stalls +seed=1``, ``+seed=2``
   * - R4
     - ``advance`` is a register, so when ``pix_out_ready`` drops two pushes are already committed. A two-entry buffer either loses pixels or runs at 667 pixels per 1,000 cycles.
     - high
     - Three-entry output buffer, ``pix_out_ready`` only on the hold mux and the write enable, ``advance`` counts occupancy plus pushes in flight. The input side is sized the same way.
     - bench run ``test=workload`` (1,000 pixels per 1,000 cycles) and ``test=stalls`` (random and 1,1,0 backpressure, pixel for pixel)
   * - R5
     - The pixel side raises the acknowledge and ``rst_pix_n`` asserts 30 ns later. The register side has already caught the acknowledge and pulses ``reg_ack`` for a write that the reset erased.
     - medium
     - ``rst_pix_n`` reaches the register side only through a two-flop synchroniser, and nothing on ``clk_reg`` is reset by it. An acknowledge already in the register side's synchroniser still ends its transfer, whose write the reset then erases, and the interface page says so. The pixel side stays idle until the register side has seen the reset, so every other open transfer is carried out after it. The payload register loads only when a request is taken.
     - bench runs ``test=resets`` (16 pixel-domain resets at offsets of 3.5 to 150.5 ns from a register request, 16 register-domain resets during a checked strip) and ``test=resetack`` (S4)
   * - R6
     - A kernel spans two words. A strip that starts between the two writes runs with two new and four old coefficients.
     - medium
     - Commit bit. The active copy loads at the first strip start after a commit, and the bit reads as pending until then.
     - bench run ``test=registers``, a kernel written across a strip start with COMMIT pending until the next
   * - R7
     - A vertical spacing needs both peaks in the 16 map rows, so it is at most 15. At N = 16 the vertical bins for 16 and 17 are always zero, yet cost cells.
     - medium
     - Vertical bins only up to 15, horizontal bins for every candidate. Above 15 the classifier uses the horizontal estimate alone. Bins are weighted by their opportunity in the window.
     - model self-test (at 16 candidates) with 0-degree screens of period 17, 15 and 6, and bench run ``test=regions`` with the same screens at the block's 12 candidates, where 15 and 17 lie outside the range and stay contone
   * - R8
     - Peak word 15 of row 4j+5 needs pixel (4j+6, 1023), so the last reads and label writes fall in line 4j+7. An enable keyed to line 4j+6 loses the rightmost 68 columns.
     - medium
     - The estimator runs from the first peak-word write of line 4j+6 to a fixed position in line 4j+7, which also ends the incoming state.
     - bench run ``test=edges``, halftone in the first and last block columns, checked against the model
   * - R9
     - About 5,900 named flops alone take 0.40 mm2 as scan flops with padding, and the planned outline starts at 57% against 52%.
     - high
     - The outline is derived from the first synthesis with the padding counted, starting from 0.75 mm2 of cells.
     - the floorplan check on the first placement: 52.1% at the start with the padding counted, on a die of 2981.76 um by 1863.54 um (run record "First placement and clock tree")
   * - R10
     - The slow Liberty asks 1.01 ns of hold on SRAM data and 0.92 ns on address, against a flop's 0.27 to 0.40 ns clock-to-output, so about 736 pins miss by 0.6 to 0.7 ns.
     - medium
     - Each SRAM clock pin is tapped about 0.75 ns ahead of its flops, as deliberate skew in the clock script.
     - SRAM clock pins 0.69 to 0.80 ns early after the tree, an estimate at placement parasitics (run record "First placement and clock tree"); on the routed block 0.64 to 0.90 ns at the slow corner with no setup or hold miss at any corner in the ECO touch-up, and the clock check passed at every corner in the relay run
   * - R11
     - Each 100 um channel offers about 416 tracks and would carry 256 read bits, the write word, the input pixel and about 700 pin escapes.
     - medium
     - Each bank reads in a fixed phase and writes two cycles later, and the four banks of a channel share one 64-bit read bus selected after the capture flops.
     - global route of the flow: 2,414 overflows over the banks at the first placement, none at 6d680b5 with the anchored read path, the per-channel controls and the route's own adjustments, and none at the first attempt on the second routed block (run records "First global route", "Line-store routing: anchors and channel copies", "First routed block: make signoff from a clean checkout" and "Second routed block: the closure flow and its ECO")
   * - P1
     - Rows below the strip were to be read through the clamp from rows already read. From drain line H+2 on all three front rows are row H-1, whose bank also serves a filter read in that line, so the bank would need two reads in a word period.
     - high
     - Each drain line stores a copy of the row above, so the replicated rows are in the banks and the schedule is unchanged.
     - bench runs ``test=edges`` and ``test=framing`` (strips of 1 to 17 lines), checked against the model
   * - P2
     - ``pix_in_ready`` registered from the buffered flags falls one cycle after the strip-end pixel. A pixel of the next strip taken in that cycle waits through the whole drain and breaks the latency limit.
     - medium
     - The strip-end flag at the port enters the ready flop's input, so ready falls in the next cycle.
     - every bench run checks that ``pix_in_ready`` stays low through the drain
   * - P3
     - After ``rst_reg_n`` the register side's acknowledge synchroniser, which only the pixel-domain reset clears, can still hold the old acknowledge for one cycle, and a new request taken at once completes with stale data.
     - medium
     - ``rst_reg_n`` also resets the acknowledge synchroniser. The pixel side drops the old acknowledge within three ``clk_pix`` periods (25.4 ns), before the synchroniser samples again more than two ``clk_reg`` periods (40 ns) after the reset fell.
     - bench run ``test=resets``, 16 register-domain resets with a request in the first cycle after each
   * - S1
     - Strips come back to back with valid held high. If ``pix_in_ready`` fell only two cycles after the strip-end pixel, the next strip's first pixel would wait in the input buffer through the whole drain, at about twice the latency limit, and a pending commit would load while the old strip is still being filtered.
     - high
     - Already in the design (P2): the strip-end flag at the port clears the ready flop's input, and the active configuration loads only when the drained pipeline takes the next strip start.
     - bench run ``test=backtoback`` (strips with no gap and a commit in mid-strip, latency against 16,424 cycles, old kernels to the end of the first strip)
   * - S2
     - A 75 lpi screen at 600 dpi with flat 4x4 dots of 0 on 255 has no strict 3x3 extremum, so the peak map stays empty and the screen is neither found nor descreened.
     - high
     - A pixel must be strictly below (above) its four earlier neighbours in raster order and below (above) or equal to the four later ones, so a flat dot gives one peak at its top-left pixel. Border pixels are excluded explicitly. Note that flat text strokes now give single peaks too.
     - bench run ``test=flatdots`` (414 interior blocks must be halftone), model self-test ``check_flat_dots``
   * - S3
     - Software commits set A and starts writing set B before the next strip start. The load then takes half of A and half of B.
     - medium
     - A write to the programmed configuration while a commit is pending cancels the commit, so the active copy keeps its old complete set until software commits again.
     - bench run ``test=commitwrites``, model self-test ``check_commit``
   * - S4
     - ``rst_pix_n`` falls just before a ``clk_reg`` edge while ``reg_ack`` is high. Its asynchronous clear of the register side's acknowledge path hits flops whose receivers are running, and the port can hang or acknowledge twice.
     - high
     - Nothing on ``clk_reg`` is reset by ``rst_pix_n``. The register side sees the pixel reset only through a synchroniser and hands it back, and the pixel side of the bridge stays idle until then. The register side takes no request in its ``reg_ack`` cycle.
     - bench run ``test=resetack`` (pixel resets off every clock edge during transfers and in the ``reg_ack`` cycle, one ``reg_ack`` per transfer, no change between ``clk_reg`` edges)
   * - S5
     - At a regularizer turnaround the reads are 254, 255, 255, 254, and the write-back of 254 lands in the cycle of its second read.
     - medium
     - Already in the design: the first two columns of a pass are not read from the memory. They come from the turnaround register, so no read meets a write on one word, and the wrapper's assertion holds.
     - bench run ``test=turnaround`` (the regions case under stalls of period 5 and 7; the wrapper assertion stops the run on a collision)
   * - C1
     - ``pixel_input`` gets a second clock gate (``u_gate_pixel``) for ``pos_pixel`` and ``pos_store``, which sit beside the line store's write side, south of the banks, while the line and column registers sit north of them. Both gates take ``advance_next``. If the new gate's enable arrived late at its latch, the pixel would move one cycle after its position, and the line store would write a stale pixel at column 0 of a new strip with no other sign.
     - medium
     - None in the RTL. The enable check of each clock gate is a setup check that the sign-off command times at every corner, with no exception on it. The flow places each gate at the centre of its registers and repairs the enable net after the tree.
     - the sign-off command's setup check, enable pins of clock gates included, which passes in the ECO touch-up and the relay run; gate-level simulation of every bench run (sign-off ``gatesim``), which passes on the second routed block and in the relay run
   * - C2
     - The read pointer's second copy (``read_select_flags``) and the input buffer's pointer are equal registers. A synthesis step that merges equal registers would fold them back, and the worst setup path of the ECO run would return unchanged.
     - low
     - The copy carries ``keep``, and an assertion checks in every cycle that the two copies are equal.
     - the assertion, active in every bench run; the synthesised netlist keeps ``u_pixel_input.read_select_flags``, and the sign-off command's RTL comparison passes on the second routed block
   * - C3
     - ``pos_line_ahead`` holds ``pos_line`` + 1 so that the strip start and the column wrap only select the next line. If it fell out of step (after a reset, at a start, at the 0xFFFF wrap), lines would be numbered wrongly from then on.
     - low
     - Reset to 1 with ``pos_line`` at 0, loaded together with ``pos_line`` on the same gated clock, and set to 1 at every start. An assertion checks the relation whenever the state machine is not idle.
     - the assertion, active in every bench run; a side-by-side simulation of the old and new ``pixel_input`` over 10.5 million random cycles, including both wraps, run once for the review and not kept, gave no difference at any port
   * - C4
     - ``period_bin``'s ring of 16 group counts is written as one register per slot. A wrong index would shift a group count by one slot and every period estimate would change.
     - none
     - No finding. The old and new modules gave the same slots and ports over 200,000 random cycles in Icarus and Verilator, with shifting and normal cycles, in a simulation run once for the review and not kept.
     - bench runs ``test=estimator`` and ``test=workload``; the sign-off command's RTL comparison, which passes on the second routed block and in the relay run
   * - G1
     - Each gated register of the synthesised netlist is clocked by its wrapper's cell (``u_cell``). After the split, most registers of the line store's main gate are clocked by a clone that has no counterpart there, and an equivalence proof that matched the gate's latch by instance name would leave them unmatched or undecided.
     - high
     - None in the change. The sign-off command proves clock gates as enables and accepts cloned gates.
     - the sign-off command's ``equiv``, ``structure`` and ``crossings`` on the tree-stage database of the trial with nine clones (``-D stage=4_1_cts``), which pass, and the same checks in the clean run
   * - G2
     - If every region with four or more registers got a clone, the line store's main gate (118, 20, 756 and 169 registers in the four regions) would keep none and drive an empty net.
     - medium
     - The region with the most registers stays on the original gate, which keeps its name. Only the other regions get clones.
     - the tree-stage log (FLW-0845 names each clone and its registers); in the trial the original gate kept the 756 registers east of the banks
   * - G3
     - A region with fewer than four registers keeps them on a gate of another region, so its leaf net still crosses the banks. A small clone needs delay buffers to match a large subtree.
     - medium
     - Kept, since a clone for one to three registers costs more delay cells than the crossing costs skew. FLW-0846 counts the registers left on a gate of another region (one in the trial, a ``pixel_input`` register east of the banks).
     - the count in the tree-stage log, and the routed skew in our clock report of the clean run
   * - G4
     - Two registers a few microns apart across a region border now sit on different gates and share no clock buffer below the gates, so a short path between them (a scan hop) carries the derate on both whole subtrees at the fast corner.
     - medium
     - Hold is repaired at the tree stage, at global route and in the ECO, with a margin.
     - the sign-off command's hold checks in ``func`` and ``shift`` at the fast corner in the clean run; hold buffers at the tree stage (445 in the trial, 610 without the split)
   * - G5
     - The change rests on the claim that the line store's gated nets detour round the banks' east end and spread the registers' arrivals, which had not been shown by a figure. The 0.5 ns skew budget is the floorplan document's, not the specification's.
     - medium
     - Measured on the trial before building: skew 0.415 ns at the tree stage (0.502 ns without the split) and 0.61 ns at global route (0.78 ns), our clock report and a timing session on the trial's databases. The budget is derived in the floorplan document from the constraints.
     - our clock report on the routed database of the clean run
   * - G6
     - The register counts given with the change sum to 1,063 for the line store's main gate, while the tree's structure report counts 1,166 registers below it.
     - low
     - The regions are taken from the SRAM placement (the banks' east edge, their north edge and the middle between the second and third bank rows), and the counts are those of the gate's own net at placement. The structure report's larger count was not traced.
     - the tree-stage log (FLW-0845 and FLW-0846)
   * - G7
     - Clones have no wrapper in the RTL, so a constraint or script that named a gate's instance would miss them.
     - low
     - Each clone takes the original's name with the region as a suffix (``u_line_store.u_gate.u_cell_north``). No constraint, sign-off setting or script of ours names a gate's instance, which a search of ``constraints/``, ``signoff/``, ``scripts/`` and ``flow/`` showed. The clocking section of the floorplan document describes the split.
     - the sign-off command's ``sdc`` check, which fails on a name that matches nothing
