# Potoroo-SEG build and checks
SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/potoroo_seg.toml
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := rtl/potoroo_pkg.sv $(filter-out rtl/potoroo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all model-check vectors vectors-check bench function early xcheck xcheck-fault ci

all: place

include flow/flow.mk

# reference model and bench data
model-check:
	$(PYTHON) model/potoroo.py --selftest

vectors:
	$(PYTHON) tests/cases/generate.py

vectors-check:
	$(PYTHON) tests/cases/generate.py
	git diff --exit-code --stat -- tests/cases

# sign-off command, function checks only
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Tall strips, whose line numbers pass 65,535. Each run takes minutes, so they stay out of the
# sign-off command's bench and are built here much as that bench builds its own. The C++ is
# compiled at -O2, which makes the runs about a third faster.
BENCH_WRAP := build/bench-wrap
BENCH_WRAP_TESTS := wrap wrapend
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')
PIXEL_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: bench-wrap
bench-wrap:
	rm -rf $(BENCH_WRAP)
	mkdir -p $(BENCH_WRAP)
	verilator --binary --timing -j 4 -O3 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
		--top-module potoroo_seg_tb --Mdir $(BENCH_WRAP)/obj -o bench $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(BENCH_FILES) \
		> $(BENCH_WRAP)/build.log 2>&1 || { tail -n 20 $(BENCH_WRAP)/build.log; exit 1; }
	@failed=0; \
	for test in $(BENCH_WRAP_TESTS); do \
		log=$(BENCH_WRAP)/$$test.log; start=$$(date +%s); \
		$(BENCH_WRAP)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(PIXEL_PERIOD) > $$log 2>&1; status=$$?; \
		echo "$$test: exit $$status after $$(($$(date +%s) - start)) s"; \
		if [ $$status -ne 0 ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log \
			|| [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
			failed=1; echo "=== $$test FAILED"; grep -m 20 -e "BENCH FAIL" -e "%Error" $$log; \
		else echo "=== $$test passed"; fi; \
	done; \
	test $$failed -eq 0

# four-state simulation of the RTL in Icarus
XCHECK := build/xcheck
xcheck:
	mkdir -p $(XCHECK)
	yosys -q -l $(XCHECK)/yosys.log -p "read_liberty -lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		read_liberty -lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
		read_liberty -lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib; \
		read_liberty -lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
		read_slang --ignore-assertions $(RTL); hierarchy -top potoroo_seg; proc; opt_clean; write_verilog -noattr $(XCHECK)/potoroo_seg.v"
	iverilog -g2012 -DFUNCTIONAL -o $(XCHECK)/xcheck.vvp tests/xcheck/xcheck_tb.v $(XCHECK)/potoroo_seg.v \
		$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	vvp -n $(XCHECK)/xcheck.vvp | tee $(XCHECK)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK)/xcheck.log

# the four-state check must fail on a design with unreset control outputs
xcheck-fault:
	mkdir -p $(XCHECK)
	iverilog -g2012 -o $(XCHECK)/fault.vvp tests/xcheck/xcheck_tb.v tests/cases/xcheck_unreset_top.v
	vvp -n $(XCHECK)/fault.vvp | tee $(XCHECK)/fault.log
	grep -q "^XCHECK FAIL" $(XCHECK)/fault.log

# Steps of ci and signoff, each run whatever the others give, with its output in a log of its own.
# A step that fails shows the end of its log. The *-fault steps plant a fault and pass when the
# check fails on it, so their logs hold FAIL lines that are expected.
define run_steps
	@mkdir -p $(1); rm -f $(1)/*.log; passed=; failed=; \
	for step in $(2); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; then \
			passed="$$passed $$step"; echo "=== $$step passed ($$(($$(date +%s) - start)) s)"; \
		else \
			failed="$$failed $$step"; echo "=== $$step FAILED ($$(($$(date +%s) - start)) s), end of $(1)/$$step.log:"; \
			tail -n 15 $(1)/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	grep -h "^SIGNOFF " $(1)/*.log | sed 's/^/=== /'; $(3) \
	echo "$$(wc -w <<< "$$passed") passed, $$(wc -w <<< "$$failed") failed:$${failed:- none}"; \
	test -z "$$failed"
endef

# continuous integration
CI_STEPS := model-check vectors-check function xcheck xcheck-fault antenna-gds-fault place early check-floorplan \
	scan-placed scan-placed-fault
ci:
	$(call run_steps,build/logs/ci,$(CI_STEPS))

# scan shift simulation through every chain
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
.PHONY: scan-check scan-check-fault
scan-check:
	$(PYTHON) tests/scan/scan_check.py $(SCAN_DB) --work build/scan/check

# the scan check must fail on chain 3 alone once that chain is cut
scan-check-fault:
	mkdir -p build/scan/fault
	$(PYTHON) tests/scan/scan_check.py $(SCAN_DB) --work build/scan/fault --cut 3 | tee build/scan/fault/report.txt
	grep -q "^chain 3 .* FAIL" build/scan/fault/report.txt
	test $$(grep -c "^chain .* PASS$$" build/scan/fault/report.txt) -eq 8
	test "$$(tail -n 1 build/scan/fault/report.txt)" = "SCAN FAIL"

# the same two on the placed database, for CI
.PHONY: scan-placed scan-placed-fault
scan-placed:
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(FLOW_RESULTS)/3_place.odb

scan-placed-fault:
	$(MAKE) --no-print-directory scan-check-fault SCAN_DB=$(FLOW_RESULTS)/3_place.odb

# clock insertion delay and skew at every corner, and the same script failing on the placed database
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
# the sign-off command's extraction of each corner, where it is newer than the database
CLOCK_EXTRACTION ?= build/signoff/potoroo_seg/parasitics
.PHONY: clock-report clock-report-fault
clock-report:
	mkdir -p build/clock
	@failed=0; for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		spef=$(CLOCK_EXTRACTION)/$${corner#*:}.spef; test $$spef -nt $(CLOCK_DB) || spef=$(CLOCK_SPEF); \
		echo "parasitics: $$spef"; corner=$${corner%%:*}; \
		CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner \
			openroad -no_splash -threads 4 -exit scripts/clock_report.tcl > build/clock/$$corner.log 2>&1 || failed=1; \
		grep -v "^\[" build/clock/$$corner.log; \
	done; test $$failed -eq 0

# the README's layout picture, doc/layout.png, from the final database
.PHONY: layout-picture
layout-picture:
	mkdir -p build/picture
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_BOXES=build/picture/boxes.txt \
		openroad -no_splash -threads 4 -exit scripts/layout_boxes.tcl > build/picture/boxes.log 2>&1
	python3 scripts/layout_picture.py build/picture/boxes.txt doc/layout.png

# the tree's structure per clock gate at one corner (a report, for reading)
CLOCK_CORNER ?= slow
.PHONY: clock-structure
clock-structure:
	mkdir -p build/clock
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
		openroad -no_splash -threads 4 -exit scripts/clock_structure.tcl > build/clock/structure-$(CLOCK_CORNER).log 2>&1
	grep -v "^\[" build/clock/structure-$(CLOCK_CORNER).log

clock-report-fault:
	mkdir -p build/clock
	! CLOCK_DB=$(FLOW_RESULTS)/3_place.odb CLOCK_SPEF= CLOCK_CORNER=slow \
		openroad -no_splash -threads 4 -exit scripts/clock_report.tcl > build/clock/fault.log 2>&1
	grep -q "^CLOCK FAIL" build/clock/fault.log
	! CLOCK_DB=$(FLOW_RESULTS)/3_place.odb CLOCK_SPEF= CLOCK_CORNER=fast \
		openroad -no_splash -threads 4 -exit scripts/clock_report.tcl > build/clock/fault-fast.log 2>&1
	grep -q "^FAIL: .*outside 0.27 to 0.4 ns" build/clock/fault-fast.log
	grep -q "^CLOCK FAIL" build/clock/fault-fast.log

# pixel port figures of the integration notes at every corner, from the sign-off command's extraction
PORT_DB ?= $(FLOW_RESULTS)/6_final.odb
PORT_EXTRACTION ?= build/signoff/potoroo_seg/parasitics
.PHONY: integration-figures integration-figures-fault
integration-figures:
	mkdir -p build/integration
	@failed=0; for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		spef=$(PORT_EXTRACTION)/$${corner#*:}.spef; corner=$${corner%%:*}; \
		PORT_DB=$(PORT_DB) PORT_SPEF=$$spef PORT_CORNER=$$corner \
			openroad -no_splash -threads 4 -exit scripts/pixel_port_figures.tcl > build/integration/pixel_ports_$$corner.log 2>&1; \
		status=$$?; \
		grep -v "^\[" build/integration/pixel_ports_$$corner.log | tee build/integration/pixel_ports_$$corner.txt; \
		if [ $$status -ne 0 ]; then failed=1; echo "=== $$corner FAILED (build/integration/pixel_ports_$$corner.log)"; fi; \
	done; test $$failed -eq 0

# the same script must refuse a missing and an empty extraction
integration-figures-fault:
	mkdir -p build/integration
	rm -f build/integration/missing.spef
	: > build/integration/empty.spef
	@for case in missing empty; do \
		spef=build/integration/$$case.spef; log=build/integration/fault_$$case.log; \
		PORT_DB=$(PORT_DB) PORT_SPEF=$$spef PORT_CORNER=slow \
			openroad -no_splash -threads 4 -exit scripts/pixel_port_figures.tcl > $$log 2>&1; \
		status=$$?; echo "$$case extraction: exit $$status"; \
		test $$status -eq 1 && grep "^NOT_MEASURED slow: extraction $$spef " $$log || exit 1; \
	done

# the flow's wire estimates against the sign-off extraction, and the same check failing on the platform's values
.PHONY: rc-compare rc-compare-fault
rc-compare:
	$(PYTHON) scripts/rc_compare.py --work build/rc_compare

rc-compare-fault:
	mkdir -p build/rc_compare/fault
	! $(PYTHON) scripts/rc_compare.py --rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --work build/rc_compare/fault \
		> build/rc_compare/fault/report.txt 2>&1
	grep -q "^FAIL: placement, signal, wire resistance" build/rc_compare/fault/report.txt

# Antenna ratios in the GDS, with the SRAMs' own metal and gates, which check_antennas does not
# see, and the same check failing on a planted gate. A gate may stand up to a ratio of 220.
.PHONY: antenna-gds antenna-gds-fault
antenna-gds:
	$(PYTHON) scripts/antenna_gds.py $(FLOW_RESULTS)/6_final.gds --top potoroo_seg --work build/antenna/final \
		--threads $(FLOW_THREADS)

antenna-gds-fault:
	mkdir -p build/antenna/fault
	$(PYTHON) tests/cases/antenna_fault.py build/antenna/fault/fault.gds
	! $(PYTHON) scripts/antenna_gds.py build/antenna/fault/fault.gds --top antenna_fault --work build/antenna/fault \
		--threads 2 > build/antenna/fault/report.txt 2>&1
	grep -q "^antenna_fault .* Metal2 *404.2  FAIL$$" build/antenna/fault/report.txt
	grep -q "^gates over the cumulative limit of 200: 1, of which 1 over 220; other antenna rules: 0 items$$" \
		build/antenna/fault/report.txt

# utilisation over the L-shaped core of the final database
.PHONY: utilisation
utilisation:
	$(OPENROAD) -db $(FLOW_RESULTS)/6_final.odb scripts/utilisation.tcl

include views.mk

# everything from a clean checkout to GDS, then the sign-off command and our own scripts, each run whatever the others give
# The views come first, because the sign-off command compares the rebuilt pin order with the committed one.
# SIGNOFF_ARGS=--record makes the run write runs/signoff.csv, for a release run.
# The misses listed in signoff/pending fail their own steps here too, so make exits 2 until they
# are met.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := views signoff-command bench-wrap scan-check check-rules check-rules-stages check-rules-fault xcheck \
	xcheck-fault clock-report clock-report-fault utilisation views-check views-check-fault integration-figures \
	integration-figures-fault antenna-gds antenna-gds-fault
.PHONY: signoff signoff-command
signoff: final
	$(call run_steps,build/logs/signoff,$(SIGNOFF_STEPS),echo "=== misses listed in signoff/pending: $$(cut -d' ' -f1 signoff/pending | xargs)";)

signoff-command:
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS)
