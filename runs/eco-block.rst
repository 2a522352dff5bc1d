ECO on the routed block
=======================

The ECO stage (``make eco``, ``flow/eco.tcl``) ran on a routed database of the same inputs as the clean run at 6d680b5 (runs/first-routed-block.rst),
built in the working build with four threads up to routing, and then ``make signoff`` at eight threads carried it through the final stage, the sign-off command and our own scripts.
Each step of the ECO reads the command's own parasitics of its input, extracted by ``signoff run --only parasitics``.

One difference from the committed script: in this run the first step looked up the violating pins through OpenSTA, which found only the nets of plain cell pins,
so it buffered 12 weak drivers and left the register outputs to the second step, and it also buffered one net of 47 loads.
The committed script looks the pins up in the database and leaves out nets of more than eight loads. That version has not been through the flow yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Slack before (setup, hold), the ECO's own view
   * - drivers
     - 15 leaf clock buffers moved to the centre of their registers (relays), 2 clock buffers split, 12 weak drivers buffered, 51 cells short of their padding legalised again
     - -3.92 ns, -0.24 ns
   * - repair
     - 39 TopMetal1 patches at strap ends, 42 buffers and 5 resized cells for slew and capacitance, 44 cells resized for setup, 322 hold buffers, 27 cells legalised again
     - -2.10 ns, -0.36 ns

Each step routed only what changed: the first detailed route went from 1,991 violations to 0 in five iterations, and the antenna rounds ended clean.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Clean run, 6d680b5
     - After the ECO
   * - setup, func, slow
     - -3.81 ns, 45 endpoints
     - -1.11 ns, 17 endpoints
   * - hold, worst corner (fast)
     - -0.148 ns, 35 endpoints
     - -0.105 ns, 5 endpoints
   * - slew over the limit (slow)
     - 51 pins, worst 5.99 ns
     - 3 pins, worst 2.53 ns
   * - capacitance over the limit (slow)
     - 28 pins, worst 609 fF
     - 12 pins, worst 397 fF
   * - fanout over 8
     - 2 clock buffers
     - 0
   * - clock slew over 150 ps (typ)
     - 21 pins, worst 398 ps
     - 1 pin, 428 ps
   * - DRC (the kit's deck)
     - 56 (TopMetal1 at the strap ends)
     - 0
   * - own rules: clock layers, padding, reserved tracks
     - 330, 15, 0
     - 390, 6, 0
   * - own clock report: ``clk_pix`` skew, SRAM lead (slow)
     - 1.50 ns, 0.42 to 0.83 ns
     - 1.80 ns, 0.42 to 0.82 ns

The worst setup path after the ECO runs inside ``pixel_input``, from the input buffer's read pointer to the framing-error flags:

.. code-block:: text

   u_pixel_input.read_select[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)           4.007
   _28999_/Y (sg13g2_a221oi_1)           105.5 fF   slew 2.09   +1.724    6.418
   fanout10698/X (sg13g2_buf_16)         293.6 fF              +0.205    7.899
   hold15889/X (sg13g2_dlygate4sd3_1)    191.4 fF   slew 1.00   +1.540    9.439
   rebuffer14658/X (sg13g2_buf_2)        361.3 fF   slew 1.15   +0.916   10.989
   u_pixel_input.error_events[0]$_DFF_PN0_/D                               12.304
   slack (VIOLATED)                                                        -1.114

Two causes stand out. A weak ``a221oi_1`` drives a long net, which the first step missed because of its lookup,
and a hold buffer from the second step sits on a net that the setup path shares, where the ECO's estimate of the new net was too short.
The worst hold path now is a window tap into the scan input of a lane delay register (-0.105 ns at the fast corner).

The sign-off command's verdict on this block was SIGNOFF FAIL, but every check except slack, electrical, clocks, rtl and record failed only on rows of the list of open items that the ECO had cleared; those five now stand in signoff/pending with the figures above.
The relays on ``pixel_input``'s clock raised ``clk_pix``'s skew by 0.3 ns, and the clock-layer rule got worse by 60, because the routes of the new leaf nets and the split trunks came down to Metal2 and Metal3 near the relays.
The scan shift simulation, the four-state check and its fault run passed on this block as well.
