Clock trunks on Metal2 and Metal3
=================================

The clock-layer rule of ``scripts/manufacturing_rules.tcl`` counts 390 places on the routed database after the ECO (the run of the record "ECO on the routed block") and 330 on the detailed route of the same build before the ECO.
It counts every wire segment of a trunk on Metal2 or Metal3 that reaches more than 1 um beyond the net's pins, so the 390 places lie on 177 of the 1,129 trunk nets.
We decoded each of these segments from the database, together with the net's route guides and pins, and repeated global and detailed routing on copies of the flow's databases in the build folder, with scripts that are not part of the repository.
The rule and its definition stay as the specification gives them.

Layer settings
--------------

``flow/fastroute.tcl`` sets ``set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5`` at the floorplan.
The block keeps the setting, and the clock-tree, global-route and final databases all read back routing levels 2 to 5 for signals and 4 to 5 for clocks.
The global router gives the clock range to nets that the timer finds to be clock nets and that reach no register clock pin.
By that test the global-route database holds 1,112 trunks, name for name the nets that the rule holds before the ECO.
The detailed router takes one range for all nets from ``-signal``, and the clock range never reaches it, as its own message on the old option says:

.. code-block:: text

   [INFO GRT-0019] Found 2791 clock nets.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Causes
------

.. list-table::
   :header-rows: 1

   * - Class
     - Before the ECO
     - After the ECO
   * - pin connection inside the pin's gcell: clock buffer input
     - 179 (102 nets)
     - 168 (103 nets)
   * - the same at a clock buffer output
     - 54 (26 nets)
     - 61 (33 nets)
   * - the same at a clock gate output or input
     - 25
     - 17
   * - the same at an SRAM clock buffer input or the ``clk_pix`` port
     - 3
     - 3
   * - detailed route off its guides
     - 42 (28 nets)
     - 50 (33 nets)
   * - global route below Metal4
     - 27 (10 nets)
     - 26 (9 nets)
   * - trunks that the ECO made, to the relays
     - 
     - 57 (7 of 15 nets)
   * - trunks that the ECO made, from the split buffers
     - 
     - 8 (2 nets)
   * - total
     - 330
     - 390

Most places are connections between a pin and the trunk's Metal4 run.
The global router gives every pin a stack of guides one gcell (7.2 um) square from Metal1 up to Metal4, and the detailed router puts the Metal4 run on any track of that gcell.
It then reaches the pin sideways on Metal3 and along on Metal2.
On ``clknet_6_45_0_u_period_estimator.clk_ring``, for example, the run stands at x = 1006.56 um and the A pin of ``clkbuf_leaf_120`` at x = 1004.16 um is reached through 1.4 um of Metal2 and 2.6 um of Metal3, with no other wire on Metal4 within 6 um.
Where two buffers of one trunk stand a row apart, the router joins their pins directly on Metal2 and Metal3.
This is mostly the router's own choice rather than congestion, because the 1,112 trunks routed alone on a copy, with the flow's range, still left 229 such places of 276.
Neither the cells' place under the Metal4 tracks nor via-in-pin settings play a part.
Metal2 and Metal4 share the 0.48 um grid in x, the via-in-pin layers are not set, and with the range narrowed the router reached every pin without a wire on Metal2 or Metal3 (3,827 Via1, 3,829 Via2 and 3,829 Via3 for the 1,112 trunks).

The router also leaves its guides where that is cheaper.
``clknet_2_2_0_u_peak_detect.clk_advance`` runs 50 um on Metal3 at y = 1032.7 um, where its guides are on Metal5.

The global router keeps the clock range only where Metal4 and Metal5 have room.
In the router's source, FastRoute's layer assignment drops an edge to the nearest layer below a net's minimum when no layer in the range has free capacity on it.
It gives no message, and it leaves the net's minimum lowered for the net's other edges.
This happens in the top rows of the upper channel (y = 777 to 799 um), where Metal5 holds 14 to 17 of its 17 tracks, and in the gcell row along the lower edge of banks 5 and 7.
The same nets then go on along Metal3 north of the line store as well, at y = 1022 um.

The ECO adds places of its own.
The 15 relays of ``pixel_input`` and ``peak_detect`` turn their input nets into trunks, and those of ``pixel_input`` run through the same channel rows.
The ECO's incremental global route fitted them among routes that were already fixed, and 38 of their 57 places lie in Metal3 guides.
The two split nets drive eight clock buffers each, so they are trunks, but the ECO keeps them signal nets for the global router, which stopped on them as clock nets (GRT-0183).

Fix
---

