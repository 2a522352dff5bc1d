# Potoroo-SEG

Potoroo-SEG is the text-and-halftone segmenter of the scan controller.
It takes strips 1,024 pixels wide, one YCbCr 4:2:2 pixel per clock at 118 MHz, labels every 4x4 block as contone, text, neutral text or one of eight halftone classes,
and filters each pixel by its label: a programmable 5x5 lowpass on halftone, unsharp masking on text, chroma cleared on neutral text.
It is one flat block, `potoroo_seg`, in IHP SG13G2 with ten kit SRAMs.

![Routed block](doc/layout.png)

The block as the run at d3afa80 built it (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on its final database): SRAMs in dark grey, the notch in pink, and registers coloured by unit,
with the line store in blue along its two channels and the anchored crossbar registers east of the banks, the estimator in orange under the peak map, and the edge detector in light green below the notch.
Combinational cells carry no unit's name after flat synthesis and are grey.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the units in [doc/microarchitecture.rst](doc/microarchitecture.rst), the floorplan, clocks, grid and flow in [doc/floorplan.rst](doc/floorplan.rst), the review findings in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The current design (RTL at 5a287c9, flow at d3afa80) got **SIGNOFF PASS** from the sign-off command in both modes at every corner, DRC, LVS and the lock included (31 passed; frozen, levels and record not applicable), on the run described below, which wrote [runs/signoff.csv](runs/signoff.csv). The clock-layer rule is **missed** on that layout (172 places), and the figures in doc/integration.rst are not yet from it.

Two changes since the previous signed-off layout (d54b3b6) are in this one ([runs/line-wrap-and-pin-reach.rst](runs/line-wrap-and-pin-reach.rst)):
- RTL (5a287c9): strips whose line numbers pass 65,535 lost the labels of the 13 rows before the wrap, left block row 16,383 unregularised and put `pix_out_strip_start` on output line 65,536. The testbench runs `test=wrap` and `test=wrapend` (`make bench-wrap`) fail on the RTL before the change and pass on it. The sign-off command's bench, coverage and mutant checks pass on it (CI at 64743d2, 036313b and 2c29c73, and the sign-off of the run at 64743d2).
- The clock-layer rule script (2d53373) took any Metal1 to Metal3 shape that touched a grown pin box as a via to the pin, so a run starting at a pin passed at any length. It now counts every part of such a shape outside the grown boxes, and the trunk stage uses the same count. A planted run of 80 um from a pin is counted, where the old script counted none.

The first clean run on these changes (from 64743d2, resumed at b33ab4e and 2c64b01) reached sign-off and got **SIGNOFF FAIL** on two checks, with 29 passed, DRC and LVS among them ([runs/eco-estimates-and-port-taps.rst](runs/eco-estimates-and-port-taps.rst)):
- slack: setup -2.282 ns at the slow corner, 134 endpoints. The ECO's repair steps gave the resizer no estimates for the nets they changed, so a net split by a new buffer was timed with no wire, and they built `sg13g2_buf_1` fanout trees on long nets. 036313b estimates every net under the extraction in the repair step.
- clocks: `pixel_input`'s input registers arrived 0.70 ns after the register mean at the slow corner (0.53 ns typical), over the 0.5 ns that the sign-off command allows port registers. The ungated tree reaches them over two long nets. The ECO's repair step now moves the input of each leaf buffer of port registers more than 0.3 ns from the mean to the tree net that brings them nearest (583160c, with dummy loads allowed on a leaf at e42339e).
- The rule script counted 25 clock-layer places (88.7 um) on two trunks of the line store on its final database, in the lower channel just above the lower banks' top edge.

