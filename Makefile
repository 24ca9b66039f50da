# ============================================================================
# Makefile  Implementation flow of the MAC array
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 4
BUILD      ?= build

export FLOW_HOME THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS    := yosys

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON_RTL := rtl/pkg/mac_pkg.sv $(sort $(wildcard rtl/common/*.sv))
TILE_RTL   ?= $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL    ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TILE_SDC   ?= constraints/mac_tile_func.sdc
TOP_SDC    ?= flow/mac_array/flow.sdc

LIBRARY    := flow/lib/kit.tcl flow/lib/common.tcl
# The top is built on the routed tile's views. CI, which stops at the tile's
# placement, synthesizes the top on the placed tile's views instead.
TILE_VIEW_DIR ?= $(BUILD)/mac_tile/final
TILE_VIEWS    := $(TILE_VIEW_DIR)/mac_tile.lef $(TILE_VIEW_DIR)/mac_tile_ss.lib \
                 $(TILE_VIEW_DIR)/mac_tile_ff.lib
export TILE_VIEW_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a fresh checkout with new dates rebuilds nothing. Each
# make writes its own temporary file, since the parts of make signoff that
# run side by side check the same stamps.
define checksum
@mkdir -p $(@D)
@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(1) environment, $(2) script, $(3) log name
define run_openroad
@mkdir -p $(@D)/logs
$(1) $(OPENROAD) $(2) > $(@D)/logs/$(3).log 2>&1 || (tail -20 $(@D)/logs/$(3).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) short name, $(2) design, $(3) RTL, $(4) SDC, $(5) extra inputs
define level_rules
$(1)_DIR := $(BUILD)/$(2)
$(1)_ENV := LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) SDC_FILE=$(4)
$(1)_SETUP := flow/$(2)/setup.tcl $(LIBRARY) $(5)
$(1)_SDC   := $(sort $(4) $(wildcard constraints/$(2)_*.sdc))

$$($(1)_DIR)/stamps/synth: $(3) flow/synth/synth.tcl flow/$(2)/setup.tcl flow/lib/kit.tcl $(5) FORCE
	$$(checksum)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$(@D)/logs
	LEVEL=$(2) BUILD_DIR=$$(@D) RTL_FILES="$(3)" $(YOSYS) -c flow/synth/synth.tcl \
	  > $$(@D)/logs/1_synth.log 2>&1 || (tail -20 $$(@D)/logs/1_synth.log; exit 1)

$$($(1)_DIR)/stamps/scan: $$($(1)_DIR)/1_synth.v flow/lib/scan.tcl flow/lib/dft.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/1_scan.odb: $$($(1)_DIR)/stamps/scan
	$$(call run_openroad,$$($(1)_ENV),flow/lib/scan.tcl,1_scan)

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_scan.odb flow/lib/floorplan.tcl flow/$(2)/floorplan.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_openroad,$$($(1)_ENV),flow/lib/floorplan.tcl,2_floorplan)

$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb flow/lib/pdn.tcl flow/$(2)/pdn.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run_openroad,$$($(1)_ENV),flow/lib/pdn.tcl,2_pdn)

$$($(1)_DIR)/stamps/global_place: $$($(1)_DIR)/2_pdn.odb flow/lib/global_place.tcl flow/lib/dft.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/3_1_global_place.odb: $$($(1)_DIR)/stamps/global_place
	$$(call run_openroad,$$($(1)_ENV),flow/lib/global_place.tcl,3_1_global_place)

$$($(1)_DIR)/stamps/repair: $$($(1)_DIR)/3_1_global_place.odb flow/lib/repair.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/3_2_repair.odb: $$($(1)_DIR)/stamps/repair
	$$(call run_openroad,$$($(1)_ENV),flow/lib/repair.tcl,3_2_repair)

$$($(1)_DIR)/stamps/detail_place: $$($(1)_DIR)/3_2_repair.odb flow/lib/detail_place.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/detail_place
	$$(call run_openroad,$$($(1)_ENV),flow/lib/detail_place.tcl,3_place)

# Each corner's view is written in a session that loads that corner alone.
$$($(1)_DIR)/stamps/abstract: $$($(1)_DIR)/3_place.odb flow/lib/abstract.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/$(2).lef $$($(1)_DIR)/$(2)_ss.lib $$($(1)_DIR)/$(2)_tt.lib $$($(1)_DIR)/$(2)_ff.lib &: $$($(1)_DIR)/stamps/abstract
	$$(call run_openroad,$$($(1)_ENV) VIEW_CORNER=ss,flow/lib/abstract.tcl,4_abstract_ss)
	$$(call run_openroad,$$($(1)_ENV) VIEW_CORNER=tt,flow/lib/abstract.tcl,4_abstract_tt)
	$$(call run_openroad,$$($(1)_ENV) VIEW_CORNER=ff,flow/lib/abstract.tcl,4_abstract_ff)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) abstract-$(1)
synth-$(1):     $$($(1)_DIR)/1_synth.v
scan-$(1):      $$($(1)_DIR)/1_scan.odb
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1):       $$($(1)_DIR)/2_pdn.odb
gpl-$(1):       $$($(1)_DIR)/3_1_global_place.odb
place-$(1):     $$($(1)_DIR)/3_place.odb
abstract-$(1):  $$($(1)_DIR)/$(2).lef $$($(1)_DIR)/$(2)_ss.lib $$($(1)_DIR)/$(2)_tt.lib $$($(1)_DIR)/$(2)_ff.lib
endef

$(eval $(call level_rules,tile,mac_tile,$(TILE_RTL),$(TILE_SDC),))
$(eval $(call level_rules,top,mac_array,$(TOP_RTL),$(TOP_SDC),$(TILE_VIEWS)))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_ENV := $(tile_ENV) FLOORPLAN_DESIGN=$(tile_DIR)/2_floorplan.odb \
             PLACED_DESIGN=$(tile_DIR)/3_place.odb

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(tile_DIR)/2_floorplan.odb $(tile_DIR)/3_place.odb
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(tile_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(tile_DIR)/logs/check_floorplan.log; exit $$status

# The bad case is the placed tile with one port moved to the north edge. The
# check must fail on it, and on the pin rule.
check-floorplan-bad: $(tile_DIR)/2_floorplan.odb $(tile_DIR)/3_place.odb tests/cases/mac_tile_pin_north.tcl
	@if $(CHECK_ENV) CASE_SCRIPT=tests/cases/mac_tile_pin_north.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(tile_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a port on the north edge"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(tile_DIR)/logs/check_floorplan_bad.log
	@grep -q "^FAIL pins" $(tile_DIR)/logs/check_floorplan_bad.log

# The placement checks must stop a stage on a constraint that matches
# nothing. The bad case adds one to the tile's constraints.
.PHONY: check-design-bad
check-design-bad: $(tile_DIR)/3_1_global_place.odb tests/cases/mac_tile_unmatched.sdc
	@if $(tile_ENV) SDC_FILE=tests/cases/mac_tile_unmatched.sdc CHECK_STAGE=3_1_global_place \
	    $(OPENROAD) flow/lib/check.tcl > $(tile_DIR)/logs/check_design_bad.log 2>&1; then \
	  echo "check_design passed a constraint that matches nothing"; exit 1; \
	fi
	@grep "FLW-0001" $(tile_DIR)/logs/check_design_bad.log

# ----------------------------------------------------------------------------
# Array grid sources and floorplan check
# ----------------------------------------------------------------------------
# The modelled bump feed points follow the array's grid. They are generated
# again from the grid stage and committed with their generator.
.PHONY: power-sources-top check-floorplan-top check-floorplan-top-bad
power-sources-top: $(top_DIR)/2_pdn.odb flow/mac_array/power_sources.tcl
	$(top_ENV) $(OPENROAD) flow/mac_array/power_sources.tcl > $(top_DIR)/logs/power_sources.log 2>&1 \
	  || (tail -20 $(top_DIR)/logs/power_sources.log; exit 1)
	@grep FLW-0051 $(top_DIR)/logs/power_sources.log

TOP_CHECK_ENV := $(top_ENV) PLACED_DESIGN=$(top_DIR)/3_place.odb

check-floorplan-top: $(top_DIR)/3_place.odb
	$(TOP_CHECK_ENV) $(OPENROAD) scripts/check_top_floorplan.tcl > $(top_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(top_DIR)/logs/check_floorplan.log; exit $$status

# Each bad case is the placed array with one fault: south tile 5 unmirrored,
# or scan chain 4 led past tile 2. The check must fail on each, and on the
# rule named beside it.
TOP_BAD_CASES := mac_array_tile_unmirrored:tile_orientation mac_array_chain_bypass:scan_chains

check-floorplan-top-bad: $(top_DIR)/3_place.odb $(foreach case,$(TOP_BAD_CASES),tests/cases/$(firstword $(subst :, ,$(case))).tcl)
	@for case in $(TOP_BAD_CASES); do \
	  name=$${case%%:*}; rule=$${case##*:}; log=$(top_DIR)/logs/check_floorplan_$$name.log; \
	  if $(TOP_CHECK_ENV) CASE_SCRIPT=tests/cases/$$name.tcl $(OPENROAD) \
	      scripts/check_top_floorplan.tcl > $$log 2>&1; then \
	    echo "check_top_floorplan passed the bad case $$name"; exit 1; \
	  fi; \
	  grep -E "^FAIL" $$log; \
	  grep -q "^FAIL $$rule" $$log || { echo "$$name did not fail $$rule"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Picture and bench
# ----------------------------------------------------------------------------
.PHONY: picture-tile picture-top picture-tile-route picture-top-route bench
picture-tile: doc/figures/mac_tile_place.png
doc/figures/mac_tile_place.png: $(tile_DIR)/3_place.odb flow/lib/picture.tcl flow/lib/image.tcl
	@mkdir -p $(@D)
	$(tile_ENV) PICTURE_STAGE=3_place PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui flow/lib/picture.tcl \
	  > $(tile_DIR)/logs/picture.log 2>&1
	@test -s $@

picture-tile-route: doc/figures/mac_tile_route.png
doc/figures/mac_tile_route.png: $(tile_DIR)/6_final.odb flow/lib/picture.tcl flow/lib/image.tcl
	@mkdir -p $(@D)
	$(tile_ENV) PICTURE_STAGE=6_final PICTURE_WIRES=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui flow/lib/picture.tcl \
	  > $(tile_DIR)/logs/picture_route.log 2>&1
	@test -s $@

picture-top-route: doc/figures/mac_array_route.png
doc/figures/mac_array_route.png: $(top_DIR)/6_final.odb flow/mac_array/picture.tcl flow/lib/image.tcl
	@mkdir -p $(@D)
	$(top_ENV) PICTURE_STAGE=6_final PICTURE_WIRES=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui flow/mac_array/picture.tcl \
	  > $(top_DIR)/logs/picture_route.log 2>&1
	@test -s $@

# Congestion of the global routing stage, and static drop on VDD and VSS
# from the sign-off run's pin voltages (scripts/ir_map.py); the IR maps need a whole
# sign-off run of the level first.
.PHONY: maps-tile maps-top
maps-tile: doc/figures/mac_tile_congestion.png doc/figures/mac_tile_ir_vdd.png doc/figures/mac_tile_ir_vss.png
maps-top: doc/figures/mac_array_congestion.png doc/figures/mac_array_ir_vdd.png doc/figures/mac_array_ir_vss.png
doc/figures/%_congestion.png: $(BUILD)/%/5_1_grt.odb flow/lib/congestion_map.tcl flow/lib/image.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* SDC_FILE=none PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui flow/lib/congestion_map.tcl \
	  > $(BUILD)/$*/logs/congestion_map.log 2>&1
	@test -s $@
doc/figures/%_ir_vdd.png: $(BUILD)/signoff/%/ir/VDD.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< 0.7 0.7 $@ 480
doc/figures/%_ir_vss.png: $(BUILD)/signoff/%/ir/VSS.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< 0 0.7 $@ 480

picture-top: doc/figures/mac_array_place.png
doc/figures/mac_array_place.png: $(top_DIR)/3_place.odb flow/mac_array/picture.tcl flow/lib/image.tcl
	@mkdir -p $(@D)
	$(top_ENV) PICTURE_STAGE=3_place PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -gui flow/mac_array/picture.tcl \
	  > $(top_DIR)/logs/picture.log 2>&1
	@test -s $@

bench:
	tb/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function at both levels with coverage from RTL freeze on, the tile through
# placement and its views, the top's netlist, the early sign-off of both
# levels and the floorplan checks.
# The three parts run side by side.
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-tile ci-function-top ci-flow
ci:
	$(MAKE) -j 3 --output-sync=target ci-function-tile ci-function-top ci-flow

ci-function-tile:
	signoff run signoff/mac_tile.toml -j 4 --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_tile

ci-function-top:
	signoff run signoff/mac_array.toml -j 4 --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_top

ci-flow: $(tile_DIR)/3_1_global_place.odb
	$(MAKE) check-design-bad
	$(MAKE) place-tile abstract-tile
	$(MAKE) synth-top TILE_VIEW_DIR=$(tile_DIR)
	$(MAKE) check-floorplan check-floorplan-bad
	signoff run signoff/mac_tile.toml --early $(tile_DIR)/3_place.odb --out $(BUILD)/signoff/ci_tile_early
	signoff run signoff/mac_array.toml -D tile_views=$(tile_DIR) --early $(top_DIR)/1_synth.v --out $(BUILD)/signoff/ci_top_early

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages
# ----------------------------------------------------------------------------
# Each stage restarts from the database of the stage before. The final
# stage also streams the GDS and extracts the parasitics, and the routed
# views are written from its database, one corner a session, into final/.
CLOSURE := flow/lib/common.tcl flow/lib/closure.tcl

# $(1) short name, $(2) design, $(3) extra inputs of the final stage,
# $(4) corners of the hold repair after the tree with one corner a session
define closure_rules
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/3_place.odb flow/lib/cts.tcl flow/$(2)/clock.tcl $(CLOSURE) $$($(1)_SDC) $$($(1)_SETUP) $(if $(4),flow/lib/hold_corner.tcl) FORCE
	$$(checksum)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_openroad,$$($(1)_ENV),flow/lib/cts.tcl,4_cts)
	@for corner in $(4); do \
	  echo "hold repair at $$$$corner"; \
	  $$($(1)_ENV) HOLD_CORNER=$$$$corner $(OPENROAD) flow/lib/hold_corner.tcl > $$(@D)/logs/4_cts_hold_$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/logs/4_cts_hold_$$$$corner.log; exit 1; }; \
	done

