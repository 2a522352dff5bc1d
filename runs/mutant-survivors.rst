Mutant survivors of the ECO run
===============================

The sign-off command's mutants check plants one fault at a time in the RTL of ``potoroo_seg`` and runs the whole bench on it.
It draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 85% and 70% of them.
In the ECO run (df67073) five mutants survived, three of the 30 and two of the 20.
We added two bench runs for the two that the ports can show, and we give the cycles below for the three that no port can show.

.. list-table::
   :header-rows: 1

   * - Mutant (number in the ECO run)
     - What it changes
     - Outcome
   * - 5, ``period_bin``
     - lowest bit of the score of the vertical bin for spacing 3 inverted
     - caught by ``test=ties``
   * - 18, ``sram_label_map``
     - the label map's read port enabled while ``test_mode`` is high
     - caught by ``test=testmode``
   * - 19, ``sram_peak_map``
     - peak map clocked on the falling edge of ``clk_pix``
     - no port can show it, see below
   * - 94, ``line_store``
     - ``stage2_first`` of the window side without its reset
     - no port can show it, see below
   * - 105, ``line_store``
     - capture enable of bank 2 held on in every advance cycle
     - no port can show it, see below

Ties in the argmax
------------------

The dominant spacing is the largest score and the smallest spacing on a tie (specification, Period estimate).
A window with no spacing at all in one direction has every score of that direction at zero, and the tie gives spacing 2 with a count of 0.
With that direction's threshold at 0 the zero estimate still takes part in the label, so a score bit that flips in any bin moves the estimate and the label.
The case ``ties`` has two strips, and neighbouring spacings get different classes in its ``PERIOD_CLASS`` table.

- Strip 1 (24 lines, ``HT_MIN_V`` = 0): rows of dots 14 lines apart, which is beyond the vertical range of 13, at horizontal spacings of 4, 7, 10 and 13.
  The vertical tie gives ``vbest`` = 2, which never agrees with these spacings, so the bands are text and paper.
  A ``vbest`` of s - 1 to s + 1 makes the band of spacing s halftone, which covers the vertical bins 3 to 13.
  A fifth band alternates gaps of 2 and 3, whose scores tie or differ by one, and the generator checks that both outcomes (classes 0 and 1) appear.
- Strip 2 (32 lines, ``HT_MIN_H`` = 0): columns of dots 14 pixels apart at vertical spacings of 3, 6, 9 and 12.
  The horizontal tie gives ``hbest`` = 2, so only the band of spacing 3 is halftone, with the class of spacing 2. This covers the horizontal bins 3 to 13.

The run goes through the bench's commit sequence, with ``HALFTONE`` and ``COMMIT`` written during the first strip's drain.

Test mode
---------

With ``test_mode`` high the reset synchronisers pass the reset ports straight through and every SRAM is disabled (specification, Scan and test mode).
The pixels and classes of a strip are then not defined, but two things are.
The label map cannot return a label that depends on the block column, so every pixel of one output line carries the same class.
Each line-store bank gives one word over and over, so away from the line ends the output repeats every four columns.

The case ``testmode`` first runs a mixed page of 40 lines, which leaves different labels along every row of the label map.
Both resets are then asserted, ``test_mode`` rises, and the resets are released. ``pix_in_ready`` must be high at the second edge after the release, as no synchroniser delays it.
A strip of 8 lines follows, checked for its framing, the class along each line and the repeat every four columns, and then ``COUNTS``.
Last, ``test_mode`` falls under both resets and a strip of 4 lines must match the model again.
This run also covers the test-mode bypass of the reset synchronisers, which the bench did not reach before.

Mutants that no port can show
-----------------------------

These three change only the timing of a word inside the block, or a value that is overwritten before it is used.
We wrote no test for them. The arguments below name the cycles, and a scratch bench (not kept) swept pixel resets over the cycles in question, read the internal state to see that each case was reached, and checked the following strip pixel for pixel on the mutated RTL.

