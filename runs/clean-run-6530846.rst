Clean run at 6530846: the rule of double spacing off at the route stage
=======================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of 6530846, with an empty build folder, beside the clean run at 249a28e (run record "Clean run at 249a28e: the trunk stage in three steps"), which it overlapped until 04:15.
6530846 takes the tree builder's rule of double spacing off before the route stage's detailed route, moves the cells that the route stage's antenna repair leaves short of their padding and routes their nets again, and runs the trunk stage by default; it also shares the wire copy, the rule count and the padding legalisation between the route stage, the ECO and the trunk stage.
The run started at 02:08:37 UTC and built the block through the ECO and the three trunk steps, wrote the views, ran ``signoff run --record`` (the locked limits laid out beside the clone, so that the lock check compared them) and our own scripts.
It ended at 05:47:11 UTC (3 h 39 min) and exited with an error, because the rule script failed on the final database (one cell short of its padding) and after the stages between the ECO and the last trunk step, and our clock report failed at the slow corner on one SRAM's clock lead; every other step passed.
A fresh clone of 19c2a02 passed ``.ci/run`` beside it with an empty home folder (10 passed, 0 failed, with ``FLOW_THREADS=4``).

The sign-off command's verdict:

.. code-block:: text

   PASS  lock         ...
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2554 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.16465 hold_slack_ns=0.043957 ...
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

This run wrote the committed ``runs/signoff.csv``.
Against the release run's record: setup +0.1647 ns (+0.0467), hold +0.0440 ns (+0.0528), cell area 1,089,732 um2 (1,088,925), power 73.56 mW (73.54), wire length 2,959,807 um (2,960,579), timed endpoints 42,682 (42,679) and excepted endpoints 5,114 (5,108); the other figures are equal.
The three timed and six excepted endpoints more were not traced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Figures
   * - synthesis, floorplan, placement, clock tree, global route
     - 02:27
     - as in the run at 249a28e (the files that build these stages are the same, except ``flow/padding.tcl``, which gained two procedures)
   * - detailed route, padding step, trunk repair
     - 03:01
     - the rule taken off 225 nets; 1,068 of 1,068 trunks laid on Metal4 and Metal5 by the trunk pass; 21 cells short of their padding after the antenna repair, 11 moved and 9 nets routed again; 8 clock-layer places on 5 trunks before the trunk repair; the rule script then counts 0, 0 and 0
   * - ECO, drivers and repair steps
     - 03:27
     - before: -0.41 ns and -0.08 ns; 40 relays, 3 split buffers; repair step before -0.49 ns and -0.10 ns, 8 buffers, 26 resizes, 293 hold buffers, after +0.11 ns and +0.02 ns with estimates; 85 and 87 clock-layer places on 17 and 16 trunks before each step's trunk repair, 84 on 16 after the ECO
   * - trunk stage
     - 04:13
     - rounds of 84 places on 16 trunks, 2 on 2, 2 on 2, 4 on 4, and 4 on 4 after the fourth
   * - the ECO's repair step on the stage's extraction
     - 04:24
     - before: +0.03 ns and -0.02 ns; 7 buffers, 15 hold buffers; after +0.10 ns and +0.02 ns with estimates
   * - trunk stage again, final stage
     - 04:37
     - 3 places on 3 trunks, then 0
   * - views, ``signoff run --record``
     - 05:33
     - SIGNOFF PASS, 31 passed
   * - our own scripts
     - 05:47
     - below

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.165
     - +0.185
   * - func, typical
     - +2.136
     - +0.116
   * - func, fast
     - +3.169
     - +0.044
   * - shift, slow
     - +17.799
     - +0.185
   * - shift, typical
     - +18.559
     - +0.116
   * - shift, fast
     - +18.970
     - +0.044

The worst setup path runs inside the line store (``stage9_line[0]`` to ``filter_pixel[64]``); the worst hold path at the fast corner is ``stage1_first`` to ``stage2_first`` in the line store.
Other figures from ``report.json``: clock skew 0.780 ns, worst register clock slew 107.5 ps at the typical corner, port skew 0.197 ns, power 73.56 mW, static IR drop 0.92% (11.1 mV, an estimate), DRC 0, router violations 0, wire length 2,959,807 um, 51,551 placed cells, mutants 96.7% and 90% in control, coverage 99.6% of lines and 99.5% of branches.