$$($(1)_DIR)/stamps/global_route: $$($(1)_DIR)/4_cts.odb flow/lib/global_route.tcl $(CLOSURE) $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/global_route
	$$(call run_openroad,$$($(1)_ENV),flow/lib/global_route.tcl,5_1_grt)

$$($(1)_DIR)/stamps/detail_route: $$($(1)_DIR)/5_1_grt.odb flow/lib/detail_route.tcl $(CLOSURE) $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/5_2_route.odb $$($(1)_DIR)/5_2_route.spef &: $$($(1)_DIR)/stamps/detail_route
	$$(call run_openroad,$$($(1)_ENV),flow/lib/detail_route.tcl,5_2_route)

# The ECO stage mends the last setup, hold and slew misses on the routed
# database with the extracted parasitics.
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/5_2_route.odb $$($(1)_DIR)/5_2_route.spef flow/lib/eco.tcl flow/lib/eco_route.tcl $(wildcard flow/$(2)/eco.tcl) $(CLOSURE) $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
# It runs in rounds, each in a session of its own; a level's ECO settings
# give their number (at most four), and a round past it ends at once. A
# round whose route stopped on pins without access leaves 5_3_eco.resume,
# and a new session of the same round routes its design (at most twice).
$$($(1)_DIR)/5_3_eco.odb $$($(1)_DIR)/5_3_eco.spef &: $$($(1)_DIR)/stamps/eco
	@mkdir -p $$(@D)/logs
	@rm -f $$(@D)/5_3_eco.resume
	@for round in 1 2 3 4; do \
	  for pass in 1 2 3; do \
	    log=$$(@D)/logs/5_3_eco_$$$$round$$$$(test $$$$pass = 1 || echo _$$$$pass).log; \
	    $$($(1)_ENV) ECO_ROUND=$$$$round ECO_LOG=$$$$log $(OPENROAD) flow/lib/eco.tcl > $$$$log 2>&1 \
	      || { tail -20 $$$$log; exit 1; }; \
	    test -f $$(@D)/5_3_eco.resume || break; \
	  done; \
	  test ! -f $$(@D)/5_3_eco.resume || { echo "ECO round $$$$round: route stopped on pins without access in three sessions"; exit 1; }; \
	done
	@test -f $$(@D)/5_3_eco.done || { echo "ECO stage ended without a result"; exit 1; }

