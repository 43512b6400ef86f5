# OWN CHECKS
# Figures that sign-off does not measure: power ratios and static drop at the
# three workloads, the SLVT share, and utilization and clock trees of both
# levels. The sign-off configurations name the layouts under build/, so
# LAYOUT_DIR stays there when BUILD_DIR moves the results elsewhere.
BUILD_DIR ?= build
LAYOUT_DIR ?= build
SIGNOFF ?= signoff
PYTHON ?= python3
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
CHECK_JOBS ?= 4
CHECK_THREADS ?= 4
CHECK_DIR = $(BUILD_DIR)/checks
WORKLOADS := workload idle partial

TILE_DEF := $(LAYOUT_DIR)/rs_tile/final/rs_tile.def
TOP_DEF := $(LAYOUT_DIR)/duckweed_rs/final/duckweed_rs.def
TILE_NETLIST := $(LAYOUT_DIR)/rs_tile/final/rs_tile.v
TOP_NETLIST := $(LAYOUT_DIR)/duckweed_rs/final/duckweed_rs.v
routed_db = $(LAYOUT_DIR)/$(1)/results/asap7/$(1)/base/6_final.odb

# POWER AND DROP RUNS
# One sign-off run of power and ir for each workload. Exit 1 is a failed
# check, whose figures still stand; only a run without a report stops here.
signoff_power = $(SIGNOFF) run $(1) --only power,ir -j $(CHECK_JOBS) -D workload=$(2) --out $(3) > $(3).log 2>&1; \
  status=$$?; tail -4 $(3).log; \
  if [ $$status -gt 1 ]; then rm -f $(3)/report.json; exit 1; fi; test -f $(3)/report.json

TILE_POWER_RUNS := $(foreach run,$(WORKLOADS),$(CHECK_DIR)/power/rs_tile-$(run)/report.json)
$(TILE_POWER_RUNS): $(CHECK_DIR)/power/rs_tile-%/report.json: $(TILE_DEF) signoff/rs_tile.toml
	mkdir -p $(CHECK_DIR)/power
	$(call signoff_power,signoff/rs_tile.toml,$*,$(@D))

# Each top run counts every tile at the tile's power for the same workload.
# macro_mw takes one figure for all eight, so the partial run's drop is
# taken with every tile loaded, which bounds it from above.
TOP_POWER_CONFIGS := $(foreach run,$(WORKLOADS),$(CHECK_DIR)/power/duckweed_rs-$(run).toml)
$(TOP_POWER_CONFIGS): $(CHECK_DIR)/power/duckweed_rs-%.toml: $(CHECK_DIR)/power/rs_tile-%/report.json
	tile_mw=$$($(PYTHON) scripts/power_ratios.py --figure power_mw $<) && \
	printf 'include = "signoff/duckweed_rs.toml"\nname = "duckweed_rs"\n\n[power]\nmacro_mw.rs_tile = %s\n' "$$tile_mw" > $@

TOP_POWER_RUNS := $(foreach run,$(WORKLOADS),$(CHECK_DIR)/power/duckweed_rs-$(run)/report.json)
$(TOP_POWER_RUNS): $(CHECK_DIR)/power/duckweed_rs-%/report.json: $(CHECK_DIR)/power/duckweed_rs-%.toml $(TOP_DEF) signoff/duckweed_rs.toml
	$(call signoff_power,$<,$*,$(@D))

.PHONY: tile-power-runs top-power-runs tile-power power-ratios
tile-power-runs: $(TILE_POWER_RUNS)
top-power-runs: $(TOP_POWER_RUNS)

tile-power: $(TILE_POWER_RUNS) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py --tile-runs $(CHECK_DIR)/power/rs_tile

power-ratios: $(TILE_POWER_RUNS) $(TOP_POWER_RUNS) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py --tile-runs $(CHECK_DIR)/power/rs_tile --top-runs $(CHECK_DIR)/power/duckweed_rs

# SLVT SHARE
.PHONY: tile-slvt-share slvt-share
tile-slvt-share: scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $(TILE_NETLIST) --top rs_tile

slvt-share: scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $(TOP_NETLIST) --top duckweed_rs --block rs_tile=$(TILE_NETLIST)

