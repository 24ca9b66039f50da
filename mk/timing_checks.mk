# ============================================================================
# timing_checks.mk  Flat timing, clock skew and Vt mix checks
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Final netlists and parasitics of both levels. The Vt check reads the same
# netlists. FLAT_TOP_SPEF may be set empty before the top is routed. The
# sessions then run without top parasitics, and both timing verdicts fail.
FLAT_TOP_NETLIST  ?= $(top_DIR)/6_final.v
FLAT_TOP_SPEF     ?= $(top_DIR)/6_final.spef
FLAT_TILE_NETLIST ?= $(tile_DIR)/6_final.v
FLAT_TILE_SPEF    ?= $(tile_DIR)/6_final.spef

TIMING_CHECKS := $(BUILD)/timing_checks
TIMING_JOBS   ?= 4
FLAT_MODES    := func shift mbist
FLAT_CORNERS  := ss ff
SKEW_CORNERS  := ss tt ff
STA           := sta -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Stitched parasitics
# ----------------------------------------------------------------------------
# Nets across a tile boundary, each joined from the top's SPEF and the tile's
BOUNDARY_SPEF := $(if $(FLAT_TOP_SPEF),$(TIMING_CHECKS)/boundary.spef)

$(TIMING_CHECKS)/boundary.spef: scripts/stitch_spef.tcl FORCE
	@mkdir -p $(@D)
	tclsh scripts/stitch_spef.tcl $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) $@ mac_tile

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# A report is named LEVEL_MODE_CORNER.rpt, with flat for the array read
# flat and tile for the tile alone. A session that stops leaves its report
# without the closing line, and the verdict fails on that, so the recipe
# goes on.
session_field = $(word $(1),$(subst _, ,$(basename $(@F))))

$(TIMING_CHECKS)/%.rpt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "timing session $(basename $(@F)) $(TIMING_CASE)"
	-@LEVEL=$(if $(filter flat,$(call session_field,1)),mac_array,mac_tile) \
	  MODE=$(call session_field,2) CORNER=$(call session_field,3) REPORT=$@ \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) BOUNDARY_SPEF=$(BOUNDARY_SPEF) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) CASE_SCRIPT=$(TIMING_CASE) \
	  ARRIVALS=$(basename $@).arrivals $(STA) $(SESSION_SCRIPT) > $(basename $@).log 2>&1

# A session runs scripts/timing_session.tcl; the skew plan's sessions
# (Makefile, skew-arrivals) run scripts/clock_arrivals.tcl, which sources it
# and then lists each clock pin's arrival and group.
SESSION_SCRIPT = scripts/timing_session.tcl
# A pattern rule without a recipe adds no prerequisite, so the stitched
# parasitics are named for each listing.
$(TIMING_CHECKS)/arrivals/%.rpt: SESSION_SCRIPT = scripts/clock_arrivals.tcl
SKEW_SESSIONS := flat_func_ss flat_func_tt flat_func_ff flat_shift_ss flat_shift_ff
$(foreach name,$(SKEW_SESSIONS),$(TIMING_CHECKS)/arrivals/$(name).rpt): $(BOUNDARY_SPEF)

# Every flat mode and corner, the flat typical corner for skew alone, and
# the tile alone at each corner. About 480,000 cells are read flat, so the
# sessions run TIMING_JOBS at a time.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat_$(mode)_$(corner)))
FLAT_SESSIONS += $(foreach corner,$(SKEW_CORNERS),flat_func_$(corner))
TILE_SESSIONS := $(foreach corner,$(SKEW_CORNERS),tile_func_$(corner))
RUN_REPORTS   := $(foreach name,$(sort $(FLAT_SESSIONS)) $(TILE_SESSIONS),$(TIMING_CHECKS)/run/$(name).rpt)

$(filter $(TIMING_CHECKS)/run/flat_%,$(RUN_REPORTS)): $(BOUNDARY_SPEF)

