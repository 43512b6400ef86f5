# GLITCH POWER
# The three workloads replayed by laypnr through the routed netlists with
# gate delays, from the testbench's port activity in Verilator, beside
# sign-off's power runs of the same workloads. Those runs are read as they
# stand and never rebuilt from here (make power-ratios makes them), so
# POWER_RUNS can name another build's. The results go to GLITCH_DIR.
BUILD_DIR ?= build
CHECK_DIR ?= $(BUILD_DIR)/checks
POWER_RUNS ?= $(CHECK_DIR)/power
GLITCH_DIR ?= $(CHECK_DIR)/glitch
PYTHON ?= python3
VERILATOR ?= verilator
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
GLITCH_THREADS := 4
GLITCH_CORNER := TT
GLITCH_PERIOD_NS := 1.06667
GLITCH_WORKLOADS := workload idle partial
GLITCH_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
GLITCH_SCOPE := glitch_dump/tb/dut
GLITCH_BENCH := $(GLITCH_DIR)/obj/Vglitch_dump
GLITCH_SOURCES := tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(shell $(PYTHON) -c "import json;d=json.load(open('designs/duckweed_rs_eco.json'));print(' '.join(d['files']+d['bench']['files']))")

# BENCH WITH DUMP HARNESS
$(GLITCH_BENCH): $(GLITCH_SOURCES) tb/duckweed_rs_ports.svh scripts/glitch_dump.sv tools/glitch_trace.vlt
	mkdir -p $(GLITCH_DIR)
	$(VERILATOR) --binary --timing --trace -j $(GLITCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module glitch_dump -Itb \
	  --timescale 1ns/1ps -Mdir $(GLITCH_DIR)/obj tools/glitch_trace.vlt $(GLITCH_SOURCES) scripts/glitch_dump.sv \
	  > $(GLITCH_DIR)/build.log 2>&1 || (tail -30 $(GLITCH_DIR)/build.log; false)

# The whole run gives the verdict and the steady window.
$(GLITCH_DIR)/bench/%.log: $(GLITCH_BENCH)
	mkdir -p $(@D)
	$(GLITCH_BENCH) +test=$* +period_ns=$(GLITCH_PERIOD_NS) > $@.part 2>&1 || (tail -5 $@.part; false)
	mv $@.part $@

# PORT ACTIVITY
# Two dumps from reset, to the start and to the end of the steady window.
# The replay's registers start unknown, so a dump that began in the window
# would leave empty queues full of stale entries.
$(GLITCH_DIR)/vcd/%.start.vcd $(GLITCH_DIR)/vcd/%.end.vcd: $(GLITCH_DIR)/bench/%.log
	mkdir -p $(@D)
	start=$$(sed -n 's/^FIGURE window_start_ns //p' $<); end=$$(sed -n 's/^FIGURE window_end_ns //p' $<); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "FAIL $<: no steady window"; exit 1; fi; \
	for part in start end; do \
	  until=$$start; [ $$part = end ] && until=$$end; \
	  $(GLITCH_BENCH) +test=$* +period_ns=$(GLITCH_PERIOD_NS) +dump_file=$(@D)/$*.$$part.vcd.part +dump_until_ns=$$until \
	    > $(@D)/$*.$$part.log 2>&1 || { tail -5 $(@D)/$*.$$part.log; exit 1; }; \
	  mv $(@D)/$*.$$part.vcd.part $(@D)/$*.$$part.vcd; \
	done

# REPLAYS
# One session a level and workload. The tile plays u_tile0's ports through
# its own netlist. The top plays its ports with the tile's netlist in every
# instance, because laypnr moves a macro's outputs at random.
# $(call glitch_session,TOP,NETLISTS,SDC,SPEF,INSTANCE_SPEFS,SCOPE,VCD_FOLDER,WORKLOAD,OUT)
glitch_session = rm -rf $(strip $(9)) $(strip $(9)).log; \
  env -u SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) GLITCH_TOP=$(strip $(1)) GLITCH_NETLISTS='$(strip $(2))' \
    GLITCH_SDC=$(strip $(3)) GLITCH_SPEF=$(strip $(4)) GLITCH_BLOCK_SPEFS='$(strip $(5))' GLITCH_SCOPE=$(strip $(6)) \
    GLITCH_CORNER=$(GLITCH_CORNER) GLITCH_OUT=$(strip $(9)) \
    GLITCH_VCDS='start $(strip $(7))/$(strip $(8)).start.vcd end $(strip $(7))/$(strip $(8)).end.vcd' \
    $(LAYPNR) -exit -no_init -threads $(GLITCH_THREADS) tools/glitch_power.tcl > $(strip $(9)).log 2>&1

tile_session = $(call glitch_session,rs_tile,$(POWER_RUNS)/rs_tile-$(1)/layout/final.v,constraints/rs_tile.func.sdc, \
  $(POWER_RUNS)/rs_tile-$(1)/parasitics/TT.spef,,$(GLITCH_SCOPE)/u_tile0,$(2),$(1),$(3))
top_session = $(call glitch_session,duckweed_rs,$(POWER_RUNS)/duckweed_rs-$(1)/layout/final.v $(POWER_RUNS)/rs_tile-$(1)/layout/final.v, \
  constraints/duckweed_rs.func.sdc,$(POWER_RUNS)/duckweed_rs-$(1)/parasitics/TT.spef, \
  $(foreach tile,$(GLITCH_TILES),$(tile) $(POWER_RUNS)/rs_tile-$(1)/parasitics/TT.spef),$(GLITCH_SCOPE),$(2),$(1),$(3))