Our scripts
-----------

.. code-block:: text

   SCAN PASS                                       (9 chains, 9,716 scan flops)
   MANUFACTURABILITY FAIL    clock layers 0, padding 1, reserved tracks 0 (final database)
   fault run: 1, 3 and 1 with one violation of each rule planted, against 0, 1 and 0
   XCHECK PASS                                     (fault: XCHECK FAIL watchdog, as it should)
   clk_pix  slow       9635      2.857      3.138      3.637      0.779
   FAIL: u_label_regularizer.u_map.u_macro/A_CLK leads the registers by 0.909 ns, outside 0.6 to 0.9 ns
   FAIL: u_label_regularizer.u_map.u_macro/B_CLK leads the registers by 0.909 ns, outside 0.6 to 0.9 ns
   CLOCK FAIL
   clk_pix  typ        9635      1.855      2.027      2.432      0.577
   CLOCK PASS
   clk_pix  fast       9635      1.298      1.415      1.752      0.453
   CLOCK PASS                                      (fault: CLOCK FAIL on the placed database)
   utilisation                 55.7 %
   ABSTRACT PASS, LIBERTY PASS slow, typ and fast (tolerance 20 ps), PINS PASS (each failed on its planted fault)

The other SRAM clock pins lead the registers by 0.62 to 0.88 ns at the slow corner.
The label map's tap was chosen at the tree stage, 0.79 ns ahead with placement estimates, as in the run at 249a28e, where the routed lead was 0.896 ns; here the registers' mean insertion came out 0.035 ns later (3.138 ns against 3.103 ns).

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
   * - detailed route, after the padding step and the trunk repair
     - 0
     - 0
     - 0
   * - ECO
     - 84
     - 1
     - 0
   * - trunk stage
     - 4
     - 4
     - 0
   * - the ECO's repair step after it
     - 3
     - 0
     - 0
   * - trunk stage again
     - 0
     - 1
     - 0
   * - final
     - 0
     - 1
     - 0

The route stage meets all three rules for the first time: the rule of double spacing was the cause of its clock-layer places, and the antenna repair's diodes of its padding places.
The ECO's detailed routes still take trunks down to Metal2 and Metal3: 16 trunks, most of them nets that the ECO made or changed (the relay on ``delaynet_92_clk_pix`` with 16 places, the split nets of the write clocks with 12 each, relay nets); the ECO's new nets were signal nets for the router.
The padding places after the ECO, after the trunk stage and on the final database are diodes of the antenna repairs that follow those detailed routes, which place them without the padding; the one on the final database is beside ``u_line_store.g_bank[3].capture[26]``.

What changed after this run
---------------------------

19c2a02 makes the ECO's relay and split nets clock nets for the router, and ends every detailed route with an antenna repair (the trunk repair in the route stage and the ECO, each round of the trunk stage) with the padding step.
On a copy of this run's ECO input, the drivers step at 19c2a02 (``flow/eco.tcl`` with ``ECO_STEP=drivers``, run outside ``make`` with this run's extraction) left 53 clock-layer places on 13 trunks where this run's left 87, and no cell short of its padding; the router did not stop on the new clock nets.
The repair step at 19c2a02 on that result, with the sign-off command's extraction of it (``signoff run --only parasitics`` in a scratch checkout), inserted 294 hold buffers, ended at +0.11 ns and +0.02 ns with estimates, as this run's did, and left 52 clock-layer places and 0 padding places (this run's ECO: 84 and 1); the trunk repair in the ECO's session still does not move those trunks, so the trunk stage remains the step that does.
The last trunk step at 19c2a02 on a copy of this run's database before it (``5_6_trunks_hold.odb``), outside ``make``: its first round found 3 places on 3 trunks as here, after that round's antenna repair the padding step found 2 cells short, moved 1 and routed its net again, and the second round counted 0 places; the rule script on its result counted 0, 0 and 0 (MANUFACTURABILITY PASS), where this run's last trunk step left 0, 1 and 0.
No clean run of 19c2a02 has been made.
