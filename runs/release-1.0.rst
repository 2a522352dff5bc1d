Release 1.0: make signoff from a clean checkout at f68c562
==========================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone at f68c562, with an empty build folder.
It built the block from synthesis to the final stage, ECO included, wrote the views, ran ``signoff run --record`` and then our own scripts.
It started at 14:21:54 and ended at 19:20:59 UTC, 17,944 s in all, and exited with an error because the rule script failed on the clock-layer rule (``check-rules`` and ``check-rules-stages``); every other step passed.
f68c562 differs from the clean run at eb55b5b (run record "Clean run at eb55b5b and its record run") in the trunk repair after the route stage and after each ECO step, and in ``SIGNOFF_ARGS``.
The commits after it, up to the release commit, change documents, run records, the pending list and ``runs/signoff.csv``, which this run wrote, and nothing that builds the block.

Two earlier runs at b32072d do not count: the first, started at 12:18, lost its folder in its route stage at 14:21, when the set-up of a second run emptied it, and the second, started at 14:21, was stopped after placement at 14:38 so that this run had the machine.
A fresh clone of b32072d and one of 29f8ab1 passed ``.ci/run`` with an empty home folder (10 passed, 0 failed, in 27 and 21 minutes with ``FLOW_THREADS=4``).

The sign-off command's verdict:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 270 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  lvs          12 of 12 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 5090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 81 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan and placement
     - 14 min
     - 31,883 logic cells and 9,716 registers, as in the clean run at eb55b5b
   * - clock tree
     - 8 min
     - 
   * - global route
     - 11 min
     - no overflow; ``5_1_grt.odb`` of 50,116,914 bytes, the same size as in the first, stopped run at b32072d
   * - detailed route, antenna repair and trunk repair
     - 78 min
     - 0 violations; five rounds of antenna repair (33, 6, 1, 1, 1 violations found), then the trunk repair in 572 s: 87 clock-layer places on 46 trunks before it, 63 on 27 after, 0 violations and 0 antenna violations
   * - ECO, two steps, each with the trunk repair
     - 68 min
     - before: -0.42 ns setup and -0.06 ns hold on the sign-off extraction; 40 relays, 3 split clock buffers, 1 buffered weak driver, 9 buffers and 281 hold buffers; the trunk repair found 198 clock-layer places on 60 trunks after the drivers step and 180 on 58 after the repair step; the ECO's last report with estimates on the changed nets: +0.10 ns setup, +0.02 ns hold
   * - final stage and views
     - 8 min
     - GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order
   * - ``signoff run --record``
     - 88 min
     - 31 passed, record written (``drc`` alone took 5,090 s)
   * - our own scripts
     - 25 min
     - below

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.047
     - +0.179
   * - func, typical
     - +2.117
     - +0.115
   * - func, fast
     - +3.160
     - +0.053
   * - shift, slow
     - +17.775
     - +0.179
   * - shift, typical
     - +18.536
     - +0.115
   * - shift, fast
     - +18.943
     - +0.053