# The final stage starts from the level's last routed stage: the ECO
# stage's, or at the array the skew stage's after it.
$(1)_FINAL_FROM ?= 5_3_eco
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/$$($(1)_FINAL_FROM).odb flow/lib/final.tcl $(CLOSURE) $(3) $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.spef &: $$($(1)_DIR)/stamps/final
	$$(call run_openroad,$$($(1)_ENV) FINAL_FROM=$$($(1)_FINAL_FROM),flow/lib/final.tcl,6_final)

$$($(1)_DIR)/stamps/final_abstract: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef flow/lib/abstract.tcl $$($(1)_SDC) $$($(1)_SETUP) FORCE
	$$(checksum)
$$($(1)_DIR)/final/$(2).lef $$($(1)_DIR)/final/$(2)_ss.lib $$($(1)_DIR)/final/$(2)_tt.lib $$($(1)_DIR)/final/$(2)_ff.lib &: $$($(1)_DIR)/stamps/final_abstract
	$$(call run_openroad,$$($(1)_ENV) VIEW_STAGE=6_final VIEW_DIR=$$($(1)_DIR)/final VIEW_CORNER=ss,flow/lib/abstract.tcl,7_abstract_ss)
	$$(call run_openroad,$$($(1)_ENV) VIEW_STAGE=6_final VIEW_DIR=$$($(1)_DIR)/final VIEW_CORNER=tt,flow/lib/abstract.tcl,7_abstract_tt)
	$$(call run_openroad,$$($(1)_ENV) VIEW_STAGE=6_final VIEW_DIR=$$($(1)_DIR)/final VIEW_CORNER=ff,flow/lib/abstract.tcl,7_abstract_ff)

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) final-abstract-$(1)
cts-$(1):            $$($(1)_DIR)/4_cts.odb
grt-$(1):            $$($(1)_DIR)/5_1_grt.odb
route-$(1):          $$($(1)_DIR)/5_2_route.odb
eco-$(1):            $$($(1)_DIR)/5_3_eco.odb
final-$(1):          $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds
final-abstract-$(1): $$($(1)_DIR)/final/$(2).lef $$($(1)_DIR)/final/$(2)_ss.lib $$($(1)_DIR)/final/$(2)_ff.lib
endef

