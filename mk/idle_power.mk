# ============================================================================
# idle_power.mk  Idle power ratio on the final netlists
# ============================================================================

# The check reads the final views as they stand and fails when one is
# missing, so the final stages of both levels run before it.
IDLE_TOP_NETLIST  ?= $(top_DIR)/6_final.v
IDLE_TILE_NETLIST ?= $(tile_DIR)/6_final.v
IDLE_TOP_SPEF     ?= $(top_DIR)/6_final.spef
IDLE_TILE_SPEF    ?= $(tile_DIR)/6_final.spef
IDLE_SDC          ?= constraints/mac_array_func.sdc
IDLE_LIMIT_PCT    ?= 14
IDLE_COVERAGE_PCT ?= 95
IDLE_DIR          ?= $(BUILD)/idle_power

# Workload window in the vector phase of the benchmark layer
IDLE_WORKLOAD_FROM_NS ?= 14500
IDLE_WORKLOAD_TO_NS   ?= 19500

IDLE_ENV := IDLE_TOP_NETLIST=$(IDLE_TOP_NETLIST) IDLE_TILE_NETLIST=$(IDLE_TILE_NETLIST) \
            IDLE_TOP_SPEF=$(IDLE_TOP_SPEF) IDLE_TILE_SPEF=$(IDLE_TILE_SPEF) IDLE_SDC=$(IDLE_SDC) \
            IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) IDLE_COVERAGE_PCT=$(IDLE_COVERAGE_PCT) \
            IDLE_WORKLOAD_FROM_NS=$(IDLE_WORKLOAD_FROM_NS) IDLE_WORKLOAD_TO_NS=$(IDLE_WORKLOAD_TO_NS) \
            IDLE_MODEL_DIR=$(IDLE_DIR)/model

.PHONY: check-idle-power check-idle-power-bad
check-idle-power:
	@mkdir -p $(IDLE_DIR)
	$(IDLE_ENV) IDLE_DIR=$(IDLE_DIR)/check scripts/check_idle_power.sh | tee $(IDLE_DIR)/check.log

# The bad case is the idle activity with every gated clock running, as if
# no clock gate closed while idle. The check must fail on it, and on the
# ratio. It shares the simulation model of the check.
check-idle-power-bad: tests/cases/idle_clocks_running.awk
	@mkdir -p $(IDLE_DIR)
	@if $(IDLE_ENV) IDLE_DIR=$(IDLE_DIR)/bad IDLE_ACTIVITY_EDIT=tests/cases/idle_clocks_running.awk \
	    scripts/check_idle_power.sh > $(IDLE_DIR)/bad.log 2>&1; then \
	  echo "check_idle_power passed an idle run whose clocks keep running"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(IDLE_DIR)/bad.log
	@grep -q "^FAIL idle_ratio" $(IDLE_DIR)/bad.log
