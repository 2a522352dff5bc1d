First routed block: make signoff from a clean checkout
=====================================================

``make signoff`` ran in a fresh clone at 6d680b5, with an empty build folder and eight threads, beside a copy of the locked limits.
It built the block from the RTL to GDS, ran ``signoff run`` with every check in both modes at the three corners, and then our own scripts.
It took 5,968 s (99 minutes): 48 minutes of flow and 46 minutes of sign-off, most of it the kit's DRC deck.
The command's verdict was SIGNOFF FAIL, and ``make signoff`` exited with 2 because the rule script and the clock report failed as well.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 6 min
   * - clock tree and repair
     - 6 min
   * - global route (converged in 15 iterations) and repair
     - 8 min
   * - detailed route, antennas, fill
     - 24 min
   * - final report, GDS
     - 3.5 min

Global routing converged without overflow, and detailed routing ended with 0 violations and 0 antenna violations.
Most of the command's failures were rows of signoff/pending that no longer fail (placement, macros, grid, routing, antenna, equivalence, gate-level simulation, LVS, power, IR drop, corners and parasitics all pass).
The real misses are below.

.. code-block:: text

   OPEN  electrical   3 of 19 items passed
         fail slew/func/slow_1p08V_125C: 51 pins over; worst u_line_store.filter_pixel[40]$_DFF_P_/D 5.985 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_line_store.g_bank[7].bus[12]$_DFF_P_/Q 609.4 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_line_store.g_channel[0].clk_write/X 16 (at most 8)
   OPEN  slack        34 of 39 items passed
         fail setup/func/slow_1p08V_125C: -3.8082 ns, u_line_store.stage9_line[2]$_DFFE_PN0P_/Q to u_line_store.filter_pixel[40]$_DFF_P_/D; 45 of 20216 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.14788 ns, u_pixel_output.skid_valid[1]$_DFF_PN0_/Q to u_pixel_input.last_line[0]$_DFFE_PN0P_/D; 35 of 19735 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 397.91 ps (at most 150), u_pixel_input.pos_line[2]$_DFF_PN0_/CLK; 21 of 9697 pins over
   OPEN  drc          3 of 5 items passed
         fail rule/TM1.a: 41 of 'Min. TopMetal1 width: 1.64 um' at (1801.44, 10.75) and 40 more
         fail rule/TM1.b: 15 of 'Min. TopMetal1 space or notch: 1.64 um' at (1839.18, 1013.09) and 14 more
   OPEN  rtl          5 of 6 items passed
         fail registers: 214 of 9791 registers' next states differ from the RTL: u_period_estimator.g_horizontal[0].u_bin.slot[1][0], ...
   OPEN  crossings    7 of 9 items passed
         fail unlisted/func: u_register_bridge.u_reset_pending_sync.q (clk_reg) to u_register_bridge.u_reset_seen_sync.stage1_q (clk_pix)

Causes, as read from the reports and the database:

- Setup, slew and capacitance. The crossbar's partial multiplexers sit in the upper channel, and their outputs, driven by an ``a22oi_1``, run round the banks' east end to the crossbar registers, about 0.9 mm with the detour.
  Repair at global route estimated these nets along their Steiner trees and saw no violation. The lane registers and write words that drive 0.5 to 0.6 pF are the same case.
- Clock slew. Leaf buffers of ``pixel_input``'s gated clock stand in the lower channel while their registers are north of the banks, 850 um away, and the net runs round the banks.
  Two buffers of the write-word clocks drive 16 registers each, against the kit's fanout limit of 8.
- Hold. 35 endpoints at the fast corner, worst -0.148 ns, most of them in ``pixel_input``, whose clock leaves arrive late for the reason above.
- DRC. The rail stacks of the first and last rows land on TopMetal1 up to 1.2 um beyond the end of the TopMetal1 straps, or just past the end of the straps that stop at the notch.
- Crossings. The entry for the bridge's reset flag named the synchroniser's second stage, where the command names the wrapper's output.
- RTL against the final netlist. The registers that differ or have no partner are the group counters of the estimator's spacing bins and a few bits of the filter's fold stage and the regularizer's pass state.
  The netlist passes equivalence with the synthesised netlist and gate-level simulation of every bench run, so we read this as a register-matching problem on these arrays, but that was not shown, and the item stays open.

Our own scripts on the same database:

.. code-block:: text

   chain 0 .. 7  clk_pix  length 1202  PASS;  chain 8  clk_reg  length 81  PASS;  SCAN PASS
   clock nets above the leaf level on Metal4 and Metal5     1112 of 1112 nets routed    330
   one site of padding beside scan flops and 4-input cells  10763 cells                 15
   one Metal5 track in four left for the chip               1109 tracks                 0
   XCHECK PASS (and XCHECK FAIL on the bad input)
   clk_pix  slow  9616 sinks  mean 3.084 ns  skew 1.500 ns;  clk_reg  slow  81 sinks  mean 0.683 ns  skew 0.029 ns
   clk_pix  typ   9616 sinks  mean 2.040 ns  skew 1.190 ns;  clk_reg  typ   81 sinks  mean 0.446 ns  skew 0.024 ns
   clk_pix  fast  9616 sinks  mean 1.463 ns  skew 0.998 ns;  clk_reg  fast  81 sinks  mean 0.314 ns  skew 0.020 ns
   line-store SRAM clock pins lead the registers by 0.42 to 0.59 ns at the slow corner (the maps 0.81 to 0.83)
   utilisation over the L-shaped core 55.6% (52.7% counted as at the start)

The clock rule fails because detailed routing took the trunks' connections to their buffers' pins down to Metal2 and Metal3 for more than 1 um.
The padding rule fails on 15 cells that the tree stage legalised, which does not set the rule's padding.
The SRAM taps were set at placement parasitics for a lead of 0.75 ns and came out shorter once routed.
The views (GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and the pin order) were written.

What followed: the crossing entry was corrected, and an ECO stage (``make eco``, ``flow/eco.tcl``) was added between routing and the final stage. It works on the routed database with the command's own parasitics, in two steps:
new clock buffers at the centre of far leaf sinks and twins for overloaded ones, strong buffers after the weak drivers of long nets, and TopMetal1 patches over the strap ends; then, after a new extraction, repair of slew, setup and hold.
Its result is recorded in runs/eco-block.rst.
