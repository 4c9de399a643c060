# ============================================================================
# checks.mk : simulator command of the project's own checks
# ============================================================================

POPPY ?= poppy

# Four-state run of a bench: $(1) top module, $(2) files. The bench runs
# without delays, so the memory model's timing checks are left out.
four_state_sim = $(POPPY) sim --top $(1) --seed 1 --threads $(THREADS) -nospecify $(2)
