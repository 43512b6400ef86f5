# Duckweed-RS build. Every result is rebuilt from the committed sources.
BUILD_DIR ?= build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: all sim model lint ci ci-frontend ci-tile-place ci-equivalence ci-early ci-floorplan signoff signoff-layout views picture clean eco-rtl
all: tile-place top-place

# RELEASE RTL
# rtl/ holds the RTL frozen at release 1.2, from which the top's frozen
# layout is rebuilt. The register handshake change after it is an ECO:
# eco/handshake.patch is applied to a copy of the two files that it touches,
# and the release's simulations, synthesis and sign-off read that copy. The
# sign-off configurations name it under build/, so it stays there.
ECO_RTL_DIR := build/handshake/rtl
ECO_PATCH := eco/handshake.patch
ECO_RTL_FILES := $(ECO_RTL_DIR)/rs_ahb_core.sv $(ECO_RTL_DIR)/rs_ahb_slave.sv
$(ECO_RTL_DIR)/rs_ahb_core.sv: $(ECO_PATCH) rtl/rs_ahb_core.sv rtl/rs_ahb_slave.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/rs_ahb_core.sv rtl/rs_ahb_slave.sv $(@D)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(dir $(@D)) < $(ECO_PATCH)
$(ECO_RTL_DIR)/rs_ahb_slave.sv: $(ECO_RTL_DIR)/rs_ahb_core.sv
eco-rtl: $(ECO_RTL_FILES)

include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include tools/flat_timing.mk
include tools/crosstalk.mk
include tools/checks.mk
include tools/glitch.mk
-include model/model.mk

# SIMULATION IN VERILATOR
# The same build and runs as sign-off's bench check, with the project's own
# model of the kit's clock gate.
BENCH_RUNS := workload idle partial cancel flush barrier reset_core reset_fabric breach ahb random1 random2
SIM_DIR := $(BUILD_DIR)/sim
bench_plusargs = $(if $(filter random1,$(1)),+test=random +seed=1,$(if $(filter random2,$(1)),+test=random +seed=2,+test=$(1)))
RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/duckweed_rs_eco.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/duckweed_rs_eco.json'))['bench']['files']))")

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

ci-frontend: eco-rtl
	$(SIGNOFF) run signoff/duckweed_rs.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/ci-top
	$(SIGNOFF) run signoff/rs_tile.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD_DIR)/signoff/ci-tile

ci-tile-place: $(BUILD_DIR)/rs_tile/global_place.def

ci-equivalence: tile-equivalence

ci-early: $(BUILD_DIR)/rs_tile/global_place.def handshake-synth
	$(SIGNOFF) run signoff/rs_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/rs_tile/global_place.def
	$(SIGNOFF) run signoff/duckweed_rs.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/handshake/synth/duckweed_rs.v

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
$(TOP_BUMPS): $(BUILD_DIR)/duckweed_rs/handshake/final.stamp scripts/bump_sources.py flow/duckweed_rs/config.mk
	$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.def --pitch $$(sed -n 's/^export BUMP_PITCH = //p' flow/duckweed_rs/config.mk) \
	  --pad $$(sed -n 's/^export BUMP_PAD = //p' flow/duckweed_rs/config.mk) -o $@

# The top's release layout is the one after the handshake ECO.
signoff-layout: tile-gds tile-views top-handshake handshake-synth $(TOP_BUMPS)

SIGNOFF_STEPS := signoff-tile signoff-top netsim-tile netsim-top netsim-faults-tile netsim-faults-top flat-timing flat-timing-fault \
  crosstalk-timing crosstalk-timing-fault noise-bound noise-bound-fault power-ratios glitch-power glitch-power-fault power-breakdown slvt-share \
  tile-clock-tree top-clock-tree check-faults views views-check views-check-fault views-check-pins-fault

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
picture: $(BUILD_DIR)/duckweed_rs/handshake/final.stamp $(TILE_VIEWS)/rs_tile.lef scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.def \
	  $(TILE_VIEWS)/rs_tile.lef runs/duckweed_rs_floorplan.png --width 600

