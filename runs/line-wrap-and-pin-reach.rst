Strips past line 65,535, the clock-layer rule at the pins, and the clean run at 64743d2
=====================================================================================

Two faults needed a new layout: a design bug in the RTL, where line numbers that pass 65,535 lost
labels and added a strip start, and a rule script that was weaker than the clock-layer rule. This
record gives the bench runs that showed the bug, the rule script's change and its planted fault,
the two clean runs that stopped in global and detailed routing on the new RTL and what each
changed, and the clean run at 64743d2.

Strips past line 65,535
-----------------------

The bench runs ``test=wrap`` (a strip of 65,560 lines) and ``test=wrapend`` (65,527 lines) stream 4x4
dots on a period of 8 with a blank patch near the wrap, and compare every output pixel with the model's
output for a short strip of the same first and last lines (``make bench-wrap``). On the RTL at bcf7d3d
both stop when input line 65,536 arrives:

.. code-block:: text

   %Error: descreen_filter.sv:74: Assertion failed in potoroo_seg_tb.dut.u_descreen_filter: descreen_filter: no label for row 65523 block column 0

With assertions off, ``test=wrap`` differs in 284 pixels of lines 65,523 to 65,535 (class 11 where text
gives class 1) and in output pixel (65,536, 0), which carries ``pix_out_strip_start``. ``test=wrapend``
differs in 1,700 pixels of lines 65,523 to 65,526.

.. code-block:: text

   BENCH FAIL at 568681000.791 ns: output 67095552, line 65523 column 0: flags 0001 class 11 data 6350, expected flags 0001 class 1 data 6300

The cause was in ``label_regularizer``, which told the strip's first lines by comparing ``pos_line`` with
13 and with the row states' start lines, and took a signed difference of ``pos_line`` and ``last_line`` for
the drain, and in ``pixel_output``, which marked every row 0 as the strip start. ``peak_detect``'s
assertion took row 65,536 for row 0. 5a287c9 gives these units a flag that is set once the strip has passed
its first lines and cleared on ``pos_first``, as the line store, the classifier and the estimator already
had, and takes the distances to ``last_line`` modulo 2^16, in ``block_classifier``'s assertions too. On
5a287c9 both runs pass, in 397 s each on one thread, and the sign-off command's bench passes as before
(latency 13,331 cycles). The pair takes about 14 minutes with the build, so it runs in ``make signoff`` and
not in ``make ci``.

The clock-layer rule at the pins
--------------------------------

The rule script accepted a Metal1 to Metal3 shape of a clock net above the leaf level when it touched a pin's
box grown by 1 um, so a run that starts at a pin passed at any length. 2d53373 counts the length of each
routed shape on those layers, via landing pads included, that no grown pin box holds across its whole
width, and counts the shape as a place when any length is left. The trunk stage's count
(``trunk_places``) is the rule script's, so the stage now routes those trunks again too.

The change was tried on the flow's gcd design for this kit, routed by the stock flow in a scratch folder,
whose clock nets run on every layer: the count went from 25 to 55 places. With its root trunk rerouted as
80 um of Metal2 from the driver's output pin, the script at bcf7d3d counted no place on that net and the
new one counted one, 77.2 um off. ``make check-rules-fault`` now plants that case as well, on a second
trunk, and passes only when both planted trunks are among the places.

Global route at 2d53373
-----------------------

The clean run at 2d53373, the first on the new RTL, stopped in global route:

.. code-block:: text

   Metal5          629844         54222            8.61%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The one gcell over was at (1648.8, 288) in the lower line-store channel's east mouth, 21 nets on a capacity
of 20. The congestion reports every five iterations counted 235, 27, 9, 5, 2 and 1 gcells over, so the
router was still converging when its 30 iterations ran out. 39717f3 gives it 60.

Detailed route at 39717f3
-------------------------

The clean run at 39717f3 routed globally without overflow and stopped in the route stage:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  net:net11280
           bbox = (1173.4600, 203.1800) - (1173.6600, 203.3800) on Layer Metal5
   [ERROR FLW-0910] 5 routing violations after the padding's route.

