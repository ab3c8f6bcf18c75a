# ----------------------------------------------------------------------------
# release.mk: hand-off views, the release and their checks
# ----------------------------------------------------------------------------

.PHONY: views release release-refresh check-handoff-sdc check-handoff-sdc-bad \
        check-pins check-pins-bad compare-model compare-model-bad

export VIEWS   ?= build/views
RELEASE        ?= build/release
RELEASE_SAVED   = release/1.6
VIEW_LOGS       = $(VIEWS)/logs
VIEW_CASES      = $(VIEWS)/cases
VIEW_KIT        = $(VIEWS)/kit
VIEW_CORNERS    = SS TT FF
VIEW_MODES      = func func_1ghz shift shift_1ghz
MODEL_ROLES     = late early

# Timing models of each speed grade, from its functional mode
MODEL_GRADES    = func func_1ghz
model_name      = rast_tile$(subst func,,$(1))
MODEL_LIBS      = $(foreach grade,$(MODEL_GRADES),$(foreach corner,$(VIEW_CORNERS),$(foreach role,$(MODEL_ROLES),\
                    $(call model_name,$(grade))_$(corner)_$(role).lib)))
VIEW_GENERATOR  = flow/views.tcl, make release
SIGNOFF_SDC     = /opt/signoff/sdc.tcl

STA           ?= sta -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_RUN   = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
RELEASE_FILE   = $(PYTHON) scripts/release_file.py

# Text views, kept in the repository as well
RELEASE_TEXT  = rast_tile.lef rast_tile_pins.csv rast_tile_clock_route.rpt $(MODEL_LIBS) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),rast_tile_$(mode)_$(corner).sdc))

# Large views, identified by the manifest alone
RELEASE_LARGE = rast_tile.gds rast_tile.v rast_tile_physical.v \
                $(foreach corner,$(VIEW_CORNERS),rast_tile_$(corner).spef)

RELEASE_FILES = $(sort $(RELEASE_TEXT) $(RELEASE_LARGE))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session of flow/views.tcl: name, step variables, tool
define view_session
	@mkdir -p $(VIEW_LOGS)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	env $(2) $(3) flow/views.tcl > $(VIEW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(VIEW_LOGS)/$(1).log; echo "views: $(1) failed, see $(VIEW_LOGS)/$(1).log"; exit 1; }; \
	grep -E ' setup WNS ' $(VIEW_LOGS)/$(1).log || true; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Each timer session holds the whole routed layout in about 2 GB, so the
# sessions may run side by side (make -j6 release) where memory allows

views: $(addprefix $(VIEWS)/,$(RELEASE_FILES))

# ----------------------------------------------------------------------------
# Kit's Liberty by corner
# ----------------------------------------------------------------------------

# The timer sessions read the kit's Liberty with the clock gates' falling
# arcs mended, as sign-off does, so that shift mode times the registers
# behind the gates that scan_en holds open
VIEW_KIT_LISTS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_KIT)/$(corner).list)

$(VIEW_KIT)/%.list: scripts/kit_liberty.py
	@$(PYTHON) scripts/kit_liberty.py --platform $(PLATFORM_DIR) --corner $* --out $(VIEW_KIT) > /dev/null

# ----------------------------------------------------------------------------
# Abstract, netlists and layout
# ----------------------------------------------------------------------------

$(VIEW_LOGS)/rast_tile.written.lef $(VIEWS)/rast_tile.v $(VIEWS)/rast_tile_physical.v &: \
		flow/views.tcl $(RESULTS)/final.odb
	$(call view_session,abstract,VIEW_STEP=abstract,$(PNR))

$(VIEWS)/rast_tile.lef: $(VIEW_LOGS)/rast_tile.written.lef scripts/release_file.py
	@$(RELEASE_FILE) --generator "$(VIEW_GENERATOR)" $< $@

# The kit ships no layout for its SRAM models, so they stay empty cells
# under their own names, and the chip supplies their layout
$(VIEWS)/rast_tile.gds: $(RESULTS)/final.gds scripts/release_file.py
	@mkdir -p $(@D)
	@$(RELEASE_FILE) --generator "$(VIEW_GENERATOR)" $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEW_LOGS)/rast_tile.written.spef: flow/views.tcl $(RESULTS)/final.def
	$(call view_session,extract,VIEW_STEP=extract,$(OPENROAD_RUN))

# One extraction serves every corner, as the kit has one set of rules
$(VIEWS)/rast_tile_%.spef: $(VIEW_LOGS)/rast_tile.written.spef scripts/release_file.py
	@$(RELEASE_FILE) --generator "$(VIEW_GENERATOR)" $< $@

# ----------------------------------------------------------------------------
# Constraints, one file a mode and corner
# ----------------------------------------------------------------------------

