Late clock branches after routing, the route stage's trunk stage and the relays
==============================================================================

The clean run at aaaaa02 ended with 0.92 ns of ``clk_pix`` skew at the slow corner, against the 0.5 ns of the
clock budget (floorplan document, section "Clock budget"), and with 4 clock-layer places after the route
stage. Its late branches were not traced (run record "Clean run at aaaaa02"). This record traces them on
the databases of the clean runs at b2c64a5 and 7af5838, and gives the trials on copies of those databases
that led to d54b3b6. Every skew here is our clock report's or the same measure (latest minus earliest
register clock arrival of ``clk_pix``, SRAM pins left out) at the slow corner, with the sign-off command's
extraction unless a line says otherwise. Tracing used scratch scripts outside the repository, which read
the same arrivals as ``scripts/clock_report.tcl`` and ``scripts/clock_structure.tcl``.

The route stage's trunk stage (b2c64a5)
---------------------------------------

b2c64a5 ends the route stage with the trunk stage on the filled database (``5_3_trunks.odb``). In the clean
run at b2c64a5 the flow's in-session trunk repair again left 4 places on 2 trunks, and the stage took them:

.. code-block:: text

   [INFO FLW-0891] Round 1: 4 clock-layer places on 2 trunks.
   [INFO FLW-0898] Round 1: 2 of 2 trunks routed on Metal4 and Metal5 on the copy and copied in.
   [INFO FLW-0900] Round 1: 51 signal nets near the copied trunks routed again.
   [INFO FLW-0906] 0 cells short of their padding after the antenna repair.
   [INFO FLW-0891] Round 2: 0 clock-layer places on 0 trunks.

That run was stopped in the ECO's repair step, to free cores for the runs below; its ECO drivers step ended
at 11 places after four rounds of its trunk stage, and the repair step's trunk stage was at 2 places in its
third round when it stopped.

Where the skew comes from
-------------------------

On ``5_3_trunks.odb`` of b2c64a5, with the extraction that the ECO reads, the registers spread from 2.567
to 3.338 ns (0.77 ns; mean 2.873 ns). At the tree stage, with the placement estimate, the same tree had
0.415 ns. Per clock gate (``scripts/clock_structure.tcl``) each gate's registers lay within about 0.1 ns of
each other, but the gates' means spread from 2.67 ns (``u_line_store.u_gate``, 860 registers) to 3.33 ns
(``u_line_store.g_channel[0].u_gate.u_cell_upper``, ``g_bank[3]``'s and ``g_bank[2]``'s capture gates).
The tree builder balances the gates against each other with chains of delay buffers (``delaybuf_*``,
``sg13g2_buf_16``), on its own wire estimate.

