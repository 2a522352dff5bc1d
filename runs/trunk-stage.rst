Trunk stage on the release build
================================

The trunk stage (``make trunks``, ``flow/trunk_stage.tcl``; run record "Clock trunks on Metal2 and Metal3", section "The trunk stage after the ECO") ran on the build of the release run at f68c562, in two runs that each went on through the final stage, the views, ``signoff run`` and our own scripts (``make signoff FLOW_THREADS=8``, without ``--record``).
Neither is a clean run.
Each started from a fresh clone at its commit, with a copy of the release run's build folder, and the clone's files dated before that folder's results, so that make kept every stage up to the ECO and began at the trunk stage.
Between f68c562 and each of the two commits, the files that build the block differ only in ``flow/flow.mk`` (the ``trunks`` target, ``final`` after it, and the rule script's stage list) and in the new ``flow/trunk_stage.tcl`` and ``flow/wire_copy.tcl`` (``git diff --stat f68c562`` outside ``doc/``, ``runs/`` and the README; ``signoff/pending`` differs too, and builds nothing).
The databases up to ``5_4_eco.odb`` are therefore those of the release run, and no stage was run again to show it.

Run at 065f087: the first form
------------------------------

Started at 20:42 UTC; the trunk stage took 28 minutes, and the whole run ended at 23:11.
The stage's rounds counted 152 places on 45 trunks, then 92 on 47, then 92 on 47, and it stopped.
Its detailed route in the block left the ``clk_pix`` port unconnected without a message, and the run failed on that:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 51452 loaded nets have no or partial parasitics (unrouted or open?): clk_pix
   FAIL  routing      5 of 6 items passed
           fail opens: 1 of 51452 signal nets open: clk_pix (port clk_pix on Metal2 at 1853.760 0.500 um does not reach delaybuf_115_clk_pix/A)
   FAIL  lvs          11 of 12 items passed
           fail opens: 1 opens: clk_pix is in 2 pieces, the smallest with the port clk_pix (1853.76, 0.50)
   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.006013 ns (at least 0), u_register_file.thresholds[15]$_DFF_PN0_/Q to u_pixel_output.strip_done$_DFF_PN0_/SCD; 2 of 19774 endpoints miss
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.built: there is no file build/views/pixel_output_pins.txt
   SIGNOFF FAIL potoroo_seg (not signed off): 27 passed; failed: routing, lvs, parasitics, slack, rebuilt; not applicable: frozen, levels

The views failed because our own extraction of them stopped on the same net, and so did their checks.
Setup at the slow corner stayed at +0.047 ns.
Our clock report read a mean insertion of 2.76 ns at the slow corner, against 3.07 ns in the release run, and bank 3's SRAM 0.555 ns ahead of the registers (CLOCK FAIL), with the root net from the port unextracted; those figures, and the hold miss, are not taken as the stage's effect.
The rule script counted 92 places on the final database.
From this run the stage gained its check that every net reaches all its terminals, which names ``clk_pix`` on this run's trunk-stage database and no net on the release run's ECO database.

Two runs at f2ecc7e (21:58) and 7341183 (22:21) were stopped in their trunk stage's first round, the first when this run's sign-off showed the open and the second when the cause of the first form's plateau was found (the tree builder's rule of double spacing); the first one's OpenROAD processes ran on until 22:30 beside the others.

Run at b557421: the third form
------------------------------

Started at 22:37 UTC.
The trunk stage took the rule of double spacing off 222 nets, and its rounds counted 152 places on 45 trunks, then 3 on 3, then 5 on 4, after which it stopped and wrote the database that this last count had read.
Its first round routed 45 trunks on the copy (30 violations left there), copied them in with their new guides, and routed 255 signal nets beside them again; the block's route started from 136 violations and ended with none, two nets needed antenna repair, and no net lost a terminal.

.. code-block:: text

   [INFO FLW-0904] The non-default rule taken off 222 nets.
   [INFO FLW-0891] Round 1: 152 clock-layer places on 45 trunks.
   [INFO FLW-0898] Round 1: 45 of 45 trunks routed on Metal4 and Metal5 on the copy and copied in.
   [INFO FLW-0900] Round 1: 255 signal nets near the copied trunks routed again.
   [INFO FLW-0891] Round 2: 3 clock-layer places on 3 trunks.
   [INFO FLW-0898] Round 2: 3 of 3 trunks routed on Metal4 and Metal5 on the copy and copied in.
   [INFO FLW-0900] Round 2: 46 signal nets near the copied trunks routed again.
   [INFO FLW-0891] Round 3: 5 clock-layer places on 4 trunks.

The run went on through the final stage, the views and ``signoff run``:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.020879 ns (at least 0), u_line_store.pixel_delay[0][64] to u_line_store.pixel_delay[0][80]; 2 of 19774 endpoints miss
   SIGNOFF FAIL potoroo_seg (not signed off): 31 passed; failed: slack

Setup at the slow corner was +0.159 ns, DRC (4,617 s) and LVS passed, the wire length was 2,960,800 um and the power 73.54 mW.
Hold missed in both modes on the same two endpoints, in a shift register of the line store; the cause was not traced further, since the ECO's repair step mended it (below).
Our own scripts (rule script per stage, clock report, scan and four-state checks) were still running when the machine stopped, and their results were not read; the utilisation of this run is not known for that reason.

Scratch runs on this run's database
-----------------------------------

These ran outside ``make``, on copies, to find what the stage still needs; none of them is part of the flow.

One more round of the stage, with the rule that the rounds go on after a round without gain (since e1d6c8a), on the stage's database: the rule script counted 0 places after it, with 44 signal nets routed again and no net losing a terminal.

The ECO's repair step (``flow/eco.tcl`` with ``ECO_STEP=repair``, as the ECO stage runs it) on the stage's database, with the parasitics that this run's sign-off had extracted from its final database: it inserted 4 buffers and 33 hold buffers and resized one cell, and its detailed route left the clock-layer places at 5 before its own trunk repair and 4 after it.
The sign-off command's parasitics and slack checks on that database (``signoff run --only parasitics,slack -D stage=...``) passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  slack        39 of 39 items passed, 104 s
   figures: period_ns=8.474 setup_slack_ns=0.17855 hold_slack_ns=0.052844

So the ECO's repair after the trunk stage restores hold without putting trunks back on Metal2 and Metal3, once the rule of double spacing is off.

One round of the stage (as committed) on that repaired database: 4 places on 2 trunks, then 0 after the round, with 21 signal nets routed again and no net losing a terminal.
The sign-off command's checks on the result:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  slack        39 of 39 items passed, 80 s
   figures: period_ns=8.474 setup_slack_ns=0.17871 hold_slack_ns=0.052844

These three steps are what ``TRUNK_STAGE=1`` runs since 249a28e.
Only the parasitics and slack checks ran on their result; DRC, LVS, the rest of the sign-off run and our own scripts did not, and no ``make`` run of the three steps has been made.
