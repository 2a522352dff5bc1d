Potoroo-SEG units
=================

This page gives each unit's ports inside ``potoroo_seg`` and the timing that one unit may rely on from another.
The function is defined in :doc:`specification`. Types and constants are in ``rtl/potoroo_pkg.sv``.

Common conventions
------------------

Every unit runs on ``clk_pix`` except the register side of ``register_bridge``.
``rst_n`` is the pixel domain's synchronised reset, asynchronous assert. ``scan_en`` goes to every clock gate's test enable and ``test_mode`` to every SRAM wrapper.

``advance`` is high in the cycles in which the pipeline moves. Each unit clocks its pipeline registers through its own ``clock_gate`` with ``advance`` (and any narrower enable) as the gate.
A pipeline register therefore changes only in advance cycles, and a value "in an advance cycle" means the value that is sampled at the end of that cycle.
A stream between units is a set of registers that move on ``advance``. The receiving unit samples it in every advance cycle. There is no per-stream handshake.

Each stream carries its own position tags, so a unit can check what it receives and need not know another unit's pipeline depth.
Only the label map schedule is fixed in absolute positions (``LABEL_WRITE_OFFSET`` and ``LABEL_READ_OFFSET``).

Position stream (``pixel_input``)
---------------------------------

Registered outputs, one new position per advance cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``advance``
     - 1
     - the pipeline moves in this cycle
   * - ``pos_first``
     - 1
     - the position is (0, 0) of a new strip. Units clear their per-strip state.
   * - ``pos_line``
     - 16
     - line L of the position, from 0 at the strip start, on through the drain
   * - ``pos_col``
     - 10
     - column of the position
   * - ``pos_pixel``
     - 16
     - the pixel. During drain lines it is 0.
   * - ``pos_store``
     - 1
     - the position carries a pixel of the strip (a taken pixel or a fill copy). In drain lines it is 0, and the line store writes a copy of the row above instead.
   * - ``strip_ended``
     - 1
     - the strip end has been taken, so ``last_line`` is valid. Held until the strip is done.
   * - ``last_line``
     - 16
     - H-1

``pixel_input`` also gives ``strip_start_event`` (one cycle, for the configuration load), ``busy``, ``draining``, ``line_count[15:0]``, ``strip_count[15:0]``
and the six error events to ``register_file``, and takes ``enable`` from it.

``line_done`` is the last signal to settle in ``pixel_input``, because it comes from ``output_room``
through the handshake. Only a select follows it on the way into ``line_count``.
The register ``line_count_ahead`` holds ``line_count`` + 1, except that a line done is added to it one
cycle late, by ``line_done_last``. Their sum is the next count, and it comes from registers alone.
This also covers two lines that end in consecutive cycles, such as a strip end in column 0 right after
a full line. A strip start loads ``line_count_ahead`` with 1.

The position registers follow the same idea. ``pos_line_ahead`` holds ``pos_line`` + 1, so that the
strip start and the column wrap only select between ``pos_line``, ``pos_line_ahead`` and 0.
The flag bits and the valid bit of the input buffer's head are read through a second copy of the
read pointer, ``read_select_flags``, which carries ``keep``, so that the pointer's load on the pixel
data does not slow the state machine. Assertions check in every cycle that the two copies are equal
and that ``pos_line_ahead`` stays one ahead while a strip runs.
``pos_pixel`` and ``pos_store`` sit by the line store's write side, south of the banks, and the line
and column registers by the estimator, north of them, so each group has its own clock gate with the
same enable (``u_gate_pixel`` and ``u_gate``). Both gates take ``advance_next``, the input of the
``advance`` register, so that each new position is on the stream throughout the advance cycle that carries it.

Windows (``line_store``)
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``front_valid``
     - 1
     - the front window holds a position whose centre row is 0 or more
   * - ``front_row``, ``front_col``
     - 16, 10
     - centre of the front window, row L-1 for line L
   * - ``front_window``
     - 9 x 16
     - 3x3 pixels of the extended image, index 3(dy+1) + (dx+1)
   * - ``filter_valid``
     - 1
     - the filter window holds a position whose centre row is 0 to H-1
   * - ``filter_row``, ``filter_col``
     - 16, 10
     - centre of the filter window, row L-13 for line L
   * - ``filter_window``
     - 25 x 16
     - 5x5 pixels of the extended image, index 5(dy+2) + (dx+2)

