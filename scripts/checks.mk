# ----------------------------------------------------------------------------
# checks.mk: the project's own sign-off scripts
# ----------------------------------------------------------------------------

CHECKS_DIR     = build/checks
CHECK_CASES    = $(CHECKS_DIR)/cases
CHECK_NETLIST ?= $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/final.v,$(RESULTS)/6_place.v)
# The clock tree stage reorders the chains by leaf net, so the final netlist
# takes that stage's list
CHECK_CHAINS  ?= $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/7_cts/scan_chains.txt,$(RESULTS)/scan_chains.txt)
CHECK_CELLS    = $(CHECKS_DIR)/kit_cells.v
CHECK_SIM      = $(SIM) $(SIM_THREADS)
CHECK_TIMEOUT ?= 600

.PHONY: own-checks scan-shift reset-x slvt-share scan-shift-bad reset-x-bad slvt-share-bad \
        grade-timing grade-timing-bad cell-count cell-count-bad sim-four-state sim-four-state-bad

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Each takes --netlist and --work, or --netlist alone
SCAN_SHIFT = $(PYTHON) scripts/scan_shift/run.py --simulator "$(CHECK_SIM)" --cells $(CHECK_CELLS) \
               --models $(SIM_MODELS) --chains $(CHECK_CHAINS) --timeout $(CHECK_TIMEOUT)
RESET_X    = $(PYTHON) scripts/reset_x/run.py --simulator "$(CHECK_SIM)" --cells $(CHECK_CELLS) \
               --models $(SIM_MODELS) --timeout $(CHECK_TIMEOUT)
SLVT_SHARE = $(PYTHON) scripts/slvt_share.py --platform $(PLATFORM_DIR)

# Placed standard cells of the final layout, taps, end caps and fill aside
CELL_LIMIT ?= 78350
CELL_DEF   ?= $(RESULTS)/final.def
CELL_COUNT  = $(PYTHON) scripts/cell_classes.py --groups 0 --max-cells $(CELL_LIMIT)

# Takes --work. It times the final layout, one corner a session.
GRADE_TIMING = $(PYTHON) scripts/grade_timing/run.py --platform $(PLATFORM_DIR) --tool "$(PNR)" --modes func func_1ghz shift shift_1ghz \
               --odb $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --timeout $(CHECK_TIMEOUT)

# The kit's RVT models, repeated under the LVT and SLVT names
$(CHECK_CELLS): scripts/scan_shift/kit_cells.py
	@$(PYTHON) scripts/scan_shift/kit_cells.py --platform $(PLATFORM_DIR) --out $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

scan-shift: $(CHECK_CELLS)
	@$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan_shift

reset-x: $(CHECK_CELLS)
	@$(RESET_X) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_x

slvt-share:
	@$(SLVT_SHARE) --netlist $(CHECK_NETLIST)

# Needs the routed layout, which it does not rebuild
cell-count:
	@test -f $(CELL_DEF) || { echo "cell_count: FAIL no layout $(CELL_DEF)"; exit 1; }
	@$(CELL_COUNT) final=$(CELL_DEF)

grade-timing:
	@$(GRADE_TIMING) --work $(CHECKS_DIR)/grade_timing

# The simulations run one after the other to keep to the thread budget, and
# every check runs even when an earlier one fails
own-checks: $(CHECK_CELLS)
	@failed=""; \
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan_shift || failed="$$failed scan-shift"; \
	$(RESET_X) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_x || failed="$$failed reset-x"; \
	$(SLVT_SHARE) --netlist $(CHECK_NETLIST) || failed="$$failed slvt-share"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# ----------------------------------------------------------------------------
# Four-state testbench
# ----------------------------------------------------------------------------

SIM4_DIR      = build/sim4
SIM4_BAD_DIR  = build/sim4_bad
SIM4_SEED    ?= 1
SIM4_RUN      = timeout $(CHECK_TIMEOUT) $(CHECK_SIM) --seed $(SIM4_SEED) --top $(BENCH_TOP)
SIM4_SOURCES  = $(addprefix -I,$(RTL_INCLUDE) $(BENCH_INC)) $(SIM_CELLS) $(RTL) $(SIM_MODELS) $(BENCH_FILES)

# Every run that sim makes, one after the other, with the same verdict. The
# cell model and the run list come from the Makefile's rules, which are read
# after this file, so they are made from the recipe.
sim-four-state:
	@$(MAKE) -s --no-print-directory $(SIM_CELLS) $(SIM_DIR)/runs.txt
	@mkdir -p $(SIM4_DIR)
	@printf '%s\n' $(SIM4_SOURCES) > $(SIM4_DIR)/files.f
	@test -s $(SIM_DIR)/runs.txt || { echo "sim-four-state: FAIL no runs in $(SIM_DIR)/runs.txt"; exit 1; }
	@failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM4_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(SIM4_RUN) -f $(SIM4_DIR)/files.f $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  summary="exit $$status, $$((tenths / 10)).$$((tenths % 10)) s, last line \"$$last\""; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim-four-state: $$name passed ($$summary)"; \
	  else \
	    echo "sim-four-state: $$name FAILED ($$summary), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "sim-four-state: FAIL $$failed runs"; exit 1; fi; \
	echo "sim-four-state: PASS"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Runs a check on a bad input and succeeds only when the check exits with 1
