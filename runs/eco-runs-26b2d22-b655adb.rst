ECO runs at 26b2d22 and b655adb, and the clean run at c34d07c
=============================================================

The clean run at 7c028c3 got SIGNOFF FAIL on one item, the port registers' skew of ``clk_pix`` at the
slow corner (0.631 ns against 0.5 ns, 2 of 112 port registers over). Its layout is kept up to the end
of the route stage (``5_3_trunks``), and these runs change only the ECO and our own timing scripts.

Changes
-------

- cae0259: the ECO's port-register step traces every port that the constraints time against
  ``clk_pix`` (the pixel ports, ``rst_pix_n`` and the scan ports of the chains on ``clk_pix``), with
  ``scan_en`` and ``test_mode`` held low while it traces, as in the functional mode. At global route
  the step still traces the pixel ports alone.
- 26b2d22: the ECO and ``scripts/corners.tcl`` (clock report, integration figures, views, RC
  comparison, port timing) read the flow platform's cell Liberty, as the flow and the sign-off command
  do, in place of the kit's own copy, a later revision (0.1.4 against 0.1.3).
- 29c6a57: in the ECO a tap is also judged by the port registers already below it, which the new
  branch makes later by 0.1 ns a millimetre; the paths step buffers drivers of strength 1 or 2 and
  runs in two rounds (``5_8_eco_paths``, ``5_9_eco_paths``), each on the extraction of the database
  before it.
- 49744c1: a port register whose own clock net also drives buffers of the tree has its clock pin
  moved to a tap (``port_taps_move_registers``), in the ECO only.
- b655adb: each paths round also repairs hold on the extraction.

The global-route call of the port-register step keeps its behaviour of 7c028c3 (pixel ports, no
case analysis, no load term), and the ECO's drivers step is not changed by 29c6a57 to b655adb, so
the stages up to ``5_4_eco_drivers`` are the ones a clean checkout of b655adb gives at eight threads.

The kit's Liberty against the platform's
----------------------------------------

``make integration-figures`` on the final database of 7c028c3 gave a block worst slack of -0.033 ns
(setup, slow) and -0.014 ns (hold, fast), where the sign-off command gave +0.212 ns and +0.005 ns. The
same path, ``u_line_store.g_channel[0].stage2_col[2]`` to ``bank_addr[15]``, had the same
capacitances in both, and cell delays about 3% longer in ours (``_45804_`` 0.480 ns against 0.469 ns,
the launch flop's clock-to-output 0.653 ns against 0.648 ns). The sign-off command reads the cells'
Liberty from the flow platform; our scripts read the kit's copy, a later revision. With 26b2d22 the
same database and extraction give +0.212 ns and +0.005 ns, the command's own figures, at the same
corners (typical: +2.135 ns and +0.050 ns).

Run at 26b2d22
--------------

From the ECO's drivers step (``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clone of
26b2d22 with the build of 7c028c3, its files touched so that only the ECO ran again). The repair step
found 105 port registers and moved the reset synchroniser's leaf ``clkbuf_leaf_46_clk_pix_regs``, with
seven leaves it had moved before, onto ``clknet_2_0_0_clk_pix_regs`` 0.8 mm away. The sign-off command,
stopped during its DRC once every other check had ended:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 484 s
           fail setup/func/slow_1p08V_125C: -0.039378 ns (at least 0), u_pixel_input.advance$_DFF_PN0_/Q to u_pixel_input.pos_pixel[4]$_SDFFCE_PN0P_/D; 4 of 20267 endpoints miss, by 0.1309 ns in all
   OPEN  clocks       15 of 16 items passed, 940 s
           fail port_skew/func/slow_1p08V_125C/clk_pix: 0.63041 ns (at most 0.5), u_pixel_output.strip_done$_DFF_PN0_/CLK at 3.348, mean 2.718; 1 of 112 port registers over
   PASS  lvs          12 of 12 items passed, 1626 s

The synchroniser's first stage came to 2.870 ns against a mean of 2.718 ns. The new branch added 99 fF
to ``clknet_2_0_0_clk_pix_regs`` (354 fF to 453 fF) and 0.08 ns to the registers of its subtree, among
them ``u_pixel_output.strip_done``, on ``clknet_3_0_1_clk_pix_regs``, a net that drives two buffers of
the tree too, and ``u_pixel_input.advance``, the launch of the missing setup path. That path ran
through ``_53723_``, an ``nand2_2`` driving 301 fF at 1.47 ns of slew, which the paths step passed
over since it buffered drivers of strength 1 only. ``strip_done`` was already 0.556 ns after the mean
at 7c028c3; the command's "2 of 112 over" there counted it with the synchroniser's first stage. The
rule script counted 677 clock-layer places on the final database (4,261.5 um), padding and reserved
tracks 0.

