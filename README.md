# Potoroo-SEG

Potoroo-SEG is the text-and-halftone segmenter of the scan controller.
It takes strips 1,024 pixels wide, one YCbCr 4:2:2 pixel per clock at 118 MHz, labels every 4x4 block as contone, text, neutral text or one of eight halftone classes,
and filters each pixel by its label: a programmable 5x5 lowpass on halftone, unsharp masking on text, chroma cleared on neutral text.
It is one flat block, `potoroo_seg`, in IHP SG13G2 with ten kit SRAMs.

![Routed block](doc/layout.png)

The block as the release run at f68c562 built it (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on its final database): SRAMs in dark grey, the notch in pink, and registers coloured by unit,
with the line store in blue along its two channels and the anchored crossbar registers east of the banks, the estimator in orange under the peak map, and the edge detector in light green below the notch.
Combinational cells carry no unit's name after flat synthesis and are grey.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the units in [doc/microarchitecture.rst](doc/microarchitecture.rst), the floorplan, clocks, grid and flow in [doc/floorplan.rst](doc/floorplan.rst), the review findings in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is the block that `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` built from a clean checkout at f68c562, ECO included ([runs/release-1.0.rst](runs/release-1.0.rst)).
The sign-off command gave **SIGNOFF PASS** in both modes at every corner, DRC and LVS included (31 passed; frozen, levels and record not applicable).
That run wrote [runs/signoff.csv](runs/signoff.csv). The release commit, tagged `v1.0`, differs from f68c562 in documents, run records, the pending list, the layout picture and `runs/signoff.csv`, and not in anything that builds the block.
Our scan check, four-state check, clock report and view checks passed on that database, and each check's fault run failed as it should; the rule script failed on the clock-layer rule.
The block is **not signed off**, because our rule script still counts 152 places where a clock trunk runs on Metal2 or Metal3, and the `clk_pix` skew is over its budget.
Five attempts at the clock-layer rule are recorded in [runs/clock-layers.rst](runs/clock-layers.rst), and both items stay in [signoff/pending](signoff/pending).

Since the release, the fifth attempt added a trunk stage after the ECO (`make trunks`, and `make signoff TRUNK_STAGE=1`).
It ran on the release build at b557421, resumed after the ECO from that build's databases ([runs/trunk-stage.rst](runs/trunk-stage.rst)).
It took the clock-layer rule from 152 places to 5, with no router violation and no open net, and a scratch run of one more round on its database counted 0.
But hold at the fast corner fell from +0.053 ns to -0.021 ns on two endpoints, so that run's verdict was **SIGNOFF FAIL** (slack, in both modes), and no step after the stage repairs hold yet.
Since 249a28e, `TRUNK_STAGE=1` runs three steps after the ECO: the trunk stage, the ECO's repair step on the sign-off extraction of the stage's database (for hold), and the trunk stage again.
Run by hand on copies of that build, these steps gave 0 clock-layer places with sign-off setup slack +0.179 ns and hold +0.053 ns (parasitics and slack checks only; DRC, LVS and our scripts were not run on that result).
No `make` run of the three steps has been read yet, so the stage is still left out of `make signoff` by default, which at this commit builds the release flow.

