SRAM clock leads step and a clean make signoff
==============================================

On the layout of the sign-off run at d41a822 (run record "SRAM input diodes and the ECO slew step"),
line-store bank 3's ``A_CLK`` led the ``clk_pix`` register mean by 0.451 ns at the slow corner,
0.254 ns typical and 0.152 ns fast, against 0.6 to 0.9 ns (0.27 to 0.4 ns fast) in the clock budget
of Potoroo-SEG floorplan, clocking and power grid. Every SRAM lead of the run at c34d07c had lain
between 0.70 and 0.83 ns.

Cause
-----

Our clock report (``scripts/clock_report.tcl``, slow corner) was run on each ECO database of that
build with the sign-off extraction that the next step had read:

.. list-table::
   :header-rows: 1

   * - Database
     - Extraction
     - Bank 3 lead, slow (ns)
   * - ``5_4_eco_drivers`` (input of the repair step)
     - ``eco-repair``
     - 0.913
   * - ``5_4_eco`` (repair step's result)
     - ``eco-paths``
     - 0.453
   * - ``5_8_eco_paths``
     - ``eco-paths2``
     - 0.451
   * - ``5_9_eco_paths``
     - ``eco-slew``
     - 0.451

The repair step had moved the bank's clock buffer from ``delaynet_71_clk_pix`` to
``clknet_leaf_15_clk_pix`` on an estimate of 0.743 ns: the arrival at that net's driver, the
delay from the old driver's output to the buffer's output as it was (0.20 ns, of which 0.025 ns of
wire), and 0.1 ns a millimetre for the longer input wire. The new driver stands about 480 um from
the buffer and the old one about 390 um, so the estimate allowed 0.01 ns more wire; the new net
already ran down to an ECO relay 35 um from the buffer. On the extraction of ``5_4_eco`` the
relay's input and the buffer's input both saw 0.43 ns of slew; the arrival at the buffer's input
was 2.005 ns against 1.80 ns at the driver (0.2 ns of wire), and the buffer took 0.30 ns against
0.175 ns before, on the slow edge.
So the lead was wrong from the step that made it, and no later step of the default build measured
a lead or moved a tap: the repair step's second run belongs to the trunk stage, which runs only with
``TRUNK_STAGE=1``.

Change at 6dcf0f6
-----------------

- The repair step judges a candidate net at its point nearest the SRAM's clock buffer, its driver or
  one of its sinks, with the arrival and slew that the extraction gives there, and leaves out a net
  whose slew there is over 0.195 ns (the slew step's stand-in at the slow corner for the 150 ps
  limit at the typical corner). It measures the leads at the SRAM clock pins, at the slow and fast
  corners, and moves a tap that lies outside 0.65 to 0.85 ns slow or 0.27 to 0.4 ns fast.
- A leads step (``ECO_STEP=leads``, ``5_11_eco_leads``) ends the ECO, in the default build and
  with the trunk stage. Each round extracts its input with the sign-off command and measures every
  lead on it; it ends at a round that finds every lead inside or has no tap to move. A round that
  moves taps repairs setup and hold with the slew step's margins and routes what changed. After
  three rounds that moved taps, one more round only measures. Its result replaces
  ``5_route.odb``.
- ``make clock-report`` judges the fast corner's range as well, and ``make clock-report-fault``
  sees it fail at both corners on the placed database.

Trial on a copy of the d41a822 build, from ``5_10_eco_slew``: the first round measured bank 3 at
0.451 ns slow and 0.152 ns fast, moved it to ``delaynet_72_clk_pix`` (0.681 ns estimated, with the
buffer's delay still that of the slow edge), and put in 3 hold buffers on its own estimates; the second round measured
0.763 ns slow and 0.347 ns fast and found every lead inside. The trial's database was not carried
further.

Clean run at 6dcf0f6
--------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of 6dcf0f6 and an empty
build. The flow took 1 hour 38 minutes to ``6_final.odb`` (detailed routing 31 minutes), the
sign-off command 40 minutes, most of it in DRC, and the whole run 3 hours 7 minutes with our own steps.

The route stage's trunk session found 13 clock-layer places on 4 trunks and left none; the diode
step placed 776 diodes, the farthest 77.9 um from its pin. The ECO's repair step, with the new
choice, moved the taps of banks 0 to 3 from ``delaynet_71_clk_pix`` to ``delaynet_72_clk_pix``
(0.716 to 0.725 ns estimated) and the label map's from ``delaynet_53_clk_pix`` to
``delaynet_36_clk_pix`` (0.749 ns), then put in 122 hold buffers. The paths step's first round
buffered 4 weak drivers and its second found nothing to mend; the slew step buffered one net and
split one register clock pin off. The leads step's first round measured, on the extraction of the
slew step's result:

.. code-block:: text

   [INFO FLW-0940] u_line_store.g_bank\[3\].u_bank.u_macro_clock_buffer: A_CLK 0.791 ns slow, 0.370 ns fast ahead of the registers.
   [INFO FLW-0940] u_line_store.g_bank\[2\].u_bank.u_macro_clock_buffer: A_CLK 0.792 ns slow, 0.371 ns fast ahead of the registers.
   [INFO FLW-0940] u_label_regularizer.u_map.u_macro_clock_buffer: A_CLK 0.778 ns slow, 0.337 ns fast; B_CLK 0.778 ns slow, 0.337 ns fast ahead of the registers.
   [INFO FLW-0941] Every SRAM clock lead lies within 0.65 to 0.85 ns at the slow corner and 0.27 to 0.4 ns at the fast corner.

and the step ended there, without a move.

Results
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 263 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  lvs          12 of 12 items passed, 722 s
   PASS  drc          3 of 3 items passed, 2304 s
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=13331 synth_cells=39136 die_area_um2=5.5566e+06 core_area_um2=5.4519e+06 cell_area_um2=1.0874e+06 wire_length_um=2.9461e+06 power_mw=74.106 period_ns=8.474 setup_slack_ns=0.072348 hold_slack_ns=0.020731 timed_endpoints=42704 exceptions=7 excepted_endpoints=5106 max_delays_ns=68.474
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

Our clock report on the final database with the sign-off extraction of each corner:

.. code-block:: text

   clock    corner    sinks   min (ns)  mean (ns)   max (ns)  skew (ns)
   clk_pix  slow       9637      2.571      2.757      3.315      0.743
   SRAM clock pin                              arrival  lead (ns)
   u_line_store.g_bank\[3\].u_bank.u_macro/A_CLK      1.965      0.791
   u_line_store.g_bank\[4\].u_bank.u_macro/A_CLK      2.059      0.698
   u_period_estimator.u_map.u_macro/A_CLK        1.921      0.836
   CLOCK PASS
   clk_pix  fast       9637      1.134      1.239      1.514      0.380
   u_line_store.g_bank\[3\].u_bank.u_macro/A_CLK      0.869      0.370
   u_line_store.g_bank\[4\].u_bank.u_macro/A_CLK      0.916      0.323
   CLOCK PASS

(lines of the eleven SRAM clock pins left out; the leads lie between 0.698 and 0.836 ns at the
slow corner, 0.458 and 0.551 ns typical, 0.323 and 0.387 ns fast.)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run at d41a822 (copied build)
     - Clean run at 6dcf0f6
   * - sign-off command
     - PASS, 31 checks
     - PASS, 31 checks
   * - setup WNS, func, slow corner
     - +0.052 ns
     - +0.072 ns (``pix_in_strip_end`` to ``pix_in_ready``)
   * - hold WNS, fast corner
     - +0.022 ns
     - +0.021 ns
   * - line-store bank 3 SRAM clock lead, slow and fast
     - 0.451 ns, 0.152 ns
     - 0.791 ns, 0.370 ns
   * - ``make clock-report``
     - FAIL (slow corner)
     - PASS at every corner
   * - ``clk_pix`` skew, slow and fast
     - 0.744 ns, 0.382 ns
     - 0.743 ns, 0.380 ns
   * - clock-layer rule
     - 529 places on 45 trunks
     - 512 places on 46 trunks (2,622.1 um)
   * - worst clock pin slew, typical corner
     - 122.7 ps
     - 122.7 ps
   * - power, typical corner, workload
     - 74.11 mW
     - 74.11 mW
   * - static IR drop, VSS and VDD
     - 0.59%, 0.53%
     - 0.59%, 0.53%
   * - utilisation over the L-shaped core
     - 55.7%
     - 55.7%
   * - GDS antenna check
     - PASS
     - PASS, no gate over 200 (628 s at 8 threads)

Every step of ``make signoff`` passed but ``check-rules`` and ``check-rules-stages``, which fail on
the clock-layer rule from ``5_4_eco`` on (0 after the route stage), so ``make signoff`` exited with 2.
The planted-fault steps passed, ``make clock-report-fault`` at both corners. Its last lines were:

.. code-block:: text

   === antenna-gds passed (628 s)
   === antenna-gds-fault passed (2 s)
   === SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record
   === SIGNOFF PARTIAL potoroo_seg (not signed off): 1 passed; not run: lock, design, ...
   === misses listed in signoff/pending: rules:clock-layers budget:clk_pix-skew budget:sram-clock-lead
   16 passed, 2 failed: check-rules check-rules-stages

The ``SIGNOFF PARTIAL`` line is the extraction-only run of ``make views``. The pending list of
6dcf0f6 still named the SRAM lead; the documents that follow this run take that row out. ``make bench-wrap``
passed in 867 s, and the view checks' worst Liberty figure was 3.4 ps against 20 ps.

Not run: the build with ``TRUNK_STAGE=1``. There the leads step follows the same slew step, after
the trunk stage and the paths rounds, which ``make -n TRUNK_STAGE=1`` on this build showed
(``ECO_STEP=repair`` in ``5_6_trunks_hold``, then ``paths`` twice, ``slew`` and ``leads``). ``make ci``
ran beside the first 12 minutes of the run at 4 threads and passed (11 steps).
