# SYNTHESIS, LAYOUT AND EQUIVALENCE RULES
# gatesyn synthesizes, laypnr runs OpenROAD-flow-scripts and eqcheck proves
# the placed netlist. Every run uses 8 threads and seed 1, so it repeats.
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS := 8
SEED := 1
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
comma := ,
space := $(eval) $(eval)
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_RTL := rtl/rs_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/rs_tile_*.sv)) rtl/rs_tile.sv
TOP_RTL := rtl/rs_pkg.sv $(filter-out rtl/rs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

TILE_VIEWS := $(BUILD_DIR)/rs_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/rs_tile.lef $(TILE_VIEWS)/rs_tile_ss.lib $(TILE_VIEWS)/rs_tile_tt.lib $(TILE_VIEWS)/rs_tile_ff.lib
TILE_OCV_VIEWS := $(TILE_VIEWS)/ocv
TILE_OCV_FILES := $(TILE_OCV_VIEWS)/rs_tile_ss.lib $(TILE_OCV_VIEWS)/rs_tile_ff.lib

# ORFS folders of a level: $(call results,LEVEL)
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD_DIR))/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) OR_SEED=$(SEED) SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  TILE_GDS=$(abspath $(BUILD_DIR))/rs_tile/final/rs_tile.gds \
  -o $(abspath $(call results,$(1)))/1_2_yosys.v -o $(abspath $(call results,$(1)))/1_2_yosys.sdc

# CONTENT STAMPS
# A stamp holds the checksums of a step's source files and keeps its date
# while they stay the same, so that a step is redone when the content of
# its sources changes, not their dates, as after a fresh checkout.
define content_stamp
$(BUILD_DIR)/stamps/$(1).md5: $(2)
	mkdir -p $$(@D)
	md5sum $$^ > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,tile-synth,$(TILE_RTL) constraints/rs_tile.func.sdc tools/synth.tcl))
$(eval $(call content_stamp,top-synth,$(TOP_RTL) constraints/duckweed_rs.func.sdc tools/synth.tcl))
$(eval $(call content_stamp,tile-views,flow/write_abstract.tcl constraints/rs_tile.func.sdc))
$(eval $(call content_stamp,eco,flow/eco.tcl constraints/rs_tile.func.sdc constraints/duckweed_rs.func.sdc))
HANDSHAKE_RTL := $(patsubst rtl/rs_ahb_%.sv,$(ECO_RTL_DIR)/rs_ahb_%.sv,$(TOP_RTL))
$(eval $(call content_stamp,handshake-synth,$(HANDSHAKE_RTL) constraints/duckweed_rs.func.sdc tools/synth.tcl))
$(eval $(call content_stamp,handshake-eco,flow/eco_handshake.tcl))

# SYNTHESIS
$(BUILD_DIR)/rs_tile/synth/rs_tile.v: $(BUILD_DIR)/stamps/tile-synth.md5
	mkdir -p $(@D)
	SCAN_ENABLE_FREE=1 $(GATESYN) tools/synth.tcl -top rs_tile -sdc constraints/rs_tile.func.sdc \
	  -out $(@D) -threads $(THREADS) -- $(TILE_RTL) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
	tail -6 $(@D).log

$(BUILD_DIR)/duckweed_rs/synth/duckweed_rs.v: $(BUILD_DIR)/stamps/top-synth.md5
	mkdir -p $(@D)
	SCAN_ENABLE_FREE=1 $(GATESYN) tools/synth.tcl -top duckweed_rs -sdc constraints/duckweed_rs.func.sdc \
	  -out $(@D) -threads $(THREADS) -blackbox rs_tile -- $(TOP_RTL) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
	tail -6 $(@D).log

# The release RTL, with the handshake patch, synthesized the same way. The
# ECO's sign-off proves its layout against this netlist.
$(BUILD_DIR)/handshake/synth/duckweed_rs.v: $(BUILD_DIR)/stamps/handshake-synth.md5
	mkdir -p $(@D)
	SCAN_ENABLE_FREE=1 $(GATESYN) tools/synth.tcl -top duckweed_rs -sdc constraints/duckweed_rs.func.sdc \
	  -out $(@D) -threads $(THREADS) -blackbox rs_tile -- $(HANDSHAKE_RTL) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
	tail -6 $(@D).log