Run at b655adb
--------------

In the same clone, from the ECO's repair step (49744c1) and from its paths rounds (b655adb), each
time with the build's files touched after the checkout and the steps to run again removed. The repair
step moved the SRAM taps of banks 0 to 3 and of the label map (5 taps) and 8 leaf buffers: six onto
``eco_clock_relay_net_0``, the synchroniser's leaf onto ``eco_clock_relay_net_35``, and
``eco_clock_relay_36`` onto ``clknet_3_6_0_clk_pix_regs``:

.. code-block:: text

   [INFO FLW-0914] 105 port registers of clk_pix on 33 leaf buffers.
   [INFO FLW-0917] clkbuf_leaf_46_clk_pix_regs: tap moved from clknet_3_1_1_clk_pix_regs to eco_clock_relay_net_35, port registers up to 0.053 ns from the mean estimated.
   [INFO FLW-0918] 8 leaf buffers of port registers moved.
   [INFO FLW-0924] u_pixel_output.strip_done$_DFF_PN0_: port register 0.457 ns from the mean (2.720 ns), clocked from clknet_3_0_1_clk_pix_regs.
   [INFO FLW-0926] u_pixel_output.strip_done$_DFF_PN0_: clock moved from clknet_3_0_1_clk_pix_regs to eco_clock_relay_net_35, 0.084 ns from the mean estimated.

It then inserted 10 hold buffers and ended at +0.13 ns setup and +0.02 ns hold on its own timing. On
the extraction of its result the synchroniser's first stage was at 2.743 ns and ``strip_done`` at
2.612 ns (mean 2.718 ns); setup was -0.30 ns and hold -0.02 ns, the latter on the scan path from
``u_pixel_input.entry[33]`` to ``entry[4]`` (-0.023 ns at the fast corner), between two leaves that
the step had moved. The first paths round buffered four weak drivers and inserted one hold buffer
(+0.08 ns and +0.02 ns on its estimates); the second found nothing to buffer and no hold buffer to
add (+0.08 ns and +0.01 ns on the extraction) and passed its input on.

Rule counts after each stage (``make check-rules-stages``):

.. list-table::
   :header-rows: 1

   * - Database
     - Clock-layer places
     - Length outside the grown pin boxes (um)
     - Padding, reserved tracks
   * - route stage (5_3_trunks, kept from 7c028c3)
     - 66 on 13 trunks
     - 132.1
     - 0, 0
   * - ECO repair step (5_4_eco)
     - 717
     - 4,348.6
     - 0, 0
   * - paths rounds (5_8_eco_paths, 5_9_eco_paths) and final database
     - 717 on 56 trunks
     - 4,348.6
     - 0, 0

Of the 717 places, 116 lie on ``clknet_2_0_0_clk_pix_regs``, 65 on ``delaynet_88_clk_pix``, 58 on
``clknet_3_6_0_clk_pix_regs`` (the new tap of ``eco_clock_relay_36``) and 51 and 41 on two nets of the
line store's lower advance clock.

Sign-off on the ECO build
-------------------------

The sign-off command's first run on this layout, started by ``make signoff`` at b655adb, failed its
clocks check on one item alone: the pending row of the port registers' skew had nothing under it
("remove the row"), since the skew passed at every corner. Its slack check had passed all 39 items.
That run was stopped, the row was taken out (c34d07c), and the command was run again on the same
build, ``signoff run signoff/potoroo_seg.toml -j 8 --record`` in the clone at c34d07c, with the locked
limits beside the clone. Every check but DRC passed (lock, design, size, structure, bench, crossings,
equiv, placement, parasitics, electrical, slack 39 of 39, corners, antenna, exceptions, constrained,
clocks 16 of 16, sdc, coverage, grid, power, gatesim, routing, macros, ir, mutants, rtl, lvs); the
machine stopped during its DRC, and the verdict and the build were lost with it.

