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

# The same run with every signal dumped to a VCD:
# $(call sim_bench_dump,TOP,SOURCES,CELL LIBRARY FILES,PLUSARGS,VCD)
sim_bench_dump = $(call sim_bench_rtl,$(1),$(2),$(3),$(4)) -vcd $(5)

# Bench build and run in one step at a seed, for the regression; the
# regression script puts the seed in place of {seed}
sim_seeded = $(SIM) sim --seed {seed} --threads 1 --build-threads 1 --timescale 1ns/1ps
