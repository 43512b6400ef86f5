# HAND-OFF VIEWS
# Both levels' views for chip integration, in VIEWS_DIR/LEVEL: GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF, and an SDC of each mode for each
# corner. They are written from the layouts under VIEWS_FROM, which is the
# build itself unless it is pointed at a copy.
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad
STA ?= sta
VIEWS_FROM ?= $(BUILD_DIR)
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(BUILD_DIR)/handoff
VIEWS_SIGNOFF ?= $(BUILD_DIR)/signoff
VIEW_THREADS := 4
VIEW_LEVELS := rs_tile duckweed_rs
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
view_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
view_final = $(VIEWS_FROM)/$(1)/final/$(1)
view_routed = $(VIEWS_FROM)/$(1)/results/asap7/$(1)/base/6_final
VIEW_KIT := $(FLOW_HOME)/platforms/asap7
VIEW_KIT_LEFS := $(VIEW_KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(VIEW_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VIEW_TILE_FROM := $(VIEWS_FROM)/rs_tile/views
TOP_VIEWS := $(BUILD_DIR)/duckweed_rs/views
VIEW_TILE := $(VIEWS_DIR)/rs_tile
VIEW_TOP := $(VIEWS_DIR)/duckweed_rs

view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(call view_lower,$(corner)).$(mode).sdc))
view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef) $(call view_sdcs,$(1))
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))

# LAYOUT, NETLIST AND THE TILE'S OWN VIEWS
define view_copies
$(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_DIR)/$(1)/%: $(VIEWS_FROM)/$(1)/final/%
	mkdir -p $$(@D)
	cp -p $$< $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_copies,$(level))))

$(addprefix $(VIEW_TILE)/rs_tile,.lef _ss.lib _tt.lib _ff.lib .spef): $(VIEW_TILE)/%: $(VIEW_TILE_FROM)/%
	mkdir -p $(@D)
	cp -p $< $@
$(addprefix $(VIEW_TOP)/duckweed_rs,.lef _ss.lib _tt.lib _ff.lib): $(VIEW_TOP)/%: $(TOP_VIEWS)/%
	mkdir -p $(@D)
	cp -p $< $@

# PARASITICS
# OpenROAD's extraction of the routed DEF, which is sign-off's, in place of
# the flow's SPEF (see flow/write_parasitics.tcl). The tile's comes with its
# views, which were written from it.
define view_spef
$(VIEWS_DIR)/$(1)/$(1).spef: $(call view_final,$(1)).def $(2) flow/write_parasitics.tcl
	mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	FLOW_HOME=$(FLOW_HOME) LEVEL_DEF=$$< LEVEL_SPEF=$$@.part VIEW_BLOCK_LEFS='$(2)' \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/write_parasitics.tcl > $(VIEWS_WORK)/$(1)/parasitics.log 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/$(1)/parasitics.log; false)
	mv $$@.part $$@
endef
$(eval $(call view_spef,duckweed_rs,$(VIEW_TILE)/rs_tile.lef))

# TOP ABSTRACT AND TIMING VIEWS
# Written as the tile's are, one laypnr session a corner from the routed
# database, with the tile's underated model of the same corner for its eight
# instances, since the top's own Liberty is written without derates. The
# Liberty reads the handed SPEF, so that it models the top as sign-off times
# it. The LEF keeps the bump straps above the signal layers as supply pins
# (see tools/top_abstract.tcl).
TOP_ROUTED := $(call view_routed,duckweed_rs).odb
$(TOP_VIEWS)/duckweed_rs.lef: $(TOP_ROUTED) tools/top_abstract.tcl flow/duckweed_rs/config.mk
	mkdir -p $(@D)
	LEVEL_DB=$< VIEW_LEF=$@.part VIEW_TOP_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/duckweed_rs/config.mk) \
	  $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) tools/top_abstract.tcl > $(@D)/lef.log 2>&1 \
	  || (tail -5 $(@D)/lef.log; false)
	mv $@.part $@
	grep -E '^(supply pin|M[0-9]+ obstruction)' $(@D)/lef.log