Every figure below comes from the release run at f68c562 unless its row names another run (records in [runs/](runs/README.rst)).
The clean run at eb55b5b ([runs/clean-run-eb55b5b.rst](runs/clean-run-eb55b5b.rst)) built the block without the trunk repair.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| pixel clock 118 MHz (8.474 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | setup WNS +0.047 ns, hold WNS +0.053 ns at the fast corner; before the ECO -0.42 ns and -0.06 ns | release run, f68c562 |
| register clock 50 MHz, asynchronous; scan shift 25 MHz | both modes constrained and timed; the shift mode's setup slack is +17.8 ns; sdc, constrained, exceptions and crossings pass | release run, f68c562 |
| one pixel per clock inside a strip (goal: at least 1,000 per 1,000 cycles) | 1,000 | signoff bench, release run, f68c562 |
| latency at most 16 lines plus 40 cycles (16,424 cycles) | 13,331 cycles | signoff bench, release run, f68c562 |
| about 31,000 cells with 12 to 24 candidate periods | 31,883 logic cells and 9,716 registers at 12 candidates (the size check allows 1.5 times the plan) | signoff size, release run, f68c562 |
| outline 1.6:1, northeast notch of 40% by 45%, 52% starting utilisation, die at most 5,556,700 um2 | 2981.76 um by 1863.54 um (5,556,629 um2), notch 1192.80 um by 839.16 um, 51.9% at the start, 55.7% routed (our script over the L-shaped core) | release run, f68c562 |
| full scan, nine chains | 8 chains of 1,204 or 1,205 registers on `clk_pix` and 1 of 81 on `clk_reg`; our shift simulation passes every chain of the final netlist | `make scan-check`, release run, f68c562 |
| routing on Metal1 to Metal5, no overflow, no DRC | global route without overflow, detailed route and antennas clean; DRC and LVS clean | release run, f68c562 |
| the three manufacturability rules with zero violations on the routed block | clock layers 152 on 45 trunks (63 after detailed routing), padding 0, reserved tracks 0; with the trunk stage, clock layers 5 on 4 trunks and hold at the fast corner -0.021 ns | `make check-rules` and `make check-rules-stages`, release run, f68c562; trunk-stage run resumed after the ECO, b557421 |
| static IR drop within 3% per rail | 0.95% (11.4 mV), an estimate; power 73.5 mW on the workload | signoff ir and power, release run, f68c562 |
| clock tree: fanout 8, deliberate SRAM lead of about 0.75 ns, clock slew 150 ps at the typical corner | `clk_pix` mean insertion 3.07 ns and skew 0.77 ns at the slow corner; SRAM leads 0.65 to 0.90 ns; worst register clock slew 105.9 ps | `make clock-report` and signoff clocks, release run, f68c562 |
| bench mutants: 85% of 30, 70% of 20 in control | 96.7% and 90% (29 of 30, 18 of 20) | signoff mutants, release run, f68c562 |
| coverage: 90% of lines and branches | 99.6% of lines, 99.5% of branches | signoff coverage, release run, f68c562 |
| no control output unknown after reset (four-state simulation) | passes; fails as it should on a design with unreset outputs | `make xcheck` and `make xcheck-fault`, release run, f68c562 |
| hand-off views | GDS, LEF abstract with the notch cut out and the chip's Metal5 tracks open, Liberty at three corners from the sign-off extraction of each, netlist, SPEF per corner, SDC, pixel-output pin order; `make views-check` passes the abstract, Liberty (20 ps) and pin order checks, and each check fails on its planted fault | `make views`, `make views-check` and `make views-check-fault`, release run, f68c562 |
| SIGNOFF PASS | SIGNOFF PASS (31 passed; frozen, levels and record not applicable), in the run that wrote runs/signoff.csv | release run, f68c562 |

Open items (signoff/pending):
- The clock-layer rule, 152 places on 45 trunks on the final database. The trunk pass before detailed routing and the trunk repair after it leave 63 after detailed routing, and the ECO's detailed route adds the rest where it routes trunks again.
  The trunk stage brings the release build to 5 (0 after one more round), at the cost of hold at the fast corner; the three steps of `TRUNK_STAGE=1` closed both by hand on copies, and a clean run with them has still to show it.
- The `clk_pix` skew of 0.77 ns at the slow corner is over the 0.5 ns of the clock budget in doc/floorplan.rst (0.41 ns against 0.25 ns at the fast corner). Timing passes with it.
  The spread lies between groups of clock gates: the estimator's tail, the descreen filter and the edge detector are early, the line store and `pixel_input`'s pixel gate late (section "The skew per clock gate" of the release record).

Listed weaknesses:
- Three mutant survivors, an inverted peak-map clock, the window side's `stage2_first` without a reset, and the capture enable of bank 2 held on, are argued cycle by cycle in [runs/mutant-survivors.rst](runs/mutant-survivors.rst), without a formal proof.
- The sign-off command's RTL comparison rests 36 of its 32,125 compare points on 20,000 random cycles.
- The figures in doc/integration.rst were measured on the clean run at eb55b5b and not again on the release block.
- The trunk stage's two runs are not clean runs: each resumed the release run's build after the ECO, whose inputs are byte for byte those of f68c562, and no stage before the trunk stage was run again to show it.
- `flow/wire_copy.tcl` repeats the wire copy of `flow/clock_layers.tcl`, and `flow/trunk_stage.tcl` the rule script's parse of `flow/clock_trunk_repair.tcl` (`duplicates`), so that the route and ECO stages' inputs stayed those of the release build for the resumed runs; they are to be merged when those stages are next built.
- The trunk stage takes the tree builder's rule of double spacing off the trunks, and its routes on the trunks hold only the kit's spacing. Whether that rule also makes the route stage take trunks down to Metal2 and Metal3 was not tested.

Closed: the specification and review tables (R1 to R11, P1 to P3, S1 to S5, C1 to C4), the reference model, the RTL with its freeze and the four changes since, each with its reason, the bench with its figures, coverage and mutants, the constraints of both modes,
the floorplan, grid, scan, clock tree, global and detailed routing, antennas, GDS, the ECO stage, setup, hold, slew and capacitance at every corner, the RTL comparison, padding and reserved tracks, the hand-off views and their checks, and CI (`make ci`).

## Building

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), Yosys with its slang front end, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench data check, signoff's function checks (lock, design, bench, coverage, mutants), the four-state check and its fault, the flow through placement, signoff's early check on the placed database, the floorplan and scan target check, and the scan shift simulation and its fault on the placed database |
| `make bench` | signoff's bench on the RTL |
| `make model-check` | the reference model's self-test |
| `make vectors` | regenerates the bench data in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `trunks`, `final` | the flow stages, each saving its database under build/flow/results (`eco` repairs the routed block with the sign-off extraction, `trunks` routes clock trunks that run on Metal2 or Metal3 again on Metal4 and Metal5) |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make check-floorplan` | holds the placed database and the flow's settings to the floorplan and scan targets |
| `make check-rules` | the three manufacturability rules on the final database, each with its violation count |
| `make check-rules-stages` | the same rules after every stage that legalises cells, the clock rule from detailed routing on |
| `make check-rules-fault` | the rule script on the final database with one violation of each rule planted, which must count more on every rule |
| `make scan-check` | shifts a pattern through every chain of the final netlist (`SCAN_DB=` for another database) |
| `make clock-report` | insertion delay, skew and the SRAM taps' lead of both clocks at the slow, typical and fast corners (`make clock-report-fault` sees it fail on the placed database) |
| `make utilisation` | utilisation over the L-shaped core of the final database |
| `make views` | hand-off views: GDS, LEF abstract with the notch cut out, Liberty for each corner written by an OpenROAD run of its own from that corner's sign-off extraction, netlist, SPEF per corner, SDC and the pixel-output pin order, in build/views |
| `make views-check` | the abstract, Liberty and pin order checks of the views (`make views-check-fault` sees each fail on a planted fault) |
| `make clock-structure` | the clock tree per clock gate: place, registers' box, levels and arrivals |
| `make rc-compare` | the flow's wire estimates against the sign-off extraction (`make rc-compare-fault` sees it fail on the platform's values) |
| `make signoff` | everything from a clean checkout to GDS, the views, then `signoff run` on it and our own scripts, each run whatever the others give (`SIGNOFF_ARGS=--record` makes `signoff run` write runs/signoff.csv, for a release run) |

`.ci/run` installs what it needs and calls `make ci`.
