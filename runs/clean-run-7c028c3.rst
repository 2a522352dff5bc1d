Clean run at 7c028c3: port-register taps at global route
========================================================

The sign-off at d3afa80 came from one build resumed at several commits, with 172 clock-layer places on
its final database, 91 of them on two tree nets that the ECO's port-register step had moved leaf
buffers to. This run builds the current design from a clean checkout with three changes to the flow,
and is the one that the README and the integration notes now describe.

Changes
-------

- 9236469 moves the port-register step (``flow/port_taps.tcl``) to the end of global route, after the
  clock balance. The route stage's trunk pass then routes the tree nets that it changes on Metal4 and
  Metal5 with every other trunk. The ECO's repair step still runs it on the sign-off extraction.
- 9236469 discards a trunk session that leaves as many places as it found, or more, and keeps the
  step's input. At d3afa80 the repair step's one session went from 61 places to 172 and was kept.
- 9236469 and 7c028c3 leave the trunk stage after the ECO out (``TRUNK_STAGE=0``), give the route
  stage's trunk step one session (``TRUNK_SESSIONS=1``) and the ECO steps' trunk steps none
  (``ECO_TRUNK_SESSIONS=0``).

How the run was made
--------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone, started at 22:43 UTC at 65722e2.
It was stopped in global placement at 22:45, the clone was checked out at 9236469 and the same command
went on from there (synthesis and floorplan kept, since 9236469 changes none of their inputs). During the
route stage's trunk step the clone was checked out at 7c028c3, which changes only the number of trunk
sessions, the Makefile and documents. The step's first session was discarded (below), so the step ended
as it would have with one session, and every later stage ran at 7c028c3. The build is therefore the one
that a clean checkout of 7c028c3 gives at eight threads.

Global route and the port registers
-----------------------------------

At global route the balance took 17, 5 and 2 delay buffers out, and the port-register step moved 11 leaf
buffers of ``clk_pix_regs`` onto 6 tree nets:

.. code-block:: text

   [INFO FLW-0914] 97 port registers of clk_pix on 26 leaf buffers.
   [INFO FLW-0917] clkbuf_leaf_2_clk_pix_regs: tap moved from clknet_3_2_1_clk_pix_regs to clknet_2_0_0_clk_pix_regs, port registers up to 0.060 ns from the mean estimated.
   [INFO FLW-0918] 11 leaf buffers of port registers moved.
   [INFO FLW-0923] 6 tree nets changed by the port-register step.

The stage ended at -0.13 ns of setup and -0.05 ns of hold on the global routes, without overflow.

Route stage and its trunk step
------------------------------

The trunk pass routed 1,046 of 1,047 trunks on Metal4 and Metal5 alone before the detailed route, which
ended without violations in 64 minutes. The rule script then counted 76 places on 14 trunks, and 66 on 13
after the trunk repair in the same session. The trunk step's one session took 56 minutes, most of it in
the three detailed routes of its antenna repair, and left 94 places, so it was discarded:

.. code-block:: text

   [INFO FLW-0891] Round 1: 66 clock-layer places on 13 trunks.
   [INFO FLW-0898] Round 1: 13 of 13 trunks routed on Metal4 and Metal5 on the copy and copied in.
   [INFO FLW-0900] Round 1: 118 signal nets near the copied trunks routed again.
   [INFO FLW-0891] Round 2: 94 clock-layer places on 11 trunks.
   trunk stage: session 1 left 94 places of 66 and is discarded

Where the places lie
--------------------