Both windows move one column per advance cycle, in raster order, and lag the position stream by a fixed number of advance cycles, 12 to 24.

Banks 0 to 3 face the lower channel row and banks 4 to 7 the upper one. Over the banks only Metal5
routes, so a net with loads in both rows has to cross the banks or detour through the west passage or
the column gap. The line store is therefore split into three parts, and each part has its own copy of
the position pipeline's first stages and its own clock gate on ``advance``.

.. list-table::
   :header-rows: 1

   * - Part
     - Stage 1 copy
     - Stage 2 copy
     - Further registers
   * - channel row 0 (``g_channel[0]``, banks 0 to 3)
     - ``active``, ``past_top``, ``front_valid``, ``filter_valid``, line bits 3 to 0, column
     - ``active``, ``past_top``, line bits 3 to 0, column, read roles and slot bits of banks 0 to 3
     - bank enable, write, address and read done (stage 3), write word, lane index, lane and phase delays
   * - channel row 1 (``g_channel[1]``, banks 4 to 7)
     - the same
     - the same, for banks 4 to 7
     - the same, for banks 4 to 7
   * - window side, east of the banks
     - ``first``, ``past_top``, ``front_valid``, ``filter_valid``, ``store``, pixel
     - the same fields
     - pixel, store and flag delays, stage 9 counters, crossbar, windows, window tags

Each copy is fed from the position stream ports. Signals that reach both channel rows are then the
position stream itself with ``advance`` and the reset, the crossbar's inputs, and the write words and
their load enables from the window side, which sits east of the banks where both channel rows end.
The decode that depends on the position stream alone, above all the test of ``pos_line`` against
``last_line`` for the filter window, is built once by synthesis for the three copies and drives a few
nets into each of them.

The copies are equal registers, and flat synthesis would merge them back into one (``opt_merge``). Two
things prevent that. Every copy is clocked through its own ``clock_gate``, and the gate cells are never
merged. The stage 1 copies also carry a ``keep`` attribute on their ``always_ff`` blocks, which holds them
apart even on a shared clock. Stage 2 and the bank controls then differ in their inputs and stay
separate as well.

Every output of ``line_store`` is cycle for cycle the same as before the split.

Features (``edge_detect``)
--------------------------

``edge_detect`` accumulates block features from the front window and keeps the last complete block row in a 256-entry recirculating shift register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``feature_row``
     - 14
     - block row held for the classifier
   * - ``feature_edges``, ``feature_colour``
     - 3, 1
     - features of the block at the head of the register
   * - ``feature_shift``
     - 1 (in)
     - from the classifier, in an advance cycle: move to the next block column

After a complete block row is handed over, the head is block column 0, and 256 shifts bring it back there.
Block row j is handed over in line 4j+4 and held at least until the end of line 4j+8, which covers the classifier's use in lines 4j+6 and 4j+7.

