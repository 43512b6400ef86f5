# Duckweed-RS build. Every result is rebuilt from the committed sources.
BUILD_DIR ?= build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: all sim model lint ci ci-frontend ci-tile-place ci-equivalence ci-early ci-floorplan signoff signoff-layout views picture clean
all: tile-place top-place

include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include tools/flat_timing.mk
include tools/checks.mk
-include model/model.mk

# SIMULATION IN VERILATOR
# The same build and runs as sign-off's bench check, with the project's own
# model of the kit's clock gate.
BENCH_RUNS := workload idle partial cancel flush barrier reset_core reset_fabric breach ahb random1 random2
SIM_DIR := $(BUILD_DIR)/sim
bench_plusargs = $(if $(filter random1,$(1)),+test=random +seed=1,$(if $(filter random2,$(1)),+test=random +seed=2,+test=$(1)))
RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/duckweed_rs.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/duckweed_rs.json'))['bench']['files']))")

$(SIM_DIR)/obj/Vduckweed_rs_tb: $(RTL_FILES) $(BENCH_FILES) tb/duckweed_rs_ports.svh tb/cells/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module duckweed_rs_tb -Itb \
	  --timescale 1ns/1ps -Mdir $(SIM_DIR)/obj tb/cells/ICGx1_ASAP7_75t_R.sv $(RTL_FILES) $(BENCH_FILES) \
	  > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; false)

sim: $(SIM_DIR)/obj/Vduckweed_rs_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random1) args="+test=random +seed=1";; random2) args="+test=random +seed=2";; *) args="+test=$$run";; esac; \
	  $(SIM_DIR)/obj/Vduckweed_rs_tb $$args +period_ns=1.06667 > $(SIM_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then pass=$$((pass+1)); echo "$$run: pass"; \
	  else fail=$$((fail+1)); echo "$$run: FAIL"; grep -m3 -E "BENCH FAIL|Error|error" $(SIM_DIR)/$$run.log; fi; \
	done; \
	grep -h FIGURE $(SIM_DIR)/*.log; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# CONTINUOUS INTEGRATION
ci: ci-frontend ci-tile-place ci-equivalence ci-early ci-floorplan

ci-frontend:
	$(SIGNOFF) run signoff/duckweed_rs.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/ci-top
	$(SIGNOFF) run signoff/rs_tile.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD_DIR)/signoff/ci-tile

ci-tile-place: $(BUILD_DIR)/rs_tile/global_place.def

ci-equivalence: tile-equivalence

ci-early: $(BUILD_DIR)/rs_tile/global_place.def top-synth
	$(SIGNOFF) run signoff/rs_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/rs_tile/global_place.def
	$(SIGNOFF) run signoff/duckweed_rs.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/duckweed_rs/synth/duckweed_rs.v

ci-floorplan: $(BUILD_DIR)/rs_tile/global_place.def
	FLOW_HOME=$(FLOW_HOME) scripts/check_floorplan.sh rs_tile $<
	cp $< $(BUILD_DIR)/rs_tile/fault_pin_off_edge.def
	tests/cases/tile_pin_off_edge.sh $(BUILD_DIR)/rs_tile/fault_pin_off_edge.def
	! FLOW_HOME=$(FLOW_HOME) scripts/check_floorplan.sh rs_tile $(BUILD_DIR)/rs_tile/fault_pin_off_edge.def > $(BUILD_DIR)/rs_tile/floorplan_fault.log 2>&1
	grep '^FAIL .*on the top edge, not: busy' $(BUILD_DIR)/rs_tile/floorplan_fault.log

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, and the
# project's own checks with the faults that each must catch. Every step
# runs, and the target fails at the end if any of them failed.
TOP_BUMPS := signoff/duckweed_rs.bumps.toml

# Generated from the routed top and committed, since sign-off reads it.
$(TOP_BUMPS): $(BUILD_DIR)/duckweed_rs/eco/final.stamp scripts/bump_sources.py flow/duckweed_rs/config.mk
	$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.def --pitch $$(sed -n 's/^export BUMP_PITCH = //p' flow/duckweed_rs/config.mk) \
	  --pad $$(sed -n 's/^export BUMP_PAD = //p' flow/duckweed_rs/config.mk) -o $@

# The top's release layout is the one after its ECO.
signoff-layout: tile-gds tile-views top-eco $(TOP_BUMPS)

SIGNOFF_STEPS := signoff-tile signoff-top netsim-tile netsim-top netsim-faults-tile netsim-faults-top flat-timing flat-timing-fault \
  power-ratios power-breakdown slvt-share tile-clock-tree top-clock-tree check-faults

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a release run.
SIGNOFF_FLAGS ?=

# The six power and drop runs behind power-ratios take about 7 minutes each
# and use two to four threads, so three go side by side.
POWER_JOBS ?= 3
.PHONY: signoff-tile signoff-top
signoff-tile:
	$(SIGNOFF) run signoff/rs_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-top:
	$(SIGNOFF) run signoff/duckweed_rs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-layout
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  case $$step in power-ratios) jobs="-j $(POWER_JOBS)";; *) jobs="";; esac; \
	  $(MAKE) --no-print-directory $$jobs $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	[ -z "$$failed" ]

# LAYOUT PICTURE
# The README's floorplan of the routed top, drawn by KLayout from the top's
# DEF and the tile's abstract.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
.PHONY: picture
picture: $(BUILD_DIR)/duckweed_rs/eco/final.stamp $(TILE_VIEWS)/rs_tile.lef scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.def \
	  $(TILE_VIEWS)/rs_tile.lef runs/duckweed_rs_floorplan.png --width 600

# HAND-OFF VIEWS
# GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level,
# written once the release layouts stand. make views-check then times them
# against sign-off's figures.
include tools/views.mk
views: signoff-layout
	$(MAKE) --no-print-directory view-files

clean:
	rm -rf $(BUILD_DIR)/*