# The flow starts from the gatesyn netlist, placed where its own synthesis
# step would leave it.
define flow_input
$(call results,$(1))/1_2_yosys.v: $(BUILD_DIR)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@
	cp constraints/$(1).func.sdc $$(@D)/1_2_yosys.sdc
endef
$(eval $(call flow_input,rs_tile))
$(eval $(call flow_input,duckweed_rs))

# LAYOUT
# Each level runs OpenROAD-flow-scripts on laypnr with its own settings and
# hooks, through the floorplan, global placement and placement. The flow is
# told (-o) to take its netlist as given, so it would never read a new one:
# each stage removes its own results and those after it before it runs.
define layout
$(1)_RESULTS := $(call results,$(1))
$(1)_HOOK_FILES := flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) flow/scan_swap.tcl flow/scan_stitch.tcl flow/tree_repair.tcl \
  constraints/$(1).func.sdc $(if $(filter duckweed_rs,$(1)),$(TILE_VIEW_FILES) $(TILE_OCV_FILES) tools/top_repair.tcl)
$(1)_HOOKS := $(BUILD_DIR)/$(1)/hooks.md5

# A stage is redone when the content of a setting, hook or view changes: the
# stamp keeps its date while the checksums stay the same.
$$($(1)_HOOKS): $$($(1)_HOOK_FILES)
	mkdir -p $$(@D)
	md5sum $$^ > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_HOOKS)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/2_* $$($(1)_RESULTS)/3_*
	$$(call orfs,$(1)) $$(abspath $$@)
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	rm -f $$($(1)_RESULTS)/3_*
	$$(call orfs,$(1)) $$(abspath $$@)
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	rm -f $$($(1)_RESULTS)/3_[456]* $$($(1)_RESULTS)/3_place.*
	$$(call orfs,$(1)) $$(abspath $$@)
$$($(1)_RESULTS)/3_6_place_repair_timing.odb: $$($(1)_RESULTS)/3_place.odb
	rm -f $$($(1)_RESULTS)/3_6_*
	$$(call orfs,$(1)) $$(abspath $$@)
endef
$(eval $(call layout,rs_tile))
$(eval $(call layout,duckweed_rs))

.PHONY: tile-synth tile-floorplan tile-global-place tile-place top-synth top-floorplan top-global-place top-place handshake-synth
tile-synth: $(BUILD_DIR)/rs_tile/synth/rs_tile.v
handshake-synth: $(BUILD_DIR)/handshake/synth/duckweed_rs.v
tile-floorplan: $(rs_tile_RESULTS)/2_floorplan.odb
tile-global-place: $(rs_tile_RESULTS)/3_3_place_gp.odb
tile-place: $(rs_tile_RESULTS)/3_6_place_repair_timing.odb
top-synth: $(BUILD_DIR)/duckweed_rs/synth/duckweed_rs.v
top-floorplan: $(duckweed_rs_RESULTS)/2_floorplan.odb
top-global-place: $(duckweed_rs_RESULTS)/3_3_place_gp.odb
top-place: $(duckweed_rs_RESULTS)/3_6_place_repair_timing.odb

# TILE VIEWS
# The routed tile is extracted in OpenROAD, as sign-off extracts it, and
# that SPEF is the one handed on (see flow/write_parasitics.tcl). Its LEF
# and Liberty come from the same SPEF, one laypnr session a corner, for the
# top to place and time its eight instances. OpenROAD's write_timing_model
# leaves derates out of every arc. laypnr's keeps them in the setup and hold
# checks and in the minimum period and pulse width, so that a check holds
# the tile's derated data and clock paths (LPN-0015), and writes the delay
# and clock-tree arcs underated, which OpenSTA then derates at the top with
# the top's own SDC. The same session writes the model again after
# unset_timing_derate, for the top's own Liberty.
OPENROAD ?= openroad
TILE_FINAL := $(rs_tile_RESULTS)/6_final.odb
TILE_UNDERATED := $(TILE_VIEWS)/underated
TILE_UNDERATED_FILES := $(TILE_UNDERATED)/rs_tile_ss.lib $(TILE_UNDERATED)/rs_tile_tt.lib $(TILE_UNDERATED)/rs_tile_ff.lib
$(eval $(call content_stamp,tile-parasitics,flow/write_parasitics.tcl))