# The top's flow constraints cut hold on the divided register clock, whose
# latency mixes the corners when both are loaded; it is repaired after the
# tree at each corner alone.
TOP_HOLD_CORNERS := ss ff
top_FINAL_FROM ?= 5_4_skew
$(eval $(call closure_rules,tile,mac_tile,,))
$(eval $(call closure_rules,top,mac_array,$(tile_DIR)/6_final.gds,$(TOP_HOLD_CORNERS)))

# ----------------------------------------------------------------------------
# Skew stage of the array
# ----------------------------------------------------------------------------
# The sink groups drift apart in routing (specification 2.4). The skew stage
# sets their delays again on the ECO stage's routed database, from a plan
# read from the flat sessions' clock arrivals on that database, and routes
# the changed clock nets. The plan names the database it was read from, and
# the stage stops on any other: 'make skew-plan' reads it again, from a
# final stage built on the ECO stage's database (top_FINAL_FROM=5_3_eco).
SKEW_PLAN   := flow/mac_array/skew_changes.tcl
SKEW_LEAVES := flow/mac_array/skew_leaves.tcl
$(top_DIR)/stamps/skew: $(top_DIR)/5_3_eco.odb $(top_DIR)/5_3_eco.spef flow/mac_array/skew.tcl flow/lib/eco_route.tcl \
    flow/mac_array/eco.tcl $(SKEW_PLAN) $(CLOSURE) $(top_SDC) $(top_SETUP) FORCE
	$(checksum)
