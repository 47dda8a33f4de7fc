# Release 1.2 (level cpr_track): functional ECO on release 1.1's signed
# leakage database, in a work folder of its own. The changed RTL is
# resynthesized there for the equivalence proof.

TRACK_WORK = $(CURDIR)/build/flow-track
TRACK_RESULTS = $(TRACK_WORK)/results/asap7/cpr
TRACK_ECO_RESULTS = $(TRACK_RESULTS)/eco
TRACK_CONFIG = signoff/cpr_track.toml
TRACK_VIEWS = build/views-track
TRACK_SOURCE = $(ACQ_RESULTS)/leakage/6_final.odb
TRACK_SOURCE_SPEF = $(ACQ_RESULTS)/leakage/6_final.spef

# The route stage takes every thread while it holds the memory lock
TRACK_ECO_CORES = 15
TRACK_ROUTE_ROUNDS = 3
TRACK_ROUTE_ITERATIONS = 3
TRACK_SYNTH_CORES = 4
TRACK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(TRACK_WORK) \
	CPR_RELEASE=1.2 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

TRACK_ECO_INPUTS = $(TRACK_SOURCE) $(TRACK_SOURCE_SPEF) $(ACQ_RESULTS)/leakage/6_final.sdc \
	eco/track.tcl eco/track_lib.tcl eco/track_patch.tcl eco/track_layout.mk flow/constraints/track.sdc

.PHONY: track-synth track-eco track-views track-views-commit track-signoff-checks track-signoff track-record

track-synth: track-rtl
	$(TRACK_ORFS) NUM_CORES=$(TRACK_SYNTH_CORES) synth

# The stage reruns when its inputs' content changes, not their dates
track-eco:
	test -s $(TRACK_SOURCE) || { echo "track-eco: $(TRACK_SOURCE) is missing (make acq-final acq-leakage)"; exit 1; }
	mkdir -p $(TRACK_ECO_RESULTS)
	sha256sum $(TRACK_ECO_INPUTS) > $(TRACK_ECO_RESULTS)/inputs.sha256.new
	if cmp -s $(TRACK_ECO_RESULTS)/inputs.sha256.new $(TRACK_ECO_RESULTS)/inputs.sha256 && \
	   test -s $(TRACK_ECO_RESULTS)/6_final.gds; then \
		echo "track-eco: inputs unchanged, $(TRACK_ECO_RESULTS)/6_final.odb kept"; \
	else \
		rm -f $(TRACK_ECO_RESULTS)/6_* $(TRACK_ECO_RESULTS)/inputs.sha256 && \
		start=$$(date +%s) && \
		$(MEMORY_LOCK) $(TRACK_ORFS) NUM_CORES=$(TRACK_ECO_CORES) FLOW_VARIANT=eco run \
			RUN_SCRIPT=$(CURDIR)/eco/track.tcl RUN_LOG_NAME_STEM=6_0_eco \
			CPR_ECO_SOURCE=$(TRACK_SOURCE) CPR_ECO_DIR=$(CURDIR)/eco \
			CPR_ECO_ROUTE_ROUNDS=$(TRACK_ROUTE_ROUNDS) CPR_ECO_ROUTE_ITERATIONS=$(TRACK_ROUTE_ITERATIONS) && \
		echo "track-eco: stage took $$(( $$(date +%s) - start )) s" && \
		test -s $(TRACK_ECO_RESULTS)/6_1_fill.odb && \
		cp $(ACQ_RESULTS)/leakage/6_final.sdc $(TRACK_ECO_RESULTS)/6_final.sdc && \
		cp $(ACQ_RESULTS)/leakage/scan_chains.txt $(TRACK_ECO_RESULTS)/scan_chains.txt && \
		$(TRACK_ORFS) NUM_CORES=$(TRACK_SYNTH_CORES) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds && \
		test -s $(TRACK_ECO_RESULTS)/6_final.odb && \
		test -s $(TRACK_ECO_RESULTS)/6_final.gds && \
		mv $(TRACK_ECO_RESULTS)/inputs.sha256.new $(TRACK_ECO_RESULTS)/inputs.sha256; \
	fi

track-views:
	$(MAKE) --no-print-directory views FLOW_WORK=$(TRACK_WORK) CPR_RELEASE=1.2 \
		VIEWS_DB=$(TRACK_ECO_RESULTS)/6_final.odb VIEWS_DIR=$(TRACK_VIEWS)

