Potoroo-SEG integration notes
=============================

Potoroo-SEG is the text-and-halftone segmenter of the scan controller, a flat hard block
``potoroo_seg`` in IHP SG13G2 with ten SRAMs of the kit inside.
Pixels come in on its west edge at 118 MHz, and the filtered pixels with their class tags leave
from the south-facing side of its northeast notch, where the chip places the compression engine.
The register port, both clocks, both resets and the test ports are on the south edge.
This page is for the chip team. What the ports do is defined in Potoroo-SEG interface, and the
floorplan, grid and clock tree are described in Potoroo-SEG floorplan, clocking and power grid.

The block is routed and streamed to GDS, but its latest layout is not signed off. What is still
open is listed under Known limits below, and the chip team should read that section before it
relies on a figure.

Views and figures
-----------------

``make views`` writes the hand-off views of the routed block: the GDS, the LEF abstract, Liberty
timing models at the slow, typical and fast corners, the netlist, the SPEF, the SDC and the
pixel-output pin order.
Each Liberty model is written by an OpenROAD session of its own, because one session with
several corners would give the fast model the slow clock-to-output times.

Every figure on this page comes from the sign-off run unless it names another run (run record
"SRAM clock leads step and a clean make signoff"): ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of 6dcf0f6 and an empty build, through the flow,
``make views``, the sign-off command in both modes at the three corners, the GDS antenna check, and our scan check,
rule script, clock report (``scripts/clock_report.tcl``), view checks and pixel port figures
(``make integration-figures``, one OpenROAD session a corner on the final database with the
functional constraints and the sign-off command's Liberty and extraction of that corner).
Release 1.0 is the block of the release run at f68c562 (run record "Release 1.0: make signoff from
a clean checkout at f68c562"), whose views the chip takes. It differs from this block in the RTL
change for strips past line 65,535 and in every stage of the layout; its sign-off figures are in its
run record, and this page was not measured again on it.
The figures will move with the next full run, and each is kept in one table for that reason.

The sign-off extraction takes the kit's nominal RC for the typical corner and scales the
capacitance by 1.12 for the slow corner and by 0.88 for the fast one.

Outline and notch
-----------------

The outline is a 1.6:1 rectangle with its northeast corner cut out. The notch belongs to the chip.
Inside the block, rows and the supply grid stop short of the notch, so nothing of ours comes
near its edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value in the abstract (um)
   * - outline, lower-left corner at the origin
     - 2981.76 by 1863.54
   * - notch
     - x 1788.96 to 2981.76, y 1024.38 to 1863.54 (1192.80 by 839.16)
   * - block cells and grid kept from the notch
     - 10.08 in x, 11.34 in y
   * - pixel output pins, on the notch's south-facing side
     - y 1024.38, x 1809.12 to 2951.52

In the notch the chip may place and route anything, on every layer.
The abstract's SIZE is the whole rectangle, and the L-shape is given twice: by the obstructions,
and by an outline on the kit's OVERLAP layer, which placers read as the block's real footprint.
A chip flow that still cuts rows or blocks placement at a macro's bounding box will leave the
notch empty, so the chip floorplan must then give the notch rows of its own, or place the
compression engine there as a block.

The block is placed unrotated (R0), which keeps the notch at the northeast.
Its pins and its reserved Metal5 tracks lie on the routing grid of the flow, counted from the
block's lower-left corner (0.48 um in x and 0.42 um in y on Metal1 to Metal5).
On a chip with the same track pitches the origin must therefore be a multiple of 0.48 um in x and
0.42 um in y from the chip's own track origin.

Abstract and routing over the block
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract of the sign-off run
     - What the chip may do over the block
   * - Metal1 to Metal4
     - one obstruction over the L-shaped block
     - nothing
   * - Metal5
     - obstructions over the L-shaped block in strips 1.00 um wide, which leave every reserved
       track open across the whole width of the outline
     - route wires of 0.20 um on the reserved tracks, from edge to edge
   * - TopMetal1
     - one obstruction over the L-shaped block, and the VDD and VSS pins
     - connect to the supply pins from above
   * - TopMetal2
     - nothing
     - route freely, signals and supply straps alike

One Metal5 track in four is left for the chip, at y = 1.68 k um from the block's lower edge
(k = 1 to 1109).
A reserved wire is 0.20 um wide, and the obstructions keep 0.34 um from its centre line, which is
half the wire plus the layer's 0.24 um spacing to wide shapes such as the grid's straps.
So the chip can use only minimum-width wires there, and it cannot drop a via over the block,
because Metal4 and TopMetal1 are obstructed.
The reserved tracks are feed-throughs for the chip's east-west routing across the block.

``make views`` writes the abstract in two steps. OpenROAD writes one that obstructs every layer
over the whole rectangle, and ``scripts/abstract_lshape.py`` turns it into the L-shaped one with
the reserved tracks, every pin and TopMetal2 open. ``make views-check`` reads it back with the
kit's technology LEF and checks every port's edge and layer, the outline and notch, the supply
pins and the reserved tracks. In the sign-off run it passed, as did its checks of the Liberty models
and of the pixel-output pin order.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``pix_in_*``
     - west edge, at the lower line-store channel
     - Metal3
     - 22
     - y 223.44 to 283.92
   * - ``pix_out_*``
     - the notch's south-facing side, reached from inside the notch
     - Metal2
     - 26
     - x 1809.12 to 2951.52
   * - scan, test, resets, clocks, register port
     - south edge
     - Metal2
     - 99
     - x 1700.64 to 2951.52
   * - ``VDD``, ``VSS``
     - straps over the block
     - TopMetal1
     - 81
     - see Supplies

Each signal pin is 0.20 um wide and 1 um long, and ends on the outline.
The order along each edge is given in Potoroo-SEG floorplan, clocking and power grid, section Pins.
The pixel outputs run west to east as valid, ready, the four framing flags, class 0 to 3 and
data 0 to 15, about 45.7 um apart.
``make views`` writes the pixel-output pin order with the other views, one line a pin with its
name, the x and y of its end on the notch edge, and its layer. That list is what the compression
engine's owner should place against.

Every signal port has a buffer of its own right inside the pin, most of them ``sg13g2_buf_1``.
The outputs were timed into 10 fF, so the chip's first cell on a pixel output should stand close
to the notch edge.

Supplies
--------

The block has one supply, VDD, and one ground, VSS. The SRAMs' array supply is tied to VDD
inside the block. The supply pins are vertical TopMetal1 straps
over the whole L-shape, VDD and VSS alternating every 37.8 um.
Inside, the straps reach Metal1 rails along every row through stacked vias, and reach the
SRAMs' Metal4 supply pins through Metal5 straps over each SRAM (0.98 um wide, 20.16 um for each
net).
The chip connects from TopMetal2 with TopVia2 at each crossing of its straps and ours.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Layer and width
     - x of the strap centres (um)
     - y extent (um)
   * - VDD
     - 39
     - TopMetal1, 2.2 um
     - 24.78 + 75.6 n, n = 0 to 38
     - 11.34 to 1852.20, or to 1013.04 for the 15 straps under the notch
   * - VSS
     - 42
     - TopMetal1, 2.2 um
     - 62.58 + 75.6 n, n = 0 to 38, and 38.76, 846.00, 1749.36
     - 11.34 to 1852.20, or to 1013.04 for the 16 straps under the notch

These are read from the abstract of the sign-off run, and the SRAM straps from its final database.
The three extra VSS straps serve rows that end at an SRAM or at the notch on both sides, whose
rails would otherwise reach VSS nowhere.

The specification allows a static IR drop of 3% per rail. Because the chip's drop and ours add,
we take 1.0% (12 mV of 1.2 V) for the block, from its TopMetal1 pins down to the cells, and leave
2.0% (24 mV) to the chip, from its supply to our pins.
The chip's share includes the drop along our straps between the chip's TopVia2 landings, since
the block's figure below holds every strap at the supply over its whole length.
The sign-off command holds the block to the whole 3%, and the 1.0% share is our own figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload bench run, typical corner (1.2 V, 25 C), 759 us of activity
     - 74.1 mW, SRAMs included
   * - of which the clock network (the tree's buffers, its dummy loads and the clock gates)
     - 32.5 mW
   * - of which registers and combinational logic
     - 20.9 mW and 4.0 mW
   * - of which the SRAMs (estimate, from the kit's SRAM Liberty)
     - 16.8 mW
   * - of which leakage
     - 0.02 mW
   * - mean supply current, from the total at 1.2 V
     - 62 mA
   * - static IR drop on VDD, worst instance at (1260.2, 226.8)
     - 6.4 mV (0.53%)
   * - static IR drop on VSS, worst instance at (1245.8, 223.4)
     - 7.1 mV (0.59%)

The total and both drops include the SRAMs' share, so they are estimates too.
Both worst instances lie in the lower line-store channel, among the clock buffers of the line
store's lower advance clock (on VSS one of them, on VDD a filler beside them), and both drops are
inside the block's 1.0% share.
The split by kind of cell is ours, from the sign-off command's power of each instance.
The activity comes from a simulation without cell delays, which leaves glitch power out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Slow Liberty view of the sign-off run: pin capacitance, minimum and maximum clock tree path (rising edge)
   * - ``clk_pix``
     - 118 MHz (8.474 ns), the pixel streams, the register file and every SRAM
     - 25 MHz (40 ns) from the tester, chains 0 to 7
     - 0.222 pF, 1.61 ns, 2.97 ns
   * - ``clk_reg``
     - 50 MHz (20 ns), asynchronous to ``clk_pix``, the register side of the bridge
     - 25 MHz (40 ns) from the tester, chain 8
     - 0.058 pF, 0.56 ns, 0.59 ns

The block has no clock multiplexer. In scan test the chip brings the tester's 25 MHz clock to
both clock pins.
The two clocks never need a fixed phase, since every crossing between them goes through a
synchroniser.
Each must run when its domain's reset is released (see Resets).
In functional use ``clk_pix`` must stay more than 1.5 times as fast as ``clk_reg`` whenever
``rst_reg_n`` is used, because in the bridge three ``clk_pix`` periods and the crossing's delays
must be shorter than two ``clk_reg`` periods.

Each clock has its own tree inside the block. The chip should balance its own sinks on each clock
against the mean arrival at our registers, because the port budgets below count from that mean.
The table gives the insertion delay from each clock pin to the block's registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_pix`` min, mean, max (ns)
     - ``clk_reg`` min, mean, max (ns)
     - SRAM clock pins ahead of the ``clk_pix`` mean (ns), line-store banks, peak map, label map
     - port registers' spread from the mean (ns), ``clk_pix``, ``clk_reg``
   * - slow (1.08 V, 125 C, max RC)
     - 2.571, 2.757, 3.315
     - 0.691, 0.700, 0.713
     - 0.70 to 0.80, 0.84, 0.78
     - within the limits
   * - typical (1.20 V, 25 C)
     - 1.643, 1.780, 2.154
     - 0.441, 0.447, 0.456
     - 0.46 to 0.53, 0.55, 0.50
     - within the limits
   * - fast (1.32 V, -40 C, min RC)
     - 1.134, 1.239, 1.514
     - 0.302, 0.308, 0.314
     - 0.32 to 0.39, 0.39, 0.34
     - within the limits

All columns but the last come from our clock report of the sign-off run, with the sign-off
command's extraction of each corner. The last is the sign-off command's check in the same run
that every register on a port path lies within 0.5 ns (``clk_pix``) or 0.6 ns (``clk_reg``) of the
mean, which passed at every corner.
The wider ``clk_pix`` spread between the minimum and the maximum is inside the block and is
timed there. It does not reach the ports.

The SRAM clock pins are tapped ahead of the registers on purpose. The kit's SRAMs ask about
1.0 ns of hold on their inputs at the slow corner, more than a flop's clock-to-output gives, so
the clock tree was built for a lead of 0.75 ns at the SRAMs, and the read path gets the same time
back.
This lead is internal and the chip has nothing to do for it.
The minimum and maximum clock tree paths of the Liberty views are extremes without derate, not a
balance point, so the chip should balance on the mean in the table above.
In the sign-off run every SRAM's lead lies inside the 0.6 to 0.9 ns at the slow corner and the
0.27 to 0.4 ns at the fast corner planned in Potoroo-SEG floorplan, clocking and power grid, section
Clock budget.

Port budgets
------------

The constraints are in ``constraints/``. ``potoroo_seg.func.sdc`` and ``potoroo_seg.shift.sdc`` give
the two modes, and ``make views`` writes the SDC that the timing models were made with.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``pix_in_valid``, ``pix_in_data``, the four ``pix_in`` flags, ``pix_out_ready``
     - ``clk_pix``
     - 3.4, 0
     -
   * - ``pix_in_ready``, ``pix_out_valid``, ``pix_out_data``, ``pix_out_class``, the four ``pix_out`` flags
     - ``clk_pix``
     -
     - 3.8, 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 10, 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 10, 0
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk_pix``
     - half a period (4.237 in functional timing, 20 in shift), 0
     - the same
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - half a period (10 in functional timing, 20 in shift), 0
     - the same
   * - ``scan_en``, ``test_mode``
     - ``clk_pix``
     - 0, static in each mode
     -
   * - ``rst_pix_n``, ``rst_reg_n``
     - none
     - at most one ``clk_pix`` period (8.474) from the pin to every register, no hold check
     -

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin.
The block's own timing adds 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% derates,
drives each input from an ``sg13g2_buf_4`` and loads each output with 10 fF.
For example, an output delay of 3.8 ns means that the pixel outputs have settled by
8.474 - 3.8 = 4.674 ns after the registers' mean clock edge, or 4.424 ns with the block's
uncertainty. A compression engine whose flops get ``clk_pix`` at the block's mean arrival then has
3.8 ns for its wire, its logic and its setup time. An input delay of 3.4 ns gives the chip 3.4 ns
from the same mean edge to bring a pixel to the west pins, and a minimum of 0 means it may not
change before that edge.

Pixel port timing
-----------------

The notch-side outputs were timed at each corner against the budgets above, with the functional
constraints and their derates. Times are from the rising edge at the ``clk_pix`` pin, and slack is
the block's margin inside its own budget.
The chip gets the whole budget whatever the slack.

.. list-table::
   :header-rows: 1

   * - Corner, integration measurements
     - ``pix_out_*`` at the pins, latest and earliest (ns)
     - earliest ``pix_out_*`` after the register mean (ns)
     - ``pix_out_*`` setup and hold slack (ns)
     - ``pix_out_ready`` setup and hold slack (ns)
     - west ``pix_in_*`` inputs, setup and hold slack (ns)
   * - slow
     - 4.461, 2.963
     - 0.206
     - 2.858, 0.294
     - 0.127, 0.787
     - 0.072, 0.973
   * - typical
     - 2.758, 1.872
     - 0.092
     - 3.535, 0.131
     - 2.018, 0.456
     - 2.022, 0.507
   * - fast
     - 1.818, 1.281
     - 0.042
     - 3.906, 0.054
     - 3.095, 0.262
     - 3.051, 0.260

The latest output is ``pix_out_data[15]`` and the earliest ``pix_out_data[0]`` at every corner.
The register mean is the ``clk_pix`` mean in the Clocks table.
``pix_out_ready`` has the least setup margin of the notch-side ports, because it drives the hold of
every output register and the output buffer's write enable.
At the fast corner the compression engine's hold time, and its clock skew to our mean, must fit
in the 0.042 ns from the register mean to the earliest output, less its own uncertainty.
The same sessions gave a worst setup slack of the whole block of +0.072 ns at the slow corner, on
``pix_in_strip_end``, and a worst hold slack of +0.021 ns at the fast one; the sign-off command's slack check passed at every
corner in both modes. These sessions read the same cell Liberty as the sign-off command, the flow
platform's copy; the kit's own copy, a later revision, gives cell delays about 3% longer (run
record "ECO runs at 26b2d22 and b655adb").

Resets
------

``rst_pix_n`` and ``rst_reg_n`` are active low. Each asserts asynchronously in its own domain and is
released through a two-flop synchroniser on that domain's clock, so in functional use the chip
may assert and release them at any time, in any order, and need not synchronise them.
The domain's clock must run for the release to take effect, and a glitch on either pin resets its
domain.
At power-on both may be asserted together and released together or one after the other.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it resets
     - What runs on
     - First transfer after the release
   * - ``rst_pix_n``
     - the pixel path, the register file with the active and programmed configuration, and the
       pixel side of the register bridge. A strip in the block is lost, and ``pix_in_ready`` and
       ``pix_out_valid`` are low.
     - the register side of the bridge, which takes requests and holds them
     - ``pix_in_ready`` is high in the cycle after the third ``clk_pix`` edge, so a pixel offered from
       the first cycle is taken at the fourth edge (one edge later if the release falls within the
       synchroniser's settling time). A waiting register request is acknowledged within about
       200 ns (ten ``clk_reg`` cycles). ``pix_out_valid`` stays low until the first pixel of a new
       strip has gone through, 13,331 cycles after its input in the workload bench run of the clean
       run.
   * - ``rst_reg_n``
     - the request level, ``reg_ack``, ``reg_rdata`` and both register-side synchronisers
     - the pixel streams, the register file and the pixel side of the bridge, which may still carry
       out the dropped request
     - a request may be raised in the first ``clk_reg`` cycle after the release, and it is taken at
       the third ``clk_reg`` edge

While a domain is in reset none of its ports completes a transfer.
During ``rst_pix_n`` the register port still takes a request into its payload register, but the
access is carried out and acknowledged only after the pixel domain has left reset.
A register transfer that was under way when a reset fell has the outcomes listed in Potoroo-SEG
interface, section Resets. No register has a read side effect, so a host that repeats an
unacknowledged transfer is always safe.
After a pixel-domain reset the bridge waits until the register side has seen the reset through
its synchroniser, so register transfers need ``clk_reg`` running even when only ``rst_pix_n`` was
used.

The testbench applies each reset alone in mid-traffic (bench run ``test=resets``).
It gives 16 pixel-domain resets of 40, 90 and 300 ns at offsets of 3.5 to 150.5 ns from a register
request and checks ``pix_in_ready`` at the fourth edge after each, and after a further pixel-domain
reset in mid-strip it offers a new strip from the first cycle.
It also gives 16 register-domain resets during a checked strip, each followed by a read requested
in the first cycle after it.
Bench run ``test=resetack`` drops ``rst_pix_n`` just off every clock edge of a transfer, the
``reg_ack`` cycle included.
Both runs passed in the sign-off run on the RTL, the synthesised netlist and the final netlist.
Shorter reset pulses than 40 ns were not simulated.

Test
----

The block has full scan with nine chains, stitched in placement order, so the netlist gives the
order of each chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (clean run, scan check)
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk_pix``
     - 1,204 registers on chains 0, 2 and 5, and 1,205 on the others
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - 81 registers

All 9,718 registers are on a chain, and the scan check of the sign-off run shifted a pattern through
every chain of the final netlist without an error.
In the RTL ``scan_out`` is tied low, because the chains are stitched by the flow, so a chip
simulation of scan needs the netlist from ``make views``.

``scan_en`` is high while the chains shift and low for capture. It also forces every clock gate
open, through the test enable of the kit's ``sg13g2_slgcp_1``.
``test_mode`` is held high through the whole test. It bypasses both reset synchronisers, so
``rst_pix_n`` and ``rst_reg_n`` reach the registers directly and the tester holds both inactive while
it shifts. It also holds the memory enable of every SRAM low.
In functional use both pins are tied low.

With ``test_mode`` high the SRAMs are neither read nor written. Their outputs keep whatever the
last read left, which the chains cannot set, so a test generator must take the SRAM outputs as
unknown.
The SRAMs themselves are not tested by the chains. Their BIST ports are tied off inside the
wrappers (``rtl/sram_line_bank.sv``, ``rtl/sram_peak_map.sv``, ``rtl/sram_label_map.sv``), so the
chip cannot reach them:

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_CLK``, and the same on port B of the label map
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the same on port B
     - all 0
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM`` of the single-port SRAMs
     - all 1
   * - label map, port A
     - write only (``A_WEN`` 1, ``A_REN`` 0), bit mask from the regularizer
   * - label map, port B
     - read only (``B_WEN`` 0, ``B_REN`` 1, ``B_BM`` all 0)

Manufacturability rules
-----------------------

The product's yield review sets three rules, which the flow applies on top of the kit's own decks:

.. list-table::
   :header-rows: 1

   * - Rule
     - Counted by the script as
     - Block, final database
   * - clock nets above the leaf level use Metal4 and Metal5 only, except for vias to pins
     - every routed shape of such a net on another layer, a via's landing pad included, with any
       part outside the net's own pins' boxes grown by 1 um, and the length outside (before detailed
       routing, every route guide on another layer that touches no grown pin box)
     - 512 places on 46 of 1,055 nets, all routed, 2,622.1 um outside the grown pin boxes
   * - one placement site of padding on each side of scan flops and of cells with four or more inputs
     - every such cell with less than one site to its neighbour in the row, where fill and decap
       cells count as free
     - 0 of 10,787 cells
   * - one Metal5 track in four, across the whole outline, is left for the chip's own routing
     - every reserved track without a blockage from the die's west edge to its east edge, and
       every Metal5 shape of ours within spacing of one
     - 0 on 1,109 tracks and 52,217 Metal5 shapes

Padding and reserved tracks are clean after every stage. The clock-layer rule counts no place
after the route stage, whose trunk session routed the 13 places that it found on Metal4 and Metal5.
The ECO adds all 512 (after its repair step, with no change in its later steps): its relays, splits
and tap moves add branches to tree nets above the leaf level, and its incremental route takes them
onto Metal2 and Metal3.

A leaf net is one that reaches the clock pin of a register, latch or SRAM. The script walks from
every such pin back to the clock source through buffers, inverters and clock gates, and holds
every net on the way that reaches no such pin to the first rule.

The script is ``scripts/manufacturing_rules.tcl``. It reads one database and needs ``FLOW_HOME`` and
``PDK_ROOT``, from which it reads the slow Liberty of the kit's cells and SRAMs:

.. code-block:: text

   openroad -no_splash -threads 4 -exit -db DATABASE.odb scripts/manufacturing_rules.tcl
   DATABASE=DATABASE.odb openroad -no_splash -threads 4 -exit scripts/manufacturing_rules.tcl
   make check-rules          (the block's final database)

It prints one line for each violation, the padding lines only for the first 20, then a summary
with one line for each rule, and last ``MANUFACTURABILITY PASS`` or ``MANUFACTURABILITY FAIL``.
It exits with 1 on any violation and on a rule that it could not check, which it reports as
``NOT_CHECKED`` (the clock rule on a database without routes or guides).
``RULES`` selects rules by key (``clock``, ``padding``, ``tracks``; all three when it is unset).
A rule that is left out prints ``not selected`` in the checked column and does not count towards
the verdict. ``make check-rules-stages`` uses it after each stage of the flow that legalises cells:
padding and reserved tracks after placement, the tree and global route, and all three rules after
detailed route, the ECO, its paths rounds and the final stage, with one log for each in
``build/flow/logs-own``.
``make check-rules-fault`` plants one violation of each rule in memory on the final database
(``scripts/manufacturing_rules_faults.tcl``: one clock trunk rerouted as 20 um of Metal3 away from
its pins and another as 80 um of Metal2 that starts on its driver's pin, one scan flop moved against
its left neighbour, one reserved track's blockage removed) and passes only when the script fails with
a count on every rule and names both trunks among its places. ``make signoff`` runs all three targets.
On the final database of the sign-off run it began and ended as follows:

.. code-block:: text

   clock: clknet_3_1_0_u_descreen_filter.clk_advance_north on Metal2 at (1571.90 1030.16), segment, 1.04 um outside 1 um of its pins
   ...
   clock: eco_clock_relay_net_42 on Metal2 at (2441.18 859.64), segment, 4.17 um outside 1 um of its pins

   rule                                                                     checked                            violations
   clock nets above the leaf level on Metal4 and Metal5                     1055 of 1055 nets routed, 2622.1 um off 512
   one site of padding beside scan flops and cells of four or more inputs   10787 cells                        0
   one Metal5 track in four left for the chip                               1109 tracks, 52217 Metal5 shapes   0
   MANUFACTURABILITY FAIL

A padding violation prints as ``padding: CELL at (X Y), gaps LEFT and RIGHT um``.
A reserved-track violation prints as ``reserved track: y Y open from x X`` for a gap in a blockage,
or ``reserved track: WHAT at (X Y) on the track at y Y`` for a shape of ours on a track.

On the chip the script can be run the same way on the chip's routed database, where it counts the
chip's own cells and nets. We have not run it on a chip database, and reading it shows three
differences:

- The first rule sees only the clock pins of the kit's cells and SRAMs. It reads no Liberty for
  the block, so a chip net that reaches nothing but our clock pins is not counted. The block's own
  clock tree is counted by the block's run.
- The second rule counts the chip's cells. The block is a macro and is skipped.
- The third rule expects every fourth Metal5 track of the chip's die to be blocked from edge to
  edge, which holds only for the block. On a chip it reports every such track as open and fails.
  The chip keeps the block's rule by routing only on the reserved tracks over the block, which the
  abstract already enforces.

So on a chip only the first two summary lines mean anything, and the exit code will be 1.

Antennas
--------

Every SRAM input that logic drives has an ``sg13g2_antennanp`` beside its pin (776 diodes, placed
at the end of global routing by ``flow/sram_diodes.tcl``), and the detailed router's antenna repair
adds its own diodes elsewhere. The reason is that the SRAMs' own metal counts towards the
cumulative antenna ratio of the nets that reach them (up to 82 of the limit of 200, by the LEFs),
which neither check_antennas nor the kit's antenna deck adds up.

``make antenna-gds`` measures the ratios on the final GDS, the SRAMs' metal and gates included,
with a copy of the kit's deck that counts a driver or diode only from the layer whose metal joins
it to the gate. It prints one row for each gate over the limit of 200 with the first layer over
and its worst ratio, lets a gate stand up to 220, and ends with ``ANTENNA-GDS PASS`` or
``ANTENNA-GDS FAIL``. It took 10.5 minutes at 8 threads in the sign-off run. It was not run on a chip GDS.

Known limits
------------

The sign-off command's verdict on the sign-off run was SIGNOFF PASS.
Of our own scripts, the rule script failed on the clock-layer rule from the ECO on, and the scan
check, the clock report, the GDS antenna check, the view checks and the pixel port figures passed.
Every open item is among the rows below.

.. list-table::
   :header-rows: 1

   * - Item
     - In plain words
   * - clock-layer rule
     - clock nets above the leaf level still run on Metal2 or Metal3 for more than 1 um. The rule
       script counts 512 places on 46 trunks on the final database, none of them after the route
       stage. All come from the ECO's changes to the tree, which its incremental route takes onto
       Metal2 and Metal3. The attempts so far are the global router's clock layers, the trunk
       pass before detailed routing, the trunk repair after each detailed route, the trunk stage
       after the ECO and its sessions, and the port-register step at global route (run records
       "Clock trunks on Metal2 and Metal3", "Trunk stage on the release build" and "Clean run at
       7c028c3: port-register taps at global route").
   * - clock skew
     - ``clk_pix`` skew over its registers is 0.74 ns at the slow corner in the clock report,
       against the budget of 0.5 ns in Potoroo-SEG floorplan, clocking and power grid, section
       Clock budget. At the fast corner it is 0.38 ns against 0.25 ns. Setup and hold pass
       with it at every corner, and the chip sees only the insertion delay.
   * - bench mutants
     - three planted faults survive the bench in the sign-off run: an inverted peak-map clock,
       ``stage2_first`` of the line store's window side without a reset, and the capture enable of
       bank 2 held on. We argue that none can change a port (run record "Mutant survivors of the
       ECO run"), but there is no formal proof.
   * - equivalence with the RTL
     - the sign-off command's comparison with the RTL proves all but 36 of its 32,131 compare points
       (bits of ``fold_blur_offset`` in the descreen filter among them). Those 36 rest on 20,000
       random cycles, and its 64 random runs of that length found no difference (clean run).
   * - test mode in the function checks
     - equivalence, the RTL comparison and gate-level simulation run with ``scan_en`` and ``test_mode``
       low. The bench run ``test=testmode`` runs a strip with ``test_mode`` high, and scan is checked
       by our shift simulation.
   * - SRAM test
     - the SRAMs' BIST ports are tied off inside the block and scan does not reach the memories, so the
       chip has no way to test them (see Test)
   * - size
     - the block has 31,749 logic cells at 12 candidate periods against the planned 31,000, which
       the sign-off command allows up to 46,500 (clean run)
   * - DRC and LVS
     - the kit's deck ran with the SRAMs as black boxes, and metal density was not checked, so fill
       and density are left to the chip (clean run)
   * - IR drop and power
     - static only, with every TopMetal1 pin held at the supply, and with the SRAMs' power taken from
       the kit's Liberty, so both are estimates (see Supplies)
   * - Liberty views
     - ``make views`` times each corner with the sign-off command's extraction of that corner, and
       ``make views-check`` compares every port arc with the block's own timing on the routed
       database within 20 ps (3.4 ps at worst in the sign-off run). The models hold only the latest
       clock-to-output. In the sign-off run the earliest output came at most 0.1 ps before it at
       any corner (``make views-check``), where the clean run at 7c028c3 gave up to 59 ps at the slow
       corner, so a chip hold check on the pixel outputs that uses the model can be optimistic by
       that much on another layout.
