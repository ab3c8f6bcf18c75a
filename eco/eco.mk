# ----------------------------------------------------------------------------
# eco.mk: release 1.3, a functional ECO on the routed layout
# ----------------------------------------------------------------------------

.PHONY: eco-src eco-synth eco-plan eco-layout eco-gds eco-release eco-sim \
        eco-own-checks eco-signoff eco-signoff-ci

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_DESIGN   = eco/design.json
ECO_CONFIG   = signoff/rast_tile_eco.toml
ECO_PATCHES  = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

# The frozen sources, copied and patched
ECO_BASE     = $(RTL) $(BENCH_FILES) $(SIM_MODELS)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))

# ============================================================================
# Patched sources
# ============================================================================
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(ECO_BASE) $(ECO_PATCHES) FORCE
	$(call content_stamp,patch -p1)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;