track-views-commit: track-views
	mkdir -p views/track
	cp $(TRACK_VIEWS)/vreden_cpr.lef $(TRACK_VIEWS)/vreden_cpr_ss.lib $(TRACK_VIEWS)/vreden_cpr_tt.lib \
		$(TRACK_VIEWS)/vreden_cpr_ff.lib views/track/

# Sign-off of release 1.2 and our own checks on its database
track-signoff-checks:
	status=0; \
	$(MEMORY_LOCK) $(SIGNOFF) run $(TRACK_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(TRACK_ECO_RESULTS)/6_final.odb || status=1; \
	mkdir -p $(TRACK_WORK)/netlists; \
	CPR_NETLIST_DB=$(TRACK_ECO_RESULTS)/6_final.odb CPR_NETLIST=$(TRACK_WORK)/netlists/eco_6_final.v \
		openroad -no_init -no_splash -exit flow/tcl/write_netlist.tcl > $(TRACK_WORK)/netlists/eco_6_final.log 2>&1 || status=1; \
	$(PYTHON) scripts/vt_mix.py $(TRACK_WORK)/netlists/eco_6_final.v --label eco --max-slvt 35 --min-rvt 30 || status=1; \
	exit $$status

track-signoff:
	status=0; \
	$(MAKE) acq-final acq-leakage || status=1; \
	$(MAKE) track-synth track-eco track-views || status=1; \
	$(MAKE) track-signoff-checks || status=1; \
	exit $$status

track-record:
	$(SIGNOFF) run $(TRACK_CONFIG) --record

# The detailed router's reading of a routed database with no edit (make
# route-markers MARKERS_DB=...), written to MARKERS_OUT
MARKERS_DB ?= $(TRACK_SOURCE)
MARKERS_OUT ?= build/route-markers
.PHONY: route-markers
route-markers:
	test -s $(MARKERS_DB)
	mkdir -p $(MARKERS_OUT)
	$(TRACK_ORFS) NUM_CORES=$(TRACK_SYNTH_CORES) FLOW_VARIANT=markers run RUN_SCRIPT=$(CURDIR)/eco/route_markers.tcl \
		RUN_LOG_NAME_STEM=route_markers CPR_MARKERS_DB=$(abspath $(MARKERS_DB)) CPR_MARKERS_OUT=$(abspath $(MARKERS_OUT)) \
		CPR_ECO_DIR=$(CURDIR)/eco > $(MARKERS_OUT)/log.txt 2>&1 || { tail -20 $(MARKERS_OUT)/log.txt; exit 1; }
	grep "FLW-096" $(MARKERS_OUT)/log.txt
	cut -f1,2 $(MARKERS_OUT)/markers.tsv | sort | uniq -c

# The stage again from a routing round's database (make track-eco-resume
# TRACK_RESUME_ROUND=N goes on from eco_route_<N-1>.odb), for a stage that
# stopped with markers left
TRACK_RESUME_ROUND ?= 4
.PHONY: track-eco-resume
track-eco-resume:
	test -s $(TRACK_ECO_RESULTS)/eco_route_$$(( $(TRACK_RESUME_ROUND) - 1 )).odb
	test -s $(TRACK_ECO_RESULTS)/eco_baseline_markers.tsv
	$(MEMORY_LOCK) $(TRACK_ORFS) NUM_CORES=$(TRACK_ECO_CORES) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/eco/track.tcl RUN_LOG_NAME_STEM=6_0_eco_resume_$(TRACK_RESUME_ROUND) \
		CPR_ECO_SOURCE=$(TRACK_SOURCE) CPR_ECO_DIR=$(CURDIR)/eco \
		CPR_ECO_RESUME=$(TRACK_ECO_RESULTS)/eco_route_$$(( $(TRACK_RESUME_ROUND) - 1 )).odb \
		CPR_ECO_RESUME_ROUND=$(TRACK_RESUME_ROUND) \
		CPR_ECO_ROUTE_ROUNDS=$$(( $(TRACK_RESUME_ROUND) + 1 )) CPR_ECO_ROUTE_ITERATIONS=$(TRACK_ROUTE_ITERATIONS)
	test -s $(TRACK_ECO_RESULTS)/6_1_fill.odb
	cp $(ACQ_RESULTS)/leakage/6_final.sdc $(TRACK_ECO_RESULTS)/6_final.sdc
	cp $(ACQ_RESULTS)/leakage/scan_chains.txt $(TRACK_ECO_RESULTS)/scan_chains.txt
	$(TRACK_ORFS) NUM_CORES=$(TRACK_SYNTH_CORES) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds
	test -s $(TRACK_ECO_RESULTS)/6_final.gds