The main detailed route had ended at 1 violation after its 64 iterations, the same short. The route stage
was run again on a scratch copy of that run's global route database, with a ``write_db`` at the start of
``flow/detail_route_post.tcl``. On that database ``net11280`` ran east on the Metal5 track at y 202.02,
over bank 2 (top edge at 203.10), and reached it from the channel by a wrong-way Metal5 jog across the
reserved track at 203.28, whose blockage it shorted. The channel tracks of the gcell row 201.6 to 208.8
were taken by other nets there (``net11371``, ``u_line_store.g_bank[2].capture[12]``,
``u_line_store.pixel_delay[0][109]``).

Metal4 over an SRAM is the macro's, so its Metal5 tracks are reached only at the SRAM's ends, and a reserved
track lies on or just beside each top and bottom edge. The global router still counted those tracks in the
gcell row across the edge. At the bottom edges of banks 1 and 3 (304.08) nine of the row's thirteen free
Metal5 tracks lie over the bank. 64743d2 blocks Metal5 over each SRAM in the gcell row across its top and
bottom edges, from the row's boundary to the edge (``flow/global_route_pre.tcl``, 20 edges).

The clean run at 64743d2
------------------------

Global route converged in 22 of its 60 iterations without overflow (``FLW-0912``: Metal5 blocked over 20
SRAM edges), and the main detailed route ended with 0 violations. With the corrected count the route stage
counted 111 clock-layer places on 18 trunks after its detailed route. Most are pieces of Metal2 and Metal3
of a few um beside a buffer's or gate's pin, and a few are runs of 20 to 60 um in the line-store channels.
The route stage's trunk step went as follows (at b33ab4e, which stops the rounds when one gains nothing):

.. code-block:: text

   [INFO FLW-0891] Round 1: 106 clock-layer places on 19 trunks.
   [INFO FLW-0891] Round 2: 43 clock-layer places on 7 trunks.
   [INFO FLW-0891] Round 3: 43 clock-layer places on 7 trunks.
   [WARNING FLW-0913] Round 2 left the places of the round before it.
   second session:
   [INFO FLW-0891] Round 1: 43 clock-layer places on 7 trunks.
   [INFO FLW-0891] Round 2: 1 clock-layer places on 1 trunks.
   [INFO FLW-0891] Round 3: 1 clock-layer places on 1 trunks.

The 43 places of rounds 2 and 3 were the same shapes. Each round's copy routed the seven trunks on Metal4 and
Metal5 alone (their copied wires hold no Metal2 or Metal3 but the via stacks at the pins), and the block's
detailed route that follows took the same pieces near their pins down again. A new session's first round did
not. The one place left (``clknet_1_1_1_u_line_store.g_bank[7].clk_capture``, 5.2 um of Metal2 at
(1562.30, 773.12)) went in a third session, tried in a scratch folder on the step's result with the flow's
scripts of that run: 1 place, then 0. Why the session matters was not traced.

The ECO's drivers step then counted 499 places on 45 trunks, and its trunk step's rounds in one session went
499, 180 and 202. The run was stopped in its fourth round. 2c64b01 runs the trunk stage one round a session,
each session on the last one's result, while places are left and a session gains, up to four sessions. The
run went on in the same build from its route stage's result (``5_3_trunks.odb``), which 2c64b01 leaves as
it was: its stages up to there are 64743d2's, and its route-stage trunk step b33ab4e's.

What this record does not show
-------------------------------

The run at 2c64b01 had not reached the ECO's repair step, the final stage or sign-off when this record was
written, so it gives no timing, clock, rule or sign-off figure of the finished block. The stops and resumes
mean that the run is not a single clean run from one commit.

Trunk sessions at 2c64b01
-------------------------

The places counted at the start and end of each session (``FLW-0891``, rounds 1 and 2), as the run went on
from the route stage's result:

.. list-table::
   :header-rows: 1

   * - Step
     - Sessions, places found and left
   * - ECO drivers step
     - 499 to 180, 180 to 173, 173 to 31, 31 to 25
   * - ECO repair step
     - 33 to 40 (the sessions stop when one gains nothing)
   * - trunk stage after the ECO (5_5)
     - 40 to 51
   * - its repair step (5_6)
     - 51 to 26, 26 to 13, 13 to 24
   * - last trunk stage (5_7)
     - 24 to 25

So one round a session gains more than rounds in one session (499 to 25 in four sessions, against 499, 180
and 202 in one), but the steps after the ECO's repair put places back, and the last step leaves 25. The
final stage and sign-off had not run when this table was written.
