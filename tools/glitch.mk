# ============================================================================
# glitch.mk : simulator commands of the glitch power estimate
# ============================================================================

POPPY ?= poppy

GLITCH_SIM_THREADS ?= $(THREADS)

# The bench's workload run with the port recorders bound in: $(1) words
# and files
glitch_record_sim = $(POPPY) sim --top acq_top_tb --seed 1 --threads $(GLITCH_SIM_THREADS) -nospecify $(1)

# Replay of the partition netlist without cell delays: $(1) activity file,
# $(2) activity start in ps, $(3) words and files
glitch_zero_sim = $(POPPY) sim --top acq_glitch_replay --seed 1 --threads $(GLITCH_SIM_THREADS) -nospecify \
  --activity $(1) --activity-scope acq_glitch_replay.dut --activity-from $(2) $(3)

# Replay with the layout's delays: $(1) activity file, $(2) activity start
# in ps, $(3) words and files, $(4) SDF, $(5) timing check report. The
# memory model sets no time unit, so one is given for it. Timing checks
# are reported and leave the model's data alone.
glitch_delay_sim = $(POPPY) sim --top acq_glitch_replay --seed 1 --threads $(GLITCH_SIM_THREADS) \
  --timescale 1ns/1ps -sdf_mtm max -sdf max:acq_glitch_replay.dut=$(4) -tchk_report $(5) \
  --activity $(1) --activity-scope acq_glitch_replay.dut --activity-from $(2) $(3)
