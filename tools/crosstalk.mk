# CROSSTALK TIMING
# Sign-off's netlists and parasitics of both levels timed in laypnr with and
# without its coupling term (tools/crosstalk_aim.tcl): the tile alone, the
# top with the tile's timing model as sign-off times it, and flat with the
# tile's SPEF in every instance. One session a level and corner times both
# modes, setup and hold, through the flat timing script and its hooks. The
# check fails on any negative slack with neighbours counted, and on any
# session, file or report line that it cannot read.
BUILD_DIR ?= build
LAYOUT_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad
PYTHON ?= python3
CROSSTALK_DIR ?= $(BUILD_DIR)/crosstalk
CROSSTALK_THREADS := 4
CROSSTALK_TIMEOUT := 1200
CROSSTALK_CORNERS := SS FF
CROSSTALK_SIGNOFF ?= $(BUILD_DIR)/signoff
CROSSTALK_TILE_NETLIST ?= $(CROSSTALK_SIGNOFF)/rs_tile/layout/final.v
CROSSTALK_TOP_NETLIST ?= $(CROSSTALK_SIGNOFF)/duckweed_rs/layout/final.v
CROSSTALK_TILE_SPEF_SS ?= $(CROSSTALK_SIGNOFF)/rs_tile/parasitics/SS.spef
CROSSTALK_TILE_SPEF_FF ?= $(CROSSTALK_SIGNOFF)/rs_tile/parasitics/FF.spef
CROSSTALK_TOP_SPEF_SS ?= $(CROSSTALK_SIGNOFF)/duckweed_rs/parasitics/SS.spef
CROSSTALK_TOP_SPEF_FF ?= $(CROSSTALK_SIGNOFF)/duckweed_rs/parasitics/FF.spef
CROSSTALK_TILE_VIEWS ?= $(BUILD_DIR)/rs_tile/views
CROSSTALK_TILE_MODES := func constraints/rs_tile.func.sdc shift constraints/rs_tile.shift.sdc
CROSSTALK_TOP_MODES := func constraints/duckweed_rs.func.sdc shift constraints/duckweed_rs.shift.sdc
CROSSTALK_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
CROSSTALK_LEVELS ?= rs_tile model flat

# Port references are sign-off's, from its effective SDC of each level, mode
# and corner. An empty folder has the hook choose them as sign-off's helper
# does, for a layout that sign-off has not timed.
CROSSTALK_TILE_REFERENCES ?= $(CROSSTALK_SIGNOFF)/rs_tile/timing
CROSSTALK_TOP_REFERENCES ?= $(CROSSTALK_SIGNOFF)/duckweed_rs/timing
crosstalk_references = $(if $(1),func $(1)/func/$(2)/effective.sdc shift $(1)/shift/$(2)/effective.sdc)

# One session: $(call crosstalk_session,CORNER,TOP,NETLISTS,SPEF,INSTANCE_SPEFS,MODES,REPORT_DIR,LIBS,REFERENCES)
# A warning of the timer fails it, but for three that are expected: STA-3280
# where a top net reaches several tile pins (the script counts them),
# STA-9716 on the tile model's constant free_count[5], and STA-3793 on the
# tile model's scan_en pins, which the functional SDC ties to 0.
crosstalk_session = rm -rf $(7) $(7).log; \
  env -u SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_TOP=$(2) \
    FLAT_NETLISTS="$(3)" FLAT_SPEF="$(4)" FLAT_BLOCK_SPEFS="$(5)" FLAT_MODES="$(6)" FLAT_REPORTS=$(7) \
    FLAT_LIBS="$(8)" CROSSTALK_REFERENCE_SDCS="$(9)" \
    FLAT_SDC_HOOK=tools/crosstalk_ports.tcl FLAT_TIMING_HOOK=tools/crosstalk_timing.tcl \
    timeout $(CROSSTALK_TIMEOUT) $(LAYPNR) -exit -no_init -threads $(CROSSTALK_THREADS) flow/flat_timing.tcl > $(7).log 2>&1; \
  status=$$?; \
  if [ $$status -gt 1 ] || ! grep -q '^FLAT TIMING' $(7)/summary.txt 2>/dev/null; then \
    tail -5 $(7).log; echo "FAIL $(2) $(1): the session stopped (exit $$status), see $(7).log"; exit 1; fi; \
  warnings=$$(grep -E '^\[(WARNING STA|ERROR)' $(7).log | grep -v -E '^\[WARNING STA-3280\]' \
    | grep -v -E '^\[WARNING STA-9716\] .* pin free_count\[5\] of rs_tile ' \
    | grep -v -E '^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: (u_tile[0-7]/scan_en(, |\.$$))+'); \
  if [ -n "$$warnings" ]; then echo "$$warnings" | head -20; echo "FAIL $(2) $(1): the timer warned or failed"; exit 1; fi

