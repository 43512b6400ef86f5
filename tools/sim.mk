# SIMULATION IN POPPY
# The top-level bench in four states, one poppy sim call for each run. The
# cache keeps the compiled design between runs, and the kit's clock gate comes
# from the project's own model.
POPPY ?= poppy
POPPY_DIR = $(BUILD_DIR)/sim-poppy
POPPY_THREADS ?= 4
POPPY_RUNS := workload idle partial cancel flush barrier reset_core reset_fabric breach ahb random1 random2
POPPY_SOURCES = tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(shell $(PYTHON) -c "import json;d=json.load(open('designs/duckweed_rs_eco.json'));print(' '.join(d['files']+d['bench']['files']))")

.PHONY: sim-four-state
sim-four-state: $(ECO_RTL_FILES)
	mkdir -p $(POPPY_DIR)
	@pass=0; fail=0; \
	for run in $(POPPY_RUNS); do \
	  case $$run in random*) args="+test=random +seed=$${run#random}";; *) args="+test=$$run";; esac; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim --timescale 1ns/1ps --top duckweed_rs_tb --cache $(POPPY_DIR)/cache \
	    --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) $(POPPY_SOURCES) \
	    $$args +period_ns=1.06667 > $(POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(POPPY_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    pass=$$((pass+1)); echo "$$run: pass ($$seconds s)"; \
	  else \
	    fail=$$((fail+1)); echo "$$run: FAIL ($$seconds s)"; \
	    grep -m3 -E "MISMATCH|BENCH FAIL|rror" $(POPPY_DIR)/$$run.log; \
	  fi; \
	done; \
	grep -h FIGURE $(POPPY_DIR)/*.log; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]
