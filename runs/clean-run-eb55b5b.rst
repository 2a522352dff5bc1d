Clean run at eb55b5b and its record run
=======================================

``make signoff FLOW_THREADS=8`` ran from a clean clone at eb55b5b, with an empty build folder.
It built the block from synthesis to the final stage, ECO included, wrote the views, ran ``signoff run`` and then our own scripts.
It started at 09:04 and ended at 12:05 UTC, 10,832 s in all, and exited with an error because the rule script failed on the clock-layer rule.
This is the first whole run with the trunk pass before detailed routing, padding for the route stage's antenna diodes and the ECO's relay for every far register.

The sign-off command's verdict was SIGNOFF OPEN, with every check passed but the record:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  drc          3 of 3 items passed, 3663 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN potoroo_seg (not signed off): 31 passed; open: record; not applicable: frozen, levels

The record check compares a run with ``runs/signoff.csv``, which only a run with ``--record`` writes.
The record run therefore ran ``signoff run --record`` at cf3d2cc on the same build folder, with its own output folder.
cf3d2cc differs from eb55b5b only in documents, run records and the pending list, which no longer lists the record.

The record run took 2,919 s, passed every check again and wrote 15 figures:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 1 min
     - 31,883 logic cells and 9,716 registers (sign-off size check)
   * - floorplan and placement
     - 8 min
     - 51.9% at the floorplan, anchors, scan chains, repair with 20% margins
   * - clock tree
     - 6 min
     - setup from -0.57 ns to +0.004 ns at the flow's estimate, 610 hold buffers to a hold margin of 0.05 ns
   * - global route
     - 8 min
     - no overflow (19 of the router's congestion iterations), setup -0.030 ns after repair
   * - detailed route with the trunk pass
     - 45 min
     - 1,068 of 1,068 trunks routed on Metal4 and Metal5 first, 0 violations, antennas repaired
   * - ECO, two steps
     - 32 min
     - before: -0.42 ns setup and -0.06 ns hold on the sign-off extraction; 40 relays, 3 split clock buffers, 21 resized cells, 9 buffers and 277 hold buffers
   * - final stage and views
     - 8 min
     - GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order
   * - ``signoff run``
     - 62 min
     - 31 passed, record open (``drc`` alone takes 61 minutes on one core)
   * - our own scripts
     - 12 min
     - below

The ECO's last report, with the flow's estimates on the nets that it changed, reads:

.. code-block:: text

   After the ECO, with estimates on the changed nets:
   worst slack max 0.10
   worst slack min 0.02

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.209
     - +0.142
   * - func, typical
     - +2.120
     - +0.115
   * - func, fast
     - +3.161
     - +0.054
   * - shift, slow
     - +17.776
     - +0.142
   * - shift, typical
     - +18.539
     - +0.115
   * - shift, fast
     - +18.945
     - +0.054

Every other check passed in both modes where it applies: lock, rebuilt, design, size, structure, bench, crossings, placement, antenna, parasitics, electrical, equiv, corners, grid, coverage, constrained, exceptions, clocks, sdc, power, gatesim, routing, macros, ir, rtl, lvs, mutants, drc, goals and faults.
Its other figures: clock skew 0.79 ns and worst register clock slew 105.9 ps, port skew 0.20 ns, power 73.5 mW on the workload, static IR drop 0.94% (11.3 mV, an estimate, since the SRAMs' power comes from their Liberty), DRC 0, router violations 0, wire length 2,960,544 um, 51,450 placed cells.
The command's notes in this run: equivalence compares with ``scan_en`` and ``test_mode`` low, and 36 of 32,125 compare points of the RTL comparison rest on 20,000 random cycles; LVS takes the kit's SRAMs as black boxes.

Our scripts
-----------

.. code-block:: text

   chain 0  clk_pix  length 1204  258 bits checked  PASS
   ...
   chain 8  clk_reg  length 81  1381 bits checked  PASS
   SCAN PASS
   XCHECK PASS                                     (fault: XCHECK FAIL watchdog, as it should)
   clk_pix  slow       9635      2.792      3.070      3.582      0.790
   clk_pix  typ        9635      1.810      1.983      2.326      0.515
   clk_pix  fast       9635      1.268      1.387      1.670      0.402
   CLOCK PASS                                      (every corner; fault: CLOCK FAIL on the placed database)
   utilisation                 55.7 %
   ABSTRACT PASS
   LIBERTY PASS slow (tolerance 20 ps)
   LIBERTY PASS typ (tolerance 20 ps)
   LIBERTY PASS fast (tolerance 20 ps)
   PINS PASS                                       (each view check failed on its planted fault)

The SRAM clock pins lead the registers' mean by 0.65 to 0.89 ns at the slow corner, inside the 0.6 to 0.9 ns of the plan.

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
   * - detailed route
     - 87 on 1,068 trunks
     - 4
     - 0
   * - ECO and final
     - 193 on 1,094 trunks
     - 0
     - 0

The four cells short of padding after detailed routing are flops with an antenna diode of the route stage against them (``ANTENNA_140``, ``ANTENNA_141`` and ``ANTENNA_178`` among them).
The route stage's antenna repair places its diodes without regard to the padding that ``flow/detail_route_pre.tcl`` sets, and the ECO's legalisation moves them (``FLW-0868 4 cells short of their padding move in legalisation``).
The clock-layer rule fell from 295 places after detailed routing in the second run to 87 here, and the ECO adds 106.
Most of the ECO's places are trunks that its detailed route ripped up and routed again where the relays and hold buffers went in.
The fault run of the rule script (``make check-rules-fault``) failed as it should on the database of this run, then with the check that only asked for counts above zero.
That check is now stricter, and the stricter form was seen to catch every planted fault on the same database (193 places without the faults, 194 with them).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Relay run (4c096aa, route of 904f5c8)
     - This run (eb55b5b)
   * - setup WNS before the ECO, slow
     - -0.41 ns
     - -0.42 ns
   * - setup WNS, sign-off, func slow
     - +0.006 ns
     - +0.209 ns
   * - hold WNS, sign-off, fast
     - +0.029 ns
     - +0.054 ns
   * - ``clk_pix`` skew, slow corner (our clock report)
     - 0.97 ns
     - 0.79 ns
   * - clock layers after detailed routing, final
     - 295, 383
     - 87, 193
   * - padding after detailed routing, final
     - 17, 0
     - 4, 0
   * - DRC
     - not run
     - 0
   * - verdict
     - SIGNOFF FAIL (stale pending row)
     - SIGNOFF OPEN (record); SIGNOFF PASS in the record run

Open
----

The clock-layer rule misses after three attempts, and stays on the pending list with its figure.
The clock skew of ``clk_pix`` is over the budget of the floorplan document, and timing passes with it.
The block is not signed off while our rule script fails.
