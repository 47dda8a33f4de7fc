# Leakage recovery on the signed, routed database (variant leakage)

LEAKAGE_RESULTS = $(FLOW_WORK)/results/asap7/cpr/leakage
LEAKAGE_LOGS = $(FLOW_WORK)/logs/asap7/cpr/leakage
LEAKAGE_GUARD_SETUP = 2
LEAKAGE_GUARD_HOLD = 2
LEAKAGE_THRESHOLDS = 200 120 80 50 35 25 18 12 8 5

LEAKAGE_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc \
	eco/leakage.tcl eco/eco.mk

.PHONY: leakage leakage-reports

# The stage reruns when its inputs' content changes, not their dates
leakage:
	test -s $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(LEAKAGE_RESULTS)
	sha256sum $(LEAKAGE_INPUTS) > $(LEAKAGE_RESULTS)/inputs.sha256.new
	if cmp -s $(LEAKAGE_RESULTS)/inputs.sha256.new $(LEAKAGE_RESULTS)/inputs.sha256 && \
	   test -s $(LEAKAGE_RESULTS)/6_final.gds; then \
		echo "leakage: inputs unchanged, $(LEAKAGE_RESULTS)/6_final.odb kept"; \
	else \
		rm -f $(LEAKAGE_RESULTS)/6_* $(LEAKAGE_RESULTS)/inputs.sha256 && \
		$(ORFS) FLOW_VARIANT=leakage run RUN_SCRIPT=$(CURDIR)/eco/leakage.tcl RUN_LOG_NAME_STEM=6_0_leakage \
			CPR_LEAKAGE_SOURCE=$(FLOW_RESULTS)/6_final.odb CPR_LEAKAGE_SPEF=$(FLOW_RESULTS)/6_final.spef \
			CPR_LEAKAGE_GUARD_SETUP=$(LEAKAGE_GUARD_SETUP) CPR_LEAKAGE_GUARD_HOLD=$(LEAKAGE_GUARD_HOLD) \
			CPR_LEAKAGE_THRESHOLDS='$(LEAKAGE_THRESHOLDS)' && \
		test -s $(LEAKAGE_RESULTS)/6_1_fill.odb && \
		cp $(FLOW_RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/6_1_fill.sdc && \
		cp $(FLOW_RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=leakage SKIP_REPORT_METRICS=1 do-6_report do-gds && \
		test -s $(LEAKAGE_RESULTS)/6_final.odb && \
		test -s $(LEAKAGE_RESULTS)/6_final.gds && \
		mv $(LEAKAGE_RESULTS)/inputs.sha256.new $(LEAKAGE_RESULTS)/inputs.sha256; \
	fi
	cp $(FLOW_RESULTS)/scan_chains.txt $(LEAKAGE_RESULTS)/scan_chains.txt

# Sign-off of the ECO level and our own checks on its database
LEAKAGE_CONFIG = signoff/cpr_eco.toml

.PHONY: signoff-eco-checks vt-mix-leakage record-eco

vt-mix-leakage:
	mkdir -p $(FLOW_WORK)/netlists
	CPR_NETLIST_DB=$(LEAKAGE_RESULTS)/6_final.odb CPR_NETLIST=$(FLOW_WORK)/netlists/leakage_6_final.v \
		openroad -no_init -no_splash -exit flow/tcl/write_netlist.tcl > $(FLOW_WORK)/netlists/leakage_6_final.log 2>&1
	$(PYTHON) scripts/vt_mix.py $(FLOW_WORK)/netlists/leakage_6_final.v --label leakage --max-slvt 35 --min-rvt 30

signoff-eco-checks:
	status=0; \
	$(MEMORY_LOCK) $(SIGNOFF) run $(LEAKAGE_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(LEAKAGE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) vt-mix-leakage || status=1; \
	exit $$status

# Renew the ECO level's row of runs/signoff.csv from a whole run (not in CI)
record-eco:
	$(SIGNOFF) run $(LEAKAGE_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) --record

# Timing of both databases per mode and corner, and power at TT, each in a
# session of its own with the flow's extracted parasitics (make -j4 runs four
# side by side)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/cpr/eco-reports
ECO_REPORT_FILES = $(foreach variant,base leakage,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
	$(ECO_REPORTS)/$(variant)_$(mode)_$(corner).rpt)))

.PHONY: eco-reports
eco-reports: $(ECO_REPORT_FILES)
	grep -h "^cpr report" $(ECO_REPORT_FILES) | sort > $(ECO_REPORTS)/summary.txt
	cat $(ECO_REPORTS)/summary.txt
	test $$(grep -c "setup .* hold" $(ECO_REPORTS)/summary.txt) -eq 12
	test $$(grep -c "power total" $(ECO_REPORTS)/summary.txt) -eq 2

$(ECO_REPORTS)/%.rpt: FORCE
	mkdir -p $(ECO_REPORTS)
	$(ORFS) FLOW_VARIANT=$(word 1,$(subst _, ,$*)) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=cpr_report_$* \
		CPR_REPORT_DB=$(FLOW_WORK)/results/asap7/cpr/$(word 1,$(subst _, ,$*))/6_final.odb \
		CPR_REPORT_SPEF=$(FLOW_WORK)/results/asap7/cpr/$(word 1,$(subst _, ,$*))/6_final.spef \
		CPR_REPORT_NAME=$(word 1,$(subst _, ,$*)) CPR_REPORT_MODE=$(word 2,$(subst _, ,$*)) \
		CPR_REPORT_CORNER=$(word 3,$(subst _, ,$*)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