GLITCH_REPLAYS := $(GLITCH_DIR)/replay
$(GLITCH_REPLAYS)/rs_tile-%/finished: $(GLITCH_DIR)/vcd/%.start.vcd $(GLITCH_DIR)/vcd/%.end.vcd tools/glitch_power.tcl \
  constraints/rs_tile.func.sdc $(POWER_RUNS)/rs_tile-%/layout/final.v $(POWER_RUNS)/rs_tile-%/parasitics/TT.spef
	mkdir -p $(GLITCH_REPLAYS)
	$(call tile_session,$*,$(GLITCH_DIR)/vcd,$(@D)) || { tail -5 $(@D).log; grep -hs "^\[ERROR" $(@D)/*.txt; exit 1; }
	touch $@

$(GLITCH_REPLAYS)/duckweed_rs-%/finished: $(GLITCH_DIR)/vcd/%.start.vcd $(GLITCH_DIR)/vcd/%.end.vcd tools/glitch_power.tcl \
  constraints/duckweed_rs.func.sdc $(POWER_RUNS)/duckweed_rs-%/layout/final.v $(POWER_RUNS)/duckweed_rs-%/parasitics/TT.spef \
  $(POWER_RUNS)/rs_tile-%/layout/final.v $(POWER_RUNS)/rs_tile-%/parasitics/TT.spef
	mkdir -p $(GLITCH_REPLAYS)
	$(call top_session,$*,$(GLITCH_DIR)/vcd,$(@D)) || { tail -5 $(@D).log; grep -hs "^\[ERROR" $(@D)/*.txt; exit 1; }
	touch $@

GLITCH_SESSIONS := $(foreach level,rs_tile duckweed_rs,$(foreach run,$(GLITCH_WORKLOADS),$(GLITCH_REPLAYS)/$(level)-$(run)/finished))
GLITCH_INPUTS := $(foreach run,$(GLITCH_WORKLOADS),$(GLITCH_DIR)/bench/$(run).log $(GLITCH_DIR)/vcd/$(run).start.vcd \
  $(GLITCH_DIR)/vcd/$(run).end.vcd)
glitch_table = $(PYTHON) scripts/glitch_power.py --bench $(GLITCH_DIR)/bench --activity $(GLITCH_DIR)/vcd --replays $(1) \
  --signoff-runs $(POWER_RUNS) --corner $(GLITCH_CORNER)

.PHONY: glitch-power glitch-power-fault
glitch-power: $(GLITCH_INPUTS) $(GLITCH_SESSIONS) scripts/glitch_power.py
	$(call glitch_table,$(GLITCH_REPLAYS)) > $(GLITCH_DIR)/glitch_power.txt; \
	  status=$$?; cat $(GLITCH_DIR)/glitch_power.txt; exit $$status

# FAULTS
# The tile's clock is taken out of a copy of the full-load activity, so
# that its replay stops. Copies of the other results then lose the time
# of a play and a number of a power table in turn.
GLITCH_FAULT = $(GLITCH_DIR)/faults
glitch-power-fault: $(GLITCH_INPUTS) $(GLITCH_SESSIONS) scripts/glitch_power.py tests/cases/glitch_clock_removed.sh \
  tests/cases/glitch_play_seconds_lost.sh tests/cases/glitch_power_garbled.sh
	rm -rf $(GLITCH_FAULT)
	mkdir -p $(GLITCH_FAULT)/vcd $(GLITCH_FAULT)/replay
	cp $(GLITCH_DIR)/vcd/workload.start.vcd $(GLITCH_DIR)/vcd/workload.end.vcd $(GLITCH_FAULT)/vcd/
	tests/cases/glitch_clock_removed.sh $(GLITCH_FAULT)/vcd/workload.end.vcd glitch_dump.tb.dut.u_tile0 core_clk
	! { $(call tile_session,workload,$(GLITCH_FAULT)/vcd,$(GLITCH_FAULT)/replay/rs_tile-workload); }
	grep '^\[ERROR STA-1467\]' $(GLITCH_FAULT)/replay/rs_tile-workload/end_plain_profile.txt
	for level in rs_tile duckweed_rs; do for run in $(GLITCH_WORKLOADS); do [ $$level-$$run = rs_tile-workload ] || \
	  cp -r $(GLITCH_REPLAYS)/$$level-$$run $(GLITCH_FAULT)/replay/; done; done
	! $(call glitch_table,$(GLITCH_FAULT)/replay) > $(GLITCH_FAULT)/clock_removed.log 2>&1
	grep '^FAIL rs_tile workload: no file .*end_plain_play.tsv' $(GLITCH_FAULT)/clock_removed.log
	rm -rf $(GLITCH_FAULT)/replay/rs_tile-workload
	cp -r $(GLITCH_REPLAYS)/rs_tile-workload $(GLITCH_FAULT)/replay/
	tests/cases/glitch_play_seconds_lost.sh $(GLITCH_FAULT)/replay/duckweed_rs-idle/end_glitch_play.tsv
	! $(call glitch_table,$(GLITCH_FAULT)/replay) > $(GLITCH_FAULT)/line_lost.log 2>&1
	grep '^FAIL duckweed_rs idle: no seconds in .*end_glitch_play.tsv' $(GLITCH_FAULT)/line_lost.log
	cp $(GLITCH_REPLAYS)/duckweed_rs-idle/end_glitch_play.tsv $(GLITCH_FAULT)/replay/duckweed_rs-idle/
	tests/cases/glitch_power_garbled.sh $(GLITCH_FAULT)/replay/rs_tile-partial/end_glitch_groups.tsv
	! $(call glitch_table,$(GLITCH_FAULT)/replay) > $(GLITCH_FAULT)/garbled.log 2>&1
	grep '^FAIL rs_tile partial: .*end_glitch_groups.tsv: unparsed number' $(GLITCH_FAULT)/garbled.log
