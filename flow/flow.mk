# Physical design of potoroo_seg with OpenROAD-flow-scripts, into build/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/potoroo_seg/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/potoroo_seg/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOW_WORK)/floorplan NUM_CORES=$(FLOW_THREADS)
OPENROAD = openroad -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts grt route final check-floorplan check-rules

synth:
	$(ORFS) synth

# The outline follows the synthesised area until it is fixed with FLOORPLAN_DIE="WIDTH HEIGHT"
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

final: route
	$(ORFS) finish

check-floorplan: place
	$(OPENROAD) -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl

check-rules:
	$(OPENROAD) -db $(FLOW_RESULTS)/6_final.odb scripts/manufacturing_rules.tcl
