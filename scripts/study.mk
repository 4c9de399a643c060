# ============================================================================
# study.mk : failing paths and clock tree at another core period
# ============================================================================

# The layouts of STUDY_ROOT (the project's root, or a release's root under
# build/releases) timed at STUDY_PERIOD in place of STUDY_FROM, each level
# alone and flat, at the slow corner; and the top's core clock tree at each
# corner, one corner a session, with the clock path that each register
# group's worst path does not share
STUDY_ROOT   ?= .
STUDY_PERIOD ?= $(CORE_PERIOD)
STUDY_FROM   ?= $(CORE_PERIOD)
STUDY_DIR    ?= build/study/$(subst /,_,$(STUDY_ROOT))_$(STUDY_PERIOD)
STUDY_PATHS  ?= 20000
STUDY_LEVELS  = acq_channel acq_top flat


.PHONY: study-period study-clock

study-period:
	mkdir -p $(STUDY_DIR)
	for level in $(STUDY_LEVELS); do \
	  STUDY_LEVEL=$$level STUDY_CORNER=slow STUDY_PERIOD=$(STUDY_PERIOD) STUDY_FROM=$(STUDY_FROM) \
	  STUDY_DIR=$(STUDY_DIR) STUDY_PATHS=$(STUDY_PATHS) STUDY_ROOT=$(STUDY_ROOT) \
	    timeout $(CHECK_SECONDS) $(STA) -no_splash -threads $(FLOW_THREADS) -exit scripts/period_study.tcl \
	    > $(STUDY_DIR)/$$level.log 2>&1 || { tail -n 5 $(STUDY_DIR)/$$level.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/period_study.py $(STUDY_DIR)/$${level}_slow.json --level $$level \
	    > $(STUDY_DIR)/$${level}_slow.txt || exit 1; \
	  $(PYTHON_EXE) scripts/period_study.py $(STUDY_DIR)/$${level}_slow.json --level $$level --rst \
	    > $(STUDY_DIR)/$${level}_slow.rst || exit 1; \
	  cat $(STUDY_DIR)/$${level}_slow.summary $(STUDY_DIR)/$${level}_slow.txt; \
	done

study-clock:
	mkdir -p $(STUDY_DIR)
	for corner in slow typ fast; do \
	  spef=$(STUDY_ROOT)/build/acq_top/eco/acq_top_$$corner.spef; \
	  test $$corner = typ && spef=$(STUDY_ROOT)/build/acq_top/eco/acq_top.spef; \
	  STUDY_CORNER=$$corner STUDY_ODB=$(STUDY_ROOT)/build/acq_top/eco/acq_top.odb STUDY_SPEF=$$spef \
	  STUDY_VIEW=$(STUDY_ROOT)/build/acq_channel/views/acq_channel_$$corner.lib \
	  STUDY_OUT=$(STUDY_DIR)/clock_$$corner.txt \
	  STUDY_PATHS_JSON=$$(test $$corner = slow && echo $(STUDY_DIR)/clock_paths_slow.json) \
	    timeout $(CHECK_SECONDS) $(PNR) -no_splash -threads 2 -exit scripts/clock_study.tcl \
	    > $(STUDY_DIR)/clock_$$corner.log 2>&1 || { tail -n 5 $(STUDY_DIR)/clock_$$corner.log; exit 1; }; \
	  cat $(STUDY_DIR)/clock_$$corner.txt; \
	done
	$(PYTHON_EXE) scripts/clock_paths.py $(STUDY_DIR)/clock_paths_slow.json > $(STUDY_DIR)/clock_paths_slow.txt
	$(PYTHON_EXE) scripts/clock_paths.py $(STUDY_DIR)/clock_paths_slow.json --rst > $(STUDY_DIR)/clock_paths_slow.rst
	tail -n 1 $(STUDY_DIR)/clock_paths_slow.txt

# ============================================================================
# Stability
# ============================================================================

# The committed tree with release 1.4's run r14-d2 change, the best of four
# beams from all six comparisons at once, laid out in a root of its own by
# the same flow. Its top's setup after the ECO stage is set beside the main
# build's. The change keeps the function: its first-max module gives the
# same value and index as the committed one for every input at a width of
# 3 bits.
STABILITY_DIR   = build/study/stability
STABILITY_PATCH = scripts/study_first_max.patch

.PHONY: study-stability

study-stability:
	rm -rf $(STABILITY_DIR)
	mkdir -p $(STABILITY_DIR)
	git archive HEAD | tar -x -C $(STABILITY_DIR)
	patch -d $(STABILITY_DIR) -p1 --forward < $(STABILITY_PATCH)
	$(MAKE) -C $(STABILITY_DIR) views-channel
	$(MAKE) -C $(STABILITY_DIR) eco-top
	grep -H 'setup  slow   core_clk' $(STABILITY_DIR)/build/acq_top/eco/summary.txt build/acq_top/eco/summary.txt