# A route that stopped on pins without access leaves 5_4_skew.resume, and a
# new session routes the stage's design (at most twice).
$(top_DIR)/5_4_skew.odb $(top_DIR)/5_4_skew.spef &: $(top_DIR)/stamps/skew
	@mkdir -p $(@D)/logs
	@rm -f $(@D)/5_4_skew.resume
	@for pass in 1 2 3; do \
	  log=$(@D)/logs/5_4_skew$$(test $$pass = 1 || echo _$$pass).log; \
	  $(top_ENV) SKEW_PLAN=$(SKEW_PLAN) ECO_LOG=$$log $(OPENROAD) flow/mac_array/skew.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  test -f $(@D)/5_4_skew.resume || break; \
	done; \
	test ! -f $(@D)/5_4_skew.resume || { echo "skew stage: route stopped on pins without access in three sessions"; exit 1; }

.PHONY: skew-top skew-plan skew-arrivals
skew-top: $(top_DIR)/5_4_skew.odb

# Clock arrivals by sink group and the crossing slack between groups, from
# flat sessions of the final netlists (mk/timing_checks.mk)
SKEW_ARRIVALS = $(TIMING_CHECKS)/arrivals
skew-arrivals:
	@$(MAKE) --no-print-directory -j $(TIMING_JOBS) \
	  $(foreach name,$(SKEW_SESSIONS),$(SKEW_ARRIVALS)/$(name).rpt)