VIEW_TILE_UNDERATED := $(VIEW_TILE_FROM)/underated
$(TOP_VIEWS)/duckweed_rs_ss.lib: $(TOP_ROUTED) $(VIEW_TOP)/duckweed_rs.spef $(addprefix $(VIEW_TILE_UNDERATED)/rs_tile,_ss.lib _tt.lib _ff.lib) \
  constraints/duckweed_rs.func.sdc flow/write_timing_model.tcl
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' -e '/^set_clock_uncertainty/d' \
	  constraints/duckweed_rs.func.sdc > $(@D)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  SCAN_ENABLE_FREE=1 FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_SDC=$(@D)/views.sdc VIEW_DIR=$(@D) \
	    VIEW_BLOCK_LIBS=$(VIEW_TILE_UNDERATED)/rs_tile_$$(echo $$corner | tr A-Z a-z).lib \
	    LEVEL_DB=$(TOP_ROUTED) LEVEL_SPEF=$(VIEW_TOP)/duckweed_rs.spef \
	    $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) flow/write_timing_model.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -5 $(@D)/$$corner.log; rm -f $@; exit 1; }; \
	done
	grep -E '^Clock |latency$$' $(@D)/SS.log | grep -v 'source\|network'
$(TOP_VIEWS)/duckweed_rs_tt.lib $(TOP_VIEWS)/duckweed_rs_ff.lib: $(TOP_VIEWS)/duckweed_rs_ss.lib

# CLOCK-GATE ARCS
# The kit's clock gates pass no rising edge in OpenSTA while their test
# enable is held at 1, as the top's shift mode holds the AHB slave's, which
# leaves the registers behind them untimed. The timing sessions below read
# a run-time copy of the sequential libraries without that arc condition,
# so that they time those registers as sign-off does.
VIEW_SEQ_DIR := $(VIEWS_WORK)/liberty
VIEW_SEQ_LIBS := $(foreach corner,$(VIEW_CORNERS),$(foreach flavour,RVT LVT SLVT,$(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(VIEW_SEQ_LIBS): $(VIEW_SEQ_DIR)/%: $(VIEW_KIT)/lib/NLDM/%
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# SDC WITHOUT PORT REFERENCES
# The project's SDCs count port budgets from the mean clock arrival at the
# registers through the sign-off command's helper, which needs its files and
# a routed design. For each mode and corner, the register that the helper
# takes and the clock's arrival there are read from the handed netlist and
# SPEF in OpenROAD, where the helper takes the register that sign-off takes
# (in laypnr it took another for the tile at SS). The hand-off copy gets the
# budgets with those arrivals added.
define view_sdc
$(VIEWS_WORK)/$(1)/references_$(2)_$(3).tsv: $(addprefix $(VIEWS_DIR)/$(1)/$(1),.v .spef) constraints/$(1).$(2).sdc \
  flow/time_views.tcl $(VIEW_SEQ_LIBS) $(4) $(5)
	mkdir -p $$(@D)
	env -u SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(3) VIEW_SEQ_DIR=$(VIEW_SEQ_DIR) \
	  VIEW_LIBS='$(4)' VIEW_LEFS='$(VIEW_KIT_LEFS) $(5)' \
	  VIEW_NETLISTS=$(VIEWS_DIR)/$(1)/$(1).v VIEW_TOP=$(1) VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef VIEW_BLOCK_SPEFS= \
	  VIEW_SDC=constraints/$(1).$(2).sdc VIEW_REPORT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/time_views.tcl > $$(@:.tsv=.log) 2>&1 \
	  || (tail -5 $$(@:.tsv=.log); false)
	grep '^reference' $$@
$(VIEWS_DIR)/$(1)/$(1)_$(call view_lower,$(3)).$(2).sdc: $(VIEWS_WORK)/$(1)/references_$(2)_$(3).tsv constraints/$(1).$(2).sdc scripts/plain_sdc.py
	$(PYTHON) scripts/plain_sdc.py constraints/$(1).$(2).sdc $$< --level $(1) -o $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_sdc,rs_tile,$(mode),$(corner),,))\
  $(eval $(call view_sdc,duckweed_rs,$(mode),$(corner),$(VIEW_TILE)/rs_tile_$(call view_lower,$(corner)).lib,$(VIEW_TILE)/rs_tile.lef))))

