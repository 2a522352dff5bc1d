Potoroo-SEG floorplan, clocking and power grid
==============================================

Potoroo-SEG is laid out as one flat block in IHP SG13G2: an L-shaped core with the ten SRAMs of
the kit, about 32,000 logic cells, a pixel clock tree with early taps for the SRAMs, and a
supply grid that leaves every fourth Metal5 track to the chip.
The chip's compression engine sits in the notch at the northeast corner, and the pixels leave the
block towards it from the notch's south-facing side.

Outline
-------

The die is a rectangle of aspect 1.6:1, long side east-west, with its northeast 40% of the width by
45% of the height notched out.
The tools need a rectangular die, so the notch is a hard placement blockage, a routing blockage on
every layer, and has no rows and no grid.
Rows stop 10.08 um (21 sites) short of the notch in x and 11.34 um (three rows) short of it in y,
which are also the core's margins to the die edge.
What is left, the L-shaped core, is where utilisation is measured (``scripts/utilisation.tcl``).

The outline is derived by ``flow/floorplan.py`` from the synthesised netlist, for a starting
utilisation of 52% with the macros counted.
The script takes the cell area of the netlist, leaves out the buffers that synthesis inserts and
the flow removes, swaps each flop for its scan twin, adds one tie cell for every pin held at a
constant (each gets its own), and adds two sites of padding for each cell with four or more inputs.
It then solves for the die height H with W = 1.6 H:

   (W - 2 mx) (H - 2 my) - 0.40 W x 0.45 H = (macro area + cell area) / 0.52

and rounds H to whole rows and W to whole sites. The first synthesis of the complete RTL gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SRAMs (8 x 512x64, 256x64, 2P 256x32)
     - 1,390,266 um2
   * - logic with scan flops and tie cells
     - 876,290 um2 (9,605 flops, 8,340 tie cells, 7,355 synthesis buffers left out)
   * - padding
     - 38,937 um2 (10,730 cells, two sites each)
   * - L-shaped core needed at 52%
     - 4,433,641 um2
   * - die
     - 2981.76 um x 1863.54 um
   * - notch
     - 1192.80 um x 839.16 um
   * - L-shaped core drawn
     - 4,450,941 um2 (51.8% at the start)

The die is a little larger than the estimate of 2.9 mm by 1.8 mm made before synthesis. The RTL holds
about 9,600 flops against 8,000, and every flop without a reset gets a tie cell on its reset pin.
The first placement used this outline (run record "First placement and clock tree"), and it is
frozen with the RTL at 2981.76 um by 1863.54 um (5,556,629 um2, the specification's limit is
5,556,700 um2). The flow sets
``FLOORPLAN_DIE`` to it, so a later RTL change shows up as utilisation, never as a larger die.

Macros
------

The eight line-store banks (784.48 um x 191.34 um) fill the southwest corner as two columns of two
facing pairs. They stand 40.32 um in from the core's west edge, which leaves a passage at the
channels' west ends.
In each pair the lower bank is mirrored (MX), so that its pins face up, and the upper bank is R0
with its pins down, across a channel of 100.98 um.
The channel holds each bank's read-capture flops, the phase selection and the controls, and its
two ends open east to the crossbar and west to the pixel input pins.
Banks 0 to 3 face the lower channel and banks 4 to 7 the upper one, as the read phases require.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Place (lower-left, um)
     - Orientation
   * - banks 0, 2 (lower channel, below it)
     - (50.40, 11.76), (875.52, 11.76)
     - MX
   * - banks 1, 3 (lower channel, above it)
     - (50.40, 304.08), (875.52, 304.08)
     - R0
   * - banks 4, 6 (upper channel, below it)
     - (50.40, 505.68), (875.52, 505.68)
     - MX
   * - banks 5, 7 (upper channel, above it)
     - (50.40, 798.00), (875.52, 798.00)
     - R0
   * - peak map, north edge at the west
     - (10.08, 1732.08)
     - R0
   * - label map, north edge 50.8 um west of the notch
     - (1035.36, 1713.60)
     - R0

