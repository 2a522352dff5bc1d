Clock gates by region, SRAM taps on the routed block and the trunk stage in the ECO
===================================================================================

Three changes were tried on copies of the databases of the clean run at 6530846 before they went into a whole run.
Each trial ran at four threads, beside other runs.

Clock gates split by region
---------------------------

The clean run at 6530846 ended with 0.78 ns of ``clk_pix`` skew at the slow corner against the budget of 0.5 ns, and the line store's main gate alone spread its registers over 0.62 ns after routing (run record "Clean run at 249a28e", section "The clock tree after routing").
The registers of several gates lie on both sides of the line store's banks, which block Metal1 to Metal4.
Counted on that run's placement, with the regions fixed by the banks (the lower and upper channels, east of the banks at x = 1,660 um and north of them at y = 989 um):

.. list-table::
   :header-rows: 1

   * - Gate
     - Lower channel
     - Upper channel
     - East
     - North
   * - ``u_line_store.u_gate``
     - 118
     - 20
     - 756
     - 169
   * - ``u_line_store.g_channel[0].u_gate``
     - 189
     - 9
     - 60
     - 0
   * - ``u_line_store.g_channel[1].u_gate``
     - 0
     - 230
     - 27
     - 0
   * - ``u_edge_detect.g_register[0].u_shift_gate``
     - 0
     - 0
     - 592
     - 432
   * - ``u_descreen_filter.u_gate``
     - 0
     - 0
     - 331
     - 112
   * - ``u_peak_detect.u_gate``
     - 0
     - 0
     - 39
     - 105
   * - ``u_pixel_input.u_gate_pixel``
     - 16
     - 0
     - 1
     - 0

``flow/clock_pre.tcl`` now gives each further region with four or more registers a clone of the gate, and the change was reviewed before it entered the flow (design review, findings G1 to G7).
The trial built the tree from that run's ``3_place.odb`` with ``make do-cts`` and then ran ``make do-grt``:

.. code-block:: text

   [INFO FLW-0845] u_line_store.u_gate.u_cell: 169 registers north of the banks moved to u_line_store.u_gate.u_cell_north.
   [INFO FLW-0846] 9 clock gates cloned by region.
   [INFO FLW-0844] 53 clock gates moved to their registers, 21591 um in all.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Run at 6530846
     - Trial with nine clones
   * - skew and mean insertion at the tree stage (our clock report, placement estimates)
     - 0.502 ns, 3.07 ns
     - 0.415 ns, 2.77 ns
   * - ``u_line_store.u_gate``: registers, spread at the tree stage
     - 1,166, 0.42 ns
     - 860 (three clones beside it), 0.15 ns
   * - setup after the tree stage's repair, hold buffers
     - -0.169 ns, 610
     - -0.016 ns, 445
   * - skew and mean at global route (timing session with the flow's global-route estimates)
     - 0.78 ns, 3.22 ns
     - 0.61 ns, 2.98 ns
   * - setup after global route and its repairs (the flow's estimates)
     - -0.30 ns
     - -1.85 ns; +0.01 ns with the setup repair below

The sign-off command's ``equiv``, ``structure`` and ``crossings`` passed on the trial's tree-stage database (``-D stage=4_1_cts``), which answers finding G1 before the whole run.

At global route the first trial fell to -1.85 ns in the last step, the electrical repair on the final routes (``flow/global_route_post.tcl``).
The worst path ran from ``u_line_store.filter_col[4]`` to ``u_descreen_filter.fold_kernel[37]``, through a chain of ``buf_1`` fanout buffers that this repair had hung on the kernel select, and it had -0.06 ns in the run at 6530846.
The step now ends its repair with ``repair_timing -setup``, which took the same trial to +0.01 ns and +0.04 ns of hold.

SRAM taps on the routed block
-----------------------------

The label map's SRAM clock led the registers by 0.909 ns in the clean run at 6530846, over the plan's 0.6 to 0.9 ns.
Its tap was chosen at the tree stage, 0.79 ns ahead with placement estimates, and routing moved the eleven leads by -0.12 to +0.17 ns.
The ECO's repair step now reads the leads on the sign-off extraction and moves a tap that lies outside 0.65 to 0.85 ns.
On a copy of that run's ECO drivers database, with the extraction of the same database:

.. code-block:: text

   [INFO FLW-0873] u_period_estimator.u_map.u_macro_clock_buffer: tap moved from delaynet_69_clk_pix to clknet_leaf_2_clk_pix, 0.654 ns ahead estimated.
   [INFO FLW-0873] u_line_store.g_bank\[3\].u_bank.u_macro_clock_buffer: tap moved from clknet_1_0_1_clk_pix_regs to delaynet_89_clk_pix, 0.737 ns ahead estimated.
   [INFO FLW-0873] u_label_regularizer.u_map.u_macro_clock_buffer: tap moved from delaynet_69_clk_pix to delaynet_70_clk_pix, 0.769 ns ahead estimated.

After the step's route and the trunk stage, our clock report on the command's extraction gave leads of 0.725 ns (period estimator, 0.884 before), 0.720 ns (bank 3, 0.618) and 0.862 ns (label map, 0.911), all eleven within 0.66 to 0.86 ns, and CLOCK PASS at the slow corner.
The estimate missed the label map by 0.09 ns, so the step's second run after the trunk stage measures the choice again.
This trial ran an earlier form of the choice, which charged every tap 0.5 ns a millimetre for its distance and so took a near leaf net for the period estimator; the flow charges only the distance beyond the present tap's, which picks ``delaynet_70_clk_pix`` (0.743 ns estimated) for it.
The trial's ECO session also stopped after writing its database, because the script was edited while the session was reading it; the run records of the whole runs rest on clones of their commits.

The trunk stage after each ECO step
-----------------------------------

The trunk repair that ended each ECO step followed the incremental route's guides and left 52 of 53 clock-layer places (run record "Clean run at 6530846").
In the trial the trunk stage ran on the repair step's output instead:

.. code-block:: text

   [INFO FLW-0891] Round 1: 53 clock-layer places on 13 trunks.
   [INFO FLW-0891] Round 2: 6 clock-layer places on 3 trunks.
   [INFO FLW-0891] Round 3: 7 clock-layer places on 4 trunks.
   [INFO FLW-0891] Round 4: 7 clock-layer places on 4 trunks.
   [INFO FLW-0891] Round 5: 7 clock-layer places on 4 trunks.
   [WARNING FLW-0905] 7 clock-layer places left after 4 rounds.

The same four trunks came back in every round, and the copy's route of them ended with four violations each time.
Three of them meet at the upper channel's east mouth: the ECO's split buffer of ``u_line_store.g_channel[1].clk_write`` was legalised 50 um from the centre of its eight buffers, to (1670, 803), and its net and the gate's own net run through the mouth.
The fourth, ``delaynet_102_clk_pix``, drives a relay in the lower channel from the upper one, across the banks.
The stage takes the count from 53 to 7, not to zero, on this database.

The copy's route report (``detailed_route -output_drc``) gave the cause: every violation was a short on Metal3 between the split net's via stack at a buffer input, at (1650.1, 727.8) and (1638.1, 735.4), and an obstruction, that is another net's wire laid in as a fixed shape.
aaaaa02 leaves other nets' wires within 1.5 um of a trunk's pins out of the obstructions, so that those nets give way in the block instead.
On the same database the copy then routed the four trunks without a violation, and the stage ended in its second round:

.. code-block:: text

   [INFO FLW-0891] Round 1: 7 clock-layer places on 4 trunks.
   [INFO FLW-0897] 0 violations after the trunks' route on the copy.
   [INFO FLW-0891] Round 2: 0 clock-layer places on 0 trunks.

The rule script on its output counted 0 clock-layer places, 0 cells short of their padding and 0 reserved-track violations (MANUFACTURABILITY PASS).
