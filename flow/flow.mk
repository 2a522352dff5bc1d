# Physical design of potoroo_seg with OpenROAD-flow-scripts, into build/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/potoroo_seg/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/potoroo_seg/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOW_WORK)/floorplan NUM_CORES=$(FLOW_THREADS)
OPENROAD = openroad -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts grt route eco trunks final check-floorplan check-rules check-rules-stages check-rules-fault

synth:
	$(ORFS) synth

# The outline is frozen with the RTL. FLOORPLAN_DIE= (empty) sizes it from the synthesised area again.
FLOORPLAN_DIE ?= 2981.76 1863.54
floorplan: synth
	python3 flow/floorplan.py --synth-report $(FLOW_REPORTS)/synth_stat.txt \
		--netlist $(FLOW_RESULTS)/1_2_yosys.v --out $(FLOW_WORK)/floorplan \
		$(if $(FLOORPLAN_DIE),--die $(FLOORPLAN_DIE))
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route
	$(MAKE) --no-print-directory $(ROUTE_TRUNK_RESULT)

# ECO on the routed block with the sign-off command's parasitics; its result replaces 5_route.odb
ECO_RESULT = $(FLOW_RESULTS)/5_4_eco.odb
eco: route
	$(MAKE) --no-print-directory $(ECO_RESULT)

ECO_SCRIPTS = flow/eco.tcl flow/port_taps.tcl
ECO_RUN = POTOROO_SDC=constraints/potoroo_seg.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
TRUNK_ROUNDS ?= 1
# Sessions of the route stage's trunk step and of the trunk stage (TRUNK_SESSIONS), and of the
# trunk steps that end the ECO steps (ECO_TRUNK_SESSIONS). On the clean run at 9236469 the route
# stage's one session took 56 minutes, most of it in the detailed routes of its antenna repair, and
# left 94 places of the 66 it found, so it was discarded. The ECO steps' sessions are left out by
# default so that the flow reaches sign-off within a working day.
TRUNK_SESSIONS ?= 1
ECO_TRUNK_SESSIONS ?= 0
TRUNK_RUN = $(ECO_RUN) TRUNK_ROUNDS=$(TRUNK_ROUNDS) NUM_CORES=$(FLOW_THREADS)
# The trunk stage (flow/trunk_stage.tcl) from $(1) to $(2), with work folder and log $(3) (then
# $(3)_2 and so on), one round in each OpenROAD session, up to $(4) sessions; with none, $(2) is a
# copy of $(1). In one session the rounds after the first
# gained nothing or lost ground: 106, 43, 43 places in the route stage's rounds on the clean run at
# 64743d2, and 499, 180, 202 after its ECO drivers step, while a new session's first round took 43
# places to 1, and a third session on that result took 1 to 0. The sessions go on while places are
# left and a session leaves fewer than it found. A session that leaves as many
# places as it found, or more, is discarded, and the step's result is that session's input: in the
# run at d3afa80 the ECO repair step's one session went from 61 places to 172 and was kept.
TRUNK_STEP = in=$(1); dir=$(3); \
	[ $(4) -gt 0 ] || cp $(1) $(2); \
	for session in $$(seq 1 $(4)); do \
		[ $$session -eq 1 ] || dir=$(3)_$$session; \
		$(TRUNK_RUN) TRUNK_IN=$$in TRUNK_OUT=$(2).session TRUNK_DIR=$$dir $(OPENROAD) flow/trunk_stage.tcl \
			> $$dir.log 2>&1 || { tail -40 $$dir.log; exit 1; }; \
		grep -q "FLW-0905" $$dir.log || { mv $(2).session $(2); break; }; \
		found=$$(sed -n 's/.*FLW-0891\] Round 1: \([0-9]*\) .*/\1/p' $$dir.log); \
		left=$$(sed -n 's/.*FLW-0905\] \([0-9]*\) .*/\1/p' $$dir.log); \
		[ -n "$$found" ] && [ -n "$$left" ] || { echo "trunk stage: no count in $$dir.log"; exit 1; }; \
		if [ $$left -lt $$found ]; then mv $(2).session $(2); in=$(2); else \
			echo "trunk stage: session $$session left $$left places of $$found and is discarded ($$dir.log)"; \
			rm -f $(2).session; [ "$$in" = "$(2)" ] || cp $$in $(2); break; \
		fi; \
	done