**Peak map on the falling edge (19).**
Every input of the peak map wrapper except ``test_mode`` comes from flops on the rising edge: ``map_enable`` is ``map_enable_q`` and ``advance``, and address, data and write are registered.
Clocked on the falling edge, the macro sees the same inputs half a cycle earlier, so every access happens in the same order with the same data.
``capture_bits`` loads the read data at an advance edge at least one cycle after the read, and the next read comes two advance edges later at the earliest (``read_wait``), so it takes the same word.
The only difference comes when ``rst_pix_n`` falls between a falling edge and the next rising edge while an access is pending.
The mutant then completes an access that the design drops. A dropped read is never captured, and a dropped peak word belongs to the interrupted strip, whose rows are rewritten before the next strip's estimator reads them or are read as zero above the strip.
A change of ``test_mode`` inside that half cycle would also show it, but ``test_mode`` is static in both modes.
The sweep reached the pending read in 4 of its rounds.

**``stage2_first`` without a reset (94).**
After a pixel reset the block is idle, and its first advance cycle a0 takes position (0, 0) of the next strip.
If ``stage2_first`` held 1 when the reset fell, the mutant moves a second strip-start pulse down ``first_delay`` two advance cycles ahead of the real one.
It clears the stage 9 counters at a6, and the real pulse clears them again at a8, so the counters differ only after a6 and a7 (columns 0 and 1 against 7 and 8) while stage 9 still holds the bubbles from before the strip.
These values reach the window edge registers at a8 and a9, which the real columns 0 to 2 overwrite at a10 to a12 before any window holds a position of the strip.
They reach ``front_col`` and ``filter_col`` while ``front_valid`` and ``filter_valid`` are low, and they suppress one load of ``write_data[0]``, which the real column 3 loads again at a13, four cycles before the first bank write of the strip.
The mutants check starts the design from all ones, so every one of its runs went through this case. The sweep also kept the 1 through a reset in 4 rounds.

**Capture of bank 2 held on (105).**
The kit model changes a bank's ``A_DOUT`` only at a read, which needs ``A_MEN`` and ``A_REN``. ``A_REN`` is the inverse of ``write``, and ``A_MEN`` needs ``advance`` and is low in test mode.
At the read edge ``done`` is set as well, and bank 2 reads only once a word period (phase 2), so both designs capture the new word at the next advance edge.
At every other advance edge the mutant loads a word that equals the captured one.
The exception is a pixel reset between a read and the next advance edge, which clears ``done``, so the design keeps the older word while the mutant loads the newer one at a0.
Bank 2 holds rows 2 and 10, and a window of the next strip first takes it in line 3, where it is read in each word period before the crossbar selects it.
The sweep put the reset into that cycle in 8 rounds, with the captured word and ``A_DOUT`` different during the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO run, df67073
     - Function run, 9caa4a9 with the new runs
   * - mutants over all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - mutants in control logic
     - 18 of 20 (90%), 1 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent
   * - survivors
     - 5, 18, 19, 94, 105
     - 19, 94, 106 (105 before)
   * - coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.5%
   * - bench, wall time of the 12 runs
     - 11.3 s
     - 18.7 s, on a busier machine

The function run used ``signoff run signoff/potoroo_seg.toml --only lock,design,bench,coverage,mutants``. Its lines for the two runs that changed:

.. code-block:: text

   5,all,caught,"test=estimator,ties","rtl/period_bin.sv:63: u_period_estimator.g_vertical_part[0].u_argmax.g_node.u_lower.g_node.u_upper.score[0] inverted"
   18,all,caught,"test=framing,testmode","rtl/sram_label_map.sv:33: '~test_mode' stuck at 1, in the logic of u_label_regularizer.u_map.read_data"

The new runs share two of the bench's twelve entries (``test=framing,testmode`` and ``test=estimator,ties``). Alone, ``ties`` takes 1.0 s and ``testmode`` 0.8 s of wall time.

Faults for the new runs
-----------------------

Three patches in ``tests/cases`` plant faults that the new runs must catch.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Caught by
   * - ``fault_score_bit.patch``
     - lowest score bit of the vertical bin for spacing 3 inverted
     - ``test=estimator,ties``, class 10 at line 0 column 0 where 0 is expected
   * - ``fault_label_map_test_mode.patch``
     - label map read with ``test_mode`` high
     - ``test=framing,testmode``, class 11 after class 1 along a test-mode line
   * - ``fault_line_bank_test_mode.patch``
     - line-store banks enabled with ``test_mode`` high
     - ``test=framing,testmode``, a pixel that differs from the one four columns before

