# Potoroo-SEG

Potoroo-SEG is the text-and-halftone segmenter of the scan controller.
It takes strips 1,024 pixels wide, one YCbCr 4:2:2 pixel per clock at 118 MHz, labels every 4x4 block as contone, text, neutral text or one of eight halftone classes,
and filters each pixel by its label: a programmable 5x5 lowpass on halftone, unsharp masking on text, chroma cleared on neutral text.
It is one flat block, `potoroo_seg`, in IHP SG13G2 with ten kit SRAMs.

![Routed block](doc/layout.png)

The block of the sign-off run at 6dcf0f6 (`make layout-picture` on its final database): SRAMs in dark grey, the notch in pink, and registers coloured by unit,
with the line store in blue along its two channels and the anchored crossbar registers east of the banks, the estimator in orange under the peak map, and the edge detector in light green below the notch.
Combinational cells carry no unit's name after flat synthesis and are grey.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the units in [doc/microarchitecture.rst](doc/microarchitecture.rst), the floorplan, clocks, grid and flow in [doc/floorplan.rst](doc/floorplan.rst), the review findings in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off, because `make signoff` fails on the misses listed below. The current design is the RTL at 5a287c9 with the flow at 6dcf0f6. Its sign-off run (record [runs/sram-clock-leads.rst](runs/sram-clock-leads.rst)) is `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of 6dcf0f6 and an empty build: **SIGNOFF PASS** from the sign-off command (31 checks passed; frozen, levels and record not applicable). The GDS antenna check passes (no gate over the limit of 200). One of the two listed misses below fails our own steps (the rule script on the clock-layer rule); the other, the `clk_pix` skew, is a figure of our clock report that no step judges. The figures below, [runs/signoff.csv](runs/signoff.csv), doc/integration.rst and the layout picture come from that run. The commits after 6dcf0f6 change no input of the flow or of a check: they remove a trace script that no target reads, add `make layout-picture`, and bring the documents to this run.

Release 1.0 (tag `v1.0`) is the release run at f68c562 ([runs/release-1.0.rst](runs/release-1.0.rst)), on the RTL before 5a287c9.

