Potoroo-SEG specification
=========================

Potoroo-SEG is the text-and-halftone segmenter of the scan controller.
It takes a scanned strip, 1,024 pixels wide and one YCbCr 4:2:2 pixel per clock, labels every 4x4 block as contone, text, neutral text or one of eight halftone classes,
and filters each pixel by its block's label before it goes on to the compression engine.
It is one flat block, ``potoroo_seg``, in IHP SG13G2 at 118 MHz, with ten SRAMs of the kit.
The ports and registers are in :doc:`interface`, the floorplan, clocks and power grid in :doc:`floorplan`.
This page defines the function exactly. The reference model (``model/potoroo.py``) follows it bit for bit and gives the expected output of every bench case.

Notation
--------

A strip has H lines, numbered 0 to H-1, of 1,024 columns, numbered 0 to 1023.
Y(y, x) is the luma and C(y, x) the chroma sample of pixel (y, x), both 8 bits.
Even columns carry Cb and odd columns Cr.
Block (j, c) is the 4x4 block of rows 4j to 4j+3 and columns 4c to 4c+3, so a line has 256 block columns.
The last block row is J = (H-1) div 4. It is partial when H is not a multiple of 4.

Border replication. Wherever a window reaches outside the strip, the row index is clamped to 0..H-1 and the column index to 0..1023.
So Y(-1, x) means Y(0, x) and Y(H+3, x) means Y(H-1, x).
The same holds for a block's rows beyond H-1, which are computed on this extended image.

N is the number of candidate periods (parameter ``CANDIDATES`` in ``rtl/potoroo_pkg.sv``, 12). The candidates are the spacings 2 to N+1 pixels, so 2 to 13 pixels, about 46 to 300 lpi at 600 dpi.

All arithmetic is on unsigned integers unless stated. ``a >> b`` is a right shift that rounds down, also for negative numbers.

Data flow
---------

.. code-block:: text

   pixel_input --> line_store --> front 3x3 window --> edge_detect --> block features ------+
        |              |                           \-> peak_detect --> peak map --> period_estimator
        |              |                                                                     |
        |              |                                                  block_classifier <-+
        |              |                                                         |
        |              |                                      label_regularizer (label map)
        |              |                                                         |
        |              +--> filter 5x5 window ---------------> descreen_filter <-+ (label)
        |                                                             |
        +-- advance, position, strip state                      pixel_output

The block holds 16 lines in the line store. While line L arrives, the front window is centred on row L-1 and the filter window on row L-13.
Labels of block row j are computed during line 4j+6, refined by the regularizer until line 4j+12, and used by the filter during lines 4j+13 to 4j+16.

Edge and colour features
------------------------

For every pixel of the extended image:

- The gradient g(y, x) is the maximum minus the minimum of Y over the 3x3 window centred on (y, x).
- The chroma magnitude m(y, x) is abs(C(y, x) - 128) + abs(C(y, x') - 128), where x' = x+1 for even x and x-1 for odd x (the other chroma sample of the pixel pair). It is 0 to 256.
- The pixel is a strong edge if g >= ``EDGE_THRESHOLD`` and coloured if m >= ``CHROMA_THRESHOLD``.

Block (j, c) has two features:
``edges``, the number of strong-edge pixels among its 16, saturated at 7,
and ``colour``, set if any of its 16 pixels is coloured.

Peaks
-----

A peak marks the centre of a halftone dot, or of a light hole in a dark screen.
Pixel (y, x) of the strip is compared with the eight neighbours of its 3x3 window in the extended image, and S is the sum of the nine Y values.
The neighbours form two groups by raster order:

.. list-table::
   :header-rows: 1

   * - Group
     - Neighbours
   * - earlier
     - NW (y-1, x-1), N (y-1, x), NE (y-1, x+1), W (y, x-1)
   * - later
     - E (y, x+1), SW (y+1, x-1), S (y+1, x), SE (y+1, x+1)

A pixel that is not on the border is a peak if

- S >= 1152 (mean at least 128) and Y(y, x) is strictly below its four earlier neighbours and below or equal to its four later ones, or
- S < 1152 and Y(y, x) is strictly above its four earlier neighbours and above or equal to its four later ones.

So a light area looks for dark dot centres and a dark area for light holes, and the spacing of peaks is the screen's period, not half of it.
Allowing equality with the later neighbours lets a dot with a flat core give a peak.
A flat dot that is a rectangle of equal values gives exactly one, at its top-left pixel, because each of its other pixels has an equal neighbour to the W or N.
For example, a 0-degree screen with a period of 8 pixels (75 lpi at 600 dpi) and 4x4 dots of luma 0 on paper of 255 has a peak at the top-left pixel of every dot,
and the period estimate finds a spacing of 8 in both directions.
Note that a flat stroke of text gives peaks in the same way. A block is still called halftone only where the spacings agree in both directions.

Border. Pixels in row 0, row H-1, column 0 and column 1023 are never peaks.
Row H-1 is the last line of the strip as it was taken, the line of the pixel with ``pix_in_strip_end``, filled to 1,024 pixels if that pixel is not in column 1023.
In row 0 and column 0 the replicated N or W neighbour equals the pixel, so the comparison fails there anyway.
In row H-1 and column 1023 only later neighbours are replicated, and equality with those is allowed, so the border rule alone keeps these pixels out.
A strip of one or two lines therefore has no peaks.
P(y, x) is 1 for a peak and 0 otherwise, and 0 outside the strip.

Period estimate
---------------

Each block (j, c) has a window of 16 rows, 4j-10 to 4j+5, and 16 columns, 4c-8 to 4c+7 (block columns c-2 to c+1).
Peaks outside the strip count as absent.

Horizontal spacings. For every peak (y, x) in the window, let x' be the nearest peak to its left in the same row, anywhere in the row, also outside the window.
If there is one and s = x - x' is 2 to N+1, ``hcount[s]`` goes up by 1.

Vertical spacings. For every peak (y, x) in the window, let y' be the nearest peak above it in the same column and inside the window's rows.
If there is one and s = y - y' is 2 to V, where V = min(N+1, 15), ``vcount[s]`` goes up by 1.
A spacing of 16 or more cannot be seen vertically, since both peaks must lie in the window's 16 rows.

Each bin is weighted by how often its spacing can occur in the window:

- ``hscore[s] = hcount[s] * (16 div ceil(16 / s))``. A row of 16 columns holds at most ceil(16 / s) right-hand peaks at spacing s.
- ``vscore[s] = vcount[s] * (16 div floor(15 / s))``. A column of 16 rows holds at most floor(15 / s) pairs at spacing s.

.. list-table:: Weights
   :header-rows: 1

   * - s
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 15
     - 16 to 25
   * - horizontal
     - 2
     - 2
     - 4
     - 4
     - 5
     - 5
     - 8
     - 16
   * - vertical
     - 2
     - 3
     - 5
     - 5
     - 8
     - 8
     - 16
     - none

The dominant horizontal spacing ``hbest`` is the s with the largest ``hscore``, the smallest such s on a tie, and ``hpeak = hcount[hbest]``.
With no horizontal spacing at all, ``hbest`` = 2 and ``hpeak`` = 0. ``vbest`` and ``vpeak`` are found the same way over s = 2 to V.

Classification
--------------

The initial label of block (j, c) comes from its features and estimate, with the table entry T = ``PERIOD_CLASS[hbest - 2]``:

1. Halftone if ``hpeak >= HT_MIN_H``, T allows halftone, and either ``hbest > 15`` or (``vpeak >= HT_MIN_V`` and ``abs(vbest - hbest) <= 1``).
   The label is 8 + T's class.
   Above 15 pixels only the horizontal estimate exists, so it decides alone.
   A 16x16 window holds at most one right-hand peak of a 0-degree screen with a period of 16 or more,
   so such screens (35 to 37 lpi at 600 dpi) are found only with ``HT_MIN_H`` = 1. The reset value of 2 leaves them contone.
2. Otherwise text if ``edges >= TEXT_MIN_EDGES``: label 1 if ``colour`` is set, else 2 (neutral text).
3. Otherwise 0 (contone).

Codes 3 to 7 are never written.

Label regularisation
--------------------

Halftone labels grow into neighbouring contone blocks by geodesic reconstruction, with the non-text blocks as the mask and the halftone blocks as the marker.
It runs on the label map, which holds eight block rows, in raster passes that alternate in direction.
Reconstruction only adds labels: a halftone or text label is never changed, and a contone block can only become halftone.

Passes. Every line, counted from the strip's first line and on through the drain, has three passes.
Pass n = 3L + k is the k-th pass (k = 0, 1, 2) of line L.
An even pass runs forward, over block columns 0 to 255 and within each column from the top row down.
An odd pass runs backward, over columns 255 to 0 and within each column from the bottom row up.

Rows in a pass. The newest block row in the map during line L is r = (L - 6) div 4, rounded down.
The pass works on the eight block rows r-7 to r, top to bottom in that order.
Each row has a state for the whole pass:

.. list-table::
   :header-rows: 1

   * - State of block row j in pass n = 3L + k
     - When
     - Role
   * - invalid
     - j < 0, or the strip has ended and 4j > H-1
     - no seed, passes nothing, never written
   * - incoming
     - L = 4j+6, or L = 4j+7 and k = 0
     - as invalid. The classifier is still writing this row.
   * - pending
     - L = 4j+7 and k > 0, up to L = 4j+12
     - in the mask, written back
   * - frozen
     - L = 4j+13 to 4j+16
     - read only. The filter is reading it.
   * - history
     - L >= 4j+17
     - read only, kept as context

Whether the strip has ended is known for every block row that it affects, since the strip end is taken before line 4j+6 for any 4j > H-1.

The step at one column. Let c be the pass's current column and p the column just before it in pass order (none at the first column of a pass).
For each row, in the pass's vertical order, with ``label`` the row's stored label at column c and ``left`` the row's value at column p from this same pass:

- ``own`` is ``label`` if it is halftone and the row is pending, frozen or history.
  For a pending row whose ``label`` is 0, ``own`` is ``left`` if that is halftone. Otherwise there is no ``own``.
- A row is open if it is pending and its ``label`` is 0.
- The row's value is ``own`` if there is one. Otherwise, for an open row, it is the value of the row before it in the vertical order, if that row exists and its value is halftone. Otherwise the row has no value.
- For a pending row whose ``label`` is 0 and that has a value, the value is written back as its new label.

So a value runs down (or up) a column through open rows until it meets a row that is not open, and runs along a row from column to column through open blocks.
A frozen or history row gives its halftone label to the open row next to it, but an open block in it passes nothing, and an invalid or incoming row stops everything.

Example. A forward pass with rows (top to bottom) history 9, pending 0, pending 0, pending 1, pending 0 at one column, and ``left`` = 12 on the last row:
the two rows under the history row take 9, the text row stays 1 and stops the run, and the last row takes 12 from the left.

The labels that the filter uses for block row j are those after pass 3(4j+12)+2, the last pass before row j is frozen.
Row j is pending in 17 passes. Block row j+1 is complete from pass 3(4j+11)+1, so the last five of them see it.

Filter
------

Each output pixel (y, x) is computed from the 5x5 window of the extended image centred on it and the final label of its block.
Y(dy, dx) and C(dy, dx) below are the window's samples at offset (dy, dx) from the centre.

Halftone class k (label 8 + k). Kernel k has six 8-bit coefficients, C0 to C5, one for each distance class of the symmetric 5x5 kernel:

.. list-table::
   :header-rows: 1

   * - coefficient
     - C0
     - C1
     - C2
     - C3
     - C4
     - C5
   * - offsets (abs(dy), abs(dx))
     - (0, 0)
     - (0, 1), (1, 0)
     - (1, 1)
     - (0, 2), (2, 0)
     - (1, 2), (2, 1)
     - (2, 2)
   * - positions
     - 1
     - 4
     - 4
     - 4
     - 8
     - 4

- Luma: ``acc`` is the sum over the 25 positions of the coefficient times Y. The output luma is min(255, (``acc`` + 128) >> 8).
  Kernels are meant to sum to 256 (C0 + 4 C1 + 4 C2 + 4 C3 + 8 C4 + 4 C5), but any values are computed as stated.
- Chroma: the fixed lowpass over the same chroma component, rows dy = -1 to 1 and columns dx = -2, 0, 2, with weights (1, 2, 1) in each direction:
  (sum of w(dy) w(dx) C(dy, dx) + 8) >> 4.
  A column x+dx outside 0..1023 is replaced by the centre column, so that the sample keeps its component.

Text (label 1) and neutral text (label 2). The luma is sharpened by unsharp masking with the 3x3 binomial blur:
``blur`` = (sum over dy, dx in -1..1 of w(dy) w(dx) Y(dy, dx) + 8) >> 4, ``diff`` = Y(0, 0) - ``blur`` (signed),
and the output luma is Y(0, 0) + ((``GAIN`` * ``diff``) >> 4), clamped to 0..255.
The chroma is unchanged for text and 128 for neutral text.

Contone (label 0). The pixel is unchanged.

With ``BYPASS`` set, every pixel leaves unchanged, with its class.

The default kernel, which all eight kernels reset to, is the 5x5 binomial (C0 to C5 = 36, 24, 16, 6, 4, 1).

Strips, drain and framing
-------------------------

The framing rules at the ports are in :doc:`interface`. Inside the block, a strip goes through three states.

Idle. ``pix_in_ready`` is high when ``ENABLE`` is set, except in the two cycles after a pixel with ``pix_in_strip_end`` is taken, also one that is dropped. A pixel with ``pix_in_strip_start`` starts a strip at line 0, column 0, loads the active configuration if a commit is pending, and clears the block's per-strip state.
Any other pixel is dropped with ``NO_STRIP``.

Running. Pixels are taken one per advance cycle and placed by the column and line counters.
On the pixel with ``pix_in_strip_end`` the strip height H is fixed at the current line plus one.
If that pixel is not in column 1023, the rest of the line is filled with copies of it, with ``pix_in_ready`` low.

Draining. The pipeline goes on with lines H, H+1 and so on, which carry no input and are seen through border replication, until the output pixel (H-1, 1023) has been taken at the output port. The block is then idle again.

The whole pipeline moves on one registered enable, ``advance``. In every advance cycle one position (line, column) enters the pipeline: a taken pixel, a fill copy or a drain position.
``advance`` is low when the running strip has no pixel to take or the output buffer might overflow, and in every idle cycle.
Every schedule in this page counts advance cycles, so a stall on either stream changes nothing but the time.

Output buffer. ``advance`` comes from a flop, so when ``pix_out_ready`` falls two more pushes are already committed.
The output buffer therefore holds three pixels: the one on the port and two more.
``advance`` is allowed only while the occupancy, plus the pushes still in flight, leaves room for them.
``pix_out_ready`` drives only the output register's hold and the buffer's write enable.
The input side has a three-entry buffer of the same kind, so that ``pix_in_ready`` comes from a flop.

Latency and throughput. Output pixel (y, x) enters the pipeline's last stage while line y+13 arrives, a fixed number of advance cycles D after its input.
Without stalls its latency is 13 x 1,024 + D cycles, with D under 100, against the limit of 16,424. The sign-off command's bench measures it as ``bench_latency_cycles``.
Inside a strip the block takes one pixel per cycle.
The store cannot lag less. A window of 16 lines holds row L-15 as its oldest, and the filter needs rows y-2 to y+2 and the frozen label, which is ready after line 4j+12.

Configuration. The pixel path uses only the active copy of the configuration, which loads from the programmed copy at a strip start while a commit is pending.
A write to the programmed copy while a commit is pending cancels the commit, so the active copy never loads a set that software has only partly written.
The rule and its same-cycle cases are given under "Configuration commit" in :doc:`interface`.

Schedules
---------

Positions are counted in advance cycles. Line L of the strip has positions (L, 0) to (L, 1023), and its word period w covers columns 4w to 4w+3, with phase = column mod 4.

Line store. Row y is kept in slot y mod 16, bank y mod 8, address (slot div 8) * 256 + column div 4, four pixels to a 64-bit word (pixel 4w+i in bits 16i+15 to 16i).
While line L arrives, bank L mod 8 is written and the banks holding rows L-15 to L-11 and L-2, L-1 are read, one access per bank and word period.
Bank b reads in phase b mod 4 and writes in phase (b + 2) mod 4, so a bank never has a read and a write in one cycle, also at a line change.
Rows of a window above the strip are taken from row 0, which is always one of the rows read.
Rows below the strip are stored. In each drain line L the line store writes a copy of row L-1 as row L, so the replicated rows are in the banks and the schedule stays the same.
Clamping at the bottom from the rows already read would not serve, since from line H+2 on all three front rows are row H-1, whose bank is busy with a filter read in that line.

Peak map. Row y of peaks is written in slot y mod 16, at address slot * 16 + column div 64, with peak (y, 64w + i) in bit i.
Peaks of row y are found while line y+1 arrives and written one 64-bit word at a time. The peaks of row H-1 are found during line H, the first drain line, so the strip end has always been taken by then and ``last_line`` holds H-1.
Rows of the estimator's window below 0 are read as zero, since their slots hold stale data.

Features. Block row j's features are complete after row 4j+3, that is, in line 4j+4 plus the window's lag, and are held until the classifier has used them in line 4j+7.

Estimator and classifier. Block row j is estimated during line 4j+6, when the peak map holds exactly rows 4j-10 to 4j+5.
The label of block (j, c) is written at position (4j+6, 4c + 259), which runs on into line 4j+7 for c >= 192.
The last label (c = 255) is written at position (4j+7, 255), before pass 3(4j+7)+1 starts at (4j+7, 341).
Each stage of the estimator has a clock gate of its own, enabled only while that stage holds work, so outside a sweep only the peak-map writes and the strip start clock it.

Label map. Word c holds block column c, with block row j in bits 4(j mod 8)+3 to 4(j mod 8).
Port A writes and port B reads, both on ``clk_pix``. In each word period the regularizer reads in phases 0 to 2, and the filter reads in phase 3.
Read slot s of a line is phase s mod 3 of word period s div 3, so a line has 768 read slots and exactly three passes of 256 columns, pass k taking slots 256k to 256k+255.
A write-back lands exactly four cycles after its read, so write-backs use phases 0 to 2, and the classifier writes in phase 3.
The filter reads block column c of the frozen row at position (L, 4c + 3), so the classifier's and the filter's columns in one cycle always differ by 64.
The regularizer's step from one column to the next is one cycle. Inside a column, the propagation over the eight rows is a segmented prefix of depth three, not a chain of eight.
A read that follows a write-back still in the pipeline, at each pass turnaround, takes the value from the regularizer's bypass, and the memory is not read at that address in that cycle.
No port-A write and port-B read use one address in one cycle, and the memory wrapper asserts it in every simulation.
Write-backs carry a bit mask with only the pending rows' bits set.

Timeline of block row j:

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - 4j+1 to 4j+4
     - features of rows 4j to 4j+3 accumulate
   * - 4j+2 to 4j+6
     - peaks of rows 4j+1 to 4j+5 are written
   * - 4j+6 to early 4j+7
     - estimate and initial labels, row j incoming
   * - 4j+7 to 4j+12
     - row j pending, 17 passes. Block row j+1 is incoming during 4j+10.
   * - 4j+13 to 4j+16
     - row j frozen, rows 4j to 4j+3 filtered
   * - from 4j+17
     - history, until row j+8 replaces it in line 4j+38

Clock domains and resets
------------------------

The pixel path and the register file run on ``clk_pix``. Only the register side of the bridge runs on ``clk_reg``.

The register bridge crosses with a four-phase handshake. The register side takes a request into its payload register, raises its request level, and waits.
The pixel side synchronises the level with two flops, carries out the access with the payload, which has been stable since before the level rose,
registers the read data, and raises its acknowledge level. The register side synchronises that, pulses ``reg_ack`` with the data, and drops its request.
The pixel side drops its acknowledge when it sees the request low. The register side takes no new request in the ``reg_ack`` cycle, nor until its synchronised acknowledge is low.

Each reset is asserted asynchronously in its own domain and released through a reset synchroniser on that domain's clock.
No flop on ``clk_reg`` is reset by ``rst_pix_n``, and no flop on ``clk_pix`` by ``rst_reg_n``.
A domain learns of the other's reset only through two-flop synchronisers, and acts on it synchronously.

Pixel-domain reset. ``rst_pix_n`` clears the acknowledge level of the bridge's pixel side and sets its flag ``reset_pending``, which keeps the pixel side idle.
The register side synchronises the flag and hands its synchronised copy straight back. It clears nothing itself.
The pixel side clears the flag once it sees the copy high, and takes up requests again only when it has also seen the copy fall.
By then the register side has sampled the acknowledge level low for at least two cycles, so any acknowledge from before the reset has either ended its transfer or left the synchroniser,
and the request level that the pixel side acts on was sampled after that.
An old acknowledge therefore never meets a new access, and a transfer that has been acknowledged is never carried out again.
The read data register has no reset, so the data of an access before the reset stays stable while the register side may still take it.

An acknowledge that was already in the register side's synchroniser when ``rst_pix_n`` fell still ends its transfer.
So ``reg_ack`` can still rise at the first two ``clk_reg`` edges after the fall, or at the third when the first edge meets the fall within the synchroniser's settling time, for a transfer that the pixel domain carried out before the reset.
Every other open transfer is carried out after the reset and acknowledged then.
A transfer can therefore be carried out twice, once before the reset and once after it, and acknowledged once. This is harmless, because the reset returns every register to its reset value in between and no register has a read side effect,
so the outcome is that of a single access after the reset.

Register-domain reset. ``rst_reg_n`` resets the request level, ``reg_ack``, ``reg_rdata`` and both register-side synchronisers. The pixel side of the bridge runs on.
It may still carry out the dropped request with the payload, which has no reset and stays stable until the next request is taken.
It drops any acknowledge of that request within three ``clk_pix`` periods (25.4 ns) of the reset, while the acknowledge synchroniser samples again only from the first ``clk_reg`` edge after its release, more than two periods (40 ns) after the reset fell.
A request taken in the first cycle after the reset therefore never meets an old acknowledge. This relies on three ``clk_pix`` periods with the crossing's delays being shorter than two ``clk_reg`` periods.

The outcomes at the ports are listed in :doc:`interface`.

Every crossing is a two-flop synchroniser on a level, or a payload held stable and qualified by one:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Carries
   * - ``u_reset_pix``
     - ``clk_pix``
     - release of ``rst_pix_n``
   * - ``u_reset_reg``
     - ``clk_reg``
     - release of ``rst_reg_n``
   * - ``u_register_bridge.u_request_sync``
     - ``clk_pix``
     - request level
   * - ``u_register_bridge.u_acknowledge_sync``
     - ``clk_reg``
     - acknowledge level
   * - ``u_register_bridge.u_reset_pending_sync``
     - ``clk_reg``
     - ``reset_pending``
   * - ``u_register_bridge.u_reset_seen_sync``
     - ``clk_pix``
     - the register side's view of ``reset_pending``
   * - payload (``access_write``, ``access_addr``, ``access_wdata``)
     - ``clk_reg`` to ``clk_pix``
     - qualified by the synchronised request
   * - ``read_data``
     - ``clk_pix`` to ``clk_reg``
     - qualified by the synchronised acknowledge

In test mode the reset synchronisers pass the ports straight through, so every flop on ``clk_pix`` that has a reset is reset from ``rst_pix_n`` and every one on ``clk_reg`` from ``rst_reg_n``.
No chain of the scan ends on a synchroniser's first stage.

Scan and test mode
------------------

The block has full scan, with nine chains: eight on ``clk_pix`` and one on ``clk_reg``, stitched by placement.
Clock gates are the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable.
With ``test_mode`` high the reset synchronisers pass the reset ports straight through and every SRAM's memory enable is held low.
SRAMs, clock gates and synchronisers are instantiated only in their wrappers (``sram_line_bank``, ``sram_peak_map``, ``sram_label_map``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).
Each SRAM has ``A_DLY`` and ``B_DLY`` tied to 1 and its BIST ports tied off.

Size
----

The estimator's histograms grow with N, so N sets the block's size. It was planned at 16 and may be set from 12 to 24.
The first synthesis at 16 gave 34,410 logic cells against the planned 31,000, and 12 came nearest, at 32,097 (run record "First synthesis and the candidate count").
At 12 every candidate is below the vertical limit of 15 pixels, so V = N+1 and both directions cover the same range.
The RTL and the model stay parameterised, and the model's self-test checks the 15- and 17-pixel screens at 16 candidates.

RTL freeze
----------

The RTL is frozen at commit e1dfdf4, the first that passed the bench with the second review's cases and went through the full flow.
From then on an RTL change needs a reason from a report, a review finding or a failing test, and the commit that makes it names the reason.
Coverage is measured in CI from the freeze: at e1dfdf4 the bench covers 99.6% of lines and 99.2% of branches.
The lines it missed were the default branch of the input state machine, which no legal state reaches, the distance-four step of the regularizer's prefix over the eight rows of a column, which no case of the bench exercises, and the test-mode bypass of the reset synchronisers.
The bench run ``test=testmode``, added for a mutant that survived, now reaches that bypass, and the bench covers 99.6% of lines and 99.5% of branches (the sign-off command's coverage check in the function run at 9caa4a9, run record "Mutant survivors of the ECO run").

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``period_bin`` keeps each of its 16 group counts in a register of its own
     - the sign-off command's RTL comparison on the routed block of the ECO run: the ring, written as an unpacked array in a loop, was synthesised as two wide registers whose names do not pair with the RTL's (214 registers differ, 46 undecided)
   * - ``pixel_input`` reads the flag bits and the valid bit of the input buffer's head through a second copy of the read pointer
     - the sign-off command's setup report on the same block: the worst path (-1.11 ns) runs from ``read_select[2]`` through a weak cell loaded by the pointer's data fanout to ``error_events[0]``
   * - ``pixel_input`` keeps ``pos_line`` + 1 in a register, so that the start and column decisions only select the next line
     - the same setup report: the next four paths (-1.09 to -0.90 ns) run from ``state[2]`` through the line increment to ``last_line[15:14]`` and ``pos_line[15:14]``
   * - ``pixel_input`` clocks ``pos_pixel`` and ``pos_store`` from a gate of their own
     - the clock structure report (``make clock-structure``) on the same block: the single gate's registers lie on both sides of the line-store banks, 995 um apart, and their clock arrivals spread over 1.0 ns (3.70 to 4.73 ns at the slow corner)
   * - ``label_regularizer``, ``pixel_output`` and the assertion of ``peak_detect`` tell the strip's first lines by a flag set once the strip has passed them, and ``label_regularizer`` and the assertions of ``block_classifier`` take the distance to the strip's last line modulo 2^16
     - the testbench's runs of strips whose line numbers pass 65,535 (``test=wrap`` and ``test=wrapend``): the filter missed the labels of the 13 rows before the wrap, block row 16,383 was never regularised, the drain's row states failed once the lines wrapped, and output line 65,536 carried ``pix_out_strip_start``
