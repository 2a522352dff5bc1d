Line-store routing: anchors and channel copies
=============================================

The first global route overflowed over the line-store banks (runs/first-global-route.rst), and blocking the channel middles
only halved that (runs/channel-experiments.rst). Each run below took a copy of the flow, reran it from placement
through the clock tree, and ended with a global route of five congestion iterations on the clock-tree database.
The overflow counts come from that route, and the nets from its congestion report.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Overflow (Metal4)
     - Main nets over the banks
   * - first placement
     - 487f04c
     - none
     - 2,414 (1,926)
     - read buses, write word, window taps, line-store control
   * - density 0.68
     - cea8cd9
     - ``PLACE_DENSITY`` 0.68 in place of 0.55
     - 2,446 (1,823)
     - window taps (748), write word (453), crossbar outputs (411), lane buses (401)
   * - density 0.68, channel middles blocked
     - cea8cd9
     - the same, with 30.2 um of each channel blocked
     - 5,732 (2,698)
     - the same, and local congestion in the bands beside the pins
   * - anchors
     - cea8cd9
     - capture registers, bank addresses and crossbar outputs fixed before global placement
     - 1,610 (1,366)
     - bank enables (208), window taps (196), stage 1 and 2 columns (249)
   * - anchors, channel middles blocked
     - cea8cd9
     - the same, with the blockage
     - 1,300 (1,000)
     - capture outputs (376), write word (131)
   * - anchors and channel copies
     - 4987a36
     - anchors with the write words at each channel's east end, and the line store's per-channel copies of its control
     - 1,328 (318)
     - 42 nets in all, most of them clock-tree nets of the line store

A denser placement alone kept the channels clear of other units' logic but left the crossbar and window logic between
the two channel rows, so it changed nothing over the banks. Anchoring the ends of the read path
(``flow/anchors.tcl``) took the read buses off the banks, and giving each channel row its own copy of the position
pipeline and bank controls took the control nets off. What is left over the banks after five iterations is 403
overflowing edges on 42 nets, mostly clock-tree nets, and the rest of the overflow (Metal3 and Metal5, 899) is
horizontal, at the channels' east mouths, where the write words and lane buses leave the channels.

The blockage of the channel middles was dropped: with the anchors it pushed the lane logic away from the capture
registers, and it conflicts with the write-word anchors, which sit in the middle rows of each channel.