$(TILE_VIEWS)/rs_tile.spef: $(BUILD_DIR)/rs_tile/final/rs_tile.gds $(BUILD_DIR)/stamps/tile-parasitics.md5
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LEVEL_DEF=$(BUILD_DIR)/rs_tile/final/rs_tile.def LEVEL_SPEF=$@.part VIEW_BLOCK_LEFS= \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/write_parasitics.tcl > $(@D)/parasitics.log 2>&1 \
	  || (tail -5 $(@D)/parasitics.log; false)
	mv $@.part $@

$(TILE_VIEWS)/rs_tile_ss.lib: $(BUILD_DIR)/rs_tile/final/rs_tile.gds $(TILE_VIEWS)/rs_tile.spef $(BUILD_DIR)/stamps/tile-views.md5
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_clock_uncertainty/d' constraints/rs_tile.func.sdc > $(@D)/views.sdc
	for corner in SS TT FF; do \
	  SCAN_ENABLE_FREE=1 VIEW_CORNER=$$corner VIEW_SDC=$(@D)/views.sdc VIEW_DIR=$(@D) VIEW_UNDERATED_DIR=$(TILE_UNDERATED) \
	    LEVEL_DB=$(TILE_FINAL) LEVEL_SPEF=$(@D)/rs_tile.spef \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_abstract.tcl > $(@D)/$$corner.log 2>&1 || exit 1; \
	done
	grep -h 'LPN-0015' $(@D)/SS.log $(@D)/TT.log $(@D)/FF.log
$(filter-out %_ss.lib,$(TILE_VIEW_FILES)) $(TILE_UNDERATED_FILES): $(TILE_VIEWS)/rs_tile_ss.lib

# The top's layout flow, its placed reports and its ECO time the tiles with
# a second pair of views at SS and FF, written the same way from the flow's
# own SPEF, which the top's layout has been built with.
$(TILE_OCV_VIEWS)/rs_tile_ss.lib: $(BUILD_DIR)/rs_tile/final/rs_tile.gds $(BUILD_DIR)/stamps/tile-views.md5
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_clock_uncertainty/d' constraints/rs_tile.func.sdc > $(@D)/views.sdc
	for corner in SS FF; do \
	  SCAN_ENABLE_FREE=1 VIEW_CORNER=$$corner VIEW_SDC=$(@D)/views.sdc VIEW_DIR=$(@D) VIEW_TIMING_ONLY=1 \
	    LEVEL_DB=$(TILE_FINAL) LEVEL_SPEF=$(rs_tile_RESULTS)/6_final.spef \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_abstract.tcl > $(@D)/$$corner.log 2>&1 || exit 1; \
	done
	grep -h 'LPN-0015' $(@D)/SS.log
$(TILE_OCV_VIEWS)/rs_tile_ff.lib: $(TILE_OCV_VIEWS)/rs_tile_ss.lib
.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES) $(TILE_UNDERATED_FILES) $(TILE_OCV_FILES)

# PLACED VIEWS
# DEF and netlist of the tile after global placement, for the checks and
# sign-off.
TILE_GP := $(rs_tile_RESULTS)/3_3_place_gp.odb
$(BUILD_DIR)/rs_tile/global_place.def: $(TILE_GP) flow/write_views.tcl
	LEVEL_DB=$< LEVEL_DEF=$@ LEVEL_NETLIST=$(@D)/global_place.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_views.tcl > $(@D)/write_views.log 2>&1

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
TILE_EQ := $(shell realpath -m $(BUILD_DIR))/rs_tile/eqcheck
$(TILE_EQ)/in/ref.v: $(TILE_RTL)
	mkdir -p $(@D)
	$(GATESYN) ref --top rs_tile $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(@D)/ref.found -o $@ $(TILE_RTL) > $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; false)

$(TILE_EQ)/in/netlist.v: $(TILE_GP) tools/eqcheck_netlist.tcl
	mkdir -p $(@D)
	LEVEL_DB=$< LEVEL_NETLIST=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) tools/eqcheck_netlist.tcl > $(@D)/netlist.log 2>&1

