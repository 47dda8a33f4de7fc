# Release 1.1 (level cpr_acq): acquisition from any carrier phase. The
# changed units are in rtl/acq (design_acq.json), and the level is built
# through the whole flow at release 1.0's frozen outline in a work folder of
# its own, with its own leakage ECO, views and sign-off.

ACQ_WORK = $(CURDIR)/build/flow-acq
ACQ_RESULTS = $(ACQ_WORK)/results/asap7/cpr
ACQ_CONFIG = signoff/cpr_acq.toml
ACQ_VIEWS = build/views-acq
# The level is built at a thread count of its own, so that it repeats exactly
# when make signoff runs it beside release 1.0's chains
ACQ_CORES = 6
ACQ_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(ACQ_WORK) CPR_RELEASE=1.1 FLOW_CORES=$(ACQ_CORES)

.PHONY: acq-vectors acq-bench acq-function acq-fourstate acq-final acq-leakage acq-views acq-views-commit \
	acq-signoff acq-signoff-checks acq-record acq-place

acq-vectors:
	$(PYTHON) model/scenarios.py --release 1.1

acq-bench:
	$(SIGNOFF) run $(ACQ_CONFIG) --only lock,design,bench --out build/signoff/bench-acq

acq-function:
	$(SIGNOFF) run $(ACQ_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-acq

acq-fourstate:
	scripts/fourstate.sh design_acq.json

acq-place:
	$(ACQ_MAKE) place

acq-final:
	$(ACQ_MAKE) final

acq-leakage:
	$(ACQ_MAKE) leakage

acq-views:
	$(ACQ_MAKE) views VIEWS_DIR=$(ACQ_VIEWS)

acq-views-commit:
	$(ACQ_MAKE) views-check VIEWS_DIR=$(ACQ_VIEWS)
	mkdir -p views/acq
	cp $(ACQ_VIEWS)/vreden_cpr.lef $(ACQ_VIEWS)/vreden_cpr_ss.lib $(ACQ_VIEWS)/vreden_cpr_tt.lib \
		$(ACQ_VIEWS)/vreden_cpr_ff.lib views/acq/

# Sign-off of release 1.1 and our own checks on its databases
acq-signoff-checks:
	status=0; \
	$(MEMORY_LOCK) $(SIGNOFF) run $(ACQ_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(ACQ_WORK)) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(ACQ_RESULTS)/leakage/6_final.odb || status=1; \
	scripts/fourstate.sh design_acq.json || status=1; \
	$(ACQ_MAKE) vt-mix-stages || status=1; \
	$(ACQ_MAKE) vt-mix-leakage || status=1; \
	$(ACQ_MAKE) check-floorplan || status=1; \
	$(ACQ_MAKE) macro-row || status=1; \
	exit $$status

acq-signoff: acq-final
	status=0; \
	$(MAKE) acq-leakage acq-views || status=1; \
	$(MAKE) acq-signoff-checks || status=1; \
	exit $$status

acq-record:
	$(SIGNOFF) run $(ACQ_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(ACQ_WORK)) --record