# CLOCK TREES AND UTILIZATION
# One session a corner, each with its own Liberty, on the routed database.
# The top reads the tile's view of the same corner.
CLOCK_CORNERS := SS FF
define clock_tree
$(CHECK_DIR)/clock_tree/$(1)_$(2).txt: $(call routed_db,$(1)) constraints/$(1).func.sdc flow/report_clock_tree.tcl $(3)
	mkdir -p $$(@D)
	CLOCK_CORNER=$(2) LEVEL_DB=$(call routed_db,$(1)) LEVEL_SDC=constraints/$(1).func.sdc REPORT=$$@.part \
	  $(if $(3),LEVEL_LIBS=$(3)) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/report_clock_tree.tcl > $$(@:.txt=.log) 2>&1 \
	  || (tail -5 $$(@:.txt=.log); false)
	mv $$@.part $$@
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_tree,rs_tile,$(corner))))
$(eval $(call clock_tree,duckweed_rs,SS,$(LAYOUT_DIR)/rs_tile/views/rs_tile_ss.lib))
$(eval $(call clock_tree,duckweed_rs,FF,$(LAYOUT_DIR)/rs_tile/views/rs_tile_ff.lib))

.PHONY: tile-clock-tree top-clock-tree
tile-clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_tree/rs_tile_$(corner).txt)
	cat $^
top-clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_tree/duckweed_rs_$(corner).txt)
	cat $^

# CELL CLASSES
# Placed cells of the routed top by what they serve, for the run record.
$(CHECK_DIR)/cell_classes/duckweed_rs.txt: $(call routed_db,duckweed_rs) flow/cell_classes.tcl
	mkdir -p $(@D)
	LEVEL_DB=$< $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/cell_classes.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -5 $(@:.txt=.log); false)
	sed -n '/^class /,$$p' $(@:.txt=.log) > $@

.PHONY: cell-classes
cell-classes: $(CHECK_DIR)/cell_classes/duckweed_rs.txt
	cat $<

# POWER BY CLASS AND UNIT
# The top's own power at full load and idle, cell by cell from the power
# runs, summed by class and by the unit that each cell serves. POWER_RUNS
# can name the runs of another build, which are then read as they stand.
POWER_RUNS ?= $(CHECK_DIR)/power
BREAKDOWN_RUNS := $(foreach run,workload idle,$(POWER_RUNS)/duckweed_rs-$(run)/report.json)
TOP_CLASS_TABLE := $(CHECK_DIR)/cell_classes/duckweed_rs.tsv

$(TOP_CLASS_TABLE): $(call routed_db,duckweed_rs) flow/cell_classes.tcl
	mkdir -p $(@D)
	LEVEL_DB=$< CLASS_TABLE=$@.part $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/cell_classes.tcl \
	  > $(@:.tsv=_table.log) 2>&1 || (tail -5 $(@:.tsv=_table.log); false)
	mv $@.part $@

.PHONY: power-breakdown
power-breakdown: $(TOP_CLASS_TABLE) $(BREAKDOWN_RUNS) scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --classes $(TOP_CLASS_TABLE) --top-runs $(POWER_RUNS)/duckweed_rs

# REPAIR CENSUS
# Every cell that the layout flow inserted in the routed top, by what it
# serves, the repair that put it in, the first stage database that holds
# it, its size and the routed wire that it drives.
CENSUS_DIR = $(CHECK_DIR)/repair_census
CENSUS_STAGES := 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing 4_cts 5_1_grt 5_2_route
TOP_STAGES := $(LAYOUT_DIR)/duckweed_rs/results/asap7/duckweed_rs/base

$(CENSUS_DIR)/census.txt: $(TOP_CLASS_TABLE) flow/repair_census.tcl scripts/repair_census.py
	mkdir -p $(@D)
	LEVEL_DB=$(call routed_db,duckweed_rs) CENSUS_DIR=$(@D) $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) \
	  flow/repair_census.tcl > $(@D)/cells.log 2>&1 || (tail -5 $(@D)/cells.log; false)
	for stage in $(CENSUS_STAGES); do \
	  LEVEL_DB=$(TOP_STAGES)/$$stage.odb CENSUS_NAMES=$(@D)/$$stage.names $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) \
	    flow/repair_census.tcl > $(@D)/$$stage.log 2>&1 || { tail -5 $(@D)/$$stage.log; exit 1; }; done
	$(PYTHON) scripts/repair_census.py $(@D) $(TOP_CLASS_TABLE) --stages $(CENSUS_STAGES) > $@.part || { cat $@.part; false; }
	mv $@.part $@

