Runs
====

One row for each run that decided something. Slack is the ``func`` mode at the slow corner. Area is the logic cells of signoff's size check, or utilisation over the L-shaped core once placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 16 candidates
     - ffebc4c
     - synthesis
     -
     -
     -
     -
     -
     - 34,410 cells, 10,189 flops
     - synthesis-count.rst
   * - synthesis, 12 candidates
     - 487f04c
     - synthesis
     -
     -
     -
     -
     -
     - 32,097 cells, 9,605 flops
     - synthesis-count.rst
   * - first placement and tree
     - 487f04c
     - clock tree
     - -0.20 (-8.66 before repair)
     - -0.7
     - -0.40
     - 0.099 (placement)
     -
     - 52.0%
     - first-placement.rst
   * - first global route
     - 487f04c
     - global route, stopped
     -
     -
     -
     - 2,414
     -
     - 52.0%
     - first-global-route.rst
   * - channel middles blocked
     - 6ed8c83 with a changed floorplan
     - global route, five iterations
     - -0.54
     - -2.2
     - +0.05
     - 1,273
     -
     - 52%
     - channel-experiments.rst
   * - line-store region
     - 6ed8c83 with a changed floorplan
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - channel-experiments.rst
   * - anchors and channel copies
     - 4987a36 with the anchors
     - global route, five iterations
     - -0.30 (placement parasitics, after the tree)
     - -7.7
     - -0.02
     - 1,328
     -
     - 52%
     - line-store-routing.rst
   * - make signoff, clean checkout
     - 6d680b5
     - GDS, sign-off and own scripts
     - -3.81
     - -23.7
     - -0.148
     - 0
     - 56
     - 55.6%
     - first-routed-block.rst
   * - ECO on the routed block
     - df67073 (first step with an earlier pin lookup)
     - GDS, sign-off and own scripts
     - -1.11
     - -9.6
     - -0.105
     - 0
     - 0
     - 55.7%
     - eco-block.rst
   * - trial 1: gates at their registers, fitted RC, electrical margins
     - cab832a without the control anchor and the post-route repair
     - global route
     - -0.81 (the flow's estimates; -0.030 after its repair, before the antenna round)
     - -6.3
     - +0.05
     - 0
     -
     -
     - closure-trials.rst
   * - trial 2: pixel_input's control anchored by the crossbar
     - cab832a with the anchor nearer the crossbar
     - global route, stopped (GRT-0232 in the post-route repair)
     -
     -
     -
     -
     -
     -
     - closure-trials.rst
   * - trial 3: control anchored south of pixel_output
     - cab832a
     - global route
     - -0.38 (the flow's estimates)
     - 
     - +0.05
     - 0
     -
     -
     - closure-trials.rst
   * - trial 3 without the anchor
     - 904f5c8
     - global route
     - -0.30 (the flow's estimates)
     - 
     - +0.04
     - 0
     -
     -
     - closure-trials.rst
   * - second routed block, with its ECO
     - 904f5c8 to the route, 5a12409 from the ECO
     - GDS, sign-off and own scripts
     - -0.012 (-0.41 before the ECO)
     - -0.01 (-7.6 before the ECO)
     - +0.049
     - 0
     - 0
     - 55.6%
     - second-routed-block.rst
   * - ECO touch-up on the same routed block
     - 87c9d7e
     - GDS, sign-off and own scripts
     - +0.003
     - 0
     - +0.036
     - 0
     - 0
     - 55.7%
     - eco-touch-up.rst
   * - ECO with a relay for every far register, same routed block
     - 4c096aa (route stage not rerun)
     - GDS, sign-off without drc, own clock report and rules
     - +0.006
     - 0
     - +0.029
     - 0
     - not run
     - 
     - eco-relays.rst
   * - clean run: ``make signoff`` from a clean checkout
     - eb55b5b
     - GDS, views, sign-off and own scripts
     - +0.209 (-0.42 before the ECO)
     - 0
     - +0.054
     - 0
     - 0
     - 55.7%
     - clean-run-eb55b5b.rst
   * - release run: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, with the trunk repair
     - f68c562
     - GDS, views, sign-off with the record, and own scripts
     - +0.047 (-0.42 before the ECO)
     - 0
     - +0.053
     - 0
     - 0
     - 55.7%
     - release-1.0.rst
   * - trunk stage, first form, resumed after the ECO on the release build
     - 065f087
     - GDS, sign-off and own scripts; views failed
     - +0.047
     - 0
     - -0.006 (with ``clk_pix`` open)
     - 0
     - 0
     - 55.7%
     - trunk-stage.rst
   * - trunk stage, third form, resumed after the ECO on the release build
     - b557421
     - GDS, views, sign-off and own scripts
     - +0.159
     - 0
     - -0.021
     - 0
     - 0
     - not read
     - trunk-stage.rst
   * - clean run: ``make signoff TRUNK_STAGE=1 SIGNOFF_ARGS=--record``, the trunk stage in three steps
     - 249a28e
     - GDS, views, sign-off (lock not compared) and own scripts
     - +0.180 (-0.42 before the ECO)
     - 0
     - +0.053
     - 0
     - 0
     - 55.7%
     - clean-run-249a28e.rst
   * - route stage again without the rule of double spacing, from that run's global route database
     - 249a28e and one change
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 router violations
     - 
     - clock-layers.rst
   * - clean run: ``make signoff SIGNOFF_ARGS=--record``, the rule of double spacing off at the route stage, the trunk stage by default
     - 6530846
     - GDS, views, sign-off with the record, and own scripts
     - +0.165 (-0.41 before the ECO)
     - 0
     - +0.044
     - 0
     - 0
     - 55.7%
     - clean-run-6530846.rst
   * - the ECO's drivers step at 19c2a02 on a copy of that run's ECO input
     - 19c2a02
     - ECO drivers step
     - 
     - 
     - 
     - 
     - 0 router violations
     - 
     - clean-run-6530846.rst
   * - trials on copies of the 6530846 databases: clock gates by region (tree stage, global route), SRAM taps in the ECO's repair step, the trunk stage after it with and without the pins cleared
     - 283fdf1 to aaaaa02
     - global route; ECO repair step and trunk stage
     - +0.01 at global route
     - 
     - +0.04
     - 0
     - 0 router violations
     - 
     - clock-regions.rst
   * - clean run at 283fdf1 (ECO taps and trunk stage, no clones), stopped in its ECO for the run at 69bb925
     - 283fdf1
     - ECO drivers step
     - 
     - 
     - 
     - 0
     - 
     - 
     - clean-run-aaaaa02.rst
   * - clean run at 69bb925 (clock gates by region, setup repair after global route)
     - 69bb925
     - GDS, views, sign-off with the record, and own scripts
     - +0.034
     - 0
     - +0.027
     - 0
     - 0
     - 55.7%
     - clean-run-aaaaa02.rst
   * - clean run: ``make signoff SIGNOFF_ARGS=--record`` with the trunk stage's copy clearing the trunks' pins
     - aaaaa02
     - GDS, views, sign-off with the record, and own scripts
     - +0.056
     - 0
     - +0.022
     - 0
     - 0
     - 55.7%
     - clean-run-aaaaa02.rst
   * - clean run at b2c64a5 (trunk stage at the end of the route stage), stopped in its ECO repair step to free cores
     - b2c64a5
     - ECO repair step's trunk stage
     - -0.69 before the ECO (flow's timing on the extraction)
     - 
     - 
     - 0
     - 
     - 
     - clock-balance.rst
   * - clean run at 7af5838 (the same, and ECO relays fed from their driver's input net)
     - 7af5838
     - GDS, views, sign-off with the record, and own scripts
     - +0.040
     - 0
     - +0.019
     - 0
     - 0
     - 55.7%
     - clock-balance.rst
   * - trials on copies of the b2c64a5 databases: late branches traced, delay buffers taken out on the global routes and in the ECO's drivers step
     - 2980b32, d54b3b6
     - global route; ECO drivers step, trunk stage and extraction
     - -0.02 at global route
     - 
     - -0.07 at global route
     - 0
     - 
     - 
     - clock-balance.rst
   * - clean run at 2980b32 (clock balance before the repairs at global route), stopped by EST-0104 in global route
     - 2980b32
     - global route
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-balance.rst
   * - clean run at 516383c with ``CLOCK_BALANCE_GRT=0`` (clock balance in the ECO alone), stopped in its ECO drivers step to free cores
     - 516383c
     - ECO drivers step
     - 
     - 
     - 
     - 0
     - 
     - 
     - clock-balance.rst
   * - clean run: ``make signoff SIGNOFF_ARGS=--record`` with the route stage's trunk stage, relays fed from their driver's input net and the clock balance
     - d54b3b6
     - GDS, views, sign-off with the record, and own scripts
     - +0.106
     - 0
     - +0.048
     - 0
     - 0
     - 55.6%
     - clock-balance.rst
   * - clean run at 2d53373 (RTL of 5a287c9, corrected clock-layer count, trunk step's second session), stopped by one Metal5 overflow in global route
     - 2d53373
     - global route
     -
     -
     -
     - 1
     -
     -
     - line-wrap-and-pin-reach.rst
   * - clean run at 39717f3 (60 congestion iterations), stopped by a Metal5 short with a reserved track above bank 2 in the route stage
     - 39717f3
     - detailed route
     -
     -
     -
     - 0
     - 5
     -
     - line-wrap-and-pin-reach.rst
   * - clean run at 64743d2 (Metal5 blocked over the SRAMs' edge rows), stopped in its route stage's trunk step and resumed at b33ab4e, stopped in its ECO drivers step and resumed at 2c64b01; SIGNOFF FAIL (slack, clocks)
     - 64743d2, b33ab4e, 2c64b01
     - sign-off
     - -2.282
     - -150.3
     - 0.023
     - 0
     - 0
     -
     - line-wrap-and-pin-reach.rst, eco-estimates-and-port-taps.rst
   * - run from the ECO drivers step of the run at 64743d2 with the ECO's estimates and port-register taps, at 036313b, stopped in the trunk stage after the ECO
     - 036313b
     - trunk stage after the ECO (stopped)
     - +0.128 (the repair step's own timing)
     -
     - +0.020 (the same)
     - 0
     - 0
     -
     - eco-estimates-and-port-taps.rst
   * - the same from its ECO repair step at e42339e, with ``TRUNK_STAGE=0 TRUNK_SESSIONS=1``; sign-off passed clocks, missed setup on one endpoint, DRC stopped unfinished
     - e42339e
     - sign-off (DRC unfinished)
     - -0.394
     - -0.394
     - passed
     - 0
     - not finished
     -
     - eco-estimates-and-port-taps.rst
   * - the same with the ECO paths step (5_8_eco_paths); SIGNOFF PASS, clock-layer rule missed (172)
     - d3afa80
     - sign-off
     - +0.160
     - 0
     - +0.051
     - 0
     - 0
     - 1.0839e+06 um2 of cells
     - eco-estimates-and-port-taps.rst
   * - clean run at 7c028c3 (port-register taps at global route, a losing trunk session discarded, no trunk sessions after the ECO steps); SIGNOFF FAIL (clocks: port skew of the reset synchroniser's first stage and ``u_pixel_output.strip_done``), clock-layer rule missed (737)
     - 7c028c3 (started at 65722e2 and 9236469, see its record)
     - sign-off
     - +0.212
     - 0
     - +0.005
     - 0
     - 0
     - 55.6%
     - clean-run-7c028c3.rst
   * - ECO run at 26b2d22 on the layout of 7c028c3 (every port on clk_pix traced, the platform's Liberty); sign-off stopped in its DRC: setup and port skew (``u_pixel_output.strip_done``) failed, clock-layer rule missed (677)
     - 26b2d22
     - sign-off, stopped in DRC
     - -0.039
     - -0.131
     - passed
     - 0
     - not run
     - 55.6%
     - eco-runs-26b2d22-b655adb.rst
   * - ECO run at b655adb on the layout of 7c028c3 (load term, register moves, two paths rounds with hold repair); sign-off at c34d07c cut off in its DRC when the machine stopped, every other check passed; clock-layer rule missed (717)
     - b655adb (from 26b2d22 and 49744c1, see its record)
     - sign-off (DRC unfinished)
     - +0.083
     - 0
     - +0.014
     - 0
     - not finished
     - 55.6%
     - eco-runs-26b2d22-b655adb.rst
   * - clean run at c34d07c from an empty build (the flow of b655adb); SIGNOFF PASS, same layout and figures as the run above, clock-layer rule missed (717)
     - c34d07c
     - sign-off
     - +0.083
     - 0
     - +0.014
     - 0
     - 0
     - 55.6%
     - eco-runs-26b2d22-b655adb.rst
   * - clean run at ca3ce4e from an empty build (SRAM input diodes at global route, the reg_rdata bench check); SIGNOFF FAIL (electrical: slew at A_DIN[61] of banks 2 and 3; clocks: slew at one register clock pin at the typical corner), GDS antenna check passed, clock-layer rule missed (529)
     - ca3ce4e (synthesis to the tree at 54c2b9e, see its record)
     - sign-off
     - +0.130
     - 0
     - +0.022
     - 0
     - 0
     - not run
     - sram-diodes-and-slew-step.rst
   * - sign-off run at d41a822 on a copy of the build above (the ECO's slew step); SIGNOFF PASS, GDS antenna check passed, clock-layer rule missed (529), bank 3's SRAM clock lead missed (0.451 ns)
     - d41a822
     - sign-off
     - +0.052
     - 0
     - +0.022
     - 0
     - 0
     - 55.7%
     - sram-diodes-and-slew-step.rst
   * - trial of the ECO's leads step on a copy of the d41a822 build: line-store bank 3's SRAM clock lead from 0.451 ns to 0.763 ns at the slow corner in two rounds
     - 6dcf0f6
     - ECO leads step
     -
     -
     -
     -
     -
     -
     - sram-clock-leads.rst
   * - clean run at 6dcf0f6, make signoff from a clean checkout and an empty build (the ECO's leads step); SIGNOFF PASS, clock report passed at every corner, GDS antenna check passed, clock-layer rule missed (512)
     - 6dcf0f6
     - sign-off
     - +0.072
     - 0
     - +0.021
     - 0
     - 0
     - 55.7%
     - sram-clock-leads.rst
