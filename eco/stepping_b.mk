# ===========================================================================
# stepping_b.mk  Stepping B RTL: patched copy and elaboration
# ===========================================================================

ECO_B_DIR   ?= build/eco-b
ECO_B_PATCH := eco/stepping_b/rtl.patch

# The patch adds no file, so the base lists name the patched files too
eco_b_files = $(patsubst rtl/%,$(ECO_B_DIR)/rtl/%,$(1))

ECO_B_RTL_COMMON    = $(call eco_b_files,$(RTL_COMMON))
ECO_B_RTL_PARTITION = $(call eco_b_files,$(RTL_PARTITION))
ECO_B_RTL_TOP       = $(call eco_b_files,$(RTL_TOP))

.PHONY: eco-b-rtl eco-b-lint

# Fresh copy of the frozen RTL with the patch applied
eco-b-rtl:
	rm -rf $(ECO_B_DIR)/rtl
	mkdir -p $(ECO_B_DIR)
	cp -r rtl $(ECO_B_DIR)/rtl
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_B_DIR) < $(ECO_B_PATCH)

# The root lint target on the patched files, at every bank count
eco-b-lint: eco-b-rtl
	$(MAKE) lint CI_DIR=$(ECO_B_DIR) \
	  RTL_COMMON="$(ECO_B_RTL_COMMON)" \
	  RTL_PARTITION="$(ECO_B_RTL_PARTITION)" \
	  RTL_TOP="$(ECO_B_RTL_TOP)"