# HAND-OFF VIEWS
# GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level,
# written once the release layouts stand. make views-check then times them
# against sign-off's figures.
include tools/views.mk
views: signoff-layout
	$(MAKE) --no-print-directory view-files

# CROSSTALK GLITCH BOUND
# Every net into a register, clock-gate or clock pin of both levels is
# bounded against the DC noise margin of the kit's INVx1, from sign-off's own
# netlists and parasitics. Sign-off writes them under build/signoff, so
# NOISE_SIGNOFF stays with LAYOUT_DIR when BUILD_DIR moves.
NGSPICE ?= ngspice
PDK_ROOT ?= /opt/pdk
NOISE_DIR = $(BUILD_DIR)/noise
NOISE_SIGNOFF = $(LAYOUT_DIR)/signoff
NOISE_TILE_VIEWS = $(LAYOUT_DIR)/rs_tile/views
NOISE_CORNERS := SS FF
NOISE_LIB_FILES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
noise_libs = $(foreach flavour,RVT LVT SLVT,$(foreach file,$(NOISE_LIB_FILES),\
  --liberty $(1) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour)_$(1)_nldm,$(file))))
noise_driver = $(shell sed -n 's|^set_driving_cell -lib_cell \([A-Za-z0-9_]*\) -pin \([A-Za-z0-9_]*\) .*|\1/\2|p' constraints/$(1).func.sdc)

# NOISE MARGIN
# One ngspice run a corner, at the supply and temperature of its Liberty.
NOISE_SUPPLY_SS := 0.63
NOISE_SUPPLY_FF := 0.77
NOISE_TEMPERATURE_SS := 100
NOISE_TEMPERATURE_FF := 0
NOISE_MARGINS := $(foreach corner,$(NOISE_CORNERS),$(NOISE_DIR)/margin/$(corner)/margin.log)

$(NOISE_MARGINS): $(NOISE_DIR)/margin/%/margin.log: flow/noise_margin.sp scripts/noise_bound.py
	mkdir -p $(@D)
	echo "osdi $(PDK_ROOT)/asap7/models/osdi/bsimcmg.osdi" > $(@D)/.spiceinit
	printf '.include %s\n.param supply=%s\n.csparam supply=%s\n.csparam temperature=%s\n.temp %s\n' \
	  $(PDK_ROOT)/asap7/models/ngspice/7nm_$*.pm $(NOISE_SUPPLY_$*) $(NOISE_SUPPLY_$*) \
	  $(NOISE_TEMPERATURE_$*) $(NOISE_TEMPERATURE_$*) > $(@D)/corner.sp
	for flavour in R L SL; do \
	  $(PYTHON) scripts/noise_bound.py kit-cell $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$$flavour.sp \
	    INVx1_ASAP7_75t_$$flavour --output $(@D)/INVx1_ASAP7_75t_$$flavour.sp || exit 1; done
	cd $(@D) && $(NGSPICE) -b $(CURDIR)/flow/noise_margin.sp > margin.log.part 2>&1 || { tail -5 margin.log.part; exit 1; }
	mv $@.part $@

# LEVELS
# noise_scan: LEVEL, OUTPUT, SPEF folder, further options
noise_scan = $(PYTHON) scripts/noise_bound.py scan --level $(1) --netlist $(NOISE_SIGNOFF)/$(1)/layout/final.v \
  $(foreach corner,$(NOISE_CORNERS),--spef $(corner)=$(3)/$(corner).spef --margins $(corner)=$(NOISE_DIR)/margin/$(corner)/margin.log \
  $(call noise_libs,$(corner))) --port-driver $(call noise_driver,$(1)) $(4) --output $(2)
NOISE_BLOCK_LIBS := $(foreach corner,$(NOISE_CORNERS),--block-liberty $(corner) $(NOISE_TILE_VIEWS)/rs_tile_$(subst SS,ss,$(subst FF,ff,$(corner))).lib)

