Clean run at aaaaa02: clock gates by region, SRAM taps on the routed block, the trunk stage in the ECO
=====================================================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of aaaaa02 with an empty build folder and the locked limits laid out beside the clone, from 07:58:45 to 11:01:36 UTC (3 h 3 min), beside the clean run at 69bb925 for most of its time.
It exited with an error only because our rule script counted 4 clock-layer places after the route stage; the sign-off command, the rule script on the final database and after every later stage, the clock report, the scan shift check, the four-state check and the view checks passed.
This run wrote the committed ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.055826 hold_slack_ns=0.022144 ...
   SIGNOFF PASS potoroo_seg: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Clean run at 6530846
     - This run
   * - setup, hold (fast corner), sign-off extraction
     - +0.165 ns, +0.044 ns
     - +0.056 ns, +0.022 ns
   * - ``clk_pix`` mean insertion, skew (our clock report)
     - 3.14 ns, 0.78 ns
     - 2.93 ns, 0.92 ns (0.64 ns typical, 0.47 ns fast)
   * - SRAM clock leads
     - 0.62 to 0.91 ns, CLOCK FAIL
     - 0.66 to 0.81 ns, CLOCK PASS at every corner
   * - worst register clock slew, typical corner
     - 107.5 ps
     - 112.9 ps
   * - rule script: route stage, ECO, trunk steps, final (clock layers, padding, tracks)
     - 0/0/0, 84/1/0, 4/4/0 ... , 0/1/0
     - 4/0/0, then 0/0/0 after the ECO and after every later stage and on the final database
   * - power, static IR drop, wire length
     - 73.56 mW, 0.92%, 2,959,807 um
     - 73.88 mW, 0.59%, 2,938,963 um
   * - timed and excepted endpoints
     - 42,682 and 5,114
     - 42,695 and 5,104 (not traced)

Stages
------

The tree stage made nine clones (``FLW-0846 9 clock gates cloned by region; 1 registers stay on a gate of another region``).
The ECO's repair step moved six SRAM taps, and its second run after the trunk stage moved the two of banks 0 and 1 again.
The trunk stage after the ECO's drivers step ended at 7 places on 3 trunks after four rounds; after the repair step it went from 9 to 0, and every later stage counted 0.
The route stage's own trunk repair, which still runs in the flow's session, left 4 places: three on ``clknet_0_u_line_store.g_channel[1].clk_write`` at the upper channel's east mouth and one on ``clknet_1_0_1_u_line_store.clk_advance_lower``, a tree net under one of the new clones.
The trunk stage with the pins cleared in its copy, which closed the same kind of place after the ECO, is not run at the route stage.

The clock tree after routing
----------------------------

The clones took the mean insertion 0.21 ns down, but the skew at the slow corner rose from 0.78 to 0.92 ns (2.59 to 3.51 ns).
At the tree stage of the trial the split had lowered the skew from 0.50 to 0.42 ns, and at global route from 0.78 to 0.61 ns, so the rise comes in detailed routing and the ECO.
Which branches arrive late after routing was not traced in this run; ``make clock-structure`` on its final database lists the gates.
The clean run at 69bb925, the same flow without the cleared pins, gave 0.918 ns.

Other runs in this session
--------------------------

- 283fdf1 (the ECO's SRAM taps and trunk stage without the clones) was stopped in its ECO, when 69bb925 carried the same changes.
- 69bb925 (the clones and the setup repair after global route, without the cleared pins) ran to the end: SIGNOFF PASS with setup +0.034 ns and hold +0.027 ns, and the same 4 clock-layer places after the route stage and 0 after the ECO and on the final database.
- CI (``.ci/run`` with an empty home folder, ``FLOW_THREADS=4``) passed on a fresh clone of 8d5eabe: 10 passed, 0 failed.