$(TILE_EQ)/job.yaml: $(TILE_EQ)/in/ref.v $(TILE_EQ)/in/netlist.v $(BUILD_DIR)/rs_tile/synth/rs_tile.v
	rm -rf $(@D)/in/stages
	cp -r $(BUILD_DIR)/rs_tile/synth/stages $(@D)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rs_tile'" \
	  "verilog_design2_top: 'rs_tile'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $@

.PHONY: tile-equivalence
tile-equivalence: $(TILE_EQ)/job.yaml
	cd $(TILE_EQ) && $(EQCHECK) --config job.yaml

# PLACED REPORTS
# Placed DEF, slow-corner timing with ideal clocks and a global route of each
# level after placement and its timing repair.
define placed_reports
$(BUILD_DIR)/$(1)/place.def: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/write_views.tcl
	LEVEL_DB=$$< LEVEL_DEF=$$@ LEVEL_NETLIST=$$(@D)/place.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_views.tcl > $$(@D)/write_place.log 2>&1
$(BUILD_DIR)/$(1)/reports/place/wns.txt: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/report_timing.tcl constraints/$(1).func.sdc
	mkdir -p $$(@D)
	LEVEL_DB=$$< LEVEL_SDC=constraints/$(1).func.sdc LEVEL_LIBS='$(2)' REPORT_DIR=$$(@D) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_timing.tcl > $$(@D).log 2>&1
	cat $$@ $$(@D)/tns.txt
$(BUILD_DIR)/$(1)/reports/global_route/congestion.rpt: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/global_route.tcl
	mkdir -p $$(@D)
	LEVEL_DB=$$< LEVEL_TOP_LAYER=$(3) REPORT_DIR=$$(@D) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/global_route.tcl > $$(@D).log 2>&1
	grep -A10 'Final congestion report' $$(@D).log
endef
$(eval $(call placed_reports,rs_tile,,M5))
$(eval $(call placed_reports,duckweed_rs,$(abspath $(TILE_OCV_VIEWS))/rs_tile_ss.lib,M7))

.PHONY: tile-reports top-reports
tile-reports: $(addprefix $(BUILD_DIR)/rs_tile/,place.def reports/place/wns.txt reports/global_route/congestion.rpt)
top-reports: $(addprefix $(BUILD_DIR)/duckweed_rs/,place.def reports/place/wns.txt reports/global_route/congestion.rpt)

# CLOCK TREE, ROUTING AND GDS
# The tree starts from the timing-repaired placement. The flow's tree step
# reads 3_place.odb, so that file takes the repaired placement, with its own
# time stamp, which leaves the placement rules satisfied. The DEF and GDS are
# copied to final/ for sign-off.
define routing
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_HOOKS)
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	cp -p $$< $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1)) do-cts
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$(call orfs,$(1)) do-route
$(BUILD_DIR)/$(1)/final/$(1).gds: $$($(1)_RESULTS)/5_route.odb $(if $(filter duckweed_rs,$(1)),$(BUILD_DIR)/rs_tile/final/rs_tile.gds)
	rm -f $$($(1)_RESULTS)/6_*
	$$(call orfs,$(1)) do-finish do-gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.def $$(@D)/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$(@D)/$(1).v
	cp $$($(1)_RESULTS)/6_final.gds $$@
endef
$(eval $(call routing,rs_tile))
$(eval $(call routing,duckweed_rs))

.PHONY: tile-cts tile-route tile-gds top-cts top-route top-gds
tile-cts: $(rs_tile_RESULTS)/4_cts.odb
tile-route: $(rs_tile_RESULTS)/5_route.odb
tile-gds: $(BUILD_DIR)/rs_tile/final/rs_tile.gds
top-cts: $(duckweed_rs_RESULTS)/4_cts.odb
top-route: $(duckweed_rs_RESULTS)/5_route.odb
top-gds: $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.gds

# ECO ON THE ROUTED DATABASE
# Timing repair with the routed parasitics, an incremental route of what it
# touched and new fill. The result takes the place of the filled database,
# and the flow's final report and GDS merge run again from it.
ECO_FILL := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
define eco
$(BUILD_DIR)/$(1)/eco/routed.odb: $$($(1)_RESULTS)/5_route.odb | $(BUILD_DIR)/$(1)/final/$(1).gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.spef $$(@D)/routed.spef
	cp $$($(1)_RESULTS)/6_final.odb $$@
