SRAM input diodes and the ECO slew step
=======================================

A stricter count of the GDS of the sign-off run at c34d07c, with the SRAMs' own metal and gates,
found one net over the cumulative antenna ratio: ``u_label_regularizer.u_map.u_macro/B_ADDR[0]``
at 226 on Metal2 against the limit of 200. We did not run the check below on that GDS, whose build
is gone. check_antennas and the sign-off command's antenna
check passed that block, because they take an SRAM input by its LEF figures alone, and the kit's
antenna deck passes most such nets, because it counts any diffusion on a net as protection,
whichever metal joins it. The SRAM LEFs put each input's own cumulative ratio at up to 82.

Two changes followed. ``make antenna-gds`` runs a stricter copy of the kit's deck on the final GDS,
made at run time, in which a driver or diode protects a gate only from the layer whose metal
joins them, and which always applies the limit without a diode (``scripts/antenna_gds.py``). A gate
up to a ratio of 220 stands, and the check fails above that, on any other antenna rule, and on a
run that cannot finish or be read. ``make antenna-gds-fault`` writes a GDS with two gates under
40 um2 of Metal2 each, one with an n+ diode on its Metal1, and the check must fail on the other
alone (ratio 404.2, first over the limit on Metal2). And the global route stage now ends with
``flow/sram_diodes.tcl``, which puts an ``sg13g2_antennanp`` next to every SRAM input that logic
drives, legalised with the other cells locked.

Clean run at ca3ce4e
--------------------

The flow ran from an empty build: synthesis to the tree at 54c2b9e, whose stage inputs are those of
ca3ce4e, and ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from global route on at 7bb48d4.
The bench check of ca3ce4e was committed before that run reached the sign-off command.

At global route the balance and the port-register step did as at 7c028c3 (16, 5 and 2 delay buffers
out, 6 tree nets changed, -0.13 ns of setup and -0.05 ns of hold), and the diode step placed 776
diodes. In a trial of the step on the tree database, 707 of them stood within 30 um of their pins
and the farthest 94 um away, on the upper data bits of banks 2, 3, 6 and 7, where the rows beside
the pins were full. In the run:

.. code-block:: text

   [INFO FLW-0930] Legalisation round 1: 0 cells short of their padding.
   [INFO FLW-0932] 776 SRAM input diodes placed, the farthest 77.9 um from its pin.

Detailed routing ended without violations in 39 minutes. The route stage's trunk session found 13
clock-layer places on 4 trunks and left none, so it was kept. The ECO then ran as before (5 delay
buffers out, 46 relays, 1,424 tie cells moved to their SRAM pins, then 133 hold buffers), and the
rule script counted 529 places on the final database.

The sign-off command gave SIGNOFF FAIL with 29 checks passed, setup +0.130 ns and hold +0.022 ns,
DRC and LVS clean. It failed on two things:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_store.g_bank[3].u_bank.u_macro/A_DIN[61] 1.441 ns (at most 0.5952), u_line_store.g_bank[2].u_bank.u_macro/A_DIN[61] 1.441 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 162.83 ps (at most 150), u_pixel_output.past_top$_DFFE_PN0P_/CLK; 1 of 9718 pins over

The write-data net into ``A_DIN[61]`` of banks 2 and 3 had been routed 790 um west along the channel
between the two banks and back (1,600 um of wire for pins 100 um apart), behind the
``sg13g2_buf_2`` that repair had sized for the short net it estimated. The ECO's repair step saw the
slew on its extraction but resized only that buffer, since it estimates the net's new wire from
placement. The clock pin is the far end of an ECO relay that also clocks ``pix_in_ready``
1,200 um away.

``make antenna-gds`` on that GDS passed (4 threads, 19 minutes): no gate over the limit. The loop of
our own steps was stopped after the sign-off command, because the next run replaces the layout.

Slew step at d41a822
--------------------

The ECO gained a step after its paths rounds (``ECO_STEP=slew``, ``5_10_eco_slew.odb``) on the
sign-off extraction of ``5_9_eco_paths.odb``. A net with a load over its slew limit gets an
``sg13g2_buf_8`` at its driver that drives the net. A register clock pin over 0.195 ns at the slow
corner, which on this block stands for the limit of 150 ps at the typical corner (164 ps there
against 212 ps at the slow corner on the worst pin), moves with any antenna diode within 20 um to
an ``sg13g2_buf_16`` beside its net's driver. Setup and hold are then repaired on the extraction.