A run with these changes went on from that run's ECO drivers step, whose code they leave as it was. Its first attempt, at 036313b, was stopped in the trunk stage after the ECO, whose sessions took 25 to 30 minutes each, and five more leaves of entry registers were still late (mended at e42339e).
It started again from the ECO's repair step at e42339e with `TRUNK_STAGE=0 TRUNK_SESSIONS=1`, so that it could reach sign-off in the session. The sign-off command on its final database passed clocks (port registers within the limit at every corner) and hold, and every other check that it ran, and missed setup on one endpoint: -0.394 ns from `u_register_bridge.access_addr[3]` to `read_data[14]`, a crossing bounded at one `clk_pix` period, where an `o21ai_1` and a `nand4_1` of the read multiplexer drive long nets. DRC was stopped unfinished to repair it.
d3afa80 adds a last ECO step (`5_8_eco_paths`) that puts a strong buffer after each weak driver on a path that still misses; on that database it buffered 7 drivers. The run went on with it at 20:50, and its sign-off gave **SIGNOFF PASS**: setup +0.160 ns at the slow corner, hold +0.051 ns, port-register skew of `clk_pix` 0.41 ns at the slow corner (0.27 typical, 0.19 fast) against 0.5 ns, power 73.96 mW, static IR drop 0.59% (an estimate), wire length 2,938,438 um.
The rule script on its final database counts 172 clock-layer places (1,655 um outside the grown pin boxes), 91 of them on the two tree nets that the port-register step moved leaf buffers to (`clknet_2_0_0_clk_pix_regs` and `clknet_2_1_1_clk_pix_regs`); padding and reserved tracks are 0. The run had no trunk stage after the ECO and one trunk session after the repair step.
This run is not a single clean run from one commit: its stages up to the route stage's result come from 64743d2 (the route-stage trunk step from b33ab4e), the ECO drivers step from 2c64b01, the repair step from e42339e and the paths step from d3afa80, with `TRUNK_STAGE=0 TRUNK_SESSIONS=1`. The own scripts of `make signoff` (scan check, four-state, clock report, views checks, rules after every stage) were still running on it when this README was written, apart from the rule script on the final database.