.PHONY: repair-census
repair-census: $(CENSUS_DIR)/census.txt
	cat $<

# POWER OF A STAGE
# make stage-power STAGE=5_1_grt estimates the top's power at one stage of
# its layout, to judge a change before routing.
STAGE ?= 5_1_grt
.PHONY: stage-power
stage-power: $(TOP_STAGES)/$(STAGE).odb flow/stage_power.tcl
	mkdir -p $(CHECK_DIR)
	FLOW_HOME=$(FLOW_HOME) LEVEL_DB=$< LEVEL_SDC=constraints/duckweed_rs.func.sdc LEVEL_LIBS=$(TILE_VIEWS)/rs_tile_tt.lib \
	  $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/stage_power.tcl > $(CHECK_DIR)/stage_power_$(STAGE).log 2>&1 \
	  || (tail -5 $(CHECK_DIR)/stage_power_$(STAGE).log; false)
	grep -E '^(Total|placed cells)' $(CHECK_DIR)/stage_power_$(STAGE).log

# FAULTS
# Each check is shown to fail on a damaged copy of its input.
FAULT_DIR = $(CHECK_DIR)/faults
.PHONY: tile-check-faults check-faults slvt-share-fault clock-tree-fault tile-power-fault power-ratios-fault \
  power-breakdown-fault
tile-check-faults: slvt-share-fault clock-tree-fault tile-power-fault
check-faults: tile-check-faults power-ratios-fault power-breakdown-fault

slvt-share-fault: scripts/slvt_share.py tests/cases/slvt_from_rvt.sh
	mkdir -p $(FAULT_DIR)
	cp $(TILE_NETLIST) $(FAULT_DIR)/rs_tile_slvt.v
	tests/cases/slvt_from_rvt.sh $(FAULT_DIR)/rs_tile_slvt.v
	! $(PYTHON) scripts/slvt_share.py $(FAULT_DIR)/rs_tile_slvt.v --top rs_tile > $(FAULT_DIR)/slvt_share.log 2>&1
	grep '^FAIL SLVT share .* is above 35%' $(FAULT_DIR)/slvt_share.log
	head -c 200000 $(TILE_NETLIST) > $(FAULT_DIR)/rs_tile_cut.v
	! $(PYTHON) scripts/slvt_share.py $(FAULT_DIR)/rs_tile_cut.v --top rs_tile > $(FAULT_DIR)/slvt_cut.log 2>&1
	grep '^FAIL unreadable netlist' $(FAULT_DIR)/slvt_cut.log

clock-tree-fault: flow/report_clock_tree.tcl tests/cases/clock_tree_cut_db.sh
	mkdir -p $(FAULT_DIR)
	cp $(call routed_db,rs_tile) $(FAULT_DIR)/rs_tile_cut.odb
	tests/cases/clock_tree_cut_db.sh $(FAULT_DIR)/rs_tile_cut.odb
	! CLOCK_CORNER=SS LEVEL_DB=$(FAULT_DIR)/rs_tile_cut.odb LEVEL_SDC=constraints/rs_tile.func.sdc \
	  REPORT=$(FAULT_DIR)/clock_tree.txt FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/report_clock_tree.tcl > $(FAULT_DIR)/clock_tree.log 2>&1
	grep '^Error: report_clock_tree.tcl' $(FAULT_DIR)/clock_tree.log
	rm $(FAULT_DIR)/rs_tile_cut.odb

tile-power-fault: $(TILE_POWER_RUNS) scripts/power_ratios.py tests/cases/power_idle_figure_lost.sh
	for run in $(WORKLOADS); do mkdir -p $(FAULT_DIR)/lost/rs_tile-$$run; \
	  cp $(CHECK_DIR)/power/rs_tile-$$run/report.json $(FAULT_DIR)/lost/rs_tile-$$run/; done
	tests/cases/power_idle_figure_lost.sh $(FAULT_DIR)/lost/rs_tile-idle/report.json
	! $(PYTHON) scripts/power_ratios.py --tile-runs $(FAULT_DIR)/lost/rs_tile > $(FAULT_DIR)/power_lost.log 2>&1
	grep '^FAIL rs_tile idle: no figure power_mw' $(FAULT_DIR)/power_lost.log

