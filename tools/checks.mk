# ============================================================================
# checks.mk  Simulator command of the project's own checks
# ============================================================================

SIM ?= poppy

# Four-state run: $(call sim_four_state,TOP,SOURCES,CELL LIBRARY FILES)
sim_four_state = $(SIM) sim --seed 1 --threads 1 --build-threads 3 --top $(1) $(2) $(addprefix -v ,$(3))

# Bench run on RTL with the crossing assertions compiled in:
# $(call sim_bench_rtl,TOP,SOURCES,CELL LIBRARY FILES,PLUSARGS)
sim_bench_rtl = $(SIM) sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
                -D PASUBIO_RX_ASSERTIONS --top $(1) $(2) $(addprefix -v ,$(3)) $(4)
