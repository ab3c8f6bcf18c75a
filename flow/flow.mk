# ----------------------------------------------------------------------------
# flow.mk: layout stages, floorplan to detailed placement
# ----------------------------------------------------------------------------

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NETLIST      ?= build/synth/rast_tile.v
export SDC          ?= constraints/func_1ghz.sdc
export SHIFT_SDC    ?= constraints/shift_1ghz.sdc
export RESULTS      ?= build/flow

OPENROAD    ?= openroad
CONVERT     ?= convert
PYTHON      ?= python3
FLOW_LOGS    = $(RESULTS)/logs
FLOW_COMMON  = flow/common.tcl
CONSTRAINTS  = $(SDC) $(SHIFT_SDC) $(wildcard constraints/*.tcl)

.PHONY: floorplan scan pdn gpl spares stitch place picture check-layout check-layout-final check-layout-bad FORCE

floorplan: $(RESULTS)/1_floorplan.odb
scan:      $(RESULTS)/2_scan.odb
pdn:       $(RESULTS)/3_pdn.odb
gpl:       $(RESULTS)/4_global_place.odb
spares:    $(RESULTS)/4_spares.odb
stitch:    $(RESULTS)/5_stitch.odb
place:     $(RESULTS)/6_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, whatever their dates.
# Its stamp holds a digest of the inputs and is rewritten only when that moves.
define stamp_inputs
	@mkdir -p $(@D)
	@{ echo "$(PLATFORM_DIR) $(NETLIST) $(SDC) $(SHIFT_SDC)"; \
	   sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(PNR) flow/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_LOGS)/$(1).log; rm -f $@; \
	       echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(RESULTS)/1_floorplan.stamp: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(CONSTRAINTS) \
		release/1.1/rast_tile_pins.csv FORCE
	$(stamp_inputs)
$(RESULTS)/1_floorplan.odb: $(RESULTS)/1_floorplan.stamp
	$(call run_stage,1_floorplan,floorplan)

$(RESULTS)/2_scan.stamp: flow/scan_swap.tcl $(FLOW_COMMON) $(RESULTS)/1_floorplan.odb FORCE
	$(stamp_inputs)
$(RESULTS)/2_scan.odb: $(RESULTS)/2_scan.stamp
	$(call run_stage,2_scan,scan_swap)

$(RESULTS)/3_pdn.stamp: flow/pdn.tcl $(FLOW_COMMON) $(RESULTS)/2_scan.odb FORCE
	$(stamp_inputs)
$(RESULTS)/3_pdn.odb: $(RESULTS)/3_pdn.stamp
	$(call run_stage,3_pdn,pdn)

$(RESULTS)/4_global_place.stamp: flow/global_place.tcl $(FLOW_COMMON) $(RESULTS)/3_pdn.odb $(CONSTRAINTS) FORCE
	$(stamp_inputs)
$(RESULTS)/4_global_place.odb: $(RESULTS)/4_global_place.stamp
	$(call run_stage,4_global_place,global_place)

$(RESULTS)/4_spares.stamp: flow/spares.tcl $(FLOW_COMMON) $(RESULTS)/4_global_place.odb FORCE
	$(stamp_inputs)
$(RESULTS)/4_spares.odb: $(RESULTS)/4_spares.stamp
	$(call run_stage,4_spares,spares)

$(RESULTS)/5_stitch.stamp: flow/scan_stitch.tcl $(FLOW_COMMON) $(RESULTS)/4_spares.odb FORCE
	$(stamp_inputs)
$(RESULTS)/5_stitch.odb: $(RESULTS)/5_stitch.stamp
	$(call run_stage,5_stitch,scan_stitch)

$(RESULTS)/6_place.stamp: flow/place.tcl $(FLOW_COMMON) $(RESULTS)/5_stitch.odb $(CONSTRAINTS) FORCE
	$(stamp_inputs)
$(RESULTS)/6_place.odb: $(RESULTS)/6_place.stamp
	$(call run_stage,6_place,place)

# Each stage writes its DEF beside its database
$(RESULTS)/%.def: $(RESULTS)/%.odb ;

FORCE:

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

PICTURE_DEF ?= $(RESULTS)/6_place.def

picture: $(RESULTS)/layout.png

$(RESULTS)/layout.png: $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(RESULTS)/layout_large.png \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	$(CONVERT) $(RESULTS)/layout_large.png -resize 800x $@

# The spare cells alone, each cluster framed: flops blue, LVT gates and
# hold buffers green, ties orange, SLVT gates purple, revision ties red.
# Fails on a DEF without spares or without all sixteen revision ties.
.PHONY: spare-picture

SPARE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

spare-picture: $(RESULTS)/spares.png

$(RESULTS)/spares.png: $(PICTURE_DEF) scripts/spare_picture.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(PICTURE_DEF) --lef $(SPARE_LEFS) \
	  --out $(RESULTS)/spares_large.png
	$(CONVERT) $(RESULTS)/spares_large.png -resize 800x $@

PLACED_DEF    ?= $(RESULTS)/6_place.def
FLOORPLAN_DEF  = $(RESULTS)/2_scan.def
CHECK_LAYOUT   = $(PYTHON) scripts/check_layout.py --platform $(PLATFORM_DIR) \
                   --floorplan $(FLOORPLAN_DEF)

check-layout: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(CHECK_LAYOUT) --placed $(PLACED_DEF)

# The same, with the revision byte read again from the routed layout
FINAL_DEF ?= $(RESULTS)/final.def

check-layout-final: $(FLOORPLAN_DEF) $(PLACED_DEF) $(FINAL_DEF)
	$(CHECK_LAYOUT) --placed $(PLACED_DEF) --final $(FINAL_DEF)

# A copy of the placed DEF with west_valid moved to the east edge must fail
# the pin-edge check, and nothing else
BAD_PIN_DEF = $(RESULTS)/cases/pin_wrong_edge.def

check-layout-bad: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(PYTHON) tests/cases/pin_wrong_edge.py $(PLACED_DEF) $(BAD_PIN_DEF)
	@$(CHECK_LAYOUT) --placed $(BAD_PIN_DEF) > $(BAD_PIN_DEF).log; status=$$?; \
	cat $(BAD_PIN_DEF).log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(BAD_PIN_DEF).log) -eq 1 ] && \
	   grep -q '^FAIL pin edges .*west_valid' $(BAD_PIN_DEF).log; then \
	  echo "check-layout-bad: the pin on the wrong edge was caught"; \
	else \
	  echo "check-layout-bad: the check did not catch the pin on the wrong edge"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock trees, routing, ECO and final views
# ----------------------------------------------------------------------------

.PHONY: cts route eco final

cts:   $(RESULTS)/7_cts.odb
route: $(RESULTS)/8_route.odb
eco:   $(RESULTS)/9_eco.odb
final: $(RESULTS)/final.odb

$(RESULTS)/7_cts.stamp: flow/cts.tcl $(FLOW_COMMON) $(RESULTS)/6_place.odb $(CONSTRAINTS) FORCE
	$(stamp_inputs)
$(RESULTS)/7_cts.odb: $(RESULTS)/7_cts.stamp
	$(call run_stage,7_cts,cts)

# Detailed routing takes more threads than the other stages
ROUTE_THREADS ?= 8

# A hook that gives the leaf clock nets their own layers, where the tools
# provide one
export LAYER_HOOK ?= $(wildcard tools/route_layers.tcl)

$(RESULTS)/8_route.stamp: flow/route.tcl $(FLOW_COMMON) $(LAYER_HOOK) $(RESULTS)/7_cts.odb $(CONSTRAINTS) FORCE
	$(stamp_inputs)
$(RESULTS)/8_route.odb: export ROUTE_THREADS := $(ROUTE_THREADS)
$(RESULTS)/8_route.odb: $(RESULTS)/8_route.stamp
	$(call run_stage,8_route,route)

$(RESULTS)/9_eco.stamp: flow/eco.tcl $(FLOW_COMMON) $(LAYER_HOOK) $(RESULTS)/8_route.odb $(CONSTRAINTS) FORCE
	$(stamp_inputs)
$(RESULTS)/9_eco.odb: export ROUTE_THREADS := $(ROUTE_THREADS)
$(RESULTS)/9_eco.odb: $(RESULTS)/9_eco.stamp
	$(call run_stage,9_eco,eco)

$(RESULTS)/final.stamp: flow/final.tcl $(FLOW_COMMON) $(RESULTS)/9_eco.odb FORCE
	$(stamp_inputs)
$(RESULTS)/final.odb: $(RESULTS)/final.stamp
	$(call run_stage,final,final)

$(RESULTS)/final.v: $(RESULTS)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

.PHONY: gds clock-report clock-report-bad

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS       = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(RESULTS)/final.gds

# The kit ships no layout for its SRAM models, so they stay empty cells
$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/merge_gds.py
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	   --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	   > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { cat $(FLOW_LOGS)/gds.log; rm -f $@; echo "flow: gds failed"; exit 1; }
	@grep -v '^Warning' $(FLOW_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Clock-route report
# ----------------------------------------------------------------------------

# The routed layout that the report reads, a database or a DEF
CLOCK_ROUTED ?= $(RESULTS)/final.odb
CLOCK_REPORT ?= $(RESULTS)/final/clock_route.rpt

clock-report: $(CLOCK_REPORT)

$(CLOCK_REPORT): $(CLOCK_ROUTED) scripts/clock_route_report.tcl
	@mkdir -p $(@D) $(FLOW_LOGS)
	@ROUTED=$< REPORT=$@.next $(PNR) scripts/clock_route_report.tcl > $(FLOW_LOGS)/clock_report.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_LOGS)/clock_report.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(FLOW_LOGS)/clock_report.log; then \
	  echo "clock-report: failed, see $(FLOW_LOGS)/clock_report.log"; exit 1; fi
	@mv $@.next $@
	@cat $@

# A copy of the final DEF with the longest M6 or M7 wire of the clock tree
# drawn again on M4 must fail the report, and name that net
BAD_TRUNK_DEF = $(RESULTS)/cases/clock_trunk_off_layer.def

clock-report-bad: $(RESULTS)/final.def
	@mkdir -p $(dir $(BAD_TRUNK_DEF))
	$(PYTHON) tests/cases/clock_trunk_off_layer.py $< $(BAD_TRUNK_DEF) | tee $(BAD_TRUNK_DEF).case
	@net=$$(sed -n 's/^copied a .* segment of \(\S*\) to M4 .*/\1/p' $(BAD_TRUNK_DEF).case); \
	ROUTED=$(BAD_TRUNK_DEF) REPORT=$(BAD_TRUNK_DEF).rpt $(PNR) scripts/clock_route_report.tcl \
	  > $(BAD_TRUNK_DEF).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(BAD_TRUNK_DEF).log; \
	if [ $$status -ne 0 ] && [ -n "$$net" ] && grep -q '^FAIL .*trunk wire lie off' $(BAD_TRUNK_DEF).log && \
	   grep -q " $$net .* on M4" $(BAD_TRUNK_DEF).rpt; then \
	  echo "clock-report-bad: the trunk off M6 and M7 was caught"; \
	else \
	  echo "clock-report-bad: the report did not catch the trunk off M6 and M7"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views, the release and their checks
include flow/release.mk