# THE SET
# Anything else in a level's folder, such as a view from an older rule, is
# removed, so that the folder holds exactly the set.
.PHONY: view-files views-check views-check-fault views-check-pins-fault
view-files: $(VIEW_FILES)
	for file in $(foreach level,$(VIEW_LEVELS),$(VIEWS_DIR)/$(level)/*); do \
	  case " $(VIEW_FILES) " in *" $$file "*) ;; *) rm -v $$file ;; esac; \
	done
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_LEVELS))

# AGREEMENT
# Each level timed from its views folder alone against sign-off's figures,
# the top's Liberty against flat timing of both levels, and the tile's
# Liberty inside the top against flat timing at every tile pin. Like the
# other checks, it takes the views as they stand and fails on a missing one.
VIEWS_CHECK = FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) LAYPNR=$(LAYPNR) STA=$(STA) PYTHON=$(PYTHON) \
  VIEW_SEQ_DIR=$(VIEW_SEQ_DIR) tools/check_views.sh
views-check: $(VIEW_SEQ_LIBS) tools/check_views.sh flow/time_views.tcl scripts/views_agree.py scripts/model_wrapper.py
	start=$$(date +%s); status=0; \
	$(VIEWS_CHECK) $(VIEWS_DIR) $(VIEWS_WORK)/check $(VIEWS_SIGNOFF) || status=1; \
	echo "views check took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The tile's check on a copy of the views without the tile's SPEF must fail
# for want of that figure.
VIEWS_FAULT = $(VIEWS_WORK)/fault
views-check-fault: $(VIEW_SEQ_LIBS) tools/check_views.sh tests/cases/views_spef_removed.sh
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp -rl $(VIEWS_DIR) $(VIEWS_FAULT)/views
	tests/cases/views_spef_removed.sh $(VIEWS_FAULT)/views
	! $(VIEWS_CHECK) $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check $(VIEWS_SIGNOFF) rs_tile > $(VIEWS_FAULT)/check.log 2>&1
	grep '^FAIL rs_tile func setup at SS: no result' $(VIEWS_FAULT)/check.log

# The tile pins' comparison at SS on a copy of the views whose tile Liberty
# is the underated model must fail on the derates that it lacks: setup read
# from the view is better than flat timing by more than the bound.
VIEWS_PINS_FAULT = $(VIEWS_WORK)/pins_fault
views-check-pins-fault: $(VIEW_SEQ_LIBS) tools/check_views.sh flow/time_views.tcl scripts/views_agree.py \
  tests/cases/views_tile_underated.sh
	rm -rf $(VIEWS_PINS_FAULT)
	mkdir -p $(VIEWS_PINS_FAULT)
	cp -rl $(VIEWS_DIR) $(VIEWS_PINS_FAULT)/views
	tests/cases/views_tile_underated.sh $(VIEWS_PINS_FAULT)/views $(VIEW_TILE_UNDERATED)
	! VIEW_CHECKS=pins VIEW_PIN_CORNERS=SS $(VIEWS_CHECK) $(VIEWS_PINS_FAULT)/views $(VIEWS_PINS_FAULT)/check $(VIEWS_SIGNOFF) \
	  duckweed_rs > $(VIEWS_PINS_FAULT)/check.log 2>&1
	grep '^FAIL SS setup: [0-9]* pins read more slack with the view than flat by over 5 ps' $(VIEWS_PINS_FAULT)/check.log