.PHONY: timing-sessions
timing-sessions:
	@$(MAKE) --no-print-directory -j $(TIMING_JOBS) $(RUN_REPORTS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-flat-timing check-skew check-vt
check-flat-timing: timing-sessions
	tclsh scripts/check_flat_timing.tcl $(TIMING_CHECKS)/run "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  | tee $(TIMING_CHECKS)/run/check_flat_timing.txt

check-skew: timing-sessions
	tclsh scripts/check_skew.tcl $(TIMING_CHECKS)/run "$(SKEW_CORNERS)" \
	  | tee $(TIMING_CHECKS)/run/check_skew.txt

check-vt:
	@mkdir -p $(TIMING_CHECKS)
	tclsh scripts/check_vt.tcl mac_tile=$(FLAT_TILE_NETLIST) mac_array=$(FLAT_TOP_NETLIST) \
	  | tee $(TIMING_CHECKS)/check_vt.txt

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The flat sessions clock tile 5 250 ps late, in the functional mode at
# both corners. The tile alone has weight SRAM 0 clocked 150 ps late. Each
# verdict must fail, and with a figure, so that a session that did not run
# does not count as seen.
$(TIMING_CHECKS)/bad/flat_%.rpt: TIMING_CASE := tests/cases/mac_array_tile_clock_late.tcl
$(TIMING_CHECKS)/bad/tile_%.rpt: TIMING_CASE := tests/cases/mac_tile_sram_clock_late.tcl
BAD_REPORTS := $(foreach name,flat_func_ss flat_func_ff tile_func_ss tile_func_ff,$(TIMING_CHECKS)/bad/$(name).rpt)

$(filter $(TIMING_CHECKS)/bad/flat_%,$(BAD_REPORTS)): $(BOUNDARY_SPEF)

.PHONY: timing-bad-sessions check-flat-timing-bad check-skew-bad check-vt-bad
timing-bad-sessions: tests/cases/mac_array_tile_clock_late.tcl tests/cases/mac_tile_sram_clock_late.tcl
	@$(MAKE) --no-print-directory -j $(TIMING_JOBS) $(BAD_REPORTS)

check-flat-timing-bad: timing-bad-sessions
	@if tclsh scripts/check_flat_timing.tcl $(TIMING_CHECKS)/bad func "ss ff" \
	    > $(TIMING_CHECKS)/bad/check_flat_timing.txt; then \
	  echo "check_flat_timing passed tile 5 clocked 250 ps late"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(TIMING_CHECKS)/bad/check_flat_timing.txt
	@grep -q "^case func ff tests/cases/mac_array_tile_clock_late.tcl" $(TIMING_CHECKS)/bad/flat_func_ff.rpt
	@grep -qE "^FAIL func ff +hold +WNS +-[0-9]" $(TIMING_CHECKS)/bad/check_flat_timing.txt
	@grep -qE "^ +hold +-[0-9.]+ ps .* -> gen_tile\[5\]" $(TIMING_CHECKS)/bad/check_flat_timing.txt \
	  || { echo "check_flat_timing did not show a failing path into tile 5"; exit 1; }

check-skew-bad: timing-bad-sessions
	@if tclsh scripts/check_skew.tcl $(TIMING_CHECKS)/bad "ss ff" > $(TIMING_CHECKS)/bad/check_skew.txt; then \
	  echo "check_skew passed a late tile and a late SRAM"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(TIMING_CHECKS)/bad/check_skew.txt
	@for corner in ss ff; do \
	  grep -qE "^FAIL skew mac_tile alone +$$corner +[0-9]" $(TIMING_CHECKS)/bad/check_skew.txt \
	    && grep -qE "^FAIL skew mac_array +$$corner +[0-9]" $(TIMING_CHECKS)/bad/check_skew.txt \
	    || { echo "check_skew did not fail both scopes at $$corner"; exit 1; }; \
	done

# The tile's final netlist with every LVT cell swapped to SLVT at run time
check-vt-bad: tests/cases/mac_tile_all_slvt.sed
	@mkdir -p $(TIMING_CHECKS)/bad
	sed -E -f tests/cases/mac_tile_all_slvt.sed $(FLAT_TILE_NETLIST) > $(TIMING_CHECKS)/bad/mac_tile_all_slvt.v
	@if tclsh scripts/check_vt.tcl mac_tile=$(TIMING_CHECKS)/bad/mac_tile_all_slvt.v \
	    > $(TIMING_CHECKS)/bad/check_vt.txt; then \
	  echo "check_vt passed a tile of SLVT cells only"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(TIMING_CHECKS)/bad/check_vt.txt
	@grep -q "^FAIL vt mac_tile: SLVT" $(TIMING_CHECKS)/bad/check_vt.txt

# ----------------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------------
# The tile's and the array's drops add. Each rail's sum at 1.25 times the
# virus power is held to the specification's 3%, from the two sign-off runs'
# reports.
IR_REPORTS := $(BUILD)/signoff/mac_tile/report.json $(BUILD)/signoff/mac_array/report.json

.PHONY: check-ir-sum check-ir-sum-bad
check-ir-sum:
	tclsh scripts/check_ir_sum.tcl $(IR_REPORTS)

# The bad case is the array's report with VDD dropping 2.30%. The check must
# fail on it, on that rail.
check-ir-sum-bad: tests/cases/mac_array_ir_over.json
	@if tclsh scripts/check_ir_sum.tcl $(BUILD)/signoff/mac_tile/report.json \
	    tests/cases/mac_array_ir_over.json > $(BUILD)/signoff/check_ir_sum_bad.txt; then \
	  echo "check_ir_sum passed a VDD drop of 2.30% at the array"; exit 1; \
	fi
	@grep -q "^FAIL ir_sum VDD" $(BUILD)/signoff/check_ir_sum_bad.txt || { echo "VDD not failed"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/signoff/check_ir_sum_bad.txt

# ----------------------------------------------------------------------------
# Clock latency budget before routing
# ----------------------------------------------------------------------------
# The tree stage writes each sink group's arrival on the placed array. The
# check holds them to the budget of the specification's clocking section.
.PHONY: check-clock-budget check-clock-budget-bad
check-clock-budget: $(top_DIR)/4_cts.odb
	tclsh scripts/check_clock_budget.tcl $(top_DIR)/reports/clock_budget.txt

# The bad case is a budget with pair 3's top registers 40 ps late. The check
# must fail on that group.
check-clock-budget-bad: tests/cases/mac_array_budget_late.txt
	@if tclsh scripts/check_clock_budget.tcl tests/cases/mac_array_budget_late.txt \
	    > $(BUILD)/check_clock_budget_bad.txt; then \
	  echo "check_clock_budget passed pair 3's registers 40 ps late"; exit 1; \
	fi
	@grep -q "^FAIL clock_budget top_3" $(BUILD)/check_clock_budget_bad.txt || { echo "top_3 not failed"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/check_clock_budget_bad.txt
