# Release 1.2 (level cpr_track): an acquiring column's F follows the lowest
# locked column every cycle. The change is eco/track.patch, applied to a copy
# of release 1.1's own units in build/rtl-track, which design_track.json
# names beside the unchanged files of rtl/.

TRACK_RTL = build/rtl-track
TRACK_PATCH = eco/track.patch
TRACK_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design_acq.json"))["files"] if f.startswith("rtl/acq/")))')
TRACK_CONFIG = signoff/cpr_track.toml

.PHONY: track-rtl track-vectors track-bench track-function track-fourstate

# The copy is made again when the content of the patch, of a source or of
# the copy itself differs from the last one, whatever the file dates say
track-rtl:
	test -n "$(TRACK_SOURCES)"
	mkdir -p $(TRACK_RTL)
	sha256sum $(TRACK_SOURCES) $(TRACK_PATCH) > $(TRACK_RTL)/inputs.sha256.new
	if cmp -s $(TRACK_RTL)/inputs.sha256.new $(TRACK_RTL)/inputs.sha256 && \
	   sha256sum --quiet -c $(TRACK_RTL)/outputs.sha256 > /dev/null 2>&1; then \
		rm $(TRACK_RTL)/inputs.sha256.new; \
		echo "track-rtl: patch and sources unchanged, $(TRACK_RTL) kept"; \
	else \
		rm -f $(TRACK_RTL)/*.sv $(TRACK_RTL)/inputs.sha256 $(TRACK_RTL)/outputs.sha256 && \
		cp $(TRACK_SOURCES) $(TRACK_RTL)/ && \
		patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(TRACK_RTL) < $(TRACK_PATCH) && \
		sha256sum $(TRACK_RTL)/*.sv > $(TRACK_RTL)/outputs.sha256 && \
		mv $(TRACK_RTL)/inputs.sha256.new $(TRACK_RTL)/inputs.sha256; \
	fi

track-vectors:
	$(PYTHON) model/scenarios.py --release 1.2

track-bench: track-rtl
	$(SIGNOFF) run $(TRACK_CONFIG) --only lock,design,bench --out build/signoff/bench-track

track-function: track-rtl
	$(SIGNOFF) run $(TRACK_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-track

track-fourstate: track-rtl
	scripts/fourstate.sh design_track.json