``flow/clock_layers.tcl`` is meant as the detailed route's ``PRE_DETAIL_ROUTE_TCL``.
It finds the trunks as the global router does and writes a copy of the block.
A second OpenROAD routes the trunks on that copy alone, with ``set_routing_layers -signal Metal4-Metal5``, and the script copies their wires into the block.
The flow's detailed route then routes the other nets and keeps the trunks unless they take part in a violation.
The trunk pass logs to ``5_2_clock_trunks.log`` beside the stage logs and reports the trunks it copied (FLW-0881).
The router cannot be kept off the other nets in one database.
It stops on the guides of nets that it is not to route, and it crashed when the other nets were marked special:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net clknet_0_u_block_classifier.clk_queue
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

``flow/config.mk`` would take it with these two lines under Routing:

.. code-block:: make

   export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_layers.tcl
   $(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)

``export ENABLE_RESISTANCE_AWARE = 1`` makes the global router assign the clock nets' layers before the others, which leaves fewer Metal3 guides for the trunk pass to override.
The ECO needs the same treatment.
``flow/eco.tcl`` would mark the split nets as clock nets once ``global_route -end_incremental`` has run, pass ``-resistance_aware`` to that command, and source the trunk pass before its ``detailed_route``.
Once the trunk pass is in the flow, the rules table in section Manufacturability rules of "Potoroo-SEG floorplan, clocking and power grid" should name it beside the global router's clock layers.

What was run
------------

Global routes were run from ``4_cts.odb`` with the flow's settings and 30 congestion iterations, without the repair that follows in the stage.
The counts are trunks with Metal2 or Metal3 guides that hold none of their pins.

.. list-table::
   :header-rows: 1

   * - Global route
     - Trunks
     - Guides
     - Metal3 guide length
     - Overflow, wirelength, vias
   * - flow's settings
     - 7
     - 40
     - 1,605 um
     - 0, 3,857,925 um, 365,314
   * - trunks given a rule of default width and spacing, which the layer assignment takes first
     - 5
     - 41
     - 1,418 um
     - 0, 3,856,766 um, 365,297
   * - ``-resistance_aware``
     - 4
     - 19
     - 201 um
     - 0, 3,846,952 um, 372,605
   * - both
     - 3
     - 15
     - 165 um
     - 0, 3,847,176 um, 372,601

Detailed routes were run on copies of that global route, with four threads.
The rule was counted as ``scripts/manufacturing_rules.tcl`` counts it.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Rule places
     - Router violations by iteration
   * - the 1,112 trunks alone, flow's range
     - 276 on 150 nets (Metal2 1,816 um, Metal3 6,206 um)
     - 1,090, 24, 9, 0
   * - the same without the trunks' Metal2 and Metal3 guides
     - not routed (DRT-0218)
     - 
   * - the 1,112 trunks alone, ``set_routing_layers -signal Metal4-Metal5``
     - 0 (Metal2 and Metal3 0 um, 0 antenna violations)
     - 1,771, 57, 13, 0
   * - the 2,572 nets with a pin in x = 1400 to 1900 um, y = 690 to 1000 um (87 trunks), flow's route
     - 32 on 13 nets
     - 1,315, 123, 95, 2, 2, 0
   * - the same nets, trunk pass then flow's route
     - 6 on 6 nets
     - 1,230, 131, 103, 6, 3, 3, 0

On the whole block, the trunk pass on the flow's ``5_1_grt.odb`` copied 1,112 of 1,112 trunks in 273 s, with no trunk wire on Metal2 or Metal3.
The rule counted 0 on that database, in which the other nets were not yet routed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER Metal2 = 0 um.
   Total wire length on LAYER Metal3 = 0 um.
   [INFO FLW-0881] 1112 of 1112 clock trunks routed on Metal4 and Metal5 alone.
   clock nets above the leaf level on Metal4 and Metal5                     1112 of 1112 nets routed           0

Not run: a detailed route of the whole block with the trunk pass (about 40 minutes at eight threads), so the figure after the ECO, the router's violations on the full block and the clock timing with the trunks moved to Metal4 and Metal5 are not known.
The trunks came into the region's final route with no wire on Metal2 or Metal3, so its six remaining places are pieces that the final route ripped up and routed again there.
The full block may have more of them.
The next section tries the trunk pass in the ECO. ``ENABLE_RESISTANCE_AWARE`` with the repair of the global-route stage was not tried.

The trunk pass in the ECO
-------------------------

We tried the ECO change on the relay run's block, with the drivers step alone (``ECO_STEP=drivers`` of ``flow/eco.tcl`` on its ``5_3_fillcell.odb`` and the parasitics that the relay run extracted for that step, four threads).
After ``global_route -end_incremental`` the relays' and twins' nets became clock nets, and ``flow/clock_layers.tcl`` routed the 43 trunks left without wires on a copy and copied their wires in.
The ECO's detailed route then converged as before (0 violations), with 4 antenna nets to repair against 1 without the pass.