Clean run at c34d07c
--------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of c34d07c with an empty build
and the locked limits beside the clone: the whole flow from synthesis, ``make views``, the sign-off
command and the loop of our own steps, in 3 hours 3 minutes (15 cores, another job of four threads beside it for its first hour). The route stage's trunk session left 94
places of 66 and was discarded, as at 7c028c3. The layout picture drawn from its final database is
byte for byte the one of the ECO build at b655adb, and every figure below is the same as that
build's, so the stages up to the route stage run as they did at 7c028c3 and the ECO as it did at
b655adb. The sign-off command:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  crossings    9 of 9 items passed, 114 s
   PASS  placement    3 of 3 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        39 of 39 items passed, 163 s
   PASS  corners      12 of 12 items passed, 163 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  clocks       16 of 16 items passed, 440 s
   PASS  constrained  19 of 19 items passed, 441 s
   PASS  sdc          21 of 21 items passed, 443 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  routing      6 of 6 items passed, 496 s
   PASS  macros       15 of 15 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 552 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 785 s
   PASS  lvs          12 of 12 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 807 s
   PASS  drc          3 of 3 items passed, 2455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 45 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=13331 synth_cells=39136 die_area_um2=5.5566e+06 core_area_um2=5.4519e+06 cell_area_um2=1.0831e+06 wire_length_um=2.9385e+06 power_mw=74.051 period_ns=8.474 setup_slack_ns=0.082561 hold_slack_ns=0.013987 timed_endpoints=42706 exceptions=7 excepted_endpoints=5110 max_delays_ns=68.474
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

Its setup slack was +0.083 ns at the slow corner (``u_pixel_input.advance`` to ``pos_pixel[4]``, the
path that missed at 26b2d22), its hold slack +0.014 ns at the fast corner, and the shift mode's setup
slack +17.46 ns. The power was 74.05 mW on the workload (its split: clock network 32.4 mW, registers
20.9 mW, combinational logic 3.9 mW, SRAMs 16.8 mW, leakage 0.02 mW), and the static IR drop 6.4 mV
(0.53%) on VDD and 7.1 mV (0.59%) on VSS, both at clock buffers of the line store's lower advance
clock. ``runs/signoff.csv`` is this run's.

Own scripts
-----------

The loop of ``make signoff`` on the final database and the sign-off command's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make bench-wrap``
     - ``test=wrap`` passed in 418 s, ``test=wrapend`` in 430 s (929 s and 1,047 s on a busier
       machine in a clone of 26b2d22, same RTL)
   * - ``make xcheck``, ``make xcheck-fault``
     - XCHECK PASS; the fault fails as it should
   * - ``make scan-check``
     - SCAN PASS, 9,718 scan flops on 9 chains
   * - ``make check-rules``, ``check-rules-stages``, ``check-rules-fault``
     - clock-layer rule failed (717 places); padding and reserved tracks 0 after every stage; the
       planted faults are caught (717 to 719, 0 to 1, 0 to 1, both trunks named)
   * - ``make clock-report``, ``clock-report-fault``
     - CLOCK PASS at every corner (SRAM leads 0.695 to 0.833 ns at the slow corner); ``clk_pix`` skew
       0.765 ns slow, 0.502 typical, 0.369 fast; the fault fails as it should
   * - ``make views-check``, ``views-check-fault``
     - ABSTRACT, LIBERTY (worst 1.9 ps) and PINS PASS; each planted fault is caught
   * - ``make integration-figures``, ``integration-figures-fault``
     - figures at every corner (doc/integration.rst), block worst slack +0.083 ns setup (slow) and
       +0.014 ns hold (fast), as the sign-off command's; the fault target refused a missing and an
       empty extraction
   * - ``make utilisation``
     - 55.6% routed

``make signoff`` exits with 1 because ``check-rules`` and ``check-rules-stages`` fail on the
clock-layer rule; every other step passed. ``make ci`` passed on fresh clones of 26b2d22, c34d07c and
c56a59b with an empty HOME (10 passed).

How the ECO runs were made
--------------------------

Every restart was in one clone of the repository beside a copy of the build of 7c028c3. After each
checkout the build's files were given one time stamp later than the checkout, and the databases of
the steps to run again were removed, so that ``make`` ran only those steps. A first start at cae0259
was stopped in the ECO's repair step, before anything was written, when the Liberty difference was
found; the run at 26b2d22 then ran the drivers step again. The starts at 29c6a57 and 49744c1 were
stopped within the repair step's extraction, before its port-register step, and the start at 49744c1
went on into the paths rounds, which were stopped and begun again at b655adb. The repair step's
result is therefore the one of 49744c1, whose repair step b655adb does not change.

Left open
---------

- The clock-layer rule (717 places) and the ``clk_pix`` skew budget (0.765 ns at the slow corner),
  both in signoff/pending.
- The global-route call of the port-register step keeps its form of 7c028c3; a run from global
  route with the ECO's form (every port on ``clk_pix``, the load term) has not been made.
- The ECO's tracing finds 105 port registers of ``clk_pix``; the sign-off command counts 112, 8 of
  them at the ends of the scan chains that ours does not find (within the limit on this run).