Most of the 66 places are short jogs. ``clknet_leaf_15_clk_pix`` (30 places) runs from its buffer at
(1304.6, 718.2) round the line-store banks to a clock gate at (1224.0, 279.7): west on Metal5, south on
Metal4 along x = 870 to 875 um, in the column just west of the banks' west edge at x = 875.52 um, and east
on Metal5 again. On that run its Metal4 wire changes track four times, each time by a Metal3 jog of one
track with its two vias, and every jog is a place. The jog at y = 495.5 to 502.6 um lies at the west mouth
of the gap between banks 3 and 6 (y = 495.42 to 505.68 um). There the gap's Metal3 nets, such as the line
store's ``aligned`` bits, turn onto Metal4 in the same column (``aligned[29]`` on Metal4 at x = 870.14 um
from y = 496.3 to 502.8 um), and the trunk gives them its track. On the copy the trunks' route on Metal4
and Metal5 ended without a violation, so the jogs come from the detailed route of the whole block, which
rips up a trunk that meets another net's shape and routes it again in the signal range. The places of
channel 1's gated clock (x = 715 and 864.9 um) and of bank 5's capture clock (x = 452.5 um) were not looked
at in the same detail.

ECO
---

The drivers step took 5 more delay buffers out, made 46 relays and split 4 clock nets of 16 sinks, and
routed without violations. The repair step moved 5 SRAM taps and 7 leaf buffers of port registers, and
ended at +0.10 ns of setup and +0.02 ns of hold on its own timing. On the extraction of its result the
worst setup slack was -0.32 ns, on the read multiplexer's crossing from ``u_register_bridge.access_addr[3]``
to ``read_data[14]`` as at e42339e, and the paths step buffered 6 weak drivers, the read multiplexer's
``nand4_1`` and ``o21ai_1`` among them.

With no trunk session after the ECO steps, their incremental routes took the tree nets that they changed
onto Metal2 and Metal3. The rule script after each step (``make check-rules-stages``):

.. list-table::
   :header-rows: 1

   * - Database
     - Clock-layer places
     - Length outside the grown pin boxes (um)
     - Padding, reserved tracks
   * - route stage (5_3_trunks)
     - 66
     - 132.1
     - 0, 0
   * - ECO drivers step (5_4_eco_drivers, rule script run by hand)
     - 644
     - 3,728.9
     - not run
   * - ECO repair step (5_4_eco)
     - 737
     - 4,465.6
     - 0, 0
   * - ECO paths step and final database
     - 737
     - 4,465.6
     - 0, 0

Of the 737 places on the final database, 116 lie on ``clknet_2_0_0_clk_pix_regs`` (956 um), 65 on
``delaynet_88_clk_pix`` and most of the rest on line-store trunks and on the nets that the relays,
splits and SRAM taps changed. Padding and reserved tracks were clean after every stage from placement on.

Sign-off
--------

