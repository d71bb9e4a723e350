# ===========================================================================
# reset_check.mk  Four-state reset simulation of the top with partitions
# ===========================================================================

RESET_CHECK_DIR     ?= build/checks/reset
RESET_CHECK_RTL     ?= rtl
RESET_CHECK_SEEDS   ?= 1 2 3 4
RESET_CHECK_CYCLES  ?= 4
RESET_CHECK_THREADS ?= 3

RESET_CHECK_FILES = $(RESET_CHECK_RTL)/common/izoard_pkg.sv \
                    $(RESET_CHECK_RTL)/partition/izoard_partition_pkg.sv \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(RESET_CHECK_RTL)/common/*.sv) \
                                                 $(wildcard $(RESET_CHECK_RTL)/partition/*.sv) \
                                                 $(wildcard $(RESET_CHECK_RTL)/top/*.sv))) \
                    $(wildcard sim/fakeram_*.v) $(wildcard sim/cells/*.v) \
                    tests/reset/izoard_reset_check.sv

# $(call reset_check_run,NAME,SEED,EXTRA OPTIONS)
# A run passes only when the simulator exits 0 and the bench's last word is
# its pass line.
reset_check_run = \
  poppy sim --threads $(RESET_CHECK_THREADS) --timescale 1ns/1ps $(RESET_CHECK_FILES) \
    --top izoard_reset_check --seed $(2) $(3) +seed=$(2) +reset_cycles=$(RESET_CHECK_CYCLES) \
    > $(RESET_CHECK_DIR)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && tail -1 $(RESET_CHECK_DIR)/$(1).log | grep -qx 'RESET CHECK PASS'; then \
    echo "reset check $(1): PASS"; \
  else \
    echo "reset check $(1): FAIL (exit $$status)"; grep -E 'ERROR|FAIL' $(RESET_CHECK_DIR)/$(1).log | head -10; failed=1; \
  fi;

.PHONY: reset-check
reset-check:
	@for file in $(RESET_CHECK_FILES); do test -f $$file || { echo "reset check: no $$file"; exit 1; }; done
	@mkdir -p $(RESET_CHECK_DIR)
	@failed=0; \
	$(call reset_check_run,unknown_start,1,) \
	$(foreach seed,$(RESET_CHECK_SEEDS),$(call reset_check_run,random_start_$(seed),$(seed),--two-state=random:$(seed) --two-state-module izoard)) \
	test $$failed -eq 0
