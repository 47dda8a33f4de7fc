# Physical flow: ORFS through detailed placement, with our hooks in flow/

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cpr/base
FLOW_CORES = 8

# The platform sets DONT_USE_CELLS itself, so ours must come from the command
# line. DFFHQx4 has no scan twin, so flops must map to DFFHQN. SLVT buffers
# and inverters are barred to keep SLVT under 35% of the cells at every stage.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route final eco place-report ci-place check-floorplan check-floorplan-test netlists

synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count

# ORFS keeps the constraints as they were read at synthesis, so they are read
# again whenever one of ours changes.
$(FLOW_RESULTS)/1_synth.sdc: $(wildcard flow/constraints/*.sdc)
	$(ORFS) synth
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) place

cts: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) cts

route: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) route

# Fill, the final report and the GDS of the routed design
final: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) finish
	test -s $(FLOW_RESULTS)/6_final.odb
	test -s $(FLOW_RESULTS)/6_final.gds

# Hold ECO on the routed design, written as the variant eco. Not part of
# final: its incremental detailed route has not yet ended clean (runs/eco.rst).

ECO_RESULTS = $(FLOW_WORK)/results/asap7/cpr/eco
ECO_HOLD_MARGIN = 8
eco:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		CPR_ECO_SOURCE=$(FLOW_RESULTS)/5_route.odb CPR_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.odb
	test -s $(ECO_RESULTS)/6_final.gds

# A netlist of each stage's database, for the Vt-mix count
FLOW_STAGES = base/3_place base/4_cts base/5_route base/6_final
netlists:
	mkdir -p $(FLOW_WORK)/netlists
	for stage in $(FLOW_STAGES); do \
		test -s $(FLOW_RESULTS)/../$$stage.odb || { echo "netlists: missing $$stage.odb"; exit 1; }; \
		name=$$(echo $$stage | tr / _); \
		CPR_NETLIST_DB=$(FLOW_RESULTS)/../$$stage.odb CPR_NETLIST=$(FLOW_WORK)/netlists/$$name.v \
			openroad -no_init -no_splash -exit flow/tcl/write_netlist.tcl > $(FLOW_WORK)/netlists/$$name.log 2>&1 || \
			{ tail -5 $(FLOW_WORK)/netlists/$$name.log; exit 1; }; \
	done

# Slack at the slow corner in each mode, region use and a picture
place-report:
	for mode in flow func; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/place_report.tcl RUN_LOG_NAME_STEM=3_report_$$mode \
			CORNERS=slow CPR_CHECK_MODE=$$mode || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/image.tcl RUN_LOG_NAME_STEM=3_image \
		CPR_IMAGE_DB=$(FLOW_RESULTS)/3_place.odb CPR_IMAGE=$(FLOW_RESULTS)/3_place.png

# Through global placement, then the constraint, macro and supply checks in
# each mode and the floorplan check
ci-place: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) 3_3_place_gp
	status=0; \
	for mode in flow func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_$$mode \
			CPR_CHECK_MODE=$$mode || status=1; \
	done; \
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk || status=1; \
	exit $$status

check-floorplan:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk

# The floorplan check must pass on a good dump and fail on a bad one
check-floorplan-test:
	python3 scripts/check_floorplan.py --dump tests/cases/floorplan_good.json
	! python3 scripts/check_floorplan.py --dump tests/cases/floorplan_pin_wrong_edge.json