power-ratios-fault: $(TILE_POWER_RUNS) $(TOP_POWER_RUNS) scripts/power_ratios.py tests/cases/power_idle_tiles_busy.sh
	for level in rs_tile duckweed_rs; do for run in $(WORKLOADS); do mkdir -p $(FAULT_DIR)/busy/$$level-$$run; \
	  cp $(CHECK_DIR)/power/$$level-$$run/report.json $(FAULT_DIR)/busy/$$level-$$run/; done; done
	tests/cases/power_idle_tiles_busy.sh $(FAULT_DIR)/busy/rs_tile-idle/report.json \
	  $(FAULT_DIR)/busy/rs_tile-workload/report.json $(FAULT_DIR)/busy/duckweed_rs-idle/report.json
	! $(PYTHON) scripts/power_ratios.py --tile-runs $(FAULT_DIR)/busy/rs_tile --top-runs $(FAULT_DIR)/busy/duckweed_rs \
	  > $(FAULT_DIR)/power_busy.log 2>&1
	grep '^FAIL idle/full load' $(FAULT_DIR)/power_busy.log

power-breakdown-fault: $(TOP_CLASS_TABLE) $(BREAKDOWN_RUNS) scripts/power_breakdown.py tests/cases/power_credit_cells_lost.sh \
  tests/cases/classes_fill_as_logic.sh
	mkdir -p $(FAULT_DIR)
	cp $(TOP_CLASS_TABLE) $(FAULT_DIR)/classes_lost.tsv
	tests/cases/power_credit_cells_lost.sh $(FAULT_DIR)/classes_lost.tsv
	! $(PYTHON) scripts/power_breakdown.py --classes $(FAULT_DIR)/classes_lost.tsv --top-runs $(POWER_RUNS)/duckweed_rs \
	  > $(FAULT_DIR)/power_breakdown_lost.log 2>&1
	grep '^FAIL .* instances of the workload power table have no class and unit' $(FAULT_DIR)/power_breakdown_lost.log
	for run in workload idle; do mkdir -p $(FAULT_DIR)/cut/duckweed_rs-$$run/power; \
	  cp $(POWER_RUNS)/duckweed_rs-$$run/report.json $(FAULT_DIR)/cut/duckweed_rs-$$run/; \
	  cp $(POWER_RUNS)/duckweed_rs-$$run/power/instances.tsv $(FAULT_DIR)/cut/duckweed_rs-$$run/power/; done
	{ head -n 50000 $(POWER_RUNS)/duckweed_rs-idle/power/instances.tsv; sed -n 50001p $(POWER_RUNS)/duckweed_rs-idle/power/instances.tsv \
	  | cut -c 1-20; } > $(FAULT_DIR)/cut/duckweed_rs-idle/power/instances.tsv
	! $(PYTHON) scripts/power_breakdown.py --classes $(TOP_CLASS_TABLE) --top-runs $(FAULT_DIR)/cut/duckweed_rs \
	  > $(FAULT_DIR)/power_breakdown_cut.log 2>&1
	grep '^FAIL duckweed_rs idle: power table .*: unparsed line' $(FAULT_DIR)/power_breakdown_cut.log
	cp $(TOP_CLASS_TABLE) $(FAULT_DIR)/classes_fill.tsv
	tests/cases/classes_fill_as_logic.sh $(FAULT_DIR)/classes_fill.tsv
	! $(PYTHON) scripts/power_breakdown.py --classes $(FAULT_DIR)/classes_fill.tsv --top-runs $(POWER_RUNS)/duckweed_rs \
	  > $(FAULT_DIR)/power_breakdown_fill.log 2>&1
	grep '^FAIL placed cells: [0-9]* against at most 45000' $(FAULT_DIR)/power_breakdown_fill.log

# ALL OWN CHECKS
.PHONY: tile-checks checks
tile-checks: tile-power tile-slvt-share tile-clock-tree tile-check-faults
checks: power-ratios slvt-share tile-clock-tree top-clock-tree check-faults
