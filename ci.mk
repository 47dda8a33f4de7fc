# Continuous integration

.PHONY: ci-global-place

# The flow through global placement without the checks of ci-place, so that
# CI can run those beside the other checks on the same database (make
# ci-place then finds it built and only checks it)
ci-global-place: $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) 3_3_place_gp