For every net of the tree, the delay from the driver's input to its latest load, at three kinds of
parasitics on the same database (placement estimate of ``flow/set_rc.tcl``, the global routes of
``5_1_grt.odb``, the sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads, bounding box (um)
     - Placement estimate (ns)
     - Global routes (ns)
     - Extraction (ns)
   * - ``clknet_2_0_2_clk_pix``
     - 4, 1374
     - 0.205
     - 0.284
     - 0.358
   * - ``clknet_leaf_15_clk_pix``
     - 4, 671
     - 0.219
     - 0.333
     - 0.339
   * - ``clknet_leaf_16_clk_pix``
     - 2, 429
     - 0.190
     - 0.235
     - 0.279
   * - ``clknet_leaf_0_clk_pix``
     - 2, 178
     - 0.156
     - 0.204
     - 0.243
   * - ``clknet_1_0_1_clk_pix``
     - 1, 226
     - 0.117
     - 0.175
     - 0.183
   * - all 2,744 nets of the tree
     -
     - mean difference to the extraction +0.001 ns
     - mean absolute difference 0.004 ns
     -

The estimate is right on average and wrong on a few nets of the ungated tree that cross or run round
the banks, where Metal4 cannot cross an SRAM; the global routes see most of the difference. The branches
below those nets are the late gates.

Trials on copies
----------------

All on the databases of b2c64a5 (the route stage's database is the same for 7af5838, byte for byte),
four threads.

.. list-table::
   :header-rows: 1

   * - Database, change
     - Skew (ns)
     - Earliest, mean, latest (ns)
   * - route stage, before the ECO
     - 0.772
     - 2.567, 2.873, 3.338
   * - after the ECO's drivers step, relays fed from the leaf net (clean run at b2c64a5)
     - 0.874
     - 2.586, 2.918, 3.461
   * - after the drivers step, relays fed from the driver's input net (clean run at 7af5838)
     - 0.831
     - 2.543, 2.869, 3.374
   * - after the drivers step of 7af5838 with 26 delay buffers taken out first (``flow/clock_balance.tcl``), the trunk stage and a new extraction
     - 0.607
     - 2.541, 2.789, 3.148
   * - global routes of b2c64a5, global-route estimate, before the balance
     - 0.586
     - 2.730, median 2.937, 3.316
   * - the same after three passes of the balance (17, 4 and 3 buffers out)
     - 0.530
     - 2.730, median 2.915, 3.260

The ECO's relays (34 at 7af5838, every one fed from its driver's input net) now cost no buffer level:
the drivers step raised the skew by 0.06 ns with them, and by 0.10 ns with relays fed from the leaf net.
The balance took most of the late gates in. With the balance in the drivers step, the ECO's own timing after the step read -0.39 ns of
setup and -0.12 ns of hold with estimates on the changed nets, against -0.72 ns and -0.21 ns without it.

What the balance cannot reach
-----------------------------

After the trial's drivers step the latest registers were ``peak_detect``'s (3.148 ns): its gate's 112
registers spread over 1560 um by 711 um, from ``peak_bits`` at y 1,706 to ``stage1_col`` at x 1,512, and its
branch has nine buffer levels below the gate and no delay buffer of its own above it. The line store's
channel gates (means 3.07 and 3.06 ns) follow. On the global routes the latest were ``pixel_input``'s line
counters on the ungated registers' tree, whose leaf buffer hangs on a 960 um net from the tree's west
side. The earliest group is ``u_line_store.u_gate``'s (860 registers from 2.541 ns); the next earliest gates
start at about 2.60 ns, so adding delay there would gain about 0.05 ns.

The run at 2980b32
------------------

2980b32 ran the balance at global route before the flow's repairs there. Three passes took 17, 6 and 2
buffers out, and the first ``repair_design`` after them stopped the stage:

.. code-block:: text

   [INFO FLW-0876] Pass 3: 2 delay buffers of clk_pix taken out.
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

d54b3b6 runs the balance after the repairs. On a copy of b2c64a5's ``5_1_grt.odb``, with the repairs of
``flow/global_route_post.tcl`` run again first, its passes took 17, 4 and 1 buffers out, and the session
ended at -0.02 ns of setup and -0.07 ns of hold on the global routes. The repairs at global route do not
see the balanced tree; the ECO's repair step does.

The clean run at 7af5838
------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of 7af5838 with the locked limits
laid out beside it (15:58 to 19:34 UTC, beside the other runs of this record for most of its time):
SIGNOFF PASS, 31 passed (frozen, levels and record not applicable), setup +0.040 ns, hold +0.019 ns at the
fast corner, power 73.88 mW. Our clock report passed at every corner, with 0.841 ns of skew at the slow
corner (0.539 ns typical, 0.378 ns fast). The scan shift, four-state and view checks passed.
The rule script counted 0, 0 and 0 after the route stage, on the final database and after every trunk
step, but 1 clock-layer place on ``5_4_eco.odb``, so ``make check-rules-stages`` failed and make exited with an
error:

.. code-block:: text

   (5_4_eco_repair_trunks.log)
   [INFO FLW-0891] Round 1: 9 clock-layer places on 6 trunks.
   [INFO FLW-0891] Round 2: 1 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 3: 1 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 4: 1 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 5: 1 clock-layer places on 1 trunks.
   [WARNING FLW-0905] 1 clock-layer places left after 4 rounds.
   (5_5_trunks.log)
   [INFO FLW-0891] Round 1: 1 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 2: 0 clock-layer places on 0 trunks.

The same place that four rounds in one session left was routed in the first round of the next session.
The run at 7af5838 did not have the clock balance.

The clean run at d54b3b6
------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of d54b3b6 with the locked limits
laid out beside it, from 18:21:14 to 22:14:25 UTC (beside other runs of this record until 19:34). It wrote
the committed ``runs/signoff.csv``, and the README and the layout picture come from it.

.. code-block:: text

   figures: ... power_mw=73.259 period_ns=8.474 setup_slack_ns=0.10589 hold_slack_ns=0.048375 timed_endpoints=42695 exceptions=7 excepted_endpoints=5104 ...
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

At global route its balance took 17, 5 and 2 delay buffers out (``FLW-0876``), and the stage ended at
+0.03 ns of setup and -0.04 ns of hold on the global routes. The route stage's trunk stage took 2 places
on 1 trunk to 0 in its second round. On its ``5_3_trunks.odb`` with the extraction that the ECO reads, our
clock report gave 0.615 ns of skew (2.567 to 3.182 ns, mean 2.809 ns), against 0.772 ns on the same stage
of b2c64a5, and the ECO's timing before its first step read -0.68 ns of setup and -0.13 ns of hold. The
ECO's drivers step took 5 more buffers out and made 33 relays, all fed from their driver's input net; the
repair step moved 5 SRAM taps.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Clean run at aaaaa02
     - Clean run at 7af5838
     - This run
   * - setup, hold (fast corner), sign-off extraction
     - +0.056 ns, +0.022 ns
     - +0.040 ns, +0.019 ns
     - +0.106 ns, +0.048 ns
   * - ``clk_pix`` mean insertion, skew (our clock report)
     - 2.93 ns, 0.92 ns
     - 2.87 ns, 0.84 ns
     - 2.82 ns, 0.66 ns (0.47 ns typical, 0.34 ns fast)
   * - SRAM clock leads
     - 0.66 to 0.81 ns
     - 0.72 to 0.84 ns
     - 0.67 to 0.79 ns, CLOCK PASS at every corner
   * - clock slew (signoff clocks)
     - not read
     - 105.8 ps
     - 92.9 ps
   * - rule script: clock-layer places after the route stage, on the ECO's database, after the trunk steps and on the final database
     - 4, 0, 0, 0
     - 0, 1, 0, 0
     - 0, 13, 0, 0
   * - power, static IR drop
     - 73.88 mW, 0.59%
     - 73.88 mW, 0.59%
     - 73.26 mW, 0.60%

The trunk stages of the ECO again stopped with places left after four rounds: 6 on 4 trunks after the
drivers step, and 13 on one trunk after the repair step, every round from the second on:

.. code-block:: text

   (5_4_eco_repair_trunks.log)
   [INFO FLW-0891] Round 1: 15 clock-layer places on 5 trunks.
   [INFO FLW-0891] Round 2: 13 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 3: 13 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 4: 13 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 5: 13 clock-layer places on 1 trunks.
   [WARNING FLW-0905] 13 clock-layer places left after 4 rounds.
   (5_5_trunks.log)
   [INFO FLW-0891] Round 1: 13 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 2: 0 clock-layer places on 0 trunks.

In each round the copy routed the trunk on Metal4 and Metal5 and its wires were copied in, and the block's
detailed route of the signal nets beside it took it down again; the same trunk routed in the first round
of a new session. So the rule script fails on ``5_4_eco.odb`` and ``make check-rules-stages`` failed, the
only reason that make exited with an error. A second session of the trunk stage wherever the first ends
with places left is the fix in view; it has not been written or run.