$(NOISE_DIR)/rs_tile.json: $(NOISE_SIGNOFF)/rs_tile/layout/final.v $(foreach corner,$(NOISE_CORNERS),$(NOISE_SIGNOFF)/rs_tile/parasitics/$(corner).spef) \
  $(NOISE_MARGINS) scripts/noise_bound.py
	mkdir -p $(@D)
	$(call noise_scan,rs_tile,$@.part,$(NOISE_SIGNOFF)/rs_tile/parasitics) > $(@:.json=.log) 2>&1 || { cat $(@:.json=.log); exit 1; }
	mv $@.part $@

$(NOISE_DIR)/duckweed_rs.json: $(NOISE_SIGNOFF)/duckweed_rs/layout/final.v $(foreach corner,$(NOISE_CORNERS),$(NOISE_SIGNOFF)/duckweed_rs/parasitics/$(corner).spef) \
  $(NOISE_TILE_VIEWS)/rs_tile_ss.lib $(NOISE_TILE_VIEWS)/rs_tile_ff.lib $(NOISE_MARGINS) scripts/noise_bound.py
	mkdir -p $(@D)
	$(call noise_scan,duckweed_rs,$@.part,$(NOISE_SIGNOFF)/duckweed_rs/parasitics,$(NOISE_BLOCK_LIBS)) > $(@:.json=.log) 2>&1 \
	  || { cat $(@:.json=.log); exit 1; }
	mv $@.part $@

.PHONY: noise-bound noise-bound-fault
noise-bound: $(NOISE_DIR)/rs_tile.json $(NOISE_DIR)/duckweed_rs.json
	$(PYTHON) scripts/noise_bound.py report $^ > $(NOISE_DIR)/report.txt; status=$$?; cat $(NOISE_DIR)/report.txt; exit $$status

# FAULTS
# A register data net of the tile that passes is given a large coupling and
# almost no ground capacitance, and a cut copy of the tile's SPEF must be
# refused.
NOISE_FAULTS = $(NOISE_DIR)/faults
noise-bound-fault: $(NOISE_DIR)/rs_tile.json tests/cases/noise_victim_coupled.sh
	mkdir -p $(NOISE_FAULTS)/coupled $(NOISE_FAULTS)/cut
	cp $(NOISE_SIGNOFF)/rs_tile/parasitics/SS.spef $(NOISE_FAULTS)/coupled/SS.spef
	tests/cases/noise_victim_coupled.sh $(NOISE_FAULTS)/coupled/SS.spef > $(NOISE_FAULTS)/victim.txt
	cp $(NOISE_FAULTS)/coupled/SS.spef $(NOISE_FAULTS)/coupled/FF.spef
	$(PYTHON) scripts/noise_bound.py report $(NOISE_DIR)/rs_tile.json > $(NOISE_FAULTS)/intact.log || true
	! grep -F "FAIL rs_tile SS $$(cat $(NOISE_FAULTS)/victim.txt):" $(NOISE_FAULTS)/intact.log
	$(call noise_scan,rs_tile,$(NOISE_FAULTS)/coupled.json,$(NOISE_FAULTS)/coupled) > $(NOISE_FAULTS)/coupled_scan.log 2>&1 \
	  || { cat $(NOISE_FAULTS)/coupled_scan.log; exit 1; }
	! $(PYTHON) scripts/noise_bound.py report $(NOISE_FAULTS)/coupled.json > $(NOISE_FAULTS)/coupled.log
	grep -F "FAIL rs_tile SS $$(cat $(NOISE_FAULTS)/victim.txt): first-order bound" $(NOISE_FAULTS)/coupled.log
	head -c 40000000 $(NOISE_SIGNOFF)/rs_tile/parasitics/SS.spef > $(NOISE_FAULTS)/cut/SS.spef
	cp $(NOISE_FAULTS)/cut/SS.spef $(NOISE_FAULTS)/cut/FF.spef
	! $(call noise_scan,rs_tile,$(NOISE_FAULTS)/cut.json,$(NOISE_FAULTS)/cut) > $(NOISE_FAULTS)/cut.log 2>&1
	grep -E '^FAIL .*/cut/SS.spef(:[0-9]+: unparsed|: ends inside net)' $(NOISE_FAULTS)/cut.log
	rm $(NOISE_FAULTS)/coupled/*.spef $(NOISE_FAULTS)/cut/*.spef

clean:
	rm -rf $(BUILD_DIR)/*