.. list-table::
   :header-rows: 1

   * - Relay run's block
     - Rule places
     - Nets
   * - detailed route, before the ECO
     - 295
     - 152
   * - drivers step, as committed
     - 385
     - 165
   * - drivers step with the trunk pass
     - 371
     - 176

The pass gained 14 places and spread the rest over more nets.
The copy holds no other net, so the trunks' new wires cross the wires already routed, and the ECO's detailed route rips up most of them and routes them again in the whole range.
``clknet_5_2_0_u_line_store.clk_advance`` went from 0 places to 18 and ``clknet_leaf_14_clk_pix`` from 0 to 13, both nets that the pass had routed.
We left the change out of the flow.
A pass that keeps the other nets' wires as blockages in the copy was not tried.

The trunk repair after each detailed route
------------------------------------------

The fourth attempt went into the flow at ac91148 and f68c562 and ran in the release run (run record "Release 1.0: make signoff from a clean checkout at f68c562").
``flow/clock_trunk_repair.tcl`` runs after the route stage's detailed route and antenna repair (``flow/detail_route_post.tcl``) and at the end of each ECO step.
It writes the block, runs the rule script on it with ``RULES=clock``, takes the wires off every trunk that the script names, narrows the range with ``set_routing_layers -signal Metal4-Metal5`` and runs the detailed route again, which keeps the other nets' wires unless they take part in a violation.
Where the narrowed range leaves violations, the script routes again in the whole range; that did not happen in this run.

.. code-block:: text

   [INFO FLW-0891] 87 clock-layer places on 46 trunks before the repair.
   [INFO DRT-0199]   Number of violations = 0.
   Took 572 seconds: source .../flow/detail_route_post.tcl
   [INFO FLW-0891] 198 clock-layer places on 60 trunks before the repair.      (ECO, drivers step)

On the route stage's database the rule then counted 63 places on 27 trunks, all 27 among the 46 that the repair had routed again.
Metal2 lost 247 um and Metal3 48 um, Metal4 gained 202 um and Metal5 49 um, and 27 of the 46 trunks still ran on Metal2 or Metal3 away from their pins, which a route held to Metal4 and Metal5 does not do.
We take it that the narrowed range did not reach the detailed router in that session, which had already routed the block five times with the flow's range; the router's source was not read on this point.

We routed the 27 trunks again on a copy of that database in a session of its own, with the range narrowed before the first detailed route (four threads, not part of the flow).
There the range held, and it held for every net that the router ripped up around the trunks as well: the route left 453, 233 and 224 violations after its first three iterations, 173 of them Metal1 spacing where pins were reached from Metal4 through a stack of vias, and its fourth iteration stood at 120 violations after 20 minutes, when it was stopped.

So neither form of the repair closes the rule.
In the flow's session the narrowed range does not apply, and in a session of its own it applies to the neighbours too, which cannot be routed there.
What remains untried is a copy that keeps the other nets' wires as obstructions, so that only the trunks are routed, with the narrowed range, and their wires are copied back (section "The trunk pass in the ECO").
The repair stays in the flow, since it costs no violations or antennas and gains places at every stage where it runs:

.. list-table::
   :header-rows: 1

   * - Database
     - Clean run at eb55b5b
     - Release run at f68c562
   * - detailed route
     - 87
     - 87 before the repair, 63 on 27 trunks after
   * - ECO, drivers step
     - 
     - 198 on 60 trunks before the repair
   * - ECO, repair step
     - 
     - 180 on 58 trunks before the repair
   * - final
     - 193 on 1,094 trunks
     - 152 on 45 of 1,094 trunks

After four attempts the rule still fails, and it stays on the pending list with the release run's figure.

The trunk stage after the ECO
-----------------------------

The fifth attempt is a stage of its own, ``make trunks`` (``flow/trunk_stage.tcl``, with the procedures of ``flow/wire_copy.tcl``), between the ECO and the final stage.
It leaves the route stage and the ECO as they were at f68c562, so that it could run on the release run's ECO database (run record "Trunk stage on the release build").
The stage works in rounds.
Each round counts the places with the rule script, writes the block, and routes the trunks that the script names in a second OpenROAD on that copy.
In the copy every other net's wires within 10 um of those trunks' pins and guides become obstructions, segments, vias and the router's patches alike, and the nets themselves are removed, so that the router cannot rip them up; the range is narrowed to Metal4 and Metal5, as the fourth attempt found that it holds in a session of its own.
The trunks' wires are copied into the block, and a detailed route in the flow's range mends what they take part in.
A round ends with a check that every terminal of every signal net is still reached by its net's wires.
The rounds end when the rule counts no place, when a round gains nothing, or after four rounds.

It took three forms before it closed the rule on that database.