Peaks (``peak_detect``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``peak_write``
     - 1
     - in an advance cycle: a complete peak word
   * - ``peak_row``, ``peak_word``
     - 16, 4
     - row and word (columns 64w to 64w+63)
   * - ``peak_bits``
     - 64
     - peak (row, 64w + i) in bit i

Words come in raster order, one every 64 advance cycles, for every front row from 0 on.

``peak_detect`` also takes ``strip_ended`` and ``last_line`` from the position stream.

A pixel is a minimum if it is strictly below its neighbours earlier in raster order (NW, N, NE, W) and
below or equal to the later ones (E, SW, S, SE), and a maximum the other way round. The window sum S
chooses between them as before. A 4x4 dot of one luma value gives exactly one peak, at its top-left pixel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Registers
   * - 1
     - eight 8-bit comparisons each way, minimum and maximum candidates with the border cleared, three row sums
     - ``stage1_valid``, ``stage1_row``, ``stage1_col``, ``stage1_minimum``, ``stage1_maximum``, ``stage1_row_sum``
   * - 2
     - window sum, light or dark, peak bit shifted into the word
     - ``peak_write``, ``peak_row``, ``peak_word``, ``peak_bits``

In the synthesised netlist the candidates take 15 gate levels (2.1 ns at the slow corner before
placement, an estimate) and the window sum to the peak bit 13 levels (1.8 ns, also an estimate). The row sums, which did not change,
remain the longest path of the unit.

Border pixels:

- Row 0 and column 0 need no logic. Their N and W neighbours are replicated copies of the pixel, so the
  strict test fails. An assertion checks this in every simulation.
- Column 1023 is cleared when ``front_col`` is 1023.
- The last row is cleared when ``strip_ended`` is set and the two low bits of ``front_row`` equal those
  of ``last_line``.

Two bits are enough for the last row. ``strip_ended`` rises with the position of the strip end, in row
H-1, and the front window lags the position stream by 12 to 24 advance cycles. Its row is then H-3 at
the earliest, if the strip ends in one of the first columns of its line, and H-3 and H-2 differ from
H-1 in their two low bits. Rows from H on are copies of the row above them and fail the strict test
against N anyway, so a match there changes nothing. ``strip_ended`` falls at the next strip's first
position, before any row of that strip reaches the front window.

Estimate and label (``period_estimator``, ``block_classifier``)
---------------------------------------------------------------

``period_estimator`` owns the peak map and takes ``peak_*``. It gives ``block_classifier`` one estimate per block, in column order:
``estimate_valid``, ``estimate_row[13:0]``, ``estimate_col[7:0]``, ``hbest[4:0]``, ``hpeak[7:0]``, ``vbest[4:0]``, ``vpeak[7:0]`` (spacings as values, not indices).
Their pace between the two units is theirs to agree on.

Each spacing bin (``period_bin``) keeps the counts of its 16 block groups on a ring that moves with
the sweep, one register per slot (``g_slot[s].group_count``), so that the netlist keeps a name for every
count. Every stage of the estimator has a clock gate of its own, enabled only while the stage holds
work.

``block_classifier`` writes each label at the fixed position (4j+6, 4c + ``LABEL_WRITE_OFFSET``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``label_write``
     - 1
     - in an advance cycle of phase 3: write one label
   * - ``label_write_row``, ``label_write_col``
     - 14, 8
     - block row j and column c
   * - ``label_write_value``
     - 4
     - the initial label

Labels to the filter (``label_regularizer``)
--------------------------------------------

``label_regularizer`` owns the label map, runs the passes from the position stream, and reads block column c of the frozen row at position (L, 4c + ``LABEL_READ_OFFSET``) for every line L whose filter row L-13 is 0 to H-1.
It hands each label to the filter as it comes from the memory:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``label_valid``
     - 1
     - in an advance cycle: a new label
   * - ``label_row``
     - 16
     - the pixel row (filter row L-13) that it is for
   * - ``label_col``
     - 8
     - block column
   * - ``label_value``
     - 4
     - final label

The label for block column c of line L arrives at most six advance cycles after position (L, 4c+3).
``descreen_filter`` keeps a small queue of labels and takes the one whose row and column match its window centre.

Filter output (``descreen_filter``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - in an advance cycle: an output pixel, which ``pixel_output`` takes in that cycle
   * - ``out_pixel``
     - 16
     - filtered pixel
   * - ``out_class``
     - 4
     - label
   * - ``out_row``, ``out_col``
     - 16, 10
     - its position

``pixel_output`` derives the output flags from ``out_row``, ``out_col``, ``strip_ended`` and ``last_line``.
It gives ``pixel_input`` three signals: ``output_room`` for the ``advance`` decision, ``output_last`` with the push of the pixel that carries the strip end, and ``strip_done`` in the cycle after that pixel has been taken at the port.

Configuration (``register_file``)
---------------------------------

``register_file`` gives the active copy as one ``config_t`` value, ``cfg``, which changes only in the cycle of ``strip_start_event`` when a commit is pending.
``register_bridge`` gives it one access at a time on ``clk_pix``: ``access``, ``access_write``, ``access_addr[7:0]``, ``access_wdata[31:0]``, and takes ``access_rdata[31:0]`` in the same cycle.