CROSSTALK_TABLE = $(PYTHON) scripts/crosstalk_table.py
crosstalk_sessions = $(foreach corner,$(CROSSTALK_CORNERS),$(foreach level,$(CROSSTALK_LEVELS),$(1)/$(level)/$(corner)))
crosstalk_spefs = $(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK_TILE_SPEF_$(corner)) \
  $(if $(filter-out rs_tile,$(CROSSTALK_LEVELS)),$(CROSSTALK_TOP_SPEF_$(corner))))

# Every session a level and corner, then the table, which also reports the
# sessions that gave no result. A SPEF without any coupling capacitance is
# refused before the first session.
crosstalk_run = $(CROSSTALK_TABLE) couplings $(sort $(crosstalk_spefs)) || exit 1; \
  mkdir -p $(addprefix $(1)/,$(CROSSTALK_LEVELS)); \
  failed=0; \
  for corner in $(CROSSTALK_CORNERS); do \
    start=$$(date +%s); \
    case $$corner in SS) tile_spef=$(CROSSTALK_TILE_SPEF_SS) top_spef=$(CROSSTALK_TOP_SPEF_SS);; \
      FF) tile_spef=$(CROSSTALK_TILE_SPEF_FF) top_spef=$(CROSSTALK_TOP_SPEF_FF);; esac; \
    tile_references="$$(echo '$(call crosstalk_references,$(CROSSTALK_TILE_REFERENCES),CORNER)' | sed "s/CORNER/$$corner/g")"; \
    top_references="$$(echo '$(call crosstalk_references,$(CROSSTALK_TOP_REFERENCES),CORNER)' | sed "s/CORNER/$$corner/g")"; \
    model=$(CROSSTALK_TILE_VIEWS)/rs_tile_$$(echo $$corner | tr A-Z a-z).lib; \
    blocks="$$(for tile in $(CROSSTALK_TILES); do printf '%s %s ' $$tile $$tile_spef; done)"; \
    $(if $(filter rs_tile,$(CROSSTALK_LEVELS)),( $(call crosstalk_session,$$corner,rs_tile,$(CROSSTALK_TILE_NETLIST),$$tile_spef,,$(CROSSTALK_TILE_MODES),$(1)/rs_tile/$$corner,,$$tile_references) ) || failed=1;) \
    $(if $(filter model,$(CROSSTALK_LEVELS)),( $(call crosstalk_session,$$corner,duckweed_rs,$(CROSSTALK_TOP_NETLIST),$$top_spef,,$(CROSSTALK_TOP_MODES),$(1)/model/$$corner,$$model,$$top_references) ) || failed=1;) \
    $(if $(filter flat,$(CROSSTALK_LEVELS)),( $(call crosstalk_session,$$corner,duckweed_rs,$(CROSSTALK_TOP_NETLIST) $(CROSSTALK_TILE_NETLIST),$$top_spef,$$blocks,$(CROSSTALK_TOP_MODES),$(1)/flat/$$corner,,$$top_references) ) || failed=1;) \
    echo "$$corner took $$(( $$(date +%s) - start )) s"; \
  done; \
  $(CROSSTALK_TABLE) table $(call crosstalk_sessions,$(1)) > $(1)/table.txt || failed=1; \
  cat $(1)/table.txt; [ $$failed -eq 0 ]