The clean run at d54b3b6, built from the RTL before 5a287c9 ([runs/clock-balance.rst](runs/clock-balance.rst)). It got **SIGNOFF PASS** from the sign-off command in both modes at every corner, DRC, LVS and the lock included (31 passed; frozen, levels and record not applicable), and wrote [runs/signoff.csv](runs/signoff.csv).
Our clock report, scan shift, four-state and view checks passed on it. Its rule counts (0 after the route stage and on the final database, 13 on the ECO's database) were made with the old count and do not show that the clock-layer rule holds.
The previous signed-off layout is the clean run at d54b3b6, on the RTL before 5a287c9. Release 1.0 (tag `v1.0`) is still the release run at f68c562 ([runs/release-1.0.rst](runs/release-1.0.rst)).

Figures in rows that name the run at d3afa80 come from the sign-off of the current design; every other row comes from the clean run at d54b3b6, on the RTL before 5a287c9 and with the old clock-layer count (records in [runs/](runs/README.rst)), and was not measured again on the current design.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| pixel clock 118 MHz (8.474 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | setup WNS +0.160 ns, hold WNS +0.051 ns | signoff slack, run at d3afa80 |
| register clock 50 MHz, asynchronous; scan shift 25 MHz | both modes constrained and timed; the shift mode's setup slack is +17.5 ns; sdc, constrained, exceptions and crossings pass | clean run, d54b3b6 |
| one pixel per clock inside a strip (goal: at least 1,000 per 1,000 cycles) | 1,000 | signoff bench, run at d3afa80 |
| latency at most 16 lines plus 40 cycles (16,424 cycles) | 13,331 cycles | signoff bench, run at d3afa80 |
| about 31,000 cells with 12 to 24 candidate periods | 31,883 logic cells and 9,716 registers at 12 candidates (the size check allows 1.5 times the plan) | signoff size, clean run, d54b3b6 |
| outline 1.6:1, northeast notch of 40% by 45%, 52% starting utilisation, die at most 5,556,700 um2 | 2981.76 um by 1863.54 um (5,556,629 um2), notch 1192.80 um by 839.16 um, 51.9% at the start, 55.6% routed (our script over the L-shaped core) | clean run, d54b3b6 |
| full scan, nine chains | 8 chains of 1,204 or 1,205 registers on `clk_pix` and 1 of 81 on `clk_reg`; our shift simulation passes every chain of the final netlist | `make scan-check`, clean run, d54b3b6 |
| routing on Metal1 to Metal5, no overflow, no DRC | global route without overflow, detailed route and antennas clean; DRC and LVS clean | signoff routing, antenna, drc and lvs, run at d3afa80 |
| the three manufacturability rules with zero violations on the routed block | final database: clock layers **172 (missed)**, padding 0, reserved tracks 0 (corrected count) | the rule script on the final database, run at d3afa80 |
| static IR drop within 3% per rail | 0.59% (7.1 mV), an estimate; power 73.96 mW on the workload | signoff ir and power, run at d3afa80 |
| clock tree: fanout 8, deliberate SRAM lead of about 0.75 ns, clock slew 150 ps at the typical corner | `clk_pix` mean insertion 2.82 ns and skew 0.66 ns at the slow corner (0.47 ns typical, 0.34 ns fast); SRAM leads 0.67 to 0.79 ns (CLOCK PASS at every corner); clock slew 92.9 ps (signoff clocks) | `make clock-report` and signoff clocks, clean run, d54b3b6 |
| bench mutants: 85% of 30, 70% of 20 in control | 96.7% and 90% (29 of 30, 18 of 20) | signoff mutants, clean run, d54b3b6 |
| coverage: 90% of lines and branches | 99.6% of lines, 99.5% of branches | signoff coverage, clean run, d54b3b6 |
| no control output unknown after reset (four-state simulation) | passes; fails as it should on a design with unreset outputs | `make xcheck` and `make xcheck-fault`, clean run, d54b3b6 |
| hand-off views | GDS, LEF abstract with the notch cut out and the chip's Metal5 tracks open, Liberty at three corners from the sign-off extraction of each, netlist, SPEF per corner, SDC, pixel-output pin order; `make views-check` passes the abstract, Liberty (20 ps) and pin order checks, and each check fails on its planted fault | `make views`, `make views-check` and `make views-check-fault`, clean run, d54b3b6 |
| SIGNOFF PASS | SIGNOFF PASS (31 passed; frozen, levels and record not applicable), in the run that wrote runs/signoff.csv; port-register skew 0.41 ns, clock skew 0.65 ns (the sign-off command's figures) | run at d3afa80 (not one clean run, see above) |

Open items (signoff/pending):
- The clock-layer rule with the corrected count: 172 places (1,655 um) on the signed-off layout at d3afa80, 91 of them on the two tree nets that the port-register step moved leaf buffers to, and 25 places on two trunks (88.7 um) on the final database of the run at 64743d2, between x 1356 and 1423 um and y 221 and 227 um, where the block's detailed route takes the copied trunks down near their pins again; in the run from 036313b the trunk steps went 66 to 91 and 91 to 81 places. Three changes were made (the trunk stage's second session, its stop on a round without gain, one round a session). Why the trunks at that spot come down again was not traced. The rule is missed.
- The `clk_pix` skew of 0.66 ns at the slow corner (d54b3b6) is over the 0.5 ns of the clock budget in doc/floorplan.rst (0.34 ns against 0.25 ns at the fast corner). The late branches are traced in [runs/clock-balance.rst](runs/clock-balance.rst): nets of the ungated tree detour round the banks, where the tree builder's estimate sees a straight wire; the clock balance took 29 delay buffers out for them, and what it cannot reach are deep gated branches with no delay buffer of their own, such as `peak_detect`'s, spread over 1560 um. Timing and clock slew pass with it.
- The sign-off of the current design comes from one build resumed at several commits with non-default trunk settings, not from a clean run; a clean `make signoff` at d3afa80 has not been run.
- The figures in doc/integration.rst are from the clean run at eb55b5b, not from the signed-off layout at d3afa80.

Listed weaknesses:
- Three mutant survivors, an inverted peak-map clock, the window side's `stage2_first` without a reset, and the capture enable of bank 2 held on, are argued cycle by cycle in [runs/mutant-survivors.rst](runs/mutant-survivors.rst), without a formal proof.
- The sign-off command's RTL comparison rests 36 of its 32,125 compare points on 20,000 random cycles.
- The clean run at 249a28e ran its sign-off without the lock check; the copy of the limits was compared with the locked limits by our own byte comparison only.
- The trunk stage's rounds in one session gain nothing after the first (7af5838, d54b3b6, 64743d2); why a new session does better was not traced.
- `make bench-wrap` takes about 14 minutes and runs in `make signoff`, not in CI.
- The classifier's assertions and the regulariser's drain were mended by reasoning for strips that end in the first few lines after the wrap (heights 65,537 to 65,540); no bench run has such a height.
- The acknowledge bound after `rst_reg_n` falls or `clk_reg` stops during a pixel reset's hand-over (interface, Resets) was counted from the bridge's synchroniser stages, not simulated.
- The run of the current design was resumed in one build at several commits (runs/line-wrap-and-pin-reach.rst, runs/eco-estimates-and-port-taps.rst): its stages up to the filled route database come from 64743d2, its route-stage trunk step from b33ab4e, its ECO drivers step from 2c64b01, its ECO repair step from e42339e and its ECO paths step from d3afa80, run with `TRUNK_STAGE=0 TRUNK_SESSIONS=1`. A clean `make signoff` runs the trunk stage after the ECO and up to four sessions a step.
- The port-register step's estimate of a moved leaf does not count the load that the leaf adds to its new tap net.
- Setup margin at sign-off is +0.106 ns at d54b3b6, against +0.165 ns at 6530846 before the clones.
- The ECO's walk from a tree net to its port (`flow/eco.tcl`) repeats the one in `flow/clock_post.tcl`, and the clearing of boxes in `flow/wire_copy.tcl` has the shape of a loop in the rule script; they were left apart so that the flow stays as the runs built it. The clock balance's loop in `flow/global_route_post.tcl` and `flow/eco.tcl` is also written twice. The ECO's SRAM taps and its port-register taps end in the same four lines that move a tap (duplicates), left apart for the same reason.
- The timed and excepted endpoints differ from the release run's (42,695 and 5,104 at d54b3b6 against 42,679 and 5,108), which was not traced.

Closed: the specification and review tables (R1 to R11, P1 to P3, S1 to S5, C1 to C4), the reference model, the RTL with its freeze and the five changes since, each with its reason, the bench with its figures, coverage and mutants, the tall-strip runs, the constraints of both modes,
the floorplan, grid, scan, clock tree, global and detailed routing, antennas, GDS, the ECO stage, setup, hold, slew and capacitance at every corner, the RTL comparison, reserved tracks, the padding rule after every stage (d54b3b6), the SRAM clock leads, the hand-off views and their checks, and CI (`make ci`).

## Building

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), Yosys with its slang front end, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench data check, signoff's function checks (lock, design, bench, coverage, mutants), the four-state check and its fault, the flow through placement, signoff's early check on the placed database, the floorplan and scan target check, and the scan shift simulation and its fault on the placed database |
| `make bench` | signoff's bench on the RTL |
| `make bench-wrap` | the testbench's tall-strip runs (`test=wrap`, 65,560 lines, and `test=wrapend`, 65,527 lines), about 14 minutes |
| `make model-check` | the reference model's self-test |
| `make vectors` | regenerates the bench data in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `trunks`, `final` | the flow stages, each saving its database under build/flow/results (`eco` repairs the routed block with the sign-off extraction, `trunks` routes clock trunks that run on Metal2 or Metal3 again on Metal4 and Metal5, and runs by default between `eco` and `final`; `TRUNK_STAGE=0` leaves it out) |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make check-floorplan` | holds the placed database and the flow's settings to the floorplan and scan targets |
| `make check-rules` | the three manufacturability rules on the final database, each with its violation count |
| `make check-rules-stages` | the same rules after every stage that legalises cells, the clock rule from detailed routing on |
| `make check-rules-fault` | the rule script on the final database with planted violations (two clock trunks, one of them a long Metal2 run from its driver's pin, one scan flop, one reserved track), which must count more on every rule and name both trunks |
| `make scan-check` | shifts a pattern through every chain of the final netlist (`SCAN_DB=` for another database) |
| `make clock-report` | insertion delay, skew and the SRAM taps' lead of both clocks at the slow, typical and fast corners (`make clock-report-fault` sees it fail on the placed database) |
| `make integration-figures` | the pixel port timing of doc/integration.rst (output arrivals from the `clk_pix` pin and from its register mean, port and block slack) at the slow, typical and fast corners from the sign-off command's extraction, in build/integration (`make integration-figures-fault` sees it refuse a missing and an empty extraction) |
| `make utilisation` | utilisation over the L-shaped core of the final database |
| `make views` | hand-off views: GDS, LEF abstract with the notch cut out, Liberty for each corner written by an OpenROAD run of its own from that corner's sign-off extraction, netlist, SPEF per corner, SDC and the pixel-output pin order, in build/views |
| `make views-check` | the abstract, Liberty and pin order checks of the views (`make views-check-fault` sees each fail on a planted fault) |
| `make clock-structure` | the clock tree per clock gate: place, registers' box, levels and arrivals |
| `make rc-compare` | the flow's wire estimates against the sign-off extraction (`make rc-compare-fault` sees it fail on the platform's values) |
| `make signoff` | everything from a clean checkout to GDS, the views, then `signoff run` on it and our own scripts, each run whatever the others give (`SIGNOFF_ARGS=--record` makes `signoff run` write runs/signoff.csv, for a release run) |

`.ci/run` installs what it needs and calls `make ci`.
