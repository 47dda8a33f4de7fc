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

.PHONY: synth floorplan place cts route final eco place-report image ci-place check-floorplan check-floorplan-test netlists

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

# Detailed routes and sign-off runs take up to 26 GB each, so every level
# takes this lock for them and they run one at a time
MEMORY_LOCK = mkdir -p $(CURDIR)/build && flock $(CURDIR)/build/memory.lock

# The detailed route under the lock, then fill, the final report and the GDS
final: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) grt
	$(MEMORY_LOCK) $(ORFS) $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) finish
	test -s $(FLOW_RESULTS)/6_final.odb
	test -s $(FLOW_RESULTS)/6_final.gds

# Hold ECO on the routed design, written as the variant eco. Not part of
# final: the signed database is route-2 as built (runs/eco.rst).

ECO_RESULTS = $(FLOW_WORK)/results/asap7/cpr/eco
ECO_HOLD_MARGIN = 8
ECO_ROUTE_ROUNDS = 4
ECO_ROUTE_ITERATIONS = 5
eco:
	$(MEMORY_LOCK) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		CPR_ECO_SOURCE=$(FLOW_RESULTS)/5_route.odb CPR_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CPR_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CPR_ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
		CPR_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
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

# A picture of any database of the work folder (IMAGE_DB), for runs/
IMAGE_DB ?= $(FLOW_RESULTS)/6_final.odb
IMAGE ?= $(basename $(IMAGE_DB)).png
image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/image.tcl RUN_LOG_NAME_STEM=6_image \
		CPR_IMAGE_DB=$(IMAGE_DB) CPR_IMAGE=$(IMAGE)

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

# Releases 1.1 and 1.3 keep the outline frozen with release 1.0's RTL (the same
# figures as CPR_CORE_SIZE in flow/config.mk), in place of the 54% target
FROZEN_CORE = 214.272 107.460
FLOORPLAN_ARGS = $(if $(filter 1.1 1.3,$(CPR_RELEASE)),--frozen-core $(FROZEN_CORE))

check-floorplan:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk $(FLOORPLAN_ARGS)

# The floorplan check must pass on a good dump and fail on a bad one
check-floorplan-test:
	python3 scripts/check_floorplan.py --dump tests/cases/floorplan_good.json
	! python3 scripts/check_floorplan.py --dump tests/cases/floorplan_pin_wrong_edge.json
	python3 scripts/check_floorplan.py --dump tests/cases/floorplan_good.json --frozen-core 215.568 108.0
	! python3 scripts/check_floorplan.py --dump tests/cases/floorplan_good.json --frozen-core 214.272 107.460

# Hand-off views of one routed, filled database: GDS, abstract, timing models,
# netlists, parasitics and resolved constraints. Each openroad session loads
# what its view needs, and the timing models one corner each.
VIEWS_DB ?= $(FLOW_WORK)/results/asap7/cpr/leakage/6_final.odb
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_GDS = $(dir $(VIEWS_DB))6_final.gds
VIEWS_SOURCE = $(notdir $(patsubst %/,%,$(dir $(VIEWS_DB))))/$(notdir $(VIEWS_DB))
VIEWS_NAME = vreden_cpr
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_LOGS = $(VIEWS_OUT)/logs

VIEWS_RUN = $(ORFS) WORK_HOME=$(VIEWS_OUT)/work NUM_CORES=$(VIEWS_THREADS) \
	CPR_VIEWS_DB=$(abspath $(VIEWS_DB)) CPR_VIEWS_DIR=$(VIEWS_OUT) CPR_VIEWS_SOURCE=$(VIEWS_SOURCE) \
	run RUN_SCRIPT=$(CURDIR)/flow/tcl

# One openroad session, its output in VIEWS_LOGS
define views_session
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > $(VIEWS_LOGS)/$(2).log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

VIEWS_LAYOUT = $(addprefix $(VIEWS_OUT)/$(VIEWS_NAME),.lef .v _lvs.v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS_READBACK = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/work/$(mode)_slack_readback.txt)

.PHONY: views views-check views-check-test views-commit

views: views-check

# The views follow the database's content, not its date, so that pointing
# VIEWS_DB at another database rebuilds them.
$(VIEWS_OUT)/source.sha256: FORCE
	test -s $(VIEWS_DB) || { echo "views: $(VIEWS_DB) is missing"; exit 1; }
	test -s $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	mkdir -p $(VIEWS_OUT)
	sha256sum $(abspath $(VIEWS_DB)) $(abspath $(VIEWS_GDS)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(VIEWS_OUT)/$(VIEWS_NAME).gds: $(VIEWS_OUT)/source.sha256
	cp $(VIEWS_GDS) $@

$(VIEWS_LAYOUT) &: $(VIEWS_OUT)/source.sha256 flow/tcl/views_layout.tcl flow/tcl/views.tcl
	$(call views_session,views_layout,layout)

$(VIEWS_OUT)/$(VIEWS_NAME)_%.lib: $(VIEWS_OUT)/spef/$(VIEWS_NAME)_%.spef flow/tcl/views_liberty.tcl \
		flow/tcl/views.tcl flow/constraints/func.sdc
	$(call views_session,views_liberty,liberty_$*,CPR_VIEWS_CORNER=$*)

$(VIEWS_OUT)/$(VIEWS_NAME)_%.sdc: $(VIEWS_LAYOUT) flow/tcl/views_sdc.tcl flow/tcl/views.tcl \
		flow/constraints/%.sdc
	$(call views_session,views_sdc,sdc_$*,CPR_VIEWS_MODE=$*)

$(VIEWS_OUT)/work/%_slack_readback.txt: $(VIEWS_OUT)/$(VIEWS_NAME)_%.sdc flow/tcl/views_readback.tcl
	$(call views_session,views_readback,readback_$*,CPR_VIEWS_MODE=$*)

# Read every view back, then compare them with the layout and each other
views-check: $(VIEWS_OUT)/$(VIEWS_NAME).gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_SDC) $(VIEWS_READBACK)
	$(call views_session,views_models,models)
	$(PYTHON) scripts/check_views.py --dir $(VIEWS_OUT) --source-gds $(VIEWS_GDS) --layer-map $(VIEWS_LAYER_MAP)

# The check must fail on damaged copies of the views
views-check-test:
	scripts/check_views_fault.sh $(VIEWS_OUT) $(VIEWS_GDS) $(VIEWS_LAYER_MAP)

# Abstract and timing models into views/, to be committed
views-commit: views-check
	mkdir -p views
	cp $(VIEWS_OUT)/$(VIEWS_NAME).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_NAME)_$(corner).lib) views/