| Target (specification) | Measured in the sign-off run (6dcf0f6) | Check |
|---|---|---|
| pixel clock 118 MHz (8.474 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | setup WNS +0.072 ns (slow corner, `pix_in_strip_end` to `pix_in_ready`), hold WNS +0.021 ns (fast corner); the shift mode's setup slack is +17.4 ns | signoff slack |
| register clock 50 MHz, asynchronous; scan shift 25 MHz | both modes constrained and timed; sdc, constrained, exceptions and crossings pass | signoff |
| one pixel per clock inside a strip (goal: at least 1,000 per 1,000 cycles) | 1,000 | signoff bench |
| latency at most 16 lines plus 40 cycles (16,424 cycles) | 13,331 cycles | signoff bench |
| about 31,000 cells with 12 to 24 candidate periods | 31,749 logic cells at 12 candidates and 9,718 registers (the size check allows 1.5 times the plan) | signoff size |
| outline 1.6:1, northeast notch of 40% by 45%, 52% starting utilisation, die at most 5,556,700 um2 | 2981.76 um by 1863.54 um (5,556,629 um2), notch 1192.80 um by 839.16 um, 52.8% at the start, 55.7% routed (our script over the L-shaped core) | `make utilisation` |
| full scan, nine chains | 8 chains of 1,204 or 1,205 registers on `clk_pix` and 1 of 81 on `clk_reg` (9,718 in all); our shift simulation passes every chain of the final netlist | `make scan-check` |
| routing on Metal1 to Metal5, no overflow, no DRC | global route without overflow, detailed route and antennas clean; DRC clean with the kit's deck (862 rules, SRAMs as black boxes, density not checked) and LVS clean | signoff routing, antenna, drc and lvs |
| antennas in the GDS, with the SRAMs' own metal and gates | no gate over the cumulative limit of 200, with 776 diodes at the SRAM inputs | `make antenna-gds` |
| the three manufacturability rules with zero violations on the routed block | clock layers **512 places (missed)**, padding 0, reserved tracks 0, on the final database; the clock rule 0 after the route stage, padding and reserved tracks 0 after every stage | `make check-rules`, `make check-rules-stages` |
| static IR drop within 3% per rail | 0.59% (7.1 mV, VSS), an estimate; power 74.1 mW on the workload (our split of the sign-off command's figures) | signoff ir and power |
| clock tree: fanout 8, deliberate SRAM lead of about 0.75 ns, clock slew 150 ps at the typical corner | `clk_pix` mean insertion 2.76 ns and skew **0.743 ns at the slow corner (missed)** (0.511 ns typical, 0.380 ns fast); SRAM leads 0.70 to 0.84 ns at the slow corner and 0.32 to 0.39 ns at the fast corner; clock slew (123 ps at worst, typical corner) and the port registers' skew within the sign-off command's limits at every corner | `make clock-report` and signoff clocks |
| bench mutants: 85% of 30, 70% of 20 in control | 96.7% and 90% (29 of 30, 18 of 20, one control mutant equivalent); the four planted faults of tests/cases fail the bench | signoff mutants and faults |
| coverage: 90% of lines and branches | the coverage check passes (3 of 3 items) | signoff coverage |
| no control output unknown after reset (four-state simulation) | passes; fails as it should on a design with unreset outputs | `make xcheck` and `make xcheck-fault` |
| tall strips past line 65,535 | `test=wrap` (65,560 lines) and `test=wrapend` (65,527 lines) pass | `make bench-wrap` |
| hand-off views | GDS, LEF abstract with the notch cut out and the chip's Metal5 tracks open, Liberty at three corners from the sign-off extraction of each, netlist, SPEF per corner, SDC, pixel-output pin order; the abstract, Liberty (worst 3.4 ps against 20 ps) and pin order checks pass, and each fails on its planted fault | `make views`, `make views-check`, `make views-check-fault` |
| SIGNOFF PASS | **SIGNOFF PASS** (31 passed; frozen, levels, record not applicable) | `signoff run --record` |

`make signoff` exits with 2 on this design, because the steps `check-rules` and `check-rules-stages` fail on the clock-layer miss below. Every other step passed in the sign-off run, the planted-fault steps included.

Open items (signoff/pending):
- The clock-layer rule is missed: 512 places (2,622.1 um) on 46 trunks on the final database. The route stage now leaves none: its trunk session found 13 places on 4 trunks and routed them on Metal4 and Metal5. The ECO adds all 512, because its relays, splits and tap moves add branches to tree nets above the leaf level, and its incremental route takes them onto Metal2 and Metal3. The trunk sessions that route such trunks again on a copy of the block are left out of the ECO steps by default (a session took 56 minutes on the layout of 7c028c3 and left more places than it found). The attempts so far (the global router's clock layers, the trunk pass before detailed routing, the trunk repair after each detailed route, a trunk pass in the ECO, the trunk stage after the ECO with its second session and its stop on a round without gain, the port-register step at global route, and discarding a session that loses) have not taken the count to 0.
- The `clk_pix` skew over all registers, 0.743 ns at the slow corner in our clock report (0.380 ns at the fast corner), is over the 0.5 ns of the clock budget in doc/floorplan.rst (0.25 ns at the fast corner). The late branches are traced in [runs/clock-balance.rst](runs/clock-balance.rst): nets of the ungated tree detour round the banks, and deep gated branches such as `peak_detect`'s have no delay buffer of their own. The ECO's relays and leaf moves widen it again (0.66 ns at d54b3b6). Timing, clock slew and the port registers' skew pass with it.

Listed weaknesses:
- The sign-off command's antenna check, like check_antennas and the kit's antenna deck, does not count the SRAMs' own metal towards the ratio of the nets that reach them; `make antenna-gds` stands in for that (stricter copy of the kit's deck, made at run time). It lets a gate stand up to a ratio of 220 against the limit of 200; none came over 200 in the sign-off run.
- Some SRAM input diodes stand far from their pins, where the rows beside the pins were full: in a trial of the step on the tree database 69 of the 776 stood more than 30 um away, and in the sign-off run the farthest stood 78 um away. The GDS check passes with them.
- The slew step reads register clock slew at the slow corner, with 0.195 ns standing for the limit of 150 ps at the typical corner, a ratio taken from this block's worst pins; the SRAM tap choice leaves out candidate nets over the same figure.
- The SRAM tap choice estimates the buffer's delay as it is before the move, so a buffer that sits on a slow edge is given too long a delay (a lead of 0.681 ns estimated for 0.763 ns measured in the trial on a copy of the d41a822 build). The leads step measures each move on the next extraction; in the sign-off run its first round found every lead inside and moved nothing, so its moving rounds have run only in that trial. With `TRUNK_STAGE=1` the leads step follows the same slew step (make's dependency chain, seen with `make -n`); that build was not run.
- The clock report judges the SRAM leads at the slow and fast corners, where the clock budget gives ranges; the typical corner's leads are reported and not judged.
- Three mutant survivors, an inverted peak-map clock, the window side's `stage2_first` without a reset, and the capture enable of bank 2 held on, are argued cycle by cycle in [runs/mutant-survivors.rst](runs/mutant-survivors.rst), without a formal proof.
- The sign-off command's RTL comparison rests 36 of its 32,131 compare points on 20,000 random cycles.
- `make bench-wrap` takes 14 to 35 minutes and runs in `make signoff`, not in CI. The classifier's assertions and the regulariser's drain were mended by reasoning for strips that end in the first few lines after the wrap (heights 65,537 to 65,540); no bench run has such a height.
- The acknowledge bound after `rst_reg_n` falls or `clk_reg` stops during a pixel reset's hand-over (interface, Resets) was counted from the bridge's synchroniser stages, not simulated.
- The port-register step's estimates are first-order: a moved leaf or register is estimated at 0.1 ns a millimetre of new wire, and the port registers below a tap at the same rate for the load that it adds. The ECO's port-register step counts 105 port registers of `clk_pix`; the sign-off command counts 112, and 8 of its registers at the ends of the scan chains are not among ours (they were within its limit on this run).
- Hold passes with +0.021 ns at the fast corner, and setup with +0.072 ns at the slow corner.
- The sign-off command's DRC and LVS treat the three SRAM types as black boxes, and its DRC does not check metal density, which is left to the chip's fill.
- The stages up to the route stage keep the port-register step without the load term and without the ports beyond the pixel ports (flow/global_route_post.tcl); a run from global route with the ECO's form of the step has not been made.
- The trunk stage's rounds in one session gain nothing after the first, and a session can leave more places than it found; the cause was not traced.
- Duplicates (`duplicates` on the tree): the port-register step's register moves (`port_taps_move_registers`) repeat the load term and the choice of a tap from its leaf moves; the tap list of `flow/port_taps.tcl` has the shape of the one in `flow/clock_post.tcl`, and the clearing of boxes in `flow/wire_copy.tcl` has the shape of a loop in the rule script. The corner loops of `make clock-report` and `make integration-figures` have the same shape, and the slew step's estimate of its changed nets in `flow/eco.tcl` repeats the paths step's loop. They were left as they are so that the flow files stay those of the sign-off run.

Closed: the specification and review tables (R1 to R11, P1 to P3, S1 to S5, C1 to C4), the reference model, the RTL with its freeze and the five changes since, each with its reason, the bench with its figures, coverage and mutants, the planted faults, the tall-strip runs, the constraints of both modes, the floorplan, grid, scan, clock tree, global and detailed routing, antennas (the sign-off command's check and the GDS check), GDS, DRC and LVS, the ECO steps, setup, hold, slew and capacitance at every corner, the port registers' skew, the SRAM clock leads at the slow and fast corners, the RTL comparison, padding and reserved tracks, the hand-off views and their checks, and CI (`make ci`, passed on fresh clones of 6dcf0f6 and c95ce8b with an empty HOME: 11 passed, 12 minutes).

The trunk stage after the ECO (`TRUNK_STAGE=1`, `5_5` to `5_7`) and the trunk sessions after the ECO steps (`ECO_TRUNK_SESSIONS`) stay in the flow and out of the default build. The stage last ran in the clean run at d54b3b6, and the ECO steps' sessions in the run at d3afa80 (one session each).

## Building

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), Yosys with its slang front end, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and the klayout module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench data check, signoff's function checks (lock, design, bench, coverage, mutants, and the planted faults of tests/cases, which the bench must catch), the four-state check and its fault, the GDS antenna check's fault, the flow through placement, signoff's early check on the placed database, the floorplan and scan target check, and the scan shift simulation and its fault on the placed database |
| `make bench` | signoff's bench on the RTL |
| `make bench-wrap` | the testbench's tall-strip runs (`test=wrap`, 65,560 lines, and `test=wrapend`, 65,527 lines), 15 to 35 minutes |
| `make model-check` | the reference model's self-test |
| `make vectors` | regenerates the bench data in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `trunks`, `final` | the flow stages, each saving its database under build/flow/results (`eco` repairs the routed block with the sign-off extraction in two steps, and `final` adds its paths step in two rounds, its slew step, and its leads step, which extracts the result in rounds and moves the SRAM clock taps until every lead lies inside the clock budget; `trunks` routes clock trunks that run on Metal2 or Metal3 again on Metal4 and Metal5 after the ECO, and runs only with `TRUNK_STAGE=1`) |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make check-floorplan` | holds the placed database and the flow's settings to the floorplan and scan targets |
| `make check-rules` | the three manufacturability rules on the final database, each with its violation count |
| `make check-rules-stages` | the same rules after every stage that legalises cells, the clock rule from detailed routing on |
| `make check-rules-fault` | the rule script on the final database with planted violations (two clock trunks, one of them a long Metal2 run from its driver's pin, one scan flop, one reserved track), which must count more on every rule and name both trunks |
| `make scan-check` | shifts a pattern through every chain of the final netlist (`SCAN_DB=` for another database) |
| `make clock-report` | insertion delay, skew and the SRAM taps' lead of both clocks at the slow, typical and fast corners; fails on a lead outside 0.6 to 0.9 ns at the slow corner or 0.27 to 0.4 ns at the fast corner (`make clock-report-fault` sees it fail on the placed database at both) |
| `make integration-figures` | the pixel port timing of doc/integration.rst (output arrivals from the `clk_pix` pin and from its register mean, port and block slack) at the slow, typical and fast corners from the sign-off command's extraction, in build/integration (`make integration-figures-fault` sees it refuse a missing and an empty extraction) |
| `make antenna-gds` | antenna ratios in the final GDS, SRAMs' own metal and gates included, by a stricter copy of the kit's antenna deck made at run time, in which a driver or diode protects a gate only from the layer whose metal joins them; about 10 minutes at 8 threads (`make antenna-gds-fault` sees it fail on a generated gate under a 40 um2 Metal2 plate) |
| `make utilisation` | utilisation over the L-shaped core of the final database |
| `make views` | hand-off views: GDS, LEF abstract with the notch cut out, Liberty for each corner written by an OpenROAD run of its own from that corner's sign-off extraction, netlist, SPEF per corner, SDC and the pixel-output pin order, in build/views |
| `make views-check` | the abstract, Liberty and pin order checks of the views (`make views-check-fault` sees each fail on a planted fault) |
| `make layout-picture` | doc/layout.png from the final database (`scripts/layout_boxes.tcl`, `scripts/layout_picture.py`) |
| `make clock-structure` | the clock tree per clock gate: place, registers' box, levels and arrivals |
| `make rc-compare` | the flow's wire estimates against the sign-off extraction (`make rc-compare-fault` sees it fail on the platform's values) |
| `make signoff` | everything from a clean checkout to GDS, the views, then `signoff run` on it and our own scripts, each run whatever the others give (`SIGNOFF_ARGS=--record` makes `signoff run` write runs/signoff.csv, for a release run) |

`.ci/run` installs what it needs and calls `make ci`.

`make ci` and `make signoff` print one line for each step and keep the step's output in build/logs/ci or build/logs/signoff.
A step that fails prints the end of its log. The steps whose names end in `-fault` plant a fault and pass only when the check fails on it, so their logs hold FAIL lines that are expected (`XCHECK FAIL`, `PINS FAIL`, `MANUFACTURABILITY FAIL`, an SRAM clock pin 19 ns ahead of the registers, a missing or empty extraction).
`make signoff` ends with the `SIGNOFF` lines of its steps' logs (the sign-off command's verdict, and a `SIGNOFF PARTIAL` line from the extraction-only run inside `make views`), the misses listed in signoff/pending, and the count of steps passed and failed.
While a miss is listed, the step that measures it fails, and `make signoff` exits with 2 (see Status).