# and prints the expected verdict: command, log, verdict pattern
define expect_failure
	@mkdir -p $(CHECK_CASES)
	@status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
	if [ $$status -eq 1 ] && grep -Eq '$(3)' $(2); then \
	  echo "$@: the check failed on its bad input, as it must"; \
	else \
	  echo "$@: the check did not fail as expected (status $$status)"; exit 1; \
	fi
endef

# Two scan inputs swapped between chains 0 and 3: both chains, and only
# they, must fail
scan-shift-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECK_CASES)
	@$(PYTHON) tests/cases/scan_swapped.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_CASES)/scan_swapped.v
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CHECK_CASES)/scan_swapped.v --work $(CHECKS_DIR)/scan_shift_bad,$(CHECK_CASES)/scan_swapped.out,^scan_shift: FAIL chains 0 3 in )

# The west_ready register with its functional input floating: west_ready,
# and nothing else, must be unknown after reset
reset-x-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECK_CASES)
	@$(PYTHON) tests/cases/reset_cut.py $(PLATFORM_DIR) $(CHECK_NETLIST) $(CHECK_CASES)/reset_cut.v
	$(call expect_failure,$(RESET_X) --netlist $(CHECK_CASES)/reset_cut.v --work $(CHECKS_DIR)/reset_x_bad,$(CHECK_CASES)/reset_cut.out,^reset_x: FAIL west_ready unknown in [0-9]+ samples[^;]*$$)

# A third of the logic cells moved to SLVT
slvt-share-bad:
	@mkdir -p $(CHECK_CASES)
	@$(PYTHON) tests/cases/slvt_heavy.py $(CHECK_NETLIST) $(CHECK_CASES)/slvt_heavy.v
	$(call expect_failure,$(SLVT_SHARE) --netlist $(CHECK_CASES)/slvt_heavy.v,$(CHECK_CASES)/slvt_heavy.out,^slvt_share: FAIL [0-9.]+% SLVT is over the limit)

# Ten thousand spare buffers added to the final layout
cell-count-bad:
	@mkdir -p $(CHECK_CASES)
	@$(PYTHON) tests/cases/extra_cells.py $(CELL_DEF) $(CHECK_CASES)/extra_cells.def
	$(call expect_failure,$(CELL_COUNT) final=$(CHECK_CASES)/extra_cells.def,$(CHECK_CASES)/extra_cells.out,^cell_count: FAIL [0-9]+ placed standard cells)

# The grade script with both aging terms at zero and the clock limit at
# 90 ps: the derate comparison must fail at both corners
grade-timing-bad:
	@mkdir -p $(CHECK_CASES)
	@$(PYTHON) tests/cases/grade_no_aging.py constraints/grade.tcl $(CHECK_CASES)/grade_no_aging.tcl
	$(call expect_failure,$(GRADE_TIMING) --grade-override $(CHECK_CASES)/grade_no_aging.tcl --work $(CHECKS_DIR)/grade_timing_bad,$(CHECK_CASES)/grade_no_aging.out,^grade_timing: FAIL .*func/SS/derates .*func/FF/derates)

# The two halves of every subtile aliased onto one framebuffer word in each
# lane: the workload run must fail on the same-address slot assertion
sim-four-state-bad:
	@$(MAKE) -s --no-print-directory $(SIM_CELLS)
	@mkdir -p $(SIM4_BAD_DIR)
	@$(PYTHON) tests/cases/adjacent_slots_violation.py rtl/lane.sv $(SIM4_BAD_DIR)/lane.sv
	@printf '%s\n' $(patsubst rtl/lane.sv,$(SIM4_BAD_DIR)/lane.sv,$(SIM4_SOURCES)) > $(SIM4_BAD_DIR)/files.f
	@log=$(SIM4_BAD_DIR)/workload.log; \
	status=0; \
	$(SIM4_RUN) -f $(SIM4_BAD_DIR)/files.f +test=workload +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	grep -m 4 -B 1 'u_lane\.adjacent_slots' $$log; \
	echo "$$(grep -c 'u_lane\.adjacent_slots' $$log) reports of the assertion, last line \"$$(grep -v '^- ' $$log | tail -n 1)\""; \
	if [ $$status -ne 0 ] && grep -q 'u_lane\.adjacent_slots' $$log; then \
	  echo "$@: the check failed on its bad input, as it must (status $$status)"; \
	else \
	  echo "$@: the check did not fail as expected (status $$status), see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Path families
# ----------------------------------------------------------------------------

# Worst setup slack of each path family at SS with the derates, at both
# grades, on the routed layout and its extracted parasitics
PATH_ODB   ?= $(RESULTS)/final.odb
PATH_SPEF  ?= $(VIEWS)/rast_tile_SS.spef
PATH_DIR   ?= $(CHECKS_DIR)/path_families
PATH_FAMILIES = $(PYTHON) scripts/path_families.py --tool "$(PNR)" --odb $(PATH_ODB) --spef $(PATH_SPEF) \
                  --liberty-list $(VIEW_KIT)/SS.list

.PHONY: path-families
path-families: $(VIEW_KIT)/SS.list
	@mkdir -p $(PATH_DIR)
	@status=0; \
	for grade in func func_1ghz; do \
	  $(PATH_FAMILIES) --sdc constraints/$$grade.sdc --out $(PATH_DIR)/$$grade.rpt \
	    --paths $(PATH_DIR)/$$grade.paths || status=1; \
	done; \
	exit $$status
