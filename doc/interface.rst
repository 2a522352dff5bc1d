Potoroo-SEG interface
=====================

Potoroo-SEG is seen from outside as two streams on the pixel clock, a register port on its own clock, and the test ports.
This page gives what a verification engineer or an integrator needs at the pins.
How the block computes its outputs is in the specification (:doc:`specification`).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_pix``
     - in
     - Pixel clock, 118 MHz (8.474 ns). Both pixel streams and the register file are timed to it.
   * - ``rst_pix_n``
     - in
     - Pixel-domain reset, active low. Asserts asynchronously, is released through a two-flop synchroniser on ``clk_pix``.
   * - ``clk_reg``
     - in
     - Register clock, 50 MHz, asynchronous to ``clk_pix``.
   * - ``rst_reg_n``
     - in
     - Register-domain reset, active low. Asserts asynchronously, is released through a two-flop synchroniser on ``clk_reg``.

Every port is sampled or driven on the rising edge of its clock.

Pixel input (west edge, ``clk_pix``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_in_valid``
     - in
     - A pixel is offered.
   * - ``pix_in_ready``
     - out
     - The block takes the offered pixel in this cycle.
   * - ``pix_in_data[15:0]``
     - in
     - ``[7:0]`` luma Y, ``[15:8]`` chroma, Cb on even columns and Cr on odd columns (YCbCr 4:2:2).
   * - ``pix_in_line_start``
     - in
     - First pixel of a line (column 0).
   * - ``pix_in_line_end``
     - in
     - Last pixel of a line (column 1023).
   * - ``pix_in_strip_start``
     - in
     - First pixel of a strip (line 0, column 0).
   * - ``pix_in_strip_end``
     - in
     - Last pixel of a strip (last line, column 1023).

A pixel is transferred in every cycle in which ``pix_in_valid`` and ``pix_in_ready`` are both high.
``pix_in_ready`` comes from a flop and does not depend on ``pix_in_valid`` in the same cycle.
The source may raise or drop ``pix_in_valid`` at any time. A pixel that is offered and not taken may be replaced by another.

Pixel output (south side of the notch, ``clk_pix``)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_out_valid``
     - out
     - An output pixel is offered.
   * - ``pix_out_ready``
     - in
     - The compression engine takes it in this cycle.
   * - ``pix_out_data[15:0]``
     - out
     - Filtered pixel, in the input's format.
   * - ``pix_out_class[3:0]``
     - out
     - Final label of the pixel's 4x4 block (see the label codes below).
   * - ``pix_out_line_start``, ``pix_out_line_end``, ``pix_out_strip_start``, ``pix_out_strip_end``
     - out
     - Framing of the output pixel, with the same meaning as at the input.

Output pixels leave in raster order, one strip line of 1,024 pixels after another, with exactly as many lines as the input strip had.
Once ``pix_out_valid`` is high it stays high, with the same payload, until the pixel is taken.
``pix_out_ready`` may be dropped for any number of cycles, and no pixel is lost.
Every output comes from a flop.

.. list-table:: Label codes on ``pix_out_class``
   :header-rows: 1

   * - Code
     - Class
     - Output pixel
   * - 0
     - contone (no label)
     - input pixel unchanged
   * - 1
     - text
     - luma sharpened by unsharp masking, chroma unchanged
   * - 2
     - neutral text
     - luma sharpened by unsharp masking, chroma set to 128
   * - 8 to 15
     - halftone class 0 to 7
     - luma filtered by kernel 0 to 7, chroma by the fixed chroma lowpass

Codes 3 to 7 never appear.

Register port (south edge, ``clk_reg``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - A transfer is requested. Held high, with a stable payload, until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - One-cycle pulse that ends the transfer.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the cycle of ``reg_ack`` and held until the next ``reg_ack``. A write returns 0.

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and keeps all four stable until it sees ``reg_ack``.
The transfer is complete in the ``reg_ack`` cycle.
If ``reg_req`` is still high in the next cycle, that is a new transfer, whose payload must already be on the bus.
The block takes the payload into its own register when it starts a transfer, crosses it to ``clk_pix`` by a four-phase handshake, and carries out the access in the pixel domain.
``reg_ack`` rises about four ``clk_reg`` cycles after the edge that takes the request: the request passes a two-flop synchroniser and the access takes one more ``clk_pix`` cycle, and the acknowledge then passes a two-flop synchroniser on ``clk_reg``.
Between two transfers the block waits until the acknowledge of the first has fallen in its own synchroniser, which is about three more ``clk_reg`` cycles.

Register accesses and the pixel streams never stall each other.
A write takes effect in the ``clk_pix`` cycle in which the access is carried out, and a read in that cycle returns the value after any write of the same cycle's pipeline.
Since there is one register port and transfers are carried out one at a time, two requests never meet on one register.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also forces every clock gate open.
   * - ``test_mode``
     - in
     - Held high through scan test. Reset synchronisers are bypassed, so ``rst_pix_n`` and ``rst_reg_n`` reach the flops directly, and every SRAM is disabled.
   * - ``scan_in[8:0]``
     - in
     - Chain inputs. Chains 0 to 7 are on ``clk_pix``, chain 8 on ``clk_reg``.
   * - ``scan_out[8:0]``
     - out
     - Chain outputs. Low in the RTL, where the chains are not yet stitched.

In functional use ``scan_en`` and ``test_mode`` are tied low.

Strips and framing
------------------

A strip is a run of lines of 1,024 pixels, from the pixel with ``pix_in_strip_start`` to the pixel with ``pix_in_strip_end``.
A strip can be one line or any number of lines. The line counter in the status is 16 bits wide and wraps, and nothing else limits the height.
The block takes a strip only while ``ENABLE`` is set and no earlier strip is still in the block.

Between strips the block is idle. After the last input pixel of a strip, ``pix_in_ready`` stays low while the block drains,
which lasts until the output pixel carrying ``pix_out_strip_end`` has been taken, and is then high again.
With ``pix_out_ready`` held high the drain takes about 13 lines (13,312 cycles) plus a pipeline delay of under 100 cycles.

Inside a strip the block counts columns and lines itself and checks each flag against its count.
The strip-start pixel is column 0 of line 0, and its line flags are checked like any other pixel's.
The count decides the framing, so the output always has whole lines of 1,024 pixels.

.. list-table:: Framing errors
   :header-rows: 1

   * - Case
     - Sticky bit in ``ERRORS``
     - What the block does
   * - ``pix_in_line_start`` high on a column other than 0, or low on column 0
     - ``LINE_START``
     - nothing else, the count goes on
   * - ``pix_in_line_end`` high on a column other than 1023 (short line)
     - ``LINE_SHORT``
     - nothing else, the next pixel is taken as the next column of the same line
   * - ``pix_in_line_end`` low on column 1023 (long line)
     - ``LINE_LONG``
     - nothing else, the next pixel is taken as column 0 of the next line
   * - ``pix_in_strip_start`` high on any pixel of a strip after its first
     - ``STRIP_START``
     - the flag is ignored, the pixel is an ordinary pixel of the running strip
   * - ``pix_in_strip_end`` high on a column other than 1023
     - ``STRIP_END``
     - the strip ends on that line, whose remaining columns are filled with copies of the pixel, with ``pix_in_ready`` low
   * - a pixel without ``pix_in_strip_start`` while the block is idle
     - ``NO_STRIP``
     - the pixel is taken and dropped. After one with ``pix_in_strip_end``, ``pix_in_ready`` is low for two cycles.

A strip that ends on column 1023 with ``pix_in_strip_end`` has no ``STRIP_END`` error, whatever the line count.
Its ``pix_in_line_end`` must be high there as on any column 1023, or ``LINE_LONG`` is set.

Latency and throughput
----------------------

Inside a strip, with ``pix_in_valid`` and ``pix_out_ready`` held high, the block takes one pixel every cycle.
Output pixel (y, x) leaves at most 13 lines plus 100 cycles after input pixel (y, x) was taken, against the limit of 16 lines plus 40 cycles (16,424 cycles).
Stalls on either stream add their own length.

Registers
---------

Addresses are word addresses on ``reg_addr``. An address that is not listed reads 0, ignores writes, and is acknowledged like any other.
All registers are in the pixel domain and return to their reset values while ``rst_pix_n`` is low.

.. list-table:: Control and status
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5053_010C
     - ``[31:16]`` 0x5053, ``[15:8]`` version 1, ``[7:0]`` number of candidate periods N (12)
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0000_0001
     - ``[0] ENABLE``: take a new strip. Clearing it lets the running strip finish.
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - ``[0] BUSY`` a strip is in the block, ``[1] DRAINING`` the strip-end pixel has left the input buffer (fill and drain), ``[2] COMMIT_PENDING``
   * - 0x03
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - ``[0] LINE_START``, ``[1] LINE_SHORT``, ``[2] LINE_LONG``, ``[3] STRIP_START``, ``[4] STRIP_END``, ``[5] NO_STRIP``
   * - 0x04
     - ``COUNTS``
     - read
     - 0
     - ``[15:0]`` complete lines of the current or last strip (a line counts when its column 1023, or the strip-end pixel, leaves the input buffer), ``[31:16]`` strips whose output pixel with ``pix_out_strip_end`` has been taken (both wrap)
   * - 0x05
     - ``COMMIT``
     - read, write
     - 0
     - ``[0]`` write 1 to commit the programmed configuration. Reads 1 until the active copy has loaded it, or until a write to the programmed copy has cancelled it.

.. list-table:: Configuration (programmed copy)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x08
     - ``MODE``
     - 0
     - ``[0] BYPASS``: every pixel leaves unchanged, with its class
   * - 0x09
     - ``THRESHOLDS``
     - 0x0003_1830
     - ``[7:0] EDGE_THRESHOLD``, ``[15:8] CHROMA_THRESHOLD``, ``[18:16] TEXT_MIN_EDGES``
   * - 0x0A
     - ``HALFTONE``
     - 0x0000_0102
     - ``[7:0] HT_MIN_H``, ``[15:8] HT_MIN_V``
   * - 0x0B
     - ``UNSHARP``
     - 0x0000_0010
     - ``[7:0] GAIN`` (16 is a gain of 1)
   * - 0x0C to 0x0E
     - ``PERIOD_CLASS``
     - see below
     - entry i (spacing i + 2) in word 0x0C + i div 8, bits 4(i mod 8) + 3 down to 4(i mod 8): ``[3]`` halftone allowed, ``[2:0]`` class
   * - 0x10 + 2k
     - ``KERNEL_k_A``
     - 0x0610_1824
     - ``[7:0] C0``, ``[15:8] C1``, ``[23:16] C2``, ``[31:24] C3`` of kernel k (0 to 7)
   * - 0x11 + 2k
     - ``KERNEL_k_B``
     - 0x0000_0104
     - ``[7:0] C4``, ``[15:8] C5`` of kernel k

The ``PERIOD_CLASS`` table has N entries. Entry i resets to ``8 + min(7, i div 2)``, that is, allowed with class ``min(7, i div 2)``.
Entries at or above N read 0 and ignore writes, so with N = 12 the upper half of word 0x0D and all of word 0x0E read 0.
Unused high bits of every register read 0.
Reads of the configuration return the programmed copy.

Configuration commit
--------------------

The configuration registers (0x08 to 0x0E and 0x10 to 0x1F) make up the programmed copy. Writes to them change nothing in the pixel path.
A write of 1 to ``COMMIT[0]`` sets the commit pending.
At the next strip start the active copy, which the pixel path uses, loads every field of the programmed copy, and the pending bit clears.
A strip therefore runs, drain included, on one configuration from start to end, however the writes fall.
If the block is idle at the commit, the load happens when the next strip's first pixel is taken.

A write to any configuration register while a commit is pending cancels the commit, whatever the data.
``COMMIT[0]`` and ``STATUS.COMMIT_PENDING`` then read 0, and the active copy keeps its configuration at the next strip start.
So software writes a whole set and commits it last, and writes ``COMMIT`` again after any later change.
For example, software writes kernel set A and commits during a strip, then starts on set B before the next strip start.
The first write of B cancels the commit, the next strip runs on the configuration it had before A, and the commit written after the last word of B loads A and B together.
``COMMIT`` reading 0 does not tell a load from a cancellation, so software that waits for a load writes no configuration until it has seen ``COMMIT`` fall.

Writing 0 to ``COMMIT`` changes nothing, and a commit while one is pending is merged with it.
Writes to any other address, including 0x0F, leave a pending commit as it is.
Both copies reset to the values above.

Where a register write meets an event of the pixel path in one ``clk_pix`` cycle, the outcome is fixed:

- An error event and a write of 1 to its ``ERRORS`` bit in the same cycle leave the bit set.
- A write to the programmed copy in the cycle of a load is not in that load, and does not stop it. The pending bit clears, and the write goes into the next load after a new commit.
- A write of 1 to ``COMMIT`` in the cycle of a load leaves the commit pending for the following strip start.

Resets
------

The two resets act independently. Each asserts asynchronously in its own domain, and the other domain learns of it a few of its own cycles later, through a synchroniser.

While ``rst_pix_n`` is low, the whole pixel path and the register file are held at reset values:
``pix_in_ready`` and ``pix_out_valid`` are low, any strip in the block is lost, and nothing is taken at either stream.
After ``rst_pix_n`` rises the pixel domain leaves reset two ``clk_pix`` edges later. From the cycle after that, ``pix_in_ready`` is high (the block is idle).
The first input pixel may be offered in the first cycle after the reset ends. It is taken when ``pix_in_ready`` is high.
After a reset the block waits for a strip start; pixels of an interrupted strip are dropped with ``NO_STRIP``.

The register port goes on through a pixel-domain reset, and the host may hold its request or raise a new one at any time. Every request that the block takes gets exactly one ``reg_ack``, whenever the reset falls.

.. list-table:: Register transfers and ``rst_pix_n``
   :header-rows: 1

   * - ``reg_ack`` of the transfer
     - Carried out
     - Outcome
   * - before ``rst_pix_n`` falls, or at one of the first two ``clk_reg`` edges after it (the third, if the first edge falls within the synchroniser's settling time)
     - before the reset
     - A read returns the value before the reset. A write is lost with the rest of the register file.
   * - later
     - after the reset, and possibly also before it
     - A read returns the reset value. A write takes effect on the reset values.

Any other open transfer is acknowledged after the pixel domain has left reset, within about 200 ns (ten ``clk_reg`` cycles) after ``rst_pix_n`` rises.
Such a transfer may have been carried out once before the reset as well. The reset returns every register to its reset value in between, and no register has a read side effect, so the outcome is always that of a single access after the reset.
If ``rst_reg_n`` falls or ``clk_reg`` stops before such a transfer is acknowledged, each open transfer is acknowledged within about twelve ``clk_reg`` cycles after the latest of its request, the releases of both resets and the restart of ``clk_reg``, at the rated clocks.

While ``rst_reg_n`` is low, ``reg_ack`` is low and no transfer is started.
A transfer already handed to the pixel domain is carried out there or not, depending on when the reset falls, and its acknowledge is not given, so the host repeats it.
A repeated write of the same value is harmless, and no register has a read side effect, so repeating is always safe.
The first transfer may be requested in the first cycle after the reset ends. The register side takes it at the third ``clk_reg`` edge after ``rst_reg_n`` rises, once its reset synchroniser has released,
and a late acknowledge of the old transfer never ends it.
The pixel streams and the pixel side of the register bridge run on through a register-domain reset.