# The grade's derates and the reference register of each port budget
# differ by corner, so each mode has one file for each corner
define constraints_rule
$(VIEW_LOGS)/rast_tile_$(1)_$(2).written.sdc: flow/views.tcl constraints/$(1).sdc constraints/grade.tcl constraints/func_common.tcl constraints/shift_common.tcl \
		$(SIGNOFF_SDC) $(RESULTS)/final.def $(VIEWS)/rast_tile_$(2).spef $(VIEW_KIT)/$(2).list
	$$(call view_session,constraints_$(1)_$(2),VIEW_STEP=constraints VIEW_MODE=$(1) VIEW_CORNER=$(2),$$(OPENROAD_RUN))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call constraints_rule,$(mode),$(corner)))))

$(VIEWS)/rast_tile_%.sdc: $(VIEW_LOGS)/rast_tile_%.written.sdc scripts/release_file.py
	@$(RELEASE_FILE) --generator "$(VIEW_GENERATOR)" $< $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# A late and an early library a grade and corner, from one session: a timer
# reads the first for its late paths and the second for its early paths
define model_rule
$(VIEW_LOGS)/$(call model_name,$(1))_$(2)_late.written.lib $(VIEW_LOGS)/$(call model_name,$(1))_$(2)_early.written.lib &: \
		flow/views.tcl $(VIEWS)/rast_tile_$(1)_$(2).sdc $(VIEWS)/rast_tile.v \
		$(VIEWS)/rast_tile_$(2).spef $(VIEW_KIT)/$(2).list
	$$(call view_session,model_$(1)_$(2),VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2),$$(STA))
endef
$(foreach grade,$(MODEL_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(grade),$(corner)))))

# The libraries as written are kept beside the session's log
.SECONDARY: $(addprefix $(VIEW_LOGS)/,$(MODEL_LIBS:.lib=.written.lib))

$(VIEWS)/rast_tile_%.lib: $(VIEW_LOGS)/rast_tile_%.written.lib scripts/release_file.py
	@$(RELEASE_FILE) --generator "$(VIEW_GENERATOR)" $< $@

# ----------------------------------------------------------------------------
# Pin map and clock-route report
# ----------------------------------------------------------------------------

$(VIEWS)/rast_tile_pins.csv: $(RESULTS)/final.def scripts/pin_map.py \
		$(VIEWS)/rast_tile_func_SS.sdc $(VIEWS)/rast_tile_shift_SS.sdc
	@$(PYTHON) scripts/pin_map.py $< $@ --generator "scripts/pin_map.py, make release" \
	  --sdc func=$(VIEWS)/rast_tile_func_SS.sdc shift=$(VIEWS)/rast_tile_shift_SS.sdc \
	  || { rm -f $@; exit 1; }

$(VIEWS)/rast_tile_clock_route.rpt: $(RESULTS)/final.odb scripts/clock_route_report.tcl scripts/release_file.py
	@mkdir -p $(VIEW_LOGS)
	@ROUTED=$< REPORT=$(VIEW_LOGS)/clock_route.rpt $(PNR) scripts/clock_route_report.tcl \
	  > $(VIEW_LOGS)/clock_route.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEW_LOGS)/clock_route.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(VIEW_LOGS)/clock_route.log; then \
	  echo "views: the clock-route report failed, see $(VIEW_LOGS)/clock_route.log"; exit 1; fi
	@$(RELEASE_FILE) --generator "scripts/clock_route_report.tcl, make release" $(VIEW_LOGS)/clock_route.rpt $@

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# The release folder is made afresh, so that the manifest lists every file
# in it and nothing else
release: views
	@rm -rf $(RELEASE).next
	@mkdir -p $(RELEASE).next
	@cp $(addprefix $(VIEWS)/,$(RELEASE_FILES)) $(RELEASE).next/
	@cd $(RELEASE).next && sha256sum $(RELEASE_FILES) > MANIFEST.sha256
	@rm -rf $(RELEASE)
	@mv $(RELEASE).next $(RELEASE)
	@cat $(RELEASE)/MANIFEST.sha256

# The text views and the manifest go into the repository, from a release
# whose files still match its manifest
release-refresh:
	@cd $(RELEASE) && sha256sum --check --quiet MANIFEST.sha256
	@mkdir -p $(RELEASE_SAVED)
	@rm -f $(addprefix $(RELEASE_SAVED)/,$(RELEASE_FILES) MANIFEST.sha256)
	cp $(addprefix $(RELEASE)/,$(RELEASE_TEXT) MANIFEST.sha256) $(RELEASE_SAVED)/

# ----------------------------------------------------------------------------
# Checks on the release
# ----------------------------------------------------------------------------

# Sign-off's report of the same layout and constraints
# Sign-off's reports of the same layout and constraints, by grade
SIGNOFF_REPORT      ?= build/signoff/rast_tile/report.json
SIGNOFF_REPORT_1GHZ ?= build/signoff/rast_tile_1ghz/report.json

