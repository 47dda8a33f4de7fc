# Release 1.3 (level cpr_fix): release 1.1 with four port-level defects
# mended: lanes cleared at a core reset, core_ready held low after every core
# reset, the enable load from an acquiring column while none is locked, and
# one F for every enabled column at the common-only weighting. The change is
# eco/fix.patch on a copy of release 1.1's own units and of the ring node in
# build/rtl-fix, which design_fix.json names beside the unchanged files of
# rtl/. The level is built through the whole flow at the frozen outline in a
# work folder of its own, with its own leakage ECO, views and sign-off.

FIX_RTL = build/rtl-fix
FIX_PATCH = eco/fix.patch
FIX_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design_acq.json"))["files"] if f.startswith("rtl/acq/") or f == "rtl/cpr_ring_node.sv"))')
FIX_WORK = $(CURDIR)/build/flow-fix
FIX_RESULTS = $(FIX_WORK)/results/asap7/cpr
FIX_CONFIG = signoff/cpr_fix.toml
FIX_VIEWS = build/views-fix
# A thread count of its own, so that the level repeats exactly
FIX_CORES = 8
FIX_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(FIX_WORK) CPR_RELEASE=1.3 FLOW_CORES=$(FIX_CORES)

.PHONY: fix-rtl fix-vectors fix-bench fix-defects-on-1.1 fix-function fix-fourstate fix-synth fix-place \
	fix-final fix-leakage fix-image fix-views fix-views-commit fix-signoff fix-signoff-checks fix-record

# The copy is made again when the content of the patch, of a source or of
# the copy itself differs from the last one, whatever the file dates say
fix-rtl:
	test -n "$(FIX_SOURCES)"
	mkdir -p $(FIX_RTL)
	sha256sum $(FIX_SOURCES) $(FIX_PATCH) > $(FIX_RTL)/inputs.sha256.new
	if cmp -s $(FIX_RTL)/inputs.sha256.new $(FIX_RTL)/inputs.sha256 && \
	   sha256sum --quiet -c $(FIX_RTL)/outputs.sha256 > /dev/null 2>&1; then \
		rm $(FIX_RTL)/inputs.sha256.new; \
		echo "fix-rtl: patch and sources unchanged, $(FIX_RTL) kept"; \
	else \
		rm -f $(FIX_RTL)/*.sv $(FIX_RTL)/inputs.sha256 $(FIX_RTL)/outputs.sha256 && \
		cp $(FIX_SOURCES) $(FIX_RTL)/ && \
		patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FIX_RTL) < $(FIX_PATCH) && \
		sha256sum $(FIX_RTL)/*.sv > $(FIX_RTL)/outputs.sha256 && \
		mv $(FIX_RTL)/inputs.sha256.new $(FIX_RTL)/inputs.sha256; \
	fi

fix-vectors:
	$(PYTHON) model/scenarios.py --release 1.3

fix-bench: fix-rtl
	$(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench --out build/signoff/bench-fix

# The cases of the four defects, each on release 1.1's RTL, where every one
# must fail on a mismatch
FIX_DEFECT_CASES = fix/reset_lanes fix/short_reset fix/acquiring_enable fix/weight_switch

fix-defects-on-1.1:
	$(PYTHON) scripts/cases_fail.py --design design_acq.json --out build/fix-defects-on-1.1 \
		--plusargs "+acquisition_pilots_max=20" $(FIX_DEFECT_CASES)

fix-function: fix-rtl
	$(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-fix

fix-fourstate: fix-rtl
	scripts/fourstate.sh design_fix.json

fix-synth: fix-rtl
	$(FIX_MAKE) synth

fix-place: fix-rtl
	$(FIX_MAKE) place

fix-final: fix-rtl
	$(FIX_MAKE) final

fix-leakage: fix-rtl
	$(FIX_MAKE) leakage

fix-image:
	CPR_IMAGE_RESOLUTION=0.2 $(FIX_MAKE) image IMAGE_DB=$(FIX_RESULTS)/leakage/6_final.odb IMAGE=$(CURDIR)/runs/layout_fix.png

fix-views:
	$(FIX_MAKE) views VIEWS_DIR=$(FIX_VIEWS)

fix-views-commit:
	$(FIX_MAKE) views-check VIEWS_DIR=$(FIX_VIEWS)
	mkdir -p views/fix
	cp $(FIX_VIEWS)/vreden_cpr.lef $(FIX_VIEWS)/vreden_cpr_ss.lib $(FIX_VIEWS)/vreden_cpr_tt.lib \
		$(FIX_VIEWS)/vreden_cpr_ff.lib views/fix/

# Sign-off of release 1.3 and our own checks on its databases
fix-signoff-checks: fix-rtl
	status=0; \
	$(MEMORY_LOCK) $(SIGNOFF) run $(FIX_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FIX_WORK)) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(FIX_RESULTS)/leakage/6_final.odb || status=1; \
	scripts/fourstate.sh design_fix.json || status=1; \
	$(FIX_MAKE) vt-mix-stages || status=1; \
	$(FIX_MAKE) vt-mix-leakage || status=1; \
	$(FIX_MAKE) check-floorplan || status=1; \
	$(FIX_MAKE) macro-row || status=1; \
	exit $$status

fix-signoff: fix-final
	status=0; \
	$(MAKE) fix-leakage fix-views || status=1; \
	$(MAKE) fix-signoff-checks || status=1; \
	exit $$status

fix-record: fix-rtl
	$(SIGNOFF) run $(FIX_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FIX_WORK)) --record
