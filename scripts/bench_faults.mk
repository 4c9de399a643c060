# ============================================================================
# bench_faults.mk : the top-level bench on faulty RTL copies
# ============================================================================

# Each patch in BENCH_FAULT_SOURCE changes a copy of rtl/. Its header gives
# the bench runs that must catch the fault (Runs:, plusargs joined by
# commas) and a pattern that their BENCH FAIL line must match (Expect:).
# The unpatched RTL must pass the same runs.
BENCH_FAULT_DIR     = $(CHECKS_DIR)/bench_faults
BENCH_FAULT_SOURCE ?= tests/bench_faults
BENCH_FAULT_NAMES  ?= $(basename $(notdir $(wildcard $(BENCH_FAULT_SOURCE)/*.patch)))

# Core period of the design description, as the sign-off's bench takes it
BENCH_FAULT_PERIOD := $(shell $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

bench_fault_files = $(SRAM_MODELS) $(CELL_MODELS) $(patsubst rtl/%,$(BENCH_FAULT_DIR)/$(1)/rtl/%,$(RTL_FILES)) \
                    tb/acq_bench_pkg.sv tb/acq_top_tb.sv

# ============================================================================
# Faulty copies
# ============================================================================

# A patch applies exactly, with no fuzz, and must change the copy. The
# builds are kept, since each takes minutes.
.SECONDARY: $(foreach name,$(BENCH_FAULT_NAMES),$(BENCH_FAULT_DIR)/$(name)/bench/Vacq_top_tb)

$(BENCH_FAULT_DIR)/%/bench/Vacq_top_tb: $(BENCH_FAULT_SOURCE)/%.patch $(TOP_BENCH_FILES)
	@rm -rf $(BENCH_FAULT_DIR)/$*
	@mkdir -p $(BENCH_FAULT_DIR)/$*
	@cp -r rtl $(BENCH_FAULT_DIR)/$*/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_FAULT_DIR)/$* \
	  < $< > $(BENCH_FAULT_DIR)/$*/patch.log 2>&1 || \
	  { echo "check-bench-faults $*: FAIL (patch does not apply, see $(BENCH_FAULT_DIR)/$*/patch.log)"; exit 1; }
	@! diff -rq rtl $(BENCH_FAULT_DIR)/$*/rtl > /dev/null || \
	  { echo "check-bench-faults $*: FAIL (patch changes nothing in the copy of rtl/)"; exit 1; }
	$(call build_bench,check-bench-faults $*,$(@D),acq_top_tb,--assert $(call bench_fault_files,$*))

# ============================================================================
# Runs
# ============================================================================

.PHONY: check-bench-faults

check-bench-faults: $(addprefix check-bench-fault-,$(BENCH_FAULT_NAMES))
	@[ -n "$(BENCH_FAULT_NAMES)" ] || { echo "check-bench-faults: FAIL (no patch in $(BENCH_FAULT_SOURCE))"; exit 1; }
	@echo "check-bench-faults: PASS ($(words $(BENCH_FAULT_NAMES)) faults caught at $(BENCH_FAULT_PERIOD) ns)"

# The unpatched bench is check-bench-period's. A time-out, a crash or a
# missing log fails, on either copy.
check-bench-fault-%: $(BENCH_FAULT_DIR)/%/bench/Vacq_top_tb $(TOP_BENCH_DIR)/Vacq_top_tb
	@patch_file=$(BENCH_FAULT_SOURCE)/$*.patch; \
	runs=$$(sed -n 's/^Runs: *//p' $$patch_file); \
	expect=$$(sed -n 's/^Expect: *//p' $$patch_file); \
	if [ -z "$$runs" ] || [ -z "$$expect" ]; then \
	  echo "check-bench-faults $*: FAIL (no Runs or Expect line in $$patch_file)"; exit 1; fi; \
	for run in $$runs; do \
	  name=$$(echo $$run | tr '+=,' '__.'); \
	  good=$(BENCH_FAULT_DIR)/$*/rtl$$name.log; \
	  bad=$(BENCH_FAULT_DIR)/$*/fault$$name.log; \
	  status=0; \
	  timeout $(CHECK_SECONDS) $(TOP_BENCH_DIR)/Vacq_top_tb $(BENCH_RUN_WORDS) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_FAULT_PERIOD) > $$good 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ ! -s $$good ] || [ "$$(grep -v '^- ' $$good | tail -n 1)" != "BENCH PASS" ] || \
	     grep -q 'BENCH FAIL' $$good; then \
	    echo "check-bench-faults $*: FAIL (unpatched RTL does not pass $$run, status $$status, see $$good)"; exit 1; fi; \
	  status=0; \
	  timeout $(CHECK_SECONDS) $< $(BENCH_RUN_WORDS) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_FAULT_PERIOD) > $$bad 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || [ ! -s $$bad ]; then \
	    echo "check-bench-faults $*: FAIL ($$run timed out or left no log on the faulty copy, see $$bad)"; exit 1; fi; \
	  line=$$(grep -m1 'BENCH FAIL' $$bad); \
	  if [ -z "$$line" ] || ! echo "$$line" | grep -Eq "$$expect"; then \
	    echo "check-bench-faults $*: FAIL ($$run on the faulty copy: $${line:-no BENCH FAIL line}, see $$bad)"; exit 1; fi; \
	  echo "check-bench-faults $* $$run: $$line"; \
	done; \
	echo "check-bench-faults $*: PASS (caught, unpatched RTL passes)"