We ran them through the command's faults check with a copy of the configuration that adds the entries below, and all three were caught.
The project's configuration now lists them as well, each with a name.

.. code-block:: toml

   [[fault]]
   patch = "tests/cases/fault_score_bit.patch"
   fails = "bench"

   [[fault]]
   patch = "tests/cases/fault_label_map_test_mode.patch"
   fails = "bench"

   [[fault]]
   patch = "tests/cases/fault_line_bank_test_mode.patch"
   fails = "bench"

Read data held between acknowledges
-----------------------------------

A one-line mutant of the register bridge, found outside the mutants check, passed every bench run.
It changes ``if (complete)`` to ``if (!(complete))`` where the register side loads ``reg_rdata`` (``rtl/register_bridge.sv``, line 65).
``reg_rdata`` is then reloaded in every ``clk_reg`` cycle except the one that completes a transfer.
A read still shows the right word in its ``reg_ack`` cycle, because the pixel side registers the read data before its acknowledge crosses, and the bench looked at ``reg_rdata`` only there.
Between acknowledges the value moves, though. It goes to 0 once a write is taken after a read, and after a register-domain reset it can take the value of the read data register, which has no reset.

The interface (Register port) says that ``reg_rdata`` is valid in the ``reg_ack`` cycle and held until the next ``reg_ack``, and the specification (Clock domains and resets) says that ``rst_reg_n`` resets it.
The bench now checks both at every ``clk_reg`` edge, in every run, once the first reset has acted.
While ``rst_reg_n`` is low ``reg_rdata`` must read 0, and in any other cycle without ``reg_ack`` it must keep its value from the previous edge.
The held value is cleared when ``rst_reg_n`` falls, so the cycles after a register reset must read 0 until the next acknowledge.
``rst_pix_n`` plays no part in the check, since ``reg_rdata`` is in the register domain and an acknowledge from before a pixel reset may still end its transfer.

The patch ``fault_register_rdata_hold.patch`` plants the mutant, and the configuration lists it as the fault ``register-rdata-hold``.
On the mutant all twelve bench runs fail, since each of them reads a register.
The faults check names the first run, and ``test=registers`` fails at its first read, of ``ID``, whose word appears before its ``reg_ack``:

.. code-block:: text

   pass register-rdata-hold: caught by bench:run/test=workload: BENCH FAIL at 759203.002 ns: reg_rdata changed from 00000000 to 00030010 without reg_ack
   BENCH FAIL at 423.002 ns: reg_rdata changed from 00000000 to 5053010c without reg_ack

On the unmodified RTL the bench passed with the check in place (``bench 16 of 16 items passed``).
To see the reset side of the check act, a scratch build (not kept) took the reset of ``reg_rdata`` out of the bridge, and ``test=resets`` failed with ``reg_rdata is 00000049 during the register reset``.
We ran the command with these changes on four cores, while the layout flow ran on the same machine.
The checkout was at 54c2b9e for the first runs and at 7bb48d4, which changes no RTL, bench or sign-off configuration, for the later ones.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run signoff/potoroo_seg.toml -j 4 --only ...``)
     - Result
     - Wall time
   * - ``lock,design,bench``
     - 3 of 3 passed
     - 31 s
   * - ``faults``, twice
     - 4 of 4 faults caught
     - 2 min 1 s and 2 min 38 s
   * - ``lock,design,bench,coverage,mutants``
     - 5 of 5 passed, mutants 29 of 30 and 18 of 20
     - 7 min 10 s
   * - ``lock,design,bench,coverage,mutants,faults``
     - 6 of 6 passed, the same mutant figures
     - 7 min 33 s

The command runs its checks side by side, so the faults check added about 23 s to the function run.
That is within what the mutants check alone varied between the two runs (379 s and 429 s).
The gatesim check and the four-state simulation were not run with the new check.

Gate-level simulation
---------------------

The command's gatesim check ran the bench with the new runs on the synthesised and the final netlist of the ECO build, from three random starts and from all ones, and all 24 items passed.
Those netlists predate the RTL changes of 9caa4a9.

What was not run
----------------

The arguments for 19, 94 and 105 are by hand. We did not try a formal proof, and the sweep covers the cases named above, not every input.
The four-state simulation was not rerun with the new cases, and gatesim was not run on a netlist of 9caa4a9.