The line store takes 1609.6 um by 977.6 um. The column gap is 40.64 um and the gap between the
pairs, whose pin-free edges face each other, is 10.26 um.
The SRAMs block Metal1 to Metal4, so nothing crosses the line store north to south except in the
west passage, the column gap and east of it. These are also where the vertical runs of the clock
trunks go, and where the write word, the bank controls and the window taps get from one channel
row to the other.
Every SRAM sits on the 1.68 um grid of the reserved Metal5 tracks (below), so that the Metal5 straps
over it keep clear of them.
Rows are cut two rows (7.56 um) above and below every SRAM and 5.04 um beside it, so that no cell
sits on a pin edge.

The peak map sits over the estimator in the northwest and the label map over the classifier and
regularizer, next to the notch. Both have their pins down, towards the logic they serve.
``flow/macros.tcl`` finds the SRAMs by master and takes the instances of each in name order, so the
slots follow the bank numbers without naming an instance.

Anchored registers
------------------

Over the banks no vertical layer is free, so a net with pins in both channel rows, or in a channel and north of the line store, must go round through the west passage, the column gap or the line store's east end.
Left to itself the placer puts the crossbar and parts of the read path where both channel rows are nearest, and their nets cross the banks.
``flow/anchors.tcl`` therefore places a few register groups before global placement, each at the nearest free site to its target.
Each anchor keeps a site of padding on each side and two spare sites on its right, so that repair can upsize it without pushing a neighbour off its padding:

.. list-table::
   :header-rows: 1

   * - Registers
     - Target
   * - capture registers (8 x 64)
     - the bank's output pin of the same bit, in the four rows in front of the bank
   * - bank addresses (8 x 9)
     - the bank's address pin of the same bit
   * - write words (2 x 64)
     - the channel's east end, 60 um inside it
   * - crossbar outputs (front and filter pixels)
     - 60 um east of the banks, midway between the two channel rows

The placer then fills in the lanes, the phase delays and the windows between these ends, and ``flow/place_post.tcl`` frees the anchors after detailed placement, so that later legalisation can move them.
The RTL helps in the same way: each channel row has its own copy of the position pipeline's first two stages and of its bank controls (:doc:`microarchitecture`).
The effect on global routing is recorded in the run record "Line-store routing: anchors and channel copies".

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Order
   * - pixel input (``pix_in_*``)
     - west edge, at the lower channel's mouth
     - Metal3
     - south to north: valid, ready, the four flags, data 0 to 15
   * - pixel output (``pix_out_*``)
     - the notch's south-facing side
     - Metal2
     - west to east: valid, ready, the four flags, class 0 to 3, data 0 to 15
   * - register port, clocks, resets, test
     - south edge, east of the line store
     - Metal2
     - west to east: scan_in 0 to 8, scan_en, test_mode, rst_pix_n, clk_pix, clk_reg, rst_reg_n, the register port, scan_out 0 to 8
   * - VDD, VSS
     - the TopMetal1 straps
     - TopMetal1
     -

The pixel output pins end exactly on the notch's edge, where the compression engine picks them up
from inside the notch.
The flow writes their order and places to ``pixel_output_pins.txt`` among its results, for the
compression engine's owner.
``flow/pins.tcl`` spreads each group evenly over its segment of the edge, on the routing tracks, and
stops the flow if a port is left without a side.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track, at y = 1.68 k um from the die's lower edge, is left for the chip's own
routing across the whole outline.
The floorplan puts a routing blockage of the track's wire width (0.20 um) on each of them, from the
west edge of the die to its east edge.
Nothing of ours comes within the layer's spacing of these tracks: the router keeps off them, and the
grid is drawn around them.

Power grid
----------

The grid has three layers: Metal1 rails along the rows, Metal5 straps over the SRAMs, and TopMetal1
straps, which are the block's supply pins.
TopMetal2 belongs to the chip and holds nothing of ours.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - TopMetal1
     - vertical straps, VDD and VSS alternating, stopping at the notch
     - 2.2 um
     - 37.8 um (75.6 um for each net)
   * - Metal5
     - horizontal straps over each SRAM, VDD and VSS alternating
     - 0.98 um
     - 10.08 um (20.16 um for each net)
   * - Metal1
     - rails along every row
     - 0.44 um
     - 3.78 um

