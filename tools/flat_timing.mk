# FLAT TIMING
# The top's and the tile's routed netlists linked flat, every tile instance
# with the tile's own SPEF, and each mode timed in one laypnr session a
# corner. The files can be pointed elsewhere, such as at sign-off's own
# netlists and parasitics.
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
FLAT_DIR = $(BUILD_DIR)/flat_timing
FLAT_THREADS := 4
FLAT_TIMEOUT := 1800
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/duckweed_rs/results/asap7/duckweed_rs/base/6_final.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/duckweed_rs/results/asap7/duckweed_rs/base/6_final.spef
FLAT_TILE_NETLIST ?= $(BUILD_DIR)/rs_tile/results/asap7/rs_tile/base/6_final.v
FLAT_TILE_SPEF ?= $(BUILD_DIR)/rs_tile/results/asap7/rs_tile/base/6_final.spef
FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_TOP_MODES := func constraints/duckweed_rs.func.sdc shift constraints/duckweed_rs.shift.sdc
FLAT_TILE_MODES := func constraints/rs_tile.func.sdc shift constraints/rs_tile.shift.sdc

# One session: $(call flat_session,CORNER,TOP,NETLISTS,SPEF,INSTANCE_SPEFS,MODES,REPORT_DIR)
# A warning of the timer fails it too, since read_sdc reports an object that
# matches nothing only as a warning. STA-3280 is left to the script, which
# expects it where a net reaches several instance pins.
flat_session = rm -rf $(7) $(7).log; \
  env -u SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_TOP=$(2) \
    FLAT_NETLISTS='$(3)' FLAT_SPEF='$(4)' FLAT_BLOCK_SPEFS='$(5)' FLAT_MODES='$(6)' FLAT_REPORTS=$(7) \
    timeout $(FLAT_TIMEOUT) $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/flat_timing.tcl > $(7).log 2>&1; \
  status=$$?; \
  if grep -q '^FLAT TIMING' $(7)/summary.txt 2>/dev/null; then cat $(7)/summary.txt; \
  else tail -5 $(7).log; echo "FAIL $(1): no result, see $(7).log"; status=1; fi; \
  warnings=$$(grep -E '^\[(WARNING STA|ERROR)' $(7).log | grep -v '^\[WARNING STA-3280\]'); \
  if [ -n "$$warnings" ]; then echo "$$warnings" | head -20; echo "FAIL $(1): the timer warned or failed"; status=1; fi; \
  [ $$status -eq 0 ]

flat_corners = mkdir -p $(3); status=0; \
  for corner in $(FLAT_CORNERS); do \
    start=$$(date +%s); \
    ( $(call flat_session,$$corner,$(1),$(2),$(4),$(5),$(6),$(3)/$$corner) ) || status=1; \
    echo "$$corner took $$(( $$(date +%s) - start )) s"; \
  done; \
  [ $$status -eq 0 ]

.PHONY: flat-timing flat-timing-tile flat-timing-fault
flat-timing:
	@$(call flat_corners,duckweed_rs,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST),$(FLAT_DIR),$(FLAT_TOP_SPEF),$(foreach tile,$(FLAT_TILES),$(tile) $(FLAT_TILE_SPEF)),$(FLAT_TOP_MODES))

flat-timing-tile:
	@$(call flat_corners,rs_tile,$(FLAT_TILE_NETLIST),$(FLAT_DIR)/rs_tile,$(FLAT_TILE_SPEF),,$(FLAT_TILE_MODES))

# The tile alone at the fast corner, then again without the hold buffer of
# its worst hold path. The second run must fail hold, where the first did
# not, and read its netlist and SPEF cleanly.
FLAT_FAULT = $(FLAT_DIR)/fault
flat-timing-fault:
	mkdir -p $(FLAT_FAULT)
	-@( $(call flat_session,FF,rs_tile,$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF),,$(FLAT_TILE_MODES),$(FLAT_FAULT)/good) ) > $(FLAT_FAULT)/good.out
	grep -q '^FLAT TIMING' $(FLAT_FAULT)/good/summary.txt
	! grep 'hold worst slack' $(FLAT_FAULT)/good/summary.txt
	cp $(FLAT_TILE_NETLIST) $(FLAT_FAULT)/rs_tile.v
	cp $(FLAT_TILE_SPEF) $(FLAT_FAULT)/rs_tile.spef
	tests/cases/flat_hold_buffer_removed.sh $(FLAT_FAULT)/good/func/hold.rpt $(FLAT_FAULT)/rs_tile.v $(FLAT_FAULT)/rs_tile.spef
	@! ( $(call flat_session,FF,rs_tile,$(FLAT_FAULT)/rs_tile.v,$(FLAT_FAULT)/rs_tile.spef,,$(FLAT_TILE_MODES),$(FLAT_FAULT)/bad) ) > $(FLAT_FAULT)/bad.out
	! grep -E 'not read cleanly|lack parasitics|timer warned|no result' $(FLAT_FAULT)/bad.out
	grep '^FAIL FF func: hold worst slack -' $(FLAT_FAULT)/bad/summary.txt