# The tile alone, or the top with the model and flat, can be run apart.
.PHONY: crosstalk-timing crosstalk-timing-tile crosstalk-timing-top crosstalk-timing-fault crosstalk-parasitics
crosstalk-timing-tile: CROSSTALK_LEVELS = rs_tile
crosstalk-timing-top: CROSSTALK_LEVELS = model flat
crosstalk-timing crosstalk-timing-tile crosstalk-timing-top: tools/crosstalk_ports.tcl tools/crosstalk_timing.tcl \
  tools/crosstalk_aim.tcl flow/flat_timing.tcl scripts/crosstalk_table.py
	@$(call crosstalk_run,$(CROSSTALK_DIR))

# PARASITICS OF A LAYOUT WITHOUT SIGN-OFF
# The routed top's DEF extracted as sign-off extracts it, with the tile's
# abstract, for CROSSTALK_TOP_SPEF_SS and _FF, which share one set of rules.
# The layout files are named in the recipe rather than as prerequisites, so
# that make never rebuilds a layout or its views for this check.
CROSSTALK_TOP_DEF ?= $(LAYOUT_DIR)/duckweed_rs/final/duckweed_rs.def
CROSSTALK_EXTRACTED = $(CROSSTALK_DIR)/parasitics/duckweed_rs.spef
crosstalk-parasitics: flow/write_parasitics.tcl
	test -f $(CROSSTALK_TOP_DEF)
	test -f $(CROSSTALK_TILE_VIEWS)/rs_tile.lef
	mkdir -p $(dir $(CROSSTALK_EXTRACTED))
	FLOW_HOME=$(FLOW_HOME) LEVEL_DEF=$(CROSSTALK_TOP_DEF) LEVEL_SPEF=$(CROSSTALK_EXTRACTED).part \
	  VIEW_BLOCK_LEFS=$(CROSSTALK_TILE_VIEWS)/rs_tile.lef \
	  $(OPENROAD) -exit -no_init -threads $(CROSSTALK_THREADS) flow/write_parasitics.tcl > $(CROSSTALK_EXTRACTED:.spef=.log) 2>&1 \
	  || (tail -5 $(CROSSTALK_EXTRACTED:.spef=.log); false)
	mv $(CROSSTALK_EXTRACTED).part $(CROSSTALK_EXTRACTED)

# FAULT
# The check on a copy of the tile's SPEF with every coupling capacitance
# grounded must refuse it before any session, for want of couplings.
CROSSTALK_FAULT = $(CROSSTALK_DIR)/fault
crosstalk-timing-fault: CROSSTALK_TILE_SPEF_SS = $(CROSSTALK_FAULT)/rs_tile.spef
crosstalk-timing-fault: CROSSTALK_TILE_SPEF_FF = $(CROSSTALK_FAULT)/rs_tile.spef
crosstalk-timing-fault: tests/cases/crosstalk_couplings_grounded.sh scripts/crosstalk_table.py
	rm -rf $(CROSSTALK_FAULT)
	mkdir -p $(CROSSTALK_FAULT)
	cp $(CROSSTALK_SIGNOFF)/rs_tile/parasitics/SS.spef $(CROSSTALK_FAULT)/rs_tile.spef
	tests/cases/crosstalk_couplings_grounded.sh $(CROSSTALK_FAULT)/rs_tile.spef
	@! ( $(call crosstalk_run,$(CROSSTALK_FAULT)/run) ) > $(CROSSTALK_FAULT)/check.log 2>&1
	! test -e $(CROSSTALK_FAULT)/run/rs_tile/SS.log
	grep '^FAIL $(CROSSTALK_FAULT)/rs_tile.spef: no coupling capacitance' $(CROSSTALK_FAULT)/check.log