It ran on a copy of the first run's build, with the sources dated before it, so that make started at
the new step (``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clone of d41a822):

.. code-block:: text

   [INFO FLW-0933] net11934 over its slew limit: buffered after load_slew11935/X.
   [INFO FLW-0934] u_pixel_output.past_top$_DFFE_PN0P_/CLK at 0.028 ns: 2 loads of eco_clock_relay_net_36 moved to eco_clock_slew_0.
   [INFO FLW-0935] 1 nets buffered for slew, 1 clock pins split off.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.

The second figure of FLW-0934 is read after the move. The incremental route ended without violations
and without antenna violations.

The copied build carried the first run's ``klayout.lyt``, whose LEF paths count from the results
folder of the first build, one level shallower. The first GDS of the copy therefore had dummy cells
in place of every standard cell, and the sign-off command's LVS failed on it (``217328 cells differ
between the GDS and the database``). That run was stopped, the ``klayout.lyt`` was written again by
the flow, the GDS merged again, and ``make views``, the sign-off command and the GDS antenna check
were run on the new GDS. The top ``make signoff`` had been stopped by then, so the steps of its loop
were run as the same make targets in the same order, by ``make ci`` with ``CI_STEPS`` set to them
and by a shell loop. The steps that read only the database and the extraction ran once, on the same
database, except the clock report, the view checks and the pixel port figures, which ran again on
the new extraction with the same results.

Results
-------

The sign-off command on the new GDS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  faults       4 of 4 items passed
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=13331 synth_cells=39136 die_area_um2=5.5566e+06 core_area_um2=5.4519e+06 cell_area_um2=1.0879e+06 wire_length_um=2.9476e+06 power_mw=74.112 period_ns=8.474 setup_slack_ns=0.052338 hold_slack_ns=0.022229 timed_endpoints=42704 exceptions=7 excepted_endpoints=5106 max_delays_ns=68.474
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run at c34d07c
     - Clean run at ca3ce4e
     - Sign-off run at d41a822
   * - sign-off command
     - PASS, 31 checks
     - FAIL, 29 passed (electrical, clocks)
     - PASS, 31 checks
   * - setup WNS, func, slow corner
     - +0.083 ns
     - +0.130 ns
     - +0.052 ns (``pix_in_strip_end`` to ``pix_in_ready``)
   * - hold WNS, fast corner
     - +0.014 ns
     - +0.022 ns
     - +0.022 ns
   * - worst clock pin slew, typical corner
     - within 150 ps
     - 162.8 ps
     - 122.7 ps
   * - GDS antenna check
     - not run here (226 on the label map's B_ADDR[0] by a stricter count)
     - PASS, no gate over 200
     - PASS, no gate over 200
   * - clock-layer places, route stage and final database
     - 66 and 717
     - 0 and 529
     - 0 and 529
   * - bank 3 SRAM clock lead, slow corner
     - inside 0.6 to 0.9 ns
     - 0.451 ns
     - 0.451 ns
   * - power on the workload
     - 74.05 mW
     - 74.10 mW
     - 74.11 mW

Our own steps on the final database and the sign-off extraction passed but for three misses: the
rule script's clock-layer count (529 places on 45 trunks, all from the ECO), the clock report's
SRAM lead of bank 3 at the slow corner (0.451 ns against 0.6 to 0.9 ns), which the ECO's repair
step had estimated at 0.743 ns when it moved the bank's tap to ``clknet_leaf_15_clk_pix``, and the
``clk_pix`` skew of 0.744 ns (0.382 ns fast), which our clock report prints and the pending list
holds. ``make bench-wrap`` (1,289 s), the scan check, the four-state check, the rule script's fault
run, the clock report's fault run, the view checks and their faults, the pixel port figures and
their faults, and both GDS antenna steps passed. The GDS antenna check ran twice on the final GDS, 13 minutes each
at eight threads, and found no gate over 200 either time.

The layout picture (``doc/layout.png``) is drawn from this run's final database.