Every other check passed in both modes where it applies: lock, rebuilt, design, size, structure, bench, crossings, placement, antenna, parasitics, electrical, equiv, corners, grid, coverage, constrained, exceptions, clocks, sdc, power, gatesim, routing, macros, ir, rtl, lvs, mutants, drc, goals and faults.
Its other figures (``report.json``): clock skew 0.77 ns and worst register clock slew 105.9 ps, port skew 0.21 ns, power 73.5 mW on the workload, static IR drop 0.95% (11.4 mV, an estimate, since the SRAMs' power comes from their Liberty), DRC 0, router violations 0, wire length 2,960,579 um, 51,459 placed cells, mutants 96.7% and 90% in control, coverage 99.6% of lines and 99.5% of branches.
The command's notes are those of the clean run at eb55b5b: equivalence compares with ``scan_en`` and ``test_mode`` low, 36 of 32,125 compare points of the RTL comparison rest on 20,000 random cycles, LVS takes the kit's SRAMs as black boxes, and the same three mutants survive (19, 94 and 106).

Setup at the slow corner fell from +0.209 ns in the clean run at eb55b5b to +0.047 ns.
Up to the route stage's trunk repair both runs built the same databases, and the ECO started from the same slack (-0.42 ns, -0.06 ns), so the difference comes from the trunks that the repair routed again and from the ECO that followed on them; the paths were not compared.

``runs/signoff.csv`` against the record of the clean run at eb55b5b: cell area 1,088,925 um2 (+0.01%), hold slack 0.0528 ns (0.0541), power 73.54 mW (73.53), setup slack 0.0467 ns (0.2094), wire length 2,960,579 um (2,960,540); the other ten figures are equal.

Our scripts
-----------

The lines below are our scripts' own, from the run's log.

.. code-block:: text

   chain 0  clk_pix  length 1204  258 bits checked  PASS
   ...
   chain 8  clk_reg  length 81  1381 bits checked  PASS
   SCAN PASS
   MANUFACTURABILITY FAIL    clock layers 152, padding 0, reserved tracks 0 (final)
   fault run: 153, 2 and 1 with one violation of each rule planted, MANUFACTURABILITY FAIL, as it should
   XCHECK PASS                                     (fault: XCHECK FAIL watchdog, as it should)
   clk_pix  slow       9635      2.790      3.071      3.563      0.773
   clk_pix  typ        9635      1.810      1.985      2.337      0.527
   clk_pix  fast       9635      1.269      1.389      1.682      0.413
   CLOCK PASS                                      (every corner; fault: CLOCK FAIL on the placed database)
   utilisation                 55.7 %
   ABSTRACT PASS
   LIBERTY PASS slow (tolerance 20 ps)
   LIBERTY PASS typ (tolerance 20 ps)
   LIBERTY PASS fast (tolerance 20 ps)
   PINS PASS                                       (each view check failed on its planted fault)

The SRAM clock pins lead the registers' mean by 0.65 to 0.90 ns at the slow corner, inside the 0.6 to 0.9 ns of the plan.

The rule script ran after every stage that legalises (``make check-rules-stages``):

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
     - 63 on 1,068 trunks
     - 4
     - 0
   * - ECO and final
     - 152 on 1,094 trunks
     - 0
     - 0

The four cells short of padding after detailed routing are flops with a route-stage antenna diode against them, as in the clean run at eb55b5b, and the ECO's legalisation moves them.
``make check-rules`` and ``make check-rules-stages`` therefore failed, on the clock-layer rule at every stage from detailed routing on and on those four cells after detailed routing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run (eb55b5b)
     - Release run (f68c562)
   * - setup WNS before the ECO, slow
     - -0.42 ns
     - -0.42 ns
   * - setup WNS, sign-off, func slow
     - +0.209 ns
     - +0.047 ns
   * - hold WNS, sign-off, fast
     - +0.054 ns
     - +0.053 ns
   * - ``clk_pix`` skew, slow corner (our clock report)
     - 0.79 ns
     - 0.77 ns
   * - clock layers after detailed routing, final
     - 87, 193
     - 63, 152
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - verdict
     - SIGNOFF OPEN (record); SIGNOFF PASS in the record run
     - SIGNOFF PASS, record written

Open
----

The clock-layer rule misses after four attempts, and stays on the pending list with this run's figure.
The clock skew of ``clk_pix`` is over the budget of the floorplan document, and timing passes with it; it is on the pending list too.
The block is not signed off while our rule script fails.


The skew per clock gate
-----------------------

``scripts/clock_structure.tcl`` (``make clock-structure``) was run afterwards on this run's final database, with the sign-off command's extraction at the slow corner.
The 0.77 ns lie between groups of gates more than inside them.
The earliest registers hang under the gates of the estimator's tail (2.77 to 2.95 ns), the descreen filter (2.78 to 3.02 ns), the first edge-detector shift register (2.79 to 2.95 ns) and the peak detector (2.87 to 3.04 ns).
The latest are those of the line store: its main gate (2.97 to 3.51 ns, 1,166 registers over a box of 1,548 by 903 um), channel 0's gate (3.31 to 3.53 ns), both write gates (3.46 to 3.50 ns) and bank 1's capture gate (3.45 to 3.47 ns), and the 18 registers of ``pixel_input``'s pixel gate (3.31 to 3.56 ns, the latest register of the block), whose gate stands 322 um from their centre.
So the budget needs the early groups delayed by about 0.3 ns, or the line store's branches made shorter, and not a better tree inside any one gate.
Neither was tried.