HANDOFF_SDC   = $(PYTHON) scripts/handoff_sdc/run.py --views $(RELEASE) --kit $(VIEW_KIT) \
                  --sta "$(STA)" --signoff $(SIGNOFF_REPORT) --layout-def $(RESULTS)/final.def
HANDOFF_1GHZ  = $(PYTHON) scripts/handoff_sdc/run.py --views $(RELEASE) --kit $(VIEW_KIT) \
                  --sta "$(STA)" --signoff $(SIGNOFF_REPORT_1GHZ) --layout-def $(RESULTS)/final.def \
                  --modes func_1ghz shift_1ghz --signoff-modes func shift
PIN_AGREEMENT = $(PYTHON) scripts/pin_agreement.py --pins $(RELEASE)/rast_tile_pins.csv \
                  --netlist $(RELEASE)/rast_tile.v --physical-netlist $(RELEASE)/rast_tile_physical.v \
                  --liberty $(addprefix $(RELEASE)/,$(MODEL_LIBS))

# Each mode and corner in a fresh timer with the hand-off files alone
# Both grades, each against its own sign-off
check-handoff-sdc: $(VIEW_KIT_LISTS)
	@status=0; \
	$(HANDOFF_SDC) --work $(VIEWS)/readback || status=1; \
	$(HANDOFF_1GHZ) --work $(VIEWS)/readback_1ghz || status=1; \
	exit $$status

# One port of the east interface misspelt in the functional SDC of the slow
# corner: the timer must be seen to report it
check-handoff-sdc-bad: $(VIEW_KIT_LISTS)
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) tests/cases/sdc_misspelt_port.py $(RELEASE)/rast_tile_func_SS.sdc $(VIEW_CASES)/sdc_misspelt_port.sdc
	$(call expect_failure,$(HANDOFF_SDC) --modes func --corners SS --sdc-override $(VIEW_CASES)/sdc_misspelt_port.sdc \
	  --work $(VIEWS)/readback_bad,$(VIEW_CASES)/sdc_misspelt_port.out,^handoff_sdc: FAIL func/SS: the timer said .*east_redy)

# The footprint is release 1.4's: its LEF pins and pin map, byte for byte
PINS_FROZEN    ?= release/1.4
PINS_UNCHANGED  = $(PYTHON) scripts/pins_unchanged.py --lef $(RELEASE)/rast_tile.lef --pins $(RELEASE)/rast_tile_pins.csv \
                    --frozen-lef $(PINS_FROZEN)/rast_tile.lef --frozen-pins $(PINS_FROZEN)/rast_tile_pins.csv

check-pins:
	@status=0; \
	$(PIN_AGREEMENT) --lef $(RELEASE)/rast_tile.lef || status=1; \
	$(PINS_UNCHANGED) || status=1; \
	exit $$status

# The LEF without the top bit of east_data
check-pins-bad:
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) tests/cases/lef_short_bus.py $(RELEASE)/rast_tile.lef $(VIEW_CASES)/lef_short_bus.lef
	$(call expect_failure,$(PIN_AGREEMENT) --lef $(VIEW_CASES)/lef_short_bus.lef,$(VIEW_CASES)/lef_short_bus.out,^pin_agreement: FAIL LEF east_data: bits 0 to 254$(comma) pin map bits 0 to 255$$)

comma := ,

# The late and early models against flat timing of the same ports, by corner:
# every port without a bound within 3 ps either way, the setup of the ports
# under a max_delay bound never optimistic
MODEL_CORNERS ?= $(VIEW_CORNERS)
MODEL_TIMING   = $(PYTHON) scripts/model_timing/run.py --kit $(VIEW_KIT) --sta "$(STA)" --corners $(MODEL_CORNERS)

compare-model: $(VIEW_KIT_LISTS)
	@status=0; \
	$(MODEL_TIMING) --views $(RELEASE) --work $(VIEWS)/model_timing || status=1; \
	$(MODEL_TIMING) --grade _1ghz --views $(RELEASE) --work $(VIEWS)/model_timing_1ghz || status=1; \
	exit $$status

# The fast corner's early library replaced by its late library, as release
# 1.0 modelled every output: the early clock to output must fail
MODEL_BAD = $(VIEW_CASES)/early_library_late_arcs

compare-model-bad: $(VIEW_KIT_LISTS)
	@rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)
	@for file in rast_tile.v rast_tile_FF.spef rast_tile_func_FF.sdc rast_tile_FF_late.lib; do \
	  ln -s $(abspath $(RELEASE))/$$file $(MODEL_BAD)/$$file; done
	@$(PYTHON) tests/cases/early_library_late_arcs.py $(RELEASE)/rast_tile_FF_late.lib $(MODEL_BAD)/rast_tile_FF_early.lib
	$(call expect_failure,$(MODEL_TIMING) --corners FF --views $(MODEL_BAD) --work $(MODEL_BAD)/work,$(VIEW_CASES)/early_library_late_arcs.out,^model_timing: FAIL FF clock to output$(comma) early)
