# NETLIST SIMULATION
# Scan shift of every chain in Verilator and a four-state reset from unknown
# flops in poppy, each on the routed netlist of the tile or of the top with
# the tile's netlist for its eight instances.
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VERILATOR ?= verilator
POPPY ?= poppy
NETSIM_DIR ?= $(BUILD_DIR)/netsim
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
NETSIM_TILE ?= $(BUILD_DIR)/rs_tile/final/rs_tile.v
NETSIM_TOP ?= $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.v
NETSIM_RESET_ARGS ?=

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells share
# their function, so each model is copied under their names.
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_LOGIC := $(addprefix $(NETSIM_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(NETSIM_KIT)/empty.v
NETSIM_KIT_SEQ := $(NETSIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
flavours = { cat $(1); for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(1); done; } > $(2)

# Verilator takes the project's flop models and the kit's clock gate.
$(NETSIM_DIR)/cells/verilator_cells.v: $(NETSIM_KIT_LOGIC) $(NETSIM_KIT_SEQ) tb/netlist/asap7_flops.sv
	mkdir -p $(@D)
	awk '/^module ICGx1_ASAP7_75t_R/ {keep = 1} keep {print} keep && /^endmodule/ {exit}' $(NETSIM_KIT_SEQ) > $(@D)/icg.v
	$(call flavours,$(NETSIM_KIT_LOGIC) tb/netlist/asap7_flops.sv $(@D)/icg.v,$@)

# poppy takes the kit's models as they are, sequential primitives included.
$(NETSIM_DIR)/cells/kit_cells.v: $(NETSIM_KIT_LOGIC) $(NETSIM_KIT_SEQ)
	mkdir -p $(@D)
	$(call flavours,$(NETSIM_KIT_SEQ) $(NETSIM_KIT_LOGIC),$@)

# SCAN SHIFT
# $(call netsim_scan,DIR,MODULE,DEFINES,NETLISTS,PLAN_OPTIONS)
# The model is built without C++ optimization, which shortens the build
# several times over, and a few thousand shift cycles still run in seconds.
netsim_scan = mkdir -p $(1) \
  && { $(PYTHON) scripts/scan_plan.py --top $(2) --plusargs $(1)/plan.args $(5) $(4) > $(1)/plan.log; \
       status=$$?; cat $(1)/plan.log; test $$status -eq 0; } \
  && { $(VERILATOR) --binary --timing -j $(NETSIM_THREADS) --top-module scan_shift_tb $(3) \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique \
       -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(1)/obj \
       tb/netlist/scan_shift_tb.sv $(NETSIM_DIR)/cells/verilator_cells.v $(4) > $(1)/build.log 2>&1 \
       || { tail -20 $(1)/build.log; false; }; } \
  && { $(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) $$(cat $(1)/plan.args) \
       > $(1)/run.log 2>&1; grep -v '^- ' $(1)/run.log; grep -q '^SCAN PASS' $(1)/run.log; }

# RESET FROM UNKNOWN
# $(call netsim_reset,DIR,DEFINES,NETLISTS,PLUSARGS)
netsim_reset = mkdir -p $(1) \
  && { $(POPPY) sim --timescale 1ns/1ps --top reset_x_tb $(2) --cache $(1)/cache --threads $(NETSIM_THREADS) \
       --build-threads $(NETSIM_THREADS) -nospecify tb/netlist/reset_x_tb.sv $(NETSIM_DIR)/cells/kit_cells.v \
       $(3) $(4) > $(1)/run.log 2>&1; status=$$?; grep -v '^$$' $(1)/run.log; \
       test $$status -eq 0 && grep -q '^RESET X PASS' $(1)/run.log; }

NETSIM_SCAN := scripts/scan_plan.py tb/netlist/scan_shift_tb.sv $(NETSIM_DIR)/cells/verilator_cells.v
NETSIM_RESET := tb/netlist/reset_x_tb.sv $(NETSIM_DIR)/cells/kit_cells.v

.PHONY: netsim-scan-tile netsim-scan-top netsim-reset-tile netsim-reset-top netsim-tile netsim-top
.PHONY: netsim-faults-tile netsim-faults-top

netsim-scan-tile: $(NETSIM_TILE) $(NETSIM_SCAN)
	@$(call netsim_scan,$(NETSIM_DIR)/scan-tile,rs_tile,,$(NETSIM_TILE))

# The handshake ECO stitches its three settle flops into chain 18 after the
# layout has shared the top's flops among its chains.
NETSIM_SCAN_ADDED_TOP := --added 'scan_in[18]=3'

netsim-scan-top: $(NETSIM_TOP) $(NETSIM_TILE) $(NETSIM_SCAN)
	@$(call netsim_scan,$(NETSIM_DIR)/scan-top,duckweed_rs,-DNETSIM_TOP,$(NETSIM_TOP) $(NETSIM_TILE),$(NETSIM_SCAN_ADDED_TOP))

netsim-reset-tile: $(NETSIM_TILE) $(NETSIM_RESET)
	@$(call netsim_reset,$(NETSIM_DIR)/reset-tile,,$(NETSIM_TILE),$(NETSIM_RESET_ARGS))

netsim-reset-top: $(NETSIM_TOP) $(NETSIM_TILE) $(NETSIM_RESET)
	@$(call netsim_reset,$(NETSIM_DIR)/reset-top,-DNETSIM_TOP,$(NETSIM_TOP) $(NETSIM_TILE),$(NETSIM_RESET_ARGS))

netsim-tile: netsim-scan-tile netsim-reset-tile
netsim-top: netsim-scan-top netsim-reset-top

# FAULT CASES
# Each check runs on bad copies of a netlist and must fail on each with the
# message of that fault.
NETSIM_FAULTS := $(NETSIM_DIR)/faults
netsim_missed = then echo "FAULT MISSED: $(1)"; false; fi

netsim-faults-tile: $(NETSIM_TILE) $(NETSIM_SCAN) $(NETSIM_RESET)
	mkdir -p $(NETSIM_FAULTS)
	tests/cases/scan_chain_cut.sh $(NETSIM_TILE) $(NETSIM_FAULTS)/scan_cut.v
	@if $(call netsim_scan,$(NETSIM_FAULTS)/scan-cut,rs_tile,,$(NETSIM_FAULTS)/scan_cut.v); \
	  $(call netsim_missed,cut chain)
	grep '^chain .*: FAIL, does not shift' $(NETSIM_FAULTS)/scan-cut/run.log
	tests/cases/scan_chain_skip.sh $(NETSIM_TILE) $(NETSIM_FAULTS)/scan_skip.v
	@if $(call netsim_scan,$(NETSIM_FAULTS)/scan-skip,rs_tile,,$(NETSIM_FAULTS)/scan_skip.v); \
	  $(call netsim_missed,chain one flop short)
	grep '^chain .*: FAIL, [0-9]* flops, expected' $(NETSIM_FAULTS)/scan-skip/run.log
	tests/cases/scan_chain_swap.sh $(NETSIM_TILE) $(NETSIM_FAULTS)/scan_swap.v
	@if $(call netsim_scan,$(NETSIM_FAULTS)/scan-swap,rs_tile,,$(NETSIM_FAULTS)/scan_swap.v); \
	  $(call netsim_missed,crossed chains)
	grep '^chain .*: FAIL, scan_out.* follows scan_in' $(NETSIM_FAULTS)/scan-swap/run.log
	tests/cases/scan_flop_unswapped.sh $(NETSIM_TILE) $(NETSIM_FAULTS)/scan_unswapped.v
	@if $(call netsim_scan,$(NETSIM_FAULTS)/scan-unswapped,rs_tile,,$(NETSIM_FAULTS)/scan_unswapped.v); \
	  $(call netsim_missed,flop without scan)
	grep '^SCAN PLAN FAIL: .* is a flop without scan' $(NETSIM_FAULTS)/scan-unswapped/plan.log
	tests/cases/reset_flop_lost.sh $(NETSIM_TILE) $(NETSIM_FAULTS)/reset_lost.v
	@if $(call netsim_reset,$(NETSIM_FAULTS)/reset-lost,,$(NETSIM_FAULTS)/reset_lost.v,); \
	  $(call netsim_missed,flop without reset)
	grep '^core cycle .*: issue_valid is' $(NETSIM_FAULTS)/reset-lost/run.log

# The top's own chain is cut, and the slave's hresp flop loses its reset.
netsim-faults-top: $(NETSIM_TOP) $(NETSIM_TILE) $(NETSIM_SCAN) $(NETSIM_RESET)
	mkdir -p $(NETSIM_FAULTS)
	tests/cases/scan_chain_cut.sh $(NETSIM_TOP) $(NETSIM_FAULTS)/top_scan_cut.v
	@if $(call netsim_scan,$(NETSIM_FAULTS)/top-scan-cut,duckweed_rs,-DNETSIM_TOP,$(NETSIM_FAULTS)/top_scan_cut.v $(NETSIM_TILE),$(NETSIM_SCAN_ADDED_TOP)); \
	  $(call netsim_missed,cut chain)
	grep '^chain .*: FAIL, does not shift' $(NETSIM_FAULTS)/top-scan-cut/run.log
	tests/cases/reset_flop_lost.sh $(NETSIM_TOP) $(NETSIM_FAULTS)/top_reset_lost.v 'u_ahb_slave.ahb_hresp$$'
	@if $(call netsim_reset,$(NETSIM_FAULTS)/top-reset-lost,-DNETSIM_TOP,$(NETSIM_FAULTS)/top_reset_lost.v $(NETSIM_TILE),); \
	  $(call netsim_missed,flop without reset)
	grep '^fabric cycle .*: ahb_hresp is' $(NETSIM_FAULTS)/top-reset-lost/run.log