$(BUILD_DIR)/$(1)/eco/7_eco.odb: $(BUILD_DIR)/$(1)/eco/routed.odb $(BUILD_DIR)/stamps/eco.md5
	SCAN_ENABLE_FREE=1 FLOW_HOME=$(FLOW_HOME) ECO_DIR=$$(@D) LEVEL_DB=$$< LEVEL_SDC=constraints/$(1).func.sdc \
	  ECO_SPEF_SS=$$(@D)/routed.spef ECO_SPEF_FF=$$(@D)/routed.spef \
	  ECO_BLOCK_LIBS_SS='$(2)' ECO_BLOCK_LIBS_FF='$(3)' ECO_TOP_LAYER=$(4) \
	  ECO_DONT_USE='$(ORFS_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL)' ECO_SETUP_MARGIN=0 ECO_SLEW_CELL=BUFx12f_ASAP7_75t_SL $(5) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco.tcl > $$(@D).log 2>&1 || (tail -20 $$(@D).log; false)
	grep -A3 -E '^(before|after) the ECO' $$(@D).log
$(BUILD_DIR)/$(1)/eco/final.stamp: $(BUILD_DIR)/$(1)/eco/7_eco.odb
	cp $$< $$($(1)_RESULTS)/6_1_fill.odb
	rm -f $$($(1)_RESULTS)/6_final.* $$($(1)_RESULTS)/6_1_merged.gds
	$$(call orfs,$(1)) do-6_final.sdc do-6_report do-gds
	cp $$($(1)_RESULTS)/6_final.def $(BUILD_DIR)/$(1)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $(BUILD_DIR)/$(1)/final/$(1).v
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD_DIR)/$(1)/final/$(1).gds
	$(if $(filter duckweed_rs,$(1)),mkdir -p $(BUILD_DIR)/$(1)/frozen; \
	  for kind in odb def v gds spef; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(BUILD_DIR)/$(1)/frozen/$(1).$$$$kind || exit 1; done)
	touch $$@
endef
$(eval $(call eco,rs_tile,,,M5))
$(eval $(call eco,duckweed_rs,$(abspath $(TILE_OCV_VIEWS))/rs_tile_ss.lib,$(abspath $(TILE_OCV_VIEWS))/rs_tile_ff.lib,M7,ECO_PAIR_DISTANCE=5))

.PHONY: tile-eco top-eco
tile-eco: $(BUILD_DIR)/rs_tile/eco/final.stamp
top-eco: $(BUILD_DIR)/duckweed_rs/eco/final.stamp

# HANDSHAKE ECO ON THE FROZEN TOP
# The top's routed database after the ECO above is release 1.2's, rebuilt
# from the frozen RTL, and a copy of it stays in frozen/. The register
# handshake change is made on that copy, and the result takes the place of
# the filled database for the final report and GDS merge, as above.
HANDSHAKE_DIR := $(BUILD_DIR)/duckweed_rs/handshake
$(HANDSHAKE_DIR)/8_handshake.odb: $(BUILD_DIR)/duckweed_rs/eco/final.stamp $(BUILD_DIR)/stamps/handshake-eco.md5
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LEVEL_DB=$(BUILD_DIR)/duckweed_rs/frozen/duckweed_rs.odb ECO_DIR=$(@D) ECO_TOP_LAYER=M7 \
	  ECO_FILL_CELLS='$(ECO_FILL)' $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_handshake.tcl > $(@D).log 2>&1 \
	  || (tail -20 $(@D).log; false)
	grep -E '^(handshake ECO|placed )' $(@D).log
$(HANDSHAKE_DIR)/final.stamp: $(HANDSHAKE_DIR)/8_handshake.odb
	cp $< $(duckweed_rs_RESULTS)/6_1_fill.odb
	rm -f $(duckweed_rs_RESULTS)/6_final.* $(duckweed_rs_RESULTS)/6_1_merged.gds
	$(call orfs,duckweed_rs) do-6_final.sdc do-6_report do-gds
	cp $(duckweed_rs_RESULTS)/6_final.def $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.def
	cp $(duckweed_rs_RESULTS)/6_final.v $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.v
	cp $(duckweed_rs_RESULTS)/6_final.gds $(BUILD_DIR)/duckweed_rs/final/duckweed_rs.gds
	touch $@

.PHONY: top-handshake
top-handshake: $(HANDSHAKE_DIR)/final.stamp
