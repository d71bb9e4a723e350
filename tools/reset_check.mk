# ===========================================================================
# reset_check.mk  Four-state reset simulation of the top with partitions
# ===========================================================================

RESET_CHECK_DIR     ?= build/checks/reset
RESET_CHECK_RTL     ?= rtl
RESET_CHECK_SEEDS   ?= 1 2 3 4
RESET_CHECK_CYCLES  ?= 4
RESET_CHECK_THREADS ?= 3

# Blocks of the top that start at 1 in ones_start_in_reset, whose reset block
# starts at 0. With every bit at 1 the reset synchronizer starts released, and
# the top's first edges rewrite most registers before reset reaches them,
# which hides a register that reset leaves alone.
RESET_CHECK_ONES_MODULES = izoard_clock_root izoard_clock_gate izoard_ingress izoard_hash izoard_crossbar \
                           izoard_request_link izoard_merge_queue izoard_lane_packer izoard_spill_lane \
                           izoard_counters izoard_gate_control izoard_partition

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
	$(call reset_check_run,ones_start,1,--two-state=1 --two-state-module izoard) \
	$(call reset_check_run,ones_start_in_reset,1,--x-initial 0 --two-state=1 $(foreach module,$(RESET_CHECK_ONES_MODULES),--two-state-module $(module))) \
	$(foreach seed,$(RESET_CHECK_SEEDS),$(call reset_check_run,random_start_$(seed),$(seed),--two-state=random:$(seed) --two-state-module izoard)) \
	test $$failed -eq 0