A Metal5 strap must fit between two reserved tracks. These are 1.68 um apart, the reserved wire is
0.20 um wide and a strap wider than 0.39 um needs 0.24 um of spacing, so a strap can be at most
1.68 - 0.20 - 2 x 0.24 = 1.00 um wide, and we draw 0.98 um, centred between the tracks.
The straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), which the cell
grid alone would not reach.

The rails reach TopMetal1 through stacks at every crossing.
A straight stack would put a 0.62 um landing pad for the TopMetal1 via on Metal5 right above the
rail. The row pitch (3.78 um) is nine Metal5 tracks, so the rails fall on every phase of the reserved
pattern, and three rails in four would put that pad on or beside a reserved track.
Each stack therefore climbs to Metal4 at the rail, runs along Metal4 to the middle between the two
nearest reserved tracks (0, 0.42 or 0.84 um away, by the rail's phase), and lands on Metal5 and
TopMetal1 there.
pdngen draws the rails and the SRAM straps (``flow/pdn.tcl``). ``flow/supply_straps.tcl`` draws the
TopMetal1 straps, their pins, their vias to the SRAM straps and the rail stacks, because pdngen drops
every strap that runs into the notch and lands its own stacks on the reserved tracks.

Some rows end at a macro or at the notch on both sides: west of the line store, in its column gap, and between the label map and the notch.
Their rails join the rest of the grid only through the TopMetal1 straps above them, and at a pitch of 37.8 um for each net a stretch of 30 to 40 um can hold a strap of one net only.
The script therefore gives each such stretch a strap of the missing net, as far from the other as the stretch allows.
On the first placement, without these, 1,210 VSS rail shapes west of the line store were cut off, and the extra VSS straps at 38.76 um, 846.0 um and 1749.36 um leave none (check_power_grid on both nets).

Clocking
--------

``clk_pix`` (8.474 ns) clocks the pixel path, the register file and every SRAM. ``clk_reg`` (20 ns)
clocks the register side of the bridge, about 80 flops.
The tree builder clusters at most eight sinks, because the kit's Liberty limits every fanout to 8,
clocks included, and places buffers every 100 um on the trunk.
Clock nets above the leaf level, that is every net of the tree that reaches no register, latch or SRAM
clock pin directly, are given Metal4 and Metal5 only, by the global router and by a pass that routes
them alone before detailed routing (see Manufacturability rules).
Metal4 cannot cross an SRAM, so their vertical runs use the west passage, the column gap and the
east side of the line store.

The SRAMs need about 1.0 ns of hold on data and 0.9 ns on address at the slow corner, which a flop's
clock-to-output does not give.
Their clock pins are therefore tapped about 0.75 ns ahead of the registers that launch into them and
capture from them. This is deliberate skew, and the read path (6.8 ns with derates, an estimate) gets
the same 0.75 ns back.
The line store's banks split the core into four clock regions: the lower channel, the upper channel, east
of the banks and north of them.
A gated net with registers in two of them would run round the banks' east end, where the tree builder
sees a straight wire, so ``flow/clock_pre.tcl`` gives a clock gate with at least four registers in a
further region a clone there, on the same input nets, that clocks that region's registers.
The region with the most registers keeps the original gate.
On the placement of 6530846 this made nine clones (the line store's main gate got three), and the tree
stage came out at 0.415 ns of skew instead of 0.502 ns (design review, findings G1 to G7).
Every gate then moves to the centre of its registers when it stands more than 100 um off.
``flow/clock_pre.tcl`` also takes the SRAM clock pins off ``clk_pix`` before the tree is built, so that the
builder does not balance them with the registers.
``flow/clock_post.tcl`` first reads the constraints again with the tree built, so that the port
budgets count from the registers' mean clock arrival. It then gives each SRAM a clock buffer at its
pins and moves the buffer's input between nets of the tree until the pins arrive within 0.1 ns of
0.75 ns ahead of the mean register arrival at the slow corner, and last repairs setup and hold.

Clock budget
~~~~~~~~~~~~

The tree is built to the budget below, derived from the constraints (8.474 ns, 0.25 ns of setup and
0.05 ns of hold uncertainty, 5% derate on every cell and wire, early and late).
Insertion delay costs through the derate: the part of two registers' clock paths that is not
shared is derated both ways, so each nanosecond of it takes about 0.1 ns from setup and hold.
Skew costs directly, setup at the slow corner and hold at the fast one, where the tree is about
0.45 times as slow.
The figures in the last column are planning estimates, made before the tree was built.

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
     - Reason
   * - ``clk_pix`` mean insertion delay
     - at most 3.5 ns
     - at most 1.6 ns
     - a tree of 9,700 sinks at a fanout of 8 needs about nine buffer levels with the clock gates; above 3.5 ns the derate on the unshared part passes 0.15 ns
   * - ``clk_pix`` skew, registers
     - at most 0.5 ns
     - at most 0.25 ns
     - setup: the longest register paths after repair run at about 7.5 ns, which leaves 0.5 ns after the uncertainty and derate; hold: a flop's clock-to-output at the fast corner is about 0.15 ns, and every shift register and scan path with more skew than that needs a delay cell
   * - SRAM clock lead
     - 0.6 to 0.9 ns
     - 0.27 to 0.4 ns (follows)
     - hold: the SRAMs need about 1.0 ns on data and 0.9 ns on address at the slow corner, against 0.4 ns of flop clock-to-output and wire; setup: the address and data reach the SRAM 0.9 ns earlier than a register would need them, and the read path (6.8 ns with derates) gets the lead back
   * - clock slew at register pins
     - 
     - 150 ps at the typical corner
     - the specification's limit

The lead is measured on the routed block, with the sign-off command's extraction, and not at
placement, because the taps are chosen on estimates (``make clock-report``).
Routing moved the leads by -0.12 to +0.17 ns from their estimates in the clean run at 6530846, and the
label map's came out at 0.909 ns.
The ECO's repair step therefore reads the leads again on the sign-off extraction, and moves the tap of
an SRAM outside 0.65 to 0.85 ns at the slow corner, or outside 0.27 to 0.4 ns at the fast corner, to
the net of the tree that brings it nearest to 0.75 ns at the slow corner.
It judges a candidate net at its point nearest the SRAM's clock buffer, the driver or a sink, with the
arrival and slew that the extraction gives there, and leaves out a net whose slew there is over
0.195 ns.
A tap chosen so is still an estimate, so the ECO ends with the leads step, in the default build and
with the trunk stage: each round extracts the ECO's result with the sign-off command, measures every
SRAM clock lead on it, and moves the taps of those outside the window; it stops at a round that finds
every lead inside or has nothing to move, and after three rounds that moved taps it only measures.
``make clock-report`` judges the leads on the final database at the slow and fast corners.
On the routed block the relays of the ECO touch-up raised the skew to 0.97 ns, over the 0.5 ns of the
budget, and the repair absorbed it.
From 7af5838 a relay is fed from its driver's input net, so that it adds no buffer level.

The tree builder balances the gates' branches against each other with delay buffers, on its own
estimate of the wires. On the route stage's database of b2c64a5, with the sign-off command's
extraction, each gate's registers lay within about 0.1 ns of each other, but the gates' means spread
from 2.69 to 3.33 ns: a few nets of the ungated tree run round the banks, where the estimate sees a
straight wire (``clknet_2_0_2_clk_pix``, 0.36 ns extracted against 0.21 ns estimated and 0.28 ns on the
global routes), and the branches below them came late.
From 2980b32 ``flow/clock_balance.tcl`` takes delay buffers out above such branches, at global route
on the global routes' parasitics and again in the ECO's first step on the sign-off extraction.
Walking down from the clock port, it takes a delay buffer out when the registers below it arrive on
average later than the median register by at least 0.6 of the buffer's delay, none of them would then
arrive earlier than the earliest register, and the input net stays within the fanout limit.
At global route it runs up to three passes, since a buffer out gains less than its own delay.
What it cannot reach is a late branch with no delay buffer above it of its own: on the b2c64a5 global
routes the latest registers after three passes were ``pixel_input``'s line counters on the ungated
registers' tree, whose leaf buffer hangs on a 960 um net from the tree's west side.
``make clock-structure`` prints the tree per clock gate: the gate's place against its registers, the buffer levels below it
and the spread of its registers' arrivals.

Constraints
-----------

The constraints are in ``constraints/``. ``potoroo_seg.sdc`` holds everything, arranged by clock and
interface. ``potoroo_seg.func.sdc`` and ``potoroo_seg.shift.sdc`` set each mode's clock periods and hold
``scan_en`` and ``test_mode`` at 0 or 1 before they read it.
The flow reads ``potoroo_seg.sdc`` alone, which keeps the functional periods and leaves the two test
inputs free, so that the shift paths into the scan flops are timed and repaired for hold.
``potoroo_seg.views.sdc`` is the functional mode without port driving cells, for the block's timing views.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional mode
     - Shift mode
   * - ``clk_pix``, ``clk_reg``
     - 8.474 ns, 20 ns
     - 40 ns, 40 ns
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - the same
   * - derates
     - 5% early and late, cells and nets
     - the same
   * - pixel ports
     - 3.4 ns in, 3.8 ns out, minimum 0, against ``clk_pix``
     - the same
   * - register port
     - 10 ns each way, minimum 0, against ``clk_reg``
     - the same
   * - scan ports
     - half a period each way, chains 0 to 7 on ``clk_pix``, chain 8 on ``clk_reg``
     - the same
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1
   * - every port
     - driven by ``sg13g2_buf_4``, 10 fF load
     - the same

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).
``scan_en`` and ``test_mode`` are set well ahead of the clocks and have no outside budget.
The two resets are bounded to one pixel clock period from their ports and have no hold check.
Each crossing between the two clocks is bounded to one period of its receiving clock, which is
within the two cycles that its qualifying level needs to get through the synchroniser, and has no
hold check. The clocks are not put in groups, so that every crossing keeps its bound.

Scan
----

``flow/scan_swap.tcl`` replaces every flop by its scan twin at the floorplan, before the grid exists,
because ``scan_replace`` crashes on this kit once it does, and ties each SCE to ``scan_en``.
``flow/scan_stitch.tcl`` stitches the chains after global placement.
Each clock's flops are ordered in a serpentine over 60 um bands of the die and cut into chains of
equal length: eight on ``clk_pix`` and one on ``clk_reg``.
Every scan port gets a buffer, and ``scan_out`` loses the tie cell that the RTL drives it with.
No chain ends on a synchroniser's first stage, whose output must reach nothing but the second stage.

Manufacturability rules
-----------------------

The three rules of the yield review are applied by the flow and counted by
``scripts/manufacturing_rules.tcl``, which reports each rule with its violations and exits with 1
on any violation or on a rule it could not check.
``RULES`` selects rules by key (``clock``, ``padding``, ``tracks``) for a database that is not yet
routed, and a rule left out is reported as not selected.

.. list-table::
   :header-rows: 1

   * - Rule
     - Applied by
     - Counted as
   * - clock nets above the leaf level on Metal4 and Metal5 only, except vias to pins
     - the global router's clock layers (``flow/fastroute.tcl``); from 2ec72bd the trunk pass before detailed routing (``flow/clock_layers.tcl``), which routes the trunks alone on Metal4 and Metal5 in a copy of the block and copies their wires in; and from f68c562 the trunk repair after the route stage and each ECO step (``flow/clock_trunk_repair.tcl``), which takes the wires off every trunk that the rule script counts and routes them again with the range narrowed to Metal4 and Metal5; and from b557421 the trunk stage after the ECO (``flow/trunk_stage.tcl``), which routes those trunks on Metal4 and Metal5 in a copy of the block where the other nets' wires are obstructions, copies their wires and guides in, routes the signal nets beside them again and mends the rest in the flow's range, in rounds; from 6530846 the tree builder's rule of double spacing taken off every net before the detailed route (``flow/detail_route_pre.tcl``), which was the cause of most places at the route stage; from 19c2a02 the ECO's relay and split nets made clock nets for the router; from 283fdf1 the trunk stage at the end of each ECO step, in place of the trunk repair there
     - every routed shape of such a net on another layer, a via's landing pad included, with any part outside its own pins' boxes grown by 1 um, and the length outside; before detailed routing, every route guide on another layer that touches no grown pin box
   * - one site of padding on each side of scan flops and cells with four or more inputs
     - ``set_placement_padding`` of one site on each side before every legalisation (``flow/padding.tcl``), the clock tree stage included, and the ECO's legalisation rounds; the antenna repair places its diodes without it, so from 6530846 the cells that it leaves short move in a legalisation with every other cell locked and their nets are routed again (``flow/route_padding.tcl``), after the route stage's antenna repair, and from 19c2a02 after every detailed route with an antenna repair (the trunk repair and each round of the trunk stage)
     - every such cell with less than one site to a neighbour in its row (fill and decap count as free)
   * - one Metal5 track in four left for the chip
     - routing blockages on the reserved tracks, and the grid drawn around them
     - every reserved track without a blockage across the die, and every shape of ours on Metal5 within spacing of one

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan
and scan targets: starting utilisation, the notch, pin sides, SRAM orientations, the nine chains and
the routing layers.

Running the flow
----------------

``flow/flow.mk`` runs OpenROAD-flow-scripts with ``flow/config.mk`` into ``build/flow``, with eight
threads (``FLOW_THREADS``), and leaves a database after every stage under ``build/flow/results/ihp-sg13g2/potoroo_seg/base``.
Each target makes the stages before it.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Leaves
   * - ``synth``
     - Yosys with the slang front end, area script
     - ``1_2_yosys.v``, ``1_synth.odb``
   * - ``floorplan``
     - ``floorplan.py``, then floorplan, SRAMs, rows and grid
     - ``2_floorplan.odb``
   * - ``place``
     - anchors, global placement, chains, repair of slew and capacitance with 20% margins, detailed placement
     - ``3_place.odb``
   * - ``cts``
     - clock gates split by region, gates more than 100 um from their registers moved to them, clock tree, SRAM taps, timing repair
     - ``4_cts.odb``
   * - ``grt``
     - global routing at the adjustments of ``flow/global_route_pre.tcl``, repair, antenna repair, and one more electrical repair and setup repair on the final routes (``flow/global_route_post.tcl``), then an ``sg13g2_antennanp`` beside every SRAM input that logic drives (``flow/sram_diodes.tcl``)
     - ``5_1_grt.odb``
   * - ``route``
     - padding, the tree builder's rule of double spacing taken off, and the trunk pass (``flow/detail_route_pre.tcl``), detailed routing, antenna repair, the padding step and the trunk repair (``flow/detail_route_post.tcl``), fill cells, and from b2c64a5 the trunk stage on the filled database
     - ``5_2_route.odb`` and ``5_3_fillcell.odb`` inside the stage, ``5_3_trunks.odb`` as its result
   * - ``eco``
     - ``flow/eco.tcl`` on the routed database with the sign-off command's parasitics, in two steps (below), each followed by a trunk step that runs no session by default
     - ``5_4_eco.odb``, which replaces ``5_route.odb``
   * - ``trunks`` (only with ``TRUNK_STAGE=1``)
     - ``flow/trunk_stage.tcl`` on the ECO's database: rounds of the trunks that the rule script counts routed on Metal4 and Metal5 in a copy, copied in with their guides, and the block routed again around them, each round ending with a check that every net still reaches all its terminals; then the ECO's repair step on the sign-off extraction of that database, ending with the trunk stage, and the trunk stage again
     - ``5_5_trunks.odb``, ``5_6_trunks_hold.odb``, ``5_7_trunks.odb``, which replaces ``5_route.odb``
   * - ``final``
     - the ECO's paths step in two rounds, its slew step and its leads step in rounds, each on the sign-off extraction (``flow/eco.tcl``), then fill, extraction and reports
     - ``5_8_eco_paths.odb``, ``5_9_eco_paths.odb``, ``5_10_eco_slew.odb``, ``5_11_eco_leads_N.odb`` and ``5_11_eco_leads.odb``, which replaces ``5_route.odb``, then ``6_final.odb``, ``6_final.gds``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on ``3_place.odb``
     -
   * - ``check-rules``
     - ``scripts/manufacturing_rules.tcl`` on ``6_final.odb``
     -
   * - ``check-rules-stages``
     - the same script after every stage that legalises, from ``3_place.odb`` to ``6_final.odb``, the clock rule from detailed routing on
     -
   * - ``check-rules-fault``
     - the same script on ``6_final.odb`` with one violation of each rule planted, which must fail and count every rule
     -

The stages run again when one of our own scripts changes. Every estimate of wire parasitics, the
ECO's included, uses ``flow/set_rc.tcl``, fitted to the sign-off command's extraction at the slow
corner (run record "Parasitic estimates against the sign-off extraction"). The fast corner takes the
same values, although its extraction has 0.79 times their capacitance.

The ECO stage repairs what only the routed parasitics show.
Its first step gives every register that stands 250 um or more from the driver of its clock net a relay, a buffer of the driver's size at the centre of such registers.
From 7af5838 the relay is fed from the driver's own input net, as a twin of the driver, where that net has fewer than eight sinks, so that the far registers keep their level in the tree; before, and still where the input net is full, it is fed from the driver's net and adds a buffer level to them.
The step then splits clock buffers with more than eight sinks, giving half of them to a twin.
It also upsizes clock buffers whose sinks see more than 0.22 ns of slew, moves the tie cell of an SRAM pin next to the pin when it stands more than 20 um off,
and puts a strong buffer after each weak driver whose net the command's extraction shows over the slew or capacitance limit.
Its second step, after a new extraction, patches the TopMetal1 strap ends over the rail stacks and repairs slew and capacitance with 10% margins, then setup with 0.1 ns of margin, then hold.
Each step keeps the routed cells in place, except those short of their padding, legalises the new ones and routes only the nets that changed.
Its second step also moves the clock tap of an SRAM whose lead has left 0.65 to 0.85 ns (see Clocking),
and the input of each leaf buffer of the ungated tree whose port registers lie more than 0.3 ns from the mean register arrival at the slow corner, to the net of that tree that brings them nearest to the mean; the sign-off command holds port registers within 0.5 ns of the mean.
Port registers there are those at the ends of paths from every port that the constraints time against ``clk_pix`` (the pixel ports, ``rst_pix_n`` and the scan ports of the chains on ``clk_pix``) and at the starts of paths to them, traced with ``scan_en`` and ``test_mode`` low as in the functional mode (from cae0259); the same step at global route traces the pixel ports alone.
In the ECO a tap is also judged by the port registers already below it, which the new branch makes later by 0.1 ns a millimetre, and a port register whose own clock net also drives buffers of the tree, so that no leaf can move for it, has its clock pin moved to a tap in the same way (from 49744c1).
The ECO times the cells with the flow platform's Liberty, which the flow and the sign-off command read, and not the kit's later revision of it (from 26b2d22).
Before its repairs it gives every net its placement estimate, reads the extraction over it and estimates the changed tap nets again, so that the nets that the resizer changes are timed with estimated wire rather than none (from 036313b).
Its last step, in two rounds (``5_8_eco_paths`` and ``5_9_eco_paths``), each on the sign-off extraction of the database before it, puts an ``sg13g2_buf_8`` after each driver of strength 1 or 2 with over 0.6 ns of slew on a path that still misses setup; a round with nothing to mend passes its input on.
The slew step (``5_10_eco_slew``) then puts a strong buffer on each net over its slew limit and a buffer of its own on each register clock pin over the clock slew limit, and the leads step (``5_11_eco_leads``, see Clocking) measures the SRAM clock leads on the extraction of the result and moves the taps that lie outside their window, in rounds.
The first two steps end with a trunk step on their own output (``ECO_TRUNK_SESSIONS``), since their detailed routes route trunks again in the whole range where the new cells go in; by default the trunk step runs no session and passes the output on, because one session costs about an hour on this layout.
From b2c64a5 the route stage ends with the trunk stage as well: its trunk repair in the flow's session left 4 places in the clean run at aaaaa02.
The trunk repair that the steps ran before in the same session followed the incremental route's guides, and on a copy of the ECO input of 6530846 it left 52 of 53 clock-layer places.

Results
-------

These are the figures of the first routed block, built by ``make signoff`` from a clean checkout at 6d680b5 (run record "First routed block: make signoff from a clean checkout"),
and of the second, built with the closure flow from 904f5c8 (run record "Second routed block: the closure flow and its ECO").
The second block's routed database then went through the ECO stage twice more, in the ECO touch-up at 87c9d7e and in the relay run at 4c096aa (run records "ECO touch-up on the second routed block" and "ECO with a relay for every far register").
Neither reran the route stage. The clean run at eb55b5b (run record "Clean run at eb55b5b and its record run") was the first whole run with the trunk pass and the padding before detailed routing, and the release run at f68c562 (run record "Release 1.0: make signoff from a clean checkout at f68c562") added the trunk repair after each detailed route.
Slack is at the slow corner for setup and the fast corner for hold, from the sign-off command's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - First block, clean run
     - Second block, before its ECO
     - ECO touch-up (87c9d7e)
     - Relay run (4c096aa)
     - Clean run (eb55b5b)
     - Release run (f68c562)
   * - utilisation over the L-shaped core, routed
     - 55.6%
     - 
     - 55.7%
     - 55.7%
     - 55.7%
     - 55.7%
   * - global-route overflow, detailed-route violations, antenna violations
     - 0, 0, 0
     - 0 at the first attempt, 0, 0
     - 0, 0, 0
     - route not rerun
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS (func)
     - -3.81 ns, 45 endpoints
     - -0.41 ns
     - +0.003 ns
     - +0.006 ns
     - -0.42 ns before the ECO, +0.209 ns after
     - -0.42 ns before the ECO, +0.047 ns after
   * - hold WNS
     - -0.148 ns, 35 endpoints
     - -0.06 ns
     - +0.036 ns
     - +0.029 ns
     - -0.06 ns before the ECO, +0.054 ns after
     - -0.06 ns before the ECO, +0.053 ns after
   * - ``clk_pix`` insertion delay and skew (slow corner, our clock report)
     - 3.08 ns, 1.50 ns
     - 
     - 3.07 ns, 0.97 ns
     - 3.07 ns, 0.97 ns
     - 3.07 ns, 0.79 ns
     - 3.07 ns, 0.77 ns
   * - SRAM clock pins ahead of the registers (slow corner, our clock report)
     - 0.42 to 0.83 ns
     - 
     - 0.64 to 0.90 ns
     - CLOCK PASS at every corner
     - 0.65 to 0.89 ns
     - 0.65 to 0.90 ns
   * - register clock pins over 150 ps of slew (typical corner)
     - 21, worst 398 ps
     - 
     - 1, 222 ps
     - none
     - none, worst 105.9 ps
     - none, worst 105.9 ps
   * - DRC violations (the kit's deck)
     - 56
     - 
     - 0
     - not run
     - 0
     - 0
   * - static IR drop (estimate)
     - 0.83%
     - 
     - 0.95%
     - passes
     - 0.94%
     - 0.95%
   * - manufacturability rules: clock layers, padding, reserved tracks
     - 330, 15, 0
     - 295, 17, 0
     - 389, 0, 0
     - 383, 0, 0
     - 193, 0, 0 (87, 4, 0 after detailed routing)
     - 152, 0, 0 (63, 4, 0 after detailed routing)

The IR drop is an estimate, because the sign-off command sees the SRAMs only through their abstracts and takes the block's power at the typical corner.
The global route converged once the read path's ends were anchored, each channel row had its own control, and the route ran at the adjustments of ``flow/global_route_pre.tcl``.
On the second block the fitted wire RC, the gates at their registers and the repair after global route brought setup before the ECO from -3.81 ns to -0.41 ns.
The clock layers rule still fails because the detailed router reaches the trunk buffers' pins through Metal2 and Metal3, and the ECO's relays and split buffers add nets of their own (run record "Clock trunks on Metal2 and Metal3").
The trunk pass in the route stage cut the places after detailed routing from 295 to 87 in the clean run at eb55b5b, and the ECO's detailed route brought them back to 193.
In the release run the trunk repair took them to 63 after detailed routing and 152 on the final database; why it does not reach zero is in the same run record.
The trunk stage after the ECO, in three steps (the stage, the ECO's repair step on its extraction, the stage again), brought the clean run at 249a28e to 0 places on the final database, with sign-off setup slack +0.180 ns and hold +0.053 ns (run record "Clean run at 249a28e").
The route stage's own places came from the tree builder's rule of double spacing on the trunks: with the rule taken off before the detailed route (6530846), the clean run at 6530846 counted 0 clock-layer places and 0 padding places after the route stage, but still 84 and 1 after the ECO, whose detailed routes take the nets that it makes or changes down to Metal2 and Metal3, and 1 padding place on the final database, a diode of the last trunk step's antenna repair (run record "Clean run at 6530846"); 19c2a02 addresses both and has had no clean run.
