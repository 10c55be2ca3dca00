# ============================================================================
# checks.mk  Simulator command of the project's own checks
# ============================================================================

SIM ?= poppy

# Four-state run: $(call sim_four_state,TOP,SOURCES,CELL LIBRARY FILES)
sim_four_state = $(SIM) sim --seed 1 --threads 1 --build-threads 3 --top $(1) $(2) $(addprefix -v ,$(3))