TRUNK_SCRIPTS = flow/trunk_stage.tcl flow/wire_copy.tcl flow/fastroute.tcl flow/padding.tcl flow/route_padding.tcl \
	scripts/manufacturing_rules.tcl
# The route stage ends with the trunk stage too, on the filled database: the in-session trunk
# repair of flow/detail_route_post.tcl left 4 places on the clean run at aaaaa02 (run record
# "Clean run at aaaaa02"), which the trunk stage, with the pins cleared in its copy, is expected
# to take. 5_2_route.odb and 5_3_fillcell.odb are then steps inside the route stage, as the routed
# databases of the ECO steps are, and its result, which the rules are checked on, is 5_3_trunks.
ROUTE_TRUNK_RESULT = $(FLOW_RESULTS)/5_3_trunks.odb
$(ROUTE_TRUNK_RESULT): $(FLOW_RESULTS)/5_3_fillcell.odb $(TRUNK_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	$(call TRUNK_STEP,$<,$@.tmp,$(FLOW_WORK)/logs-own/5_3_trunks,$(TRUNK_SESSIONS))
	mv $@.tmp $@

# Each ECO step ends with a trunk step on its output (ECO_TRUNK_SESSIONS sessions of the trunk
# stage, none by default), which would route the trunks that its incremental route took down to
# Metal2 or Metal3 on Metal4 and Metal5 again in the step's own database.
# The two steps are targets of their own, so that a change to the repair step alone restarts there.
ECO_DRIVERS_RESULT = $(FLOW_RESULTS)/5_4_eco_drivers.odb
$(ECO_DRIVERS_RESULT): $(ROUTE_TRUNK_RESULT) $(ECO_SCRIPTS) flow/clock_balance.tcl $(TRUNK_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	test -s build/signoff/eco-drivers/parasitics/slow_1p08V_125C.spef -a build/signoff/eco-drivers/parasitics/slow_1p08V_125C.spef -nt $< || signoff run signoff/potoroo_seg.toml --only parasitics -D stage=5_3_trunks --out build/signoff/eco-drivers || true
	test -s build/signoff/eco-drivers/parasitics/slow_1p08V_125C.spef
	$(ECO_RUN) ECO_STEP=drivers ECO_IN=$< ECO_OUT=$(FLOW_WORK)/logs-own/5_4_eco_drivers_routed.odb \
		ECO_SPEF_DIR=build/signoff/eco-drivers/parasitics $(OPENROAD) flow/eco.tcl \
		> $(FLOW_WORK)/logs-own/5_4_eco_drivers.log 2>&1 || { tail -40 $(FLOW_WORK)/logs-own/5_4_eco_drivers.log; exit 1; }
	$(call TRUNK_STEP,$(FLOW_WORK)/logs-own/5_4_eco_drivers_routed.odb,$(FLOW_RESULTS)/5_4_eco_drivers.odb,$(FLOW_WORK)/logs-own/5_4_eco_drivers_trunks,$(ECO_TRUNK_SESSIONS))
	rm -f $(FLOW_WORK)/logs-own/5_4_eco_drivers_routed.odb

$(ECO_RESULT): $(ECO_DRIVERS_RESULT) $(ECO_SCRIPTS) $(TRUNK_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	-signoff run signoff/potoroo_seg.toml --only parasitics -D stage=5_4_eco_drivers --out build/signoff/eco-repair
	test -s build/signoff/eco-repair/parasitics/slow_1p08V_125C.spef
	$(ECO_RUN) ECO_STEP=repair ECO_IN=$(FLOW_RESULTS)/5_4_eco_drivers.odb ECO_OUT=$(FLOW_WORK)/logs-own/5_4_eco_repair_routed.odb \
		ECO_SPEF_DIR=build/signoff/eco-repair/parasitics $(OPENROAD) flow/eco.tcl \
		> $(FLOW_WORK)/logs-own/5_4_eco_repair.log 2>&1 || { tail -40 $(FLOW_WORK)/logs-own/5_4_eco_repair.log; exit 1; }
	$(call TRUNK_STEP,$(FLOW_WORK)/logs-own/5_4_eco_repair_routed.odb,$@.tmp,$(FLOW_WORK)/logs-own/5_4_eco_repair_trunks,$(ECO_TRUNK_SESSIONS))
	rm -f $(FLOW_WORK)/logs-own/5_4_eco_repair_routed.odb
	mv $@.tmp $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Trunk stage on the routed block after the ECO (flow/trunk_stage.tcl), in three steps whose
# last result replaces 5_route.odb: the stage, the ECO's repair step again on the sign-off
# command's extraction of the stage's database (hold and the SRAM taps), itself followed by the
# stage, and the stage again. TRUNK_STAGE=1 runs them between the ECO and its paths step; by
# default they are left out. Every ECO step ends with the stage's sessions on its own result, and
# after the ECO the stage's sessions took 25 to 30 minutes each and went from 91 places to 81 in the
# run from 036313b, so that run could not reach sign-off in a session, and the run at d3afa80
# signed off without them (run record "The end of the run at 64743d2, the ECO's estimates, and the
# port registers' clock taps").
TRUNK_STAGE ?= 0
TRUNK_RESULT = $(FLOW_RESULTS)/5_5_trunks.odb
TRUNK_HOLD_RESULT = $(FLOW_RESULTS)/5_6_trunks_hold.odb
TRUNK_FINAL_RESULT = $(FLOW_RESULTS)/5_7_trunks.odb
trunks: eco
	$(MAKE) --no-print-directory $(TRUNK_FINAL_RESULT)

$(TRUNK_RESULT): $(ECO_RESULT) $(TRUNK_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	$(call TRUNK_STEP,$<,$@.tmp,$(FLOW_WORK)/logs-own/5_5_trunks,$(TRUNK_SESSIONS))
	mv $@.tmp $@

$(TRUNK_HOLD_RESULT): $(TRUNK_RESULT) $(ECO_SCRIPTS) $(TRUNK_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	-signoff run signoff/potoroo_seg.toml --only parasitics -D stage=5_5_trunks --out build/signoff/trunks-hold
	test -s build/signoff/trunks-hold/parasitics/slow_1p08V_125C.spef -a build/signoff/trunks-hold/parasitics/slow_1p08V_125C.spef -nt $<
	$(ECO_RUN) ECO_STEP=repair ECO_IN=$< ECO_OUT=$(FLOW_WORK)/logs-own/5_6_trunks_hold_routed.odb \
		ECO_SPEF_DIR=build/signoff/trunks-hold/parasitics $(OPENROAD) flow/eco.tcl \
		> $(FLOW_WORK)/logs-own/5_6_trunks_hold.log 2>&1 || { tail -40 $(FLOW_WORK)/logs-own/5_6_trunks_hold.log; exit 1; }
	$(call TRUNK_STEP,$(FLOW_WORK)/logs-own/5_6_trunks_hold_routed.odb,$@.tmp,$(FLOW_WORK)/logs-own/5_6_trunks_hold_trunks,$(TRUNK_SESSIONS))
	rm -f $(FLOW_WORK)/logs-own/5_6_trunks_hold_routed.odb
	mv $@.tmp $@

$(TRUNK_FINAL_RESULT): $(TRUNK_HOLD_RESULT) $(TRUNK_SCRIPTS)
	$(call TRUNK_STEP,$<,$@.tmp,$(FLOW_WORK)/logs-own/5_7_trunks,$(TRUNK_SESSIONS))
	mv $@.tmp $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Last ECO steps on the routed result (flow/eco.tcl, ECO_STEP=paths): a strong buffer after each
# weak driver with over 0.6 ns of slew on a path that still misses setup on the sign-off
# extraction, in two rounds (5_8 and 5_9), each on the extraction of the database before it, since
# a round's buffers change the paths that the next extraction shows.
ROUTED_RESULT = $(if $(filter 1,$(TRUNK_STAGE)),$(TRUNK_FINAL_RESULT),$(ECO_RESULT))
ECO_PATHS_RESULT = $(FLOW_RESULTS)/5_8_eco_paths.odb
ECO_PATHS2_RESULT = $(FLOW_RESULTS)/5_9_eco_paths.odb
# One round from $(1) to $(2), with its extraction in build/signoff/$(3)
PATHS_STEP = mkdir -p $(FLOW_WORK)/logs-own; \
	signoff run signoff/potoroo_seg.toml --only parasitics -D stage=$(basename $(notdir $(1))) --out build/signoff/$(3); \
	test -s build/signoff/$(3)/parasitics/slow_1p08V_125C.spef -a build/signoff/$(3)/parasitics/slow_1p08V_125C.spef -nt $(1) || exit 1; \
	$(ECO_RUN) ECO_STEP=paths ECO_IN=$(1) ECO_OUT=$(2).tmp ECO_SPEF_DIR=build/signoff/$(3)/parasitics $(OPENROAD) flow/eco.tcl \
		> $(FLOW_WORK)/logs-own/$(basename $(notdir $(2))).log 2>&1 || { tail -40 $(FLOW_WORK)/logs-own/$(basename $(notdir $(2))).log; exit 1; }; \
	mv $(2).tmp $(2)
$(ECO_PATHS_RESULT): $(ROUTED_RESULT) $(ECO_SCRIPTS)
	$(call PATHS_STEP,$<,$@,eco-paths)

$(ECO_PATHS2_RESULT): $(ECO_PATHS_RESULT) $(ECO_SCRIPTS)
	$(call PATHS_STEP,$<,$@,eco-paths2)

# Slew step (flow/eco.tcl, ECO_STEP=slew) on the extraction of the second round's result: a strong
# buffer on each net over its slew limit, and a buffer of its own for each register clock pin over
# the clock slew limit.
ECO_SLEW_RESULT = $(FLOW_RESULTS)/5_10_eco_slew.odb
$(ECO_SLEW_RESULT): $(ECO_PATHS2_RESULT) $(ECO_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	signoff run signoff/potoroo_seg.toml --only parasitics -D stage=5_9_eco_paths --out build/signoff/eco-slew
	test -s build/signoff/eco-slew/parasitics/slow_1p08V_125C.spef -a build/signoff/eco-slew/parasitics/slow_1p08V_125C.spef -nt $<
	$(ECO_RUN) ECO_STEP=slew ECO_IN=$< ECO_OUT=$@.tmp ECO_SPEF_DIR=build/signoff/eco-slew/parasitics $(OPENROAD) flow/eco.tcl \
		> $(FLOW_WORK)/logs-own/5_10_eco_slew.log 2>&1 || { tail -40 $(FLOW_WORK)/logs-own/5_10_eco_slew.log; exit 1; }
	mv $@.tmp $@

# Leads step (flow/eco.tcl, ECO_STEP=leads), the last step of the ECO in the default build and with
# the trunk stage. Each round extracts its input with the sign-off command, measures every SRAM
# clock lead on that extraction, and moves the taps of those outside the window (5_11_eco_leads_N
# from 5_11_eco_leads_N-1). The step ends at a round that finds every lead inside or has no tap to
# move. After ECO_LEAD_ROUNDS rounds that moved taps, one more round only measures, and a lead
# still outside is left to make clock-report. The result replaces 5_route.odb.
ECO_LEAD_ROUNDS ?= 3
ECO_LEADS_RESULT = $(FLOW_RESULTS)/5_11_eco_leads.odb
$(ECO_LEADS_RESULT): $(ECO_SLEW_RESULT) $(ECO_SCRIPTS)
	mkdir -p $(FLOW_WORK)/logs-own
	rm -f $(FLOW_RESULTS)/5_11_eco_leads_*.odb
	cp $< $(FLOW_RESULTS)/5_11_eco_leads_0.odb
	round=0; while :; do \
		stage=5_11_eco_leads_$$round; log=$(FLOW_WORK)/logs-own/$$stage.log; next=$(FLOW_RESULTS)/5_11_eco_leads_$$((round + 1)).odb; \
		signoff run signoff/potoroo_seg.toml --only parasitics -D stage=$$stage --out build/signoff/eco-leads; \
		test -s build/signoff/eco-leads/parasitics/slow_1p08V_125C.spef -a build/signoff/eco-leads/parasitics/slow_1p08V_125C.spef -nt $(FLOW_RESULTS)/$$stage.odb || exit 1; \
		$(ECO_RUN) ECO_STEP=leads ECO_LEADS_MOVE=$$([ $$round -lt $(ECO_LEAD_ROUNDS) ] && echo 1 || echo 0) \
			ECO_IN=$(FLOW_RESULTS)/$$stage.odb ECO_OUT=$$next.tmp ECO_SPEF_DIR=build/signoff/eco-leads/parasitics \
			$(OPENROAD) flow/eco.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
		grep "FLW-094[0-4]" $$log; \
		if grep -q "FLW-094[124]" $$log; then break; fi; \
		test -s $$next.tmp || { echo "leads step: no database from $$log"; exit 1; }; \
		mv $$next.tmp $$next; round=$$((round + 1)); \
	done; cp $(FLOW_RESULTS)/5_11_eco_leads_$$round.odb $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

final: $(if $(filter 1,$(TRUNK_STAGE)),trunks,eco)
	$(MAKE) --no-print-directory $(ECO_LEADS_RESULT)
	$(ORFS) finish

check-floorplan: place
	$(OPENROAD) -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl

check-rules:
	$(OPENROAD) -db $(FLOW_RESULTS)/6_final.odb scripts/manufacturing_rules.tcl

# The rules after every stage that legalises, each run whatever the others give. Before detailed
# routing the clock-layer rule has no routes to read and is left out by RULES. The route stage's
# result is 5_3_trunks (see ROUTE_TRUNK_RESULT); its trunk step's log gives the count that the
# detailed router's own database had.
RULE_STAGES := 3_place:padding+tracks 4_cts:padding+tracks 5_1_grt:padding+tracks \
	5_3_trunks:clock+padding+tracks 5_4_eco:clock+padding+tracks \
	$(if $(filter 1,$(TRUNK_STAGE)),5_5_trunks:clock+padding+tracks 5_6_trunks_hold:clock+padding+tracks \
	5_7_trunks:clock+padding+tracks) 5_8_eco_paths:clock+padding+tracks 5_9_eco_paths:clock+padding+tracks \
	5_10_eco_slew:clock+padding+tracks 5_11_eco_leads:clock+padding+tracks 6_final:clock+padding+tracks
check-rules-stages:
	mkdir -p $(FLOW_WORK)/logs-own
	@failed=0; for stage in $(RULE_STAGES); do \
		rules="$${stage#*:}"; stage=$${stage%%:*}; \
		echo "=== rules after $$stage: $${rules//+/ }"; \
		RULES="$${rules//+/ }" $(OPENROAD) -db $(FLOW_RESULTS)/$$stage.odb scripts/manufacturing_rules.tcl \
			> $(FLOW_WORK)/logs-own/rules_$$stage.log 2>&1 || failed=1; \
		sed -n '/^rule  /,$$p' $(FLOW_WORK)/logs-own/rules_$$stage.log; \
		grep -q "^MANUFACTURABILITY" $(FLOW_WORK)/logs-own/rules_$$stage.log || { failed=1; tail -5 $(FLOW_WORK)/logs-own/rules_$$stage.log; }; \
	done; test $$failed -eq 0

# The rule script on one planted fault of each rule (scripts/manufacturing_rules_faults.tcl): it
# must fail, and every rule must count more than on the same database without the faults.
RULES_CLEAN_LOG = $(FLOW_WORK)/logs-own/rules_clean.log
RULES_FAULT_LOG = $(FLOW_WORK)/logs-own/rules_fault.log
check-rules-fault:
	mkdir -p $(FLOW_WORK)/logs-own
	-$(OPENROAD) -db $(FLOW_RESULTS)/6_final.odb scripts/manufacturing_rules.tcl > $(RULES_CLEAN_LOG) 2>&1
	grep -q "^MANUFACTURABILITY" $(RULES_CLEAN_LOG)
	! DATABASE=$(FLOW_RESULTS)/6_final.odb RULES_CLEAN=$(RULES_CLEAN_LOG) $(OPENROAD) scripts/manufacturing_rules_faults.tcl > $(RULES_FAULT_LOG) 2>&1
	grep "^FAULT" $(RULES_FAULT_LOG)
	sed -n '/^rule  /,$$p' $(RULES_FAULT_LOG)
	grep -q "^MANUFACTURABILITY FAIL" $(RULES_FAULT_LOG)
	for rule in "clock nets above" "one site of padding" "one Metal5 track"; do \
		clean=$$(grep "^$$rule" $(RULES_CLEAN_LOG) | awk '{ print $$NF }'); \
		fault=$$(grep "^$$rule" $(RULES_FAULT_LOG) | awk '{ print $$NF }'); \
		echo "$$rule: $$clean without the faults, $$fault with them"; \
		[[ "$$clean" =~ ^[0-9]+$$ && "$$fault" =~ ^[0-9]+$$ && $$fault -gt $$clean ]] || { echo "not caught: $$rule"; exit 1; }; \
	done
	nets=$$(sed -n 's/^FAULT: \(\S*\) rerouted as .*/\1/p' $(RULES_FAULT_LOG)); \
	[ $$(echo $$nets | wc -w) -eq 2 ] || { echo "expected two rerouted trunks: $$nets"; exit 1; }; \
	for net in $$nets; do \
		grep -q "^clock: $$net on " $(RULES_FAULT_LOG) || { echo "not caught: $$net"; exit 1; }; \
		echo "$$net: counted"; \
	done
