The end of the run at 64743d2, the ECO's estimates, and the port registers' clock taps
====================================================================================

The clean run at 64743d2, resumed at b33ab4e and at 2c64b01 (run record "Strips past line 65,535, the
clock-layer rule at the pins, and the clean run at 64743d2"), reached sign-off after that record was
written. This record gives its verdict, the two causes found on its databases, the changes that mend them
(583160c and 036313b), and the run that went on from its ECO drivers step with them.

Sign-off of the run at 64743d2
------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran the final stage, the views and the sign-off
command on the run's last trunk step. The command's summary:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -2.282 ns (at least 0), u_pixel_input.advance$_DFF_PN0_/Q to u_pixel_input.pos_pixel[14]$_SDFFCE_PN0P_/D; 134 of 20267 endpoints miss, by 150.3 ns in all
   FAIL  clocks       14 of 16 items passed, 207 s
           fail port_skew/func/slow_1p08V_125C/clk_pix: 0.70009 ns (at most 0.5), u_pixel_input.entry[12]$_DFFE_PP_/CLK at 3.437, mean 2.737; 65 of 112 port registers over
           fail port_skew/func/typ_1p20V_25C/clk_pix: 0.52837 ns (at most 0.5), u_pixel_input.entry[12]$_DFFE_PP_/CLK at 2.296, mean 1.768; 36 of 112 port registers over
   SIGNOFF FAIL potoroo_seg (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, levels, record

DRC, LVS, antennas, routing, power, IR, the bench, coverage, mutants and the RTL comparison passed. The run
was ended by the end of the session in its first own step (``make bench-wrap``), so the own scripts did not
run in it. The rule script, run afterwards on its final database, counted 25 clock-layer places (88.7 um
outside the grown pin boxes) on two trunks of the line store, ``clknet_3_5_0_u_line_store.clk_advance_lower``
(20) and ``clknet_1_1_1_u_line_store.g_bank[2].clk_capture`` (5), all between x 1356 and 1423 um and y 221
and 227 um, in the lower channel just above the lower banks' top edge. Padding and reserved tracks: 0.

Setup: the ECO's resizer had no estimates for the nets it changed
------------------------------------------------------------------

The worst path runs from ``pixel_input``'s ``advance`` through a fanout tree that the ECO's repair steps had
built: ``fanout15892`` and ``fanout15883``, both ``sg13g2_buf_1``, drive 248 fF and 217 fF over nets of 1.5
mm and 0.77 mm, with 1.55 ns and 1.37 ns of slew. The worst slack of each step, read on the sign-off
command's extraction of the step before (OpenROAD, the flow's constraints, the slow corner with nominal
extraction), and what each repair step reported of itself:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup slack (ns)
   * - route stage's trunk step (5_3_trunks)
     - -1.26
   * - ECO drivers step (5_4_eco_drivers)
     - -1.05
   * - ECO repair step, on its own timing at its end
     - +0.10
   * - trunk stage after the ECO (5_5_trunks)
     - -3.32
   * - its repair step (5_6), on its own timing at its end
     - +0.11
   * - final database
     - -2.47 (-2.282 in the sign-off command, with its corner's RC)

The repair steps read the extraction with ``read_spef`` and gave the resizer no source of estimates. A probe
on the final database put one buffer on ``net15891`` (seven loads over 1.5 mm) with ``insert_buffer``. With
the extraction alone, the new stub kept the whole net's extracted wire (0.241 pF) and the seven-load net got
0.000 pF of wire; with ``estimate_parasitics -placement`` before ``read_spef``, the stub got 0.032 pF and the
seven-load net 0.289 pF (0.222 pF extracted before). So every net that the repair split or buffered was timed
with no wire on its driven part, and the resizer chose ``sg13g2_buf_1`` for long nets.

583160c put ``estimate_parasitics -placement`` before the first ``read_spef``. The drivers step then stopped
at its first ``insert_buffer`` with ``[ERROR EST-0104] inconsistent parasitics state``: the estimator now
watched the block, and the relays, splits and tie moves before it had left nets waiting for an estimate.
036313b takes the drivers step back to 2c64b01's code and puts the estimate in the repair step, after the
SRAM and port-register taps and before ``repair_design``: every net gets its placement estimate, the
extraction is read over it, and the clock nets that the taps changed are estimated again
(``est::estimate_parasitic_net``), since their extracted wire belongs to the old connections. On a copy of
the run's last trunk step this took the repair from -2.64 ns to +0.107 ns by taking three of the buffers out,
with 8 hold buffers.

Port registers: the ungated tree reached the input registers late
------------------------------------------------------------------

The sign-off command holds the registers on port paths within 0.5 ns of the mean register arrival at every
corner. ``pixel_input``'s input registers hang on leaf buffers of the ungated tree (``clk_pix_regs``) under
``clkbuf_3_2_0`` and ``clkbuf_3_3_0``, which are reached over two long nets (0.31 ns and 0.34 ns each). Their
clock arrival, read on the extraction as above, was 3.48 to 3.52 ns against a mean of 2.87 ns already on the
route stage's database, and 3.49 to 3.64 ns on the final one. The tree builder balances all sinks alike and
does not know which are port registers.

583160c adds a step to the ECO's repair step, after the SRAM taps: the registers at the ends of the paths
from the pixel ports and at the starts of those to them (clock gates left out) are grouped by their leaf
buffer, and a leaf buffer of the buffered tree from the ``clk_pix`` port whose port registers lie more than
0.3 ns from the mean moves its input to the net of that tree that brings them nearest to the mean, estimated
as for the SRAM taps (the buffer's delay as it is, plus 0.1 ns a millimetre of longer input wire, paid twice
in the choice), with the tap's fanout kept within 8. Leaves below a clock gate do not move, so no register
leaves its gate. On the copy of the last trunk step it found 97 port registers on 26 leaf buffers and moved
7 of them.

The run from the ECO drivers step at 036313b
--------------------------------------------

The run went on in a copy of the build of the run at 64743d2, checked out at 036313b. The drivers step's
code is the same as at 2c64b01 (036313b changes ``flow/eco.tcl`` only inside the repair step), so its result
(``5_4_eco_drivers.odb``) was kept, and the run restarted at the ECO's repair step:
``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record``.

In its repair step the port-register step moved the same 7 leaf buffers as on the copy (97 port registers
on 26 leaf buffers), and the placement estimates covered 11 tap nets. The step ended at +0.128 ns and
+0.020 ns on its own timing (one buffer taken out, 23 cells sized up, 34 hold buffers), and its trunk step
went from 66 to 91 places in one session and stopped.

Read on the sign-off command's extraction of that step's result (``signoff run --only parasitics -D
stage=5_4_eco`` into a folder of its own), ``pixel_input``'s entry registers still spread from 2.95 ns to
3.64 ns at the slow corner: the moved leaves had come to the mean, but five more leaves of entry registers
(``clkbuf_leaf_2``, ``3``, ``6``, ``8`` and ``52`` of ``clk_pix_regs``) had not been considered. The tree
builder hangs a dummy inverter (``clkload*``, output open) on some leaves, and the step's leaf test asked
every sink to be a register. e42339e takes a leaf to be a buffer none of whose sinks drives a clock net. On
the same database and extraction the step then moved those five leaves, and the seven moved before lay
within 0.3 ns of the mean.

e42339e was checked out in the run's folder while its trunk stage after the ECO (5_5) was running, so the
repair step that follows it (5_6) ran with it. The run is therefore not a single clean run from one commit:
its stages up to the route stage's result are 64743d2's (its route-stage trunk step b33ab4e's), its ECO
drivers step 2c64b01's, its ECO repair step 036313b's, and its steps from 5_6 on e42339e's.

The trunk stage after the ECO (5_5) then ran two sessions of 25 to 30 minutes each (91 to 81 places, and a
second one that was still routing after 27 minutes). At that pace the steps up to sign-off would not have
ended in the session, and the run was stopped in that second session. The trunk sessions of this run took
about twice as long as those of the run at 64743d2 (15 to 17 minutes in its ECO steps, 6 to 9 after them);
the cause was not traced.

The run from the ECO repair step at e42339e
-------------------------------------------

The run started again at 19:32 from the ECO drivers step's result (kept as above), with
``make signoff FLOW_THREADS=8 TRUNK_STAGE=0 TRUNK_SESSIONS=1 SIGNOFF_ARGS=--record``: the repair step at
e42339e on a new extraction of the drivers step's result, one trunk session after it, then the final stage
and sign-off, without the trunk stage after the ECO and without the second repair step (5_6) that it holds.
Both settings are the run's own; the flow's defaults stay ``TRUNK_STAGE=1`` and ``TRUNK_SESSIONS=4``.

Its repair step moved 12 leaf buffers of port registers (the 7 of the first attempt and the 5 that it had
skipped) and ended at +0.13 ns and +0.02 ns on its own timing, with 124 hold buffers. Its one trunk session
went from 61 places to 172 on 11 trunks (1,655 um outside the grown pin boxes). The sign-off command on the
final database, run to the end of every check but DRC:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 140 s
           fail setup/func/slow_1p08V_125C: -0.39443 ns (at least 0), u_register_bridge.access_addr[3]$_DFFE_PP_/Q to u_register_bridge.read_data[14]$_DFFE_PP_/D; 1 of 20267 endpoints miss, by 0.3944 ns in all
   PASS  clocks       16 of 16 items passed, 307 s

Hold, the port registers at every corner, electrical, LVS, gatesim, coverage, mutants, the RTL comparison and
the rest passed; DRC was stopped unfinished, so that the last miss could be repaired in the session. The
failing path is a crossing from ``clk_reg`` bounded by a maximum delay of one ``clk_pix`` period: an
``o21ai_1`` and a ``nand4_1`` of the register read multiplexer drive 90 fF and 94 fF at 1.36 ns and 1.77 ns
of slew, which the repair step's estimates had not shown (it reported this endpoint as its worst at +0.128 ns).

The ECO paths step at d3afa80
-----------------------------

d3afa80 adds a last ECO step on the routed result, ``5_8_eco_paths`` (``ECO_STEP=paths``): on the sign-off
extraction, each cell of drive strength 1 with more than 0.6 ns of slew on a path that misses setup gets an
``sg13g2_buf_8`` after it that drives its net, as for the weak drivers of the first step; the new cells are
legalised and their nets routed. On the final database above it chose 7 drivers, the two of the read
multiplexer among them (its own session, with the flow's constraints, counted more failing paths than the
sign-off command). The run went on with it at 20:50 in the same folder (``make signoff FLOW_THREADS=8
TRUNK_STAGE=0 TRUNK_SESSIONS=1 SIGNOFF_ARGS=--record``), the ECO's earlier steps kept since d3afa80 leaves
their code as it was.

Sign-off of the run at d3afa80
------------------------------

The paths step buffered the same 7 drivers, routed without violations, and the final stage and the views
followed. The sign-off command on the final database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 294 s
   PASS  drc          3 of 3 items passed, 2281 s
   figures: ... power_mw=73.958 period_ns=8.474 setup_slack_ns=0.16005 hold_slack_ns=0.051103 timed_endpoints=42704 exceptions=7 excepted_endpoints=5106 max_delays_ns=68.474
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

Port-register skew of ``clk_pix`` (``report.json``): 0.408 ns at the slow corner, 0.266 ns typical, 0.188 ns
fast, now set by ``u_reset_pix.stage1_q``; clock skew 0.650 ns, clock slew 139.4 ps at the typical corner,
static IR drop 0.59% (7.1 mV, an estimate), wire length 2,938,438 um. The run wrote runs/signoff.csv.

The rule script on the final database:

.. code-block:: text

   clock nets above the leaf level on Metal4 and Metal5                     1054 of 1054 nets routed, 1655.2 um off 172
   one site of padding beside scan flops and cells of four or more inputs   10787 cells                        0
   one Metal5 track in four left for the chip                               1109 tracks, 52257 Metal5 shapes   0
   MANUFACTURABILITY FAIL

91 of the 172 places lie on ``clknet_2_0_0_clk_pix_regs`` (51) and ``clknet_2_1_1_clk_pix_regs`` (40), the two
nets that the port-register step moved leaf buffers to: the ECO's incremental route took their new long
branches partly on Metal2 and Metal3, and the run's one trunk session (61 places found, 172 left) did not take
them back. The rest lie on line-store trunks as before. The layout picture doc/layout.png was made from this
final database (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``).

What this record does not show
-------------------------------

The run is not one clean run from one commit, and it ran without the trunk stage after the ECO and with one
trunk session a step; a clean ``make signoff`` at d3afa80 has not been run. The own scripts of ``make
signoff`` after the sign-off command were still running when this record was written, apart from the rule
script on the final database. Why the trunk sessions cost twice as long as in the run at 64743d2, and why
the trunk session made the count rise, were not traced.
