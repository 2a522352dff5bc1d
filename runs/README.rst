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
