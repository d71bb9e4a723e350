# ===========================================================================
# ci.mk  Checks on the placed partition for continuous integration
# ===========================================================================

PLACE_CHECK_MODES := func shift capture
PLACE_CHECK_DIR   := build/ci/place_checks

# The timer reports an SDC name that matches nothing, and unconstrained
# endpoints, as warnings only, so the log is searched for them.
PLACE_CHECK_PATTERN := STA-036[0-9]|not found|unconstrained endpoints

.PHONY: place-checks
place-checks: $(PARTITION_DIR)/place.odb
	mkdir -p $(PLACE_CHECK_DIR)
	for mode in $(PLACE_CHECK_MODES); do \
	  log=$(PLACE_CHECK_DIR)/$$mode.log; \
	  CHECK_DB=$(PARTITION_DIR)/place.odb CHECK_SDC=$(PARTITION_SDC) SIGNOFF_MODE=$$mode \
	  LIB_FILES="$(LIBS_SS)" ADDITIONAL_LIBS="$(MACRO_LIBS)" \
	  $(PNR) -exit -no_splash -no_init -threads 2 -log $$log flow/place_checks.tcl > /dev/null \
	    || { tail -20 $$log; exit 1; }; \
	  if grep -E "$(PLACE_CHECK_PATTERN)" $$log; then echo "place checks: $$mode mode failed"; exit 1; fi; \
	  grep -q "place checks: every check passed" $$log || { echo "place checks: $$mode mode gave no verdict"; exit 1; }; \
	done
