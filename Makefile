# Vreden-CPR: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/cpr.toml

.PHONY: signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 all vectors pilot-map lint bench function scan-shift scan-shift-test fourstate fourstate-test vt-mix vt-mix-test vt-mix-stages macro-row macro-row-test early ci signoff signoff-checks record clean

all: bench

include flow.mk
include eco/eco.mk
include eco/acq.mk
include eco/fix.mk
include eco/track_layout.mk
include eco/track.mk
include ci.mk

# Reference model and bench vectors
vectors:
	$(PYTHON) model/scenarios.py

pilot-map:
	$(PYTHON) model/pilot_map_check.py

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module vreden_cpr \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/fakeregfile_64x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sign-off's function checks on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

fourstate:
	scripts/fourstate.sh

fourstate-test:
	scripts/fourstate_fault.sh

vt-mix:
	$(PYTHON) scripts/vt_mix.py $(FLOW_RESULTS)/1_2_yosys.v --label synthesis

# Every database of the flow, SLVT at most 35% of the cells at each
vt-mix-stages: netlists
	status=0; \
	$(PYTHON) scripts/vt_mix.py $(FLOW_RESULTS)/1_2_yosys.v --label synthesis || status=1; \
	for stage in $(FLOW_STAGES); do \
		name=$$(echo $$stage | tr / _); \
		$(PYTHON) scripts/vt_mix.py $(FLOW_WORK)/netlists/$$name.v --label $$stage || status=1; \
	done; \
	exit $$status

vt-mix-test:
	! $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v
	! $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_rvt_light.v --min-rvt 30

# Scan shift through every chain of the stitched netlist, and on a copy with
# three broken chains, which must fail on exactly those three
SCAN_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DB)

scan-shift-test:
	mkdir -p build/scan-shift
	status=0; \
	$(PYTHON) scripts/scan_shift.py $(SCAN_DB) --fault tests/faults/scan_chain_breaks.txt \
		> build/scan-shift/fault.log || status=$$?; \
	tail -4 build/scan-shift/fault.log; \
	test $$status -eq 1 && \
	grep -q '^chain  5 .* FAIL$$' build/scan-shift/fault.log && \
	grep -q '^chain 12 .* FAIL$$' build/scan-shift/fault.log && \
	grep -q '^chain 14 .* FAIL$$' build/scan-shift/fault.log && \
	test $$(grep -c '^chain .* PASS$$' build/scan-shift/fault.log) -eq 14

# M6 over the register-file row of the final database (review finding R9)
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
macro-row:
	mkdir -p $(FLOW_WORK)/netlists
	CPR_DEF_DB=$(FLOW_RESULTS)/6_final.odb CPR_DEF=$(FLOW_WORK)/netlists/6_final.def \
		openroad -no_init -no_splash -exit flow/tcl/write_def.tcl > $(FLOW_WORK)/netlists/6_final_def.log 2>&1
	$(PYTHON) scripts/macro_row_m6.py $(FLOW_WORK)/netlists/6_final.def --lef $(MACRO_LEF)

macro-row-test:
	$(PYTHON) scripts/macro_row_m6.py tests/cases/macro_row_m6_good.def --lef $(MACRO_LEF)
	! $(PYTHON) scripts/macro_row_m6.py tests/cases/macro_row_m6_crowded.def --lef $(MACRO_LEF)

# Constraints and taps on the placed database
early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Every released level, in three chains side by side, each with its log in
# build/: release 1.0 to GDS, then the sign-off of cpr beside the leakage
# ECO, its views, the sign-off of cpr_eco and the reports of both databases;
# and releases 1.1 and 1.3, each through its whole flow, leakage ECO, views
# and sign-off. Detailed routes and sign-off runs take up to 26 GB each, so
# they hold MEMORY_LOCK and run one at a time. The target fails if any step
# fails. Each release also has a target of its own. Release 1.2 was never
# released and is not built.
SIGNOFF_ARGS ?=
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) signoff-release-1.0 > build/signoff-1.0.log 2>&1 & first=$$!; \
	$(MAKE) acq-signoff > build/signoff-cpr_acq.log 2>&1 & second=$$!; \
	$(MAKE) fix-signoff > build/signoff-cpr_fix.log 2>&1 & third=$$!; \
	wait $$first || { status=1; echo "signoff: release 1.0 failed, see build/signoff-1.0.log"; }; \
	wait $$second || { status=1; echo "signoff: release 1.1 failed, see build/signoff-cpr_acq.log"; }; \
	wait $$third || { status=1; echo "signoff: release 1.3 failed, see build/signoff-cpr_fix.log"; }; \
	grep -h "^SIGNOFF" build/signoff-cpr.log build/signoff-cpr_eco.log build/signoff-cpr_acq.log \
		build/signoff-cpr_fix.log; \
	exit $$status

signoff-release-1.1: acq-signoff

signoff-release-1.3: fix-signoff

signoff-release-1.0: final
	status=0; \
	$(MAKE) signoff-checks > build/signoff-cpr.log 2>&1 & cpr=$$!; \
	{ $(MAKE) leakage views signoff-eco-checks && $(MAKE) -j4 eco-reports; } > build/signoff-cpr_eco.log 2>&1 & eco=$$!; \
	wait $$cpr || { status=1; echo "signoff: cpr failed, see build/signoff-cpr.log"; }; \
	wait $$eco || { status=1; echo "signoff: cpr_eco failed, see build/signoff-cpr_eco.log"; }; \
	exit $$status

signoff-checks:
	status=0; \
	$(MEMORY_LOCK) $(SIGNOFF) run $(CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(FLOW_RESULTS)/6_final.odb || status=1; \
	scripts/fourstate.sh design.json || status=1; \
	$(MAKE) vt-mix-stages || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) macro-row || status=1; \
	exit $$status

# Renew runs/signoff.csv from a whole run (not in CI)
record:
	$(SIGNOFF) run $(CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) --record

ci: pilot-map vt-mix-test macro-row-test check-floorplan-test fourstate-test fourstate acq-fourstate fix-fourstate \
	bench acq-bench fix-function fix-defects-on-1.1 ci-global-place ci-place vt-mix early scan-shift scan-shift-test

clean:
	rm -rf build/flow build/signoff build/fourstate build/fourstate-fault build/scan-shift
