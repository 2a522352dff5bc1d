Clean run at 249a28e: the trunk stage in three steps
====================================================

``make signoff FLOW_THREADS=8 TRUNK_STAGE=1 SIGNOFF_ARGS=--record`` ran from a fresh clone of 249a28e, with an empty build folder, on a machine new to this project.
It built the block from synthesis through the ECO and the three steps of the trunk stage to the final stage, wrote the views, ran ``signoff run --record`` and our own scripts.
It started at 00:57:59 and ended at 04:15:01 UTC (3 h 17 min) and exited with an error, because ``make check-rules-stages`` failed on databases before the last trunk step; every other step passed.
Up to the ECO, 249a28e builds the block as the release run at f68c562 did (the files that build it differ only in the trunk stage's targets and scripts), and this run reproduced that run's figures there: -0.42 ns and -0.06 ns before the ECO, 152 clock-layer places after it.
A fresh clone of a5fe9a3 (documents after 249a28e) passed ``.ci/run`` beside it with an empty home folder (10 passed, 0 failed, 11 minutes with ``FLOW_THREADS=4``).

The sign-off command's verdict:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  lvs          12 of 12 items passed, 724 s
   PASS  drc          3 of 3 items passed, 2454 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.18015 hold_slack_ns=0.052844 ...
   SIGNOFF PASS potoroo_seg: 30 passed; not applicable: lock, frozen, levels, record

The lock check was not applicable: the clone stood in a folder beside which the command found no locked limits, so it compared nothing.
A byte comparison (``cmp``, file by file) of the copy in ``signoff/`` with the locked limits, made the same day, found them equal; that comparison is ours, not the command's.
This run's ``runs/signoff.csv`` stayed in its clone and is not committed, for that reason.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Figures
   * - synthesis, floorplan, placement
     - 01:04
     - 31,883 logic cells and 9,716 registers
   * - clock tree, global route
     - 01:13
     - no overflow
   * - detailed route with the trunk repair
     - 01:44
     - 87 clock-layer places on 46 trunks before the repair; after it 63 places and 4 cells short of their padding (rule script)
   * - ECO, drivers and repair steps
     - 02:12
     - before: -0.42 ns and -0.06 ns; 37 relays, 3 split buffers, 1 buffered driver; repair step before -0.55 ns and -0.09 ns, 281 hold buffers, after +0.10 ns and +0.02 ns with estimates; 152 places
   * - trunk stage
     - 02:50
     - rounds of 152 places on 45 trunks, 3 on 3, 5 on 4, 5 on 4, and 5 on 4 after the fourth (FLW-0905)
   * - the ECO's repair step on the stage's extraction
     - 03:04
     - before: +0.04 ns and -0.05 ns; 4 buffers, 1 resize, 28 hold buffers; after: +0.07 ns and +0.02 ns with estimates
   * - trunk stage again
     - 03:10
     - 5 places on 3 trunks, then 0
   * - final stage, views
     - 03:20
     - 
   * - ``signoff run --record``
     - 04:01
     - SIGNOFF PASS, 30 passed
   * - our own scripts
     - 04:15
     - below

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.180
     - +0.169
   * - func, typical
     - +2.123
     - +0.115
   * - func, fast
     - +3.162
     - +0.053
   * - shift, slow
     - +17.758
     - +0.169
   * - shift, typical
     - +18.533
     - +0.115
   * - shift, fast
     - +18.952
     - +0.053

The worst setup path runs inside the line store (``stage9_line[1]`` to ``filter_pixel[42]``); the worst hold path at the fast corner is ``scan_in[8]`` to the reset synchroniser's scan input, as in the release run.
Other figures from ``report.json``: clock skew 0.818 ns, worst register clock slew 105.9 ps at the typical corner, port skew 0.208 ns, power 73.55 mW, static IR drop 0.93% (11.1 mV, an estimate), DRC 0, router violations 0, wire length 2,961,109 um, 51,515 placed cells, mutants 96.7% and 90% in control, coverage 99.6% of lines and 99.5% of branches.
Against the release run's ``runs/signoff.csv``: setup +0.180 ns (+0.047), hold +0.0528 ns (the same), cell area 1,089,544 um2 (1,088,925), power 73.55 mW (73.54), wire length 2,961,109 um (2,960,579); the other figures are equal.

Our scripts
-----------

.. code-block:: text

   SCAN PASS                                       (9 chains, 9,716 scan flops)
   MANUFACTURABILITY PASS    clock layers 0, padding 0, reserved tracks 0 (final database)
   fault run: 1, 2 and 1 with one violation of each rule planted, against 0, 0 and 0
   XCHECK PASS                                     (fault: XCHECK FAIL watchdog, as it should)
   clk_pix  slow       9635      2.816      3.103      3.629      0.813
   clk_pix  typ        9635      1.829      2.006      2.436      0.607
   clk_pix  fast       9635      1.283      1.404      1.765      0.482
   CLOCK PASS                                      (every corner; fault: CLOCK FAIL on the placed database)
   utilisation                 55.7 %
   ABSTRACT PASS, LIBERTY PASS slow, typ and fast (tolerance 20 ps), PINS PASS (each failed on its planted fault)

The rule script after each stage (``make check-rules-stages``):

.. list-table::
   :header-rows: 1

   * - Database
     - Clock layers
     - Padding
     - Reserved tracks
   * - placement, clock tree, global route
     - not selected
     - 0
     - 0
   * - detailed route, after the trunk repair
     - 63
     - 4
     - 0
   * - ECO
     - 152
     - 0
     - 0
   * - trunk stage
     - 5
     - 3
     - 0
   * - the ECO's repair step after it
     - 5
     - 0
     - 0
   * - trunk stage again, and final
     - 0
     - 0
     - 0

So the final database meets all three rules, and the stages before it do not: the route stage's trunks and the antenna repair's diodes (4 cells), the ECO's trunks, and the trunk stage's own antenna repair (3 cells), whose diodes the ECO's repair step then moved.
That is why ``make check-rules-stages`` failed: the padding rule holds after every stage that legalises, and the clock-layer rule after every detailed route.

The clock tree after routing
----------------------------

The skew is 0.813 ns at the slow corner, against 0.77 ns in the release run and 0.5 ns in the clock budget.
``scripts/clock_structure.tcl`` on this run's tree database (placement estimates) and on its final database (the sign-off command's extraction at the slow corner) shows where routing moves the arrivals:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Registers
     - Tree stage: gate, first and last register (ns)
     - Routed: gate, first and last register (ns)
   * - ``u_line_store.u_gate``
     - 1,166
     - 1.482, 2.879, 3.296
     - 1.543, 3.010, 3.629
   * - ``u_pixel_input.u_gate_pixel``
     - 18
     - 2.547, 3.220, 3.285
     - 2.667, 3.358, 3.610
   * - ``u_line_store.g_channel[0].u_gate``
     - 275
     - 1.850, 3.100, 3.337
     - 2.042, 3.355, 3.603
   * - ``u_line_store.g_bank[1].u_capture_gate``
     - 64
     - 2.332, 3.152, 3.162
     - 2.674, 3.500, 3.523
   * - ``u_period_estimator.u_gate_tail``
     - 377
     - 2.044, 2.876, 3.077
     - 1.986, 2.813, 2.988
   * - ``u_edge_detect.g_register[0].u_shift_gate``
     - 1,062
     - 1.545, 2.828, 2.978
     - 1.553, 2.815, 2.980
   * - ``u_block_classifier.u_gate_queue``
     - 192
     - 2.315, 2.967, 2.975
     - 2.216, 2.879, 2.890

At the tree stage the skew was 0.502 ns (2.835 to 3.337 ns, our clock report with placement estimates).
Routing makes the line store's branches 0.1 to 0.35 ns later than the tree builder saw them, both above the gates (bank 1's capture gate itself arrives 0.34 ns later) and below them, while the other units' branches come out 0.05 to 0.1 ns earlier.
The line store's registers lie in the channels between the SRAM banks, whose clock nets the estimate treats as straight wires.
The main gate of the line store alone spreads its registers over 0.62 ns after routing, more than the budget, so balancing the gates' groups against each other cannot close the budget without splitting that subtree.
This is a reading of the tree, and no change was tried on it.