.. list-table::
   :header-rows: 1

   * - Form
     - Run
     - Rounds (places on trunks)
     - What the block's route did
   * - wires copied in, nothing else
     - at 065f087, on the release run's ECO database
     - 152 on 45, then 92 on 47, then 92 on 47 (stopped: no gain)
     - started from 302 violations (195 Metal1 spacing), ripped the copied trunks up where they met them and routed them again on Metal2 and Metal3, and left the ``clk_pix`` port unconnected, without a message
   * - and signal nets within 0.3 um of the copied trunks routed again (199 nets)
     - a test on a copy of the same database, eight threads, stopped in its second round
     - 152 on 45, then 94 on 47
     - started from 2,044 violations and converged, with the trunks again on Metal2 and Metal3 in the same places
   * - and the trunks' new guides from a global route in the copy; and first the tree builder's rule of double spacing taken off every net
     - at b557421, on the release run's ECO database
     - 152 on 45, then 3 on 3, then 5 on 4 (stopped: no gain)
     - started from 136 violations and converged; no net lost a terminal

The cause of the first two forms' plateau was not the copied trunks.
A detailed route in a session of its own, on the release run's ECO database unchanged, finds 203 violations in its first iteration, 197 of them Metal1 spacing between a clock net and a rail, on 105 nets, most of them trunks.
Those trunks carry the tree builder's rule of double spacing (``CTS_NDR_0`` on 222 nets), which the session that routed them did not hold against their pins' vias beside the rails, and which a new session does.
With the rule taken off, the same route finds 0 violations.
Each mend therefore routed some hundred trunks again in the whole range, wherever they met a rail, and put new places on them.
The rule is the tree builder's, not the kit's; the sign-off DRC passes without it, so the stage takes it off before the first round.
Whether the same rule makes the route stage and the ECO take trunks down to Metal2 and Metal3 in the first place was not tested.

The check of terminals runs over all 51,452 signal nets in under a minute.
On the database of the run at 065f087 it names ``clk_pix`` (the port not reached), which the sign-off command's routing, LVS and parasitics checks also found there, and on the release run's ECO database it names none.

What is left after the third form are pin connections.
After its second round the three places of the first round stood where they were: on ``clknet_3_3_1_u_line_store.g_channel[0].u_gate.gated_clk`` a Metal2 and Metal3 step of 1.7 um beside the A pin of ``clkbuf_leaf_0`` (0.5 um past the rule's 1 um), on ``delaynet_102_clk_pix`` a Metal2 and Metal3 piece that starts 16 um from the nearest pin, and on ``eco_clock_split_net_1``, which joins five clock buffers within 20 um of each other, a route wholly on Metal2 and Metal3 that the copy did not replace.
The second round's route added two places on ``clknet_3_1_0_u_line_store.g_bank[3].clk_capture``, so the stage stopped after it with five places on four trunks.
Not tried: more rounds past one without gain, keeping the best round's database, and the trunks' own pin access points.

The rule of double spacing
--------------------------

The question left open above was tested at the route stage.
The route stage of the run at 249a28e (``make signoff FLOW_THREADS=8``, a clean run, record still open when this was written) was run again outside ``make``, in a folder of its own at six threads, from that run's global route database (``5_1_grt.odb``, copied), with one change: ``flow/detail_route_pre.tcl`` took the rule off every net before the trunk pass and the detailed route (225 nets).
Its log and the rule script on its database, against the same stage of the run at 249a28e:

.. list-table::
   :header-rows: 1

   * - Route stage
     - The run at 249a28e
     - Rule taken off first
   * - trunk pass before the route
     - 1,068 of 1,068 trunks on Metal4 and Metal5
     - the same
   * - clock-layer places before the trunk repair
     - 87 on 46 trunks
     - 8 on 5 trunks
   * - the rule script on the stage's database (clock layers, padding, reserved tracks)
     - not run on this run's database; 63, 4 and 0 in the release run at f68c562, whose route stage was the same
     - 0, 10 and 0
   * - time
     - 30 minutes at eight threads
     - 31 minutes at six threads

So the rule of double spacing is the cause at the route stage as well: without it the detailed route keeps the trunks that the trunk pass laid on Metal4 and Metal5, and the trunk repair mends the few that it moves.
The ten padding places are the antenna repair's diodes against padded cells.
``flow/route_padding.tcl`` was then run on a copy of that database, in a session of its own: it found 21 cells short of their padding (each place names two), one legalisation round with every other cell locked left none, 11 cells moved and 9 nets were routed again, the detailed route converged to 0 violations with no antenna violation, and the rule script then counted 0, 0 and 0 (MANUFACTURABILITY PASS).

Both went into the route stage at 6530846, and the trunk stage runs by default from that commit, as the check and repair of the trunks after the ECO.
A clean run of 6530846 has to show them.
