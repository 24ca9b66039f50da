# ============================================================================
# scan_sim.mk  Scan shift and reset X simulations of the netlists
# ============================================================================

SCAN_TILE_NETLIST  ?= $(tile_DIR)/6_final.v
SCAN_TOP_NETLIST   ?= $(top_DIR)/6_final.v
XPROP_TILE_NETLIST ?= $(tile_DIR)/1_synth.v
XPROP_TOP_NETLIST  ?= $(top_DIR)/1_synth.v
SCAN_SIM_DIR       := $(BUILD)/scan_sim

NETLIST_SIM := scripts/netlist_models.py scripts/cell_models.tcl \
               tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v
SCAN_SHIFT  := scripts/scan_shift.py tb/scan_shift_tb.sv $(NETLIST_SIM)
XPROP       := scripts/xprop.py tb/xprop_tb.v $(NETLIST_SIM)

# The final stage writes the netlist beside its database.
$(tile_DIR)/6_final.v: $(tile_DIR)/6_final.odb
$(top_DIR)/6_final.v: $(top_DIR)/6_final.odb

.PHONY: check-scan-tile check-scan-top check-scan-bad check-xprop check-xprop-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan-tile: $(SCAN_TILE_NETLIST) $(SCAN_SHIFT)
	@mkdir -p $(SCAN_SIM_DIR)/tile
	scripts/scan_shift.py --level tile --tile-netlist $(SCAN_TILE_NETLIST) \
	  --work $(SCAN_SIM_DIR)/tile | tee $(SCAN_SIM_DIR)/tile/check.log

check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_SHIFT)
	@mkdir -p $(SCAN_SIM_DIR)/top
	scripts/scan_shift.py --level top --top-netlist $(SCAN_TOP_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --work $(SCAN_SIM_DIR)/top \
	  | tee $(SCAN_SIM_DIR)/top/check.log

# The bad case is the tile with one flop left out of its chain. The check
# must fail on it, on the chain's length and on the flop count.
check-scan-bad: $(SCAN_TILE_NETLIST) tests/cases/mac_tile_chain_skip.py $(SCAN_SHIFT)
	@mkdir -p $(SCAN_SIM_DIR)/bad
	tests/cases/mac_tile_chain_skip.py $(SCAN_TILE_NETLIST) $(SCAN_SIM_DIR)/bad/mac_tile_skip.v
	@if scripts/scan_shift.py --level tile --tile-netlist $(SCAN_SIM_DIR)/bad/mac_tile_skip.v \
	    --work $(SCAN_SIM_DIR)/bad > $(SCAN_SIM_DIR)/bad/check.log 2>&1; then \
	  echo "scan_shift passed a chain that skips a flop"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(SCAN_SIM_DIR)/bad/check.log
	@grep -q "^FAIL lengths" $(SCAN_SIM_DIR)/bad/check.log || { echo "chain length not failed"; exit 1; }
	@grep -q "^FAIL flops" $(SCAN_SIM_DIR)/bad/check.log || { echo "flop count not failed"; exit 1; }

# ----------------------------------------------------------------------------
# Known outputs after reset
# ----------------------------------------------------------------------------
check-xprop: $(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST) $(XPROP)
	@mkdir -p $(SCAN_SIM_DIR)/xprop
	scripts/xprop.py --top-netlist $(XPROP_TOP_NETLIST) --tile-netlist $(XPROP_TILE_NETLIST) \
	  --work $(SCAN_SIM_DIR)/xprop | tee $(SCAN_SIM_DIR)/xprop/check.log

# The bad case is the array with the s_axis_tready flop never reset. The
# check must fail on it, on that output.
check-xprop-bad: $(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST) tests/cases/mac_array_ready_no_reset.py $(XPROP)
	@mkdir -p $(SCAN_SIM_DIR)/xprop_bad
	tests/cases/mac_array_ready_no_reset.py $(XPROP_TOP_NETLIST) $(SCAN_SIM_DIR)/xprop_bad/mac_array_no_reset.v
	@if scripts/xprop.py --top-netlist $(SCAN_SIM_DIR)/xprop_bad/mac_array_no_reset.v \
	    --tile-netlist $(XPROP_TILE_NETLIST) --work $(SCAN_SIM_DIR)/xprop_bad \
	    > $(SCAN_SIM_DIR)/xprop_bad/check.log 2>&1; then \
	  echo "xprop passed an s_axis_tready that is never reset"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(SCAN_SIM_DIR)/xprop_bad/check.log
	@grep -q "^FAIL s_axis_tready" $(SCAN_SIM_DIR)/xprop_bad/check.log \
	  || { echo "s_axis_tready not failed"; exit 1; }