skew-plan:
	@test "$(top_FINAL_FROM)" = 5_3_eco || { echo "skew-plan reads the ECO stage's database: give top_FINAL_FROM=5_3_eco"; exit 1; }
	$(MAKE) skew-arrivals
	tclsh flow/mac_array/skew_plan.tcl $(SKEW_ARRIVALS) $(SKEW_PLAN) $(SKEW_LEAVES) $(top_DIR)/5_3_eco.odb \
	  | tee $(SKEW_ARRIVALS)/plan.txt

# ----------------------------------------------------------------------------
# Checks of the project's own
# ----------------------------------------------------------------------------
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS and their views, the sign-off command runs on
# the tile and then on the array, and the project's own checks run on the
# final netlists, each beside the bad case that it must reject. Every part
# runs however the one before it ended, and the summary lists each verdict,
# a failing sign-off run's too. The hand-off views are written last.
# The combined IR check reads both sign-off runs' reports, so it runs after
# them; the others read the databases and netlists.
OWN_CHECKS_LAYOUT  := check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
                      check-scan-tile check-scan-top check-scan-bad check-xprop check-xprop-bad \
                      check-flat-timing check-flat-timing-bad check-skew check-skew-bad \
                      check-vt check-vt-bad check-idle-power check-idle-power-bad \
                      check-clock-budget check-clock-budget-bad
OWN_CHECKS_REPORTS := check-ir-sum check-ir-sum-bad
OWN_CHECKS         := $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_REPORTS)
SIGNOFF_LOG := $(BUILD)/signoff/summary.txt
# Jobs of each sign-off run. The array's DRC runs its merged GDS in 420
# windows, one job each: at 4 jobs it had judged 57 of them after an hour.
# The tile's sign-off runs beside the array's flow once the tile is built.
# The array's sign-off follows it: its levels check wants a finished run
# of the tile on the same GDS, and in A19's run, begun beside the tile's,
# it failed with the tile's run passed by then. The project's own checks
# and the hand-off views come last. With the two sign-off runs, the own
# checks and the views side by side, on A16, the machine's 48 GiB ran out
# and the array's sign-off run was stopped by the kernel at 11.6 GB.
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_TILE ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_TOP ?= $(SIGNOFF_JOBS)
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top own-checks handoff-verdict
handoff-verdict:
	@if $(MAKE) handoff > $(BUILD)/signoff/handoff.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "handoff $$verdict" | tee -a $(SIGNOFF_LOG)

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_LOG)
	-$(MAKE) $(tile_DIR)/final/mac_tile_tt.lib
	-$(MAKE) -j 2 signoff-tile final-top
	-$(MAKE) signoff-top
	-$(MAKE) -j 2 own-checks-layout handoff-verdict
	-$(MAKE) own-checks-reports
	@cat $(SIGNOFF_LOG)
	@! grep -qv "PASS$$" $(SIGNOFF_LOG)

signoff-tile: $(tile_DIR)/6_final.odb $(tile_DIR)/6_final.gds $(tile_DIR)/final/mac_tile_tt.lib
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/mac_tile.toml -j $(SIGNOFF_JOBS_TILE) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff/mac_tile.out; \
	status=$$?; echo "mac_tile $$(tail -n 1 $(BUILD)/signoff/mac_tile.out | cut -d' ' -f1-2)" >> $(SIGNOFF_LOG); \
	exit $$status

signoff-top: $(top_DIR)/6_final.odb $(top_DIR)/6_final.gds
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/mac_array.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff/mac_array.out; \
	status=$$?; echo "mac_array $$(tail -n 1 $(BUILD)/signoff/mac_array.out | cut -d' ' -f1-2)" >> $(SIGNOFF_LOG); \
	exit $$status

own-checks: own-checks-layout own-checks-reports

.PHONY: own-checks-layout own-checks-reports
own-checks-layout own-checks-reports: own-checks-%: $(tile_DIR)/6_final.odb $(top_DIR)/6_final.odb
	@mkdir -p $(BUILD)/signoff
	@for check in $(OWN_CHECKS_$(shell echo $* | tr a-z A-Z)); do \
	  if $(MAKE) $$check > $(BUILD)/signoff/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$check $$verdict" | tee -a $(SIGNOFF_LOG); \
	done