The sign-off command on the final database, run again on the same build as told below, gave SIGNOFF
FAIL on one item of its clocks check, with 30 checks passed, DRC (5,023 s) and LVS among them. Setup slack +0.212 ns at the slow corner, hold slack +0.005 ns
at the fast corner, the shift mode's setup slack +17.54 ns:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 293 s
   FAIL  clocks       15 of 16 items passed, 572 s
           fail port_skew/func/slow_1p08V_125C/clk_pix: 0.63092 ns (at most 0.5), u_reset_pix.stage1_q$_DFF_PN0_/CLK at 3.354, mean 2.723; 2 of 112 port registers over
   PASS  lvs          12 of 12 items passed, 1309 s
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 5023 s
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=13331 synth_cells=39136 die_area_um2=5.5566e+06 core_area_um2=5.4519e+06 cell_area_um2=1.0843e+06 wire_length_um=2.9412e+06 power_mw=74.062 period_ns=8.474 setup_slack_ns=0.21201 hold_slack_ns=0.005204 timed_endpoints=42706 exceptions=7 excepted_endpoints=5110 max_delays_ns=68.474
   SIGNOFF FAIL potoroo_seg (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record

Its power was 74.06 mW on the workload (our sum of its instances), the bench's latency 13,331 cycles and
its throughput 1,000 pixels per 1,000 cycles, and the mutants 29 of 30 caught (18 of 20 in control).

Port-register skew of ``clk_pix``: 0.631 ns at the slow corner (``u_reset_pix.stage1_q`` at 3.354 ns, mean
2.723 ns, 2 of 112 port registers over), within the limit at the typical and fast corners. Static IR drop
0.53% on VDD and 0.59% on VSS (estimates), DRC and LVS clean with the SRAMs as black boxes.

The reset synchroniser's registers
----------------------------------

The sign-off command counts 112 port registers of ``clk_pix``, and the port-register step of the flow
looks only at the 97 on the pixel ports. The worst is ``u_reset_pix.stage1_q``, on
``clkbuf_leaf_46_clk_pix_regs`` at (1841.3, 15.1), the block's south edge, whose input net
``clknet_3_1_1_clk_pix_regs`` is the last of nine levels of the ungated tree (3.36 ns at its driver's
output on the extraction of the repair step's result, against a register mean of 2.72 ns). The second of
the two over is ``u_pixel_output.strip_done`` (0.556 ns after the mean, our session on the same
extraction, read later; run record "ECO runs at 26b2d22 and b655adb"), whose clock net
``clknet_3_0_1_clk_pix_regs`` also drives buffers of the tree, so that no leaf move reaches it. An
earlier version of this record named the synchroniser's second stage instead, which the command does
not count.

On a copy of the build, the paths step was run once more with the port-register step extended to the
registers on paths from ``rst_pix_n`` (under the functional mode's case analysis, since with ``test_mode``
free the reset bypass reaches 1,000 registers). It found the two registers and no tap of the buffered
tree within the fanout limit that brings them nearer to the mean:

.. code-block:: text

   [INFO FLW-0914] 2 port registers of clk_pix on 1 leaf buffers.
   [INFO FLW-0915] clkbuf_leaf_46_clk_pix_regs: 2 port registers up to 0.630 ns from the mean (2.721 ns), tapped at clknet_3_1_1_clk_pix_regs.
   [WARNING FLW-0916] clkbuf_leaf_46_clk_pix_regs: no tap brings its port registers nearer to the mean.

That change is not in the repository, since it moved nothing. The leaf needs a tap of its own from an
earlier level, such as a relay from ``clknet_3_1_0_clk_pix_regs``, or the step should move it at global
route, where the taps' fanout is not yet used up by the ECO; neither was tried.

Own scripts
-----------

Run by hand in the run's folder at 7c028c3, in parallel, on its final database and the sign-off
command's extraction, instead of by the loop of ``make signoff`` (below):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make bench-wrap`` (in a second clone at 7c028c3, same RTL)
     - ``test=wrap`` passed in 902 s, ``test=wrapend`` in 793 s
   * - ``make xcheck``, ``make xcheck-fault`` (same clone)
     - XCHECK PASS; the fault fails as it should
   * - ``make scan-check``
     - SCAN PASS, 9,718 scan flops on 9 chains
   * - ``make check-rules``, ``check-rules-stages``, ``check-rules-fault``
     - clock-layer rule failed (737 places); padding and reserved tracks 0 after every stage; the planted faults are caught
   * - ``make clock-report``, ``clock-report-fault``
     - CLOCK PASS at every corner (SRAM leads 0.69 to 0.83 ns at the slow corner); ``clk_pix`` skew 0.893 ns slow, 0.578 typical, 0.413 fast; the fault fails as it should
   * - ``make views-check``, ``views-check-fault``
     - ABSTRACT, LIBERTY (worst 2.0 ps at every corner) and PINS PASS; each planted fault (moved pin, shifted notch, scaled arc, reordered pins) is caught
   * - ``make integration-figures``, ``integration-figures-fault``
     - figures at every corner (doc/integration.rst); the fault target refused a missing and an empty extraction
   * - ``make utilisation``
     - 55.6% routed, 52.7% at the start

What went wrong in the run
--------------------------

A script meant to stop ``make signoff``'s loop of own steps once the sign-off command had printed its
verdict matched an earlier ``SIGNOFF PARTIAL`` line of the ECO's extractions, and stopped the run during
the sign-off command's DRC, after every other check had ended (29 passed, clocks failed as above). The
sign-off command was then run again on the same build (``signoff run signoff/potoroo_seg.toml -j 8
--record``), with the locked limits laid out beside the clone, which the first run had lacked (lock N/A).
