# ===========================================================================
# level.mk  Level being built and its build folder
# ===========================================================================

# pasubio_rx is the 1.125 GHz level and pasubio_rx_1g25 the 1.25 GHz speed
# grade. Both are built from the same RTL, scripts and constraints. The
# constraints take the level's periods from constraints/level_$(LEVEL).sdc.
LEVELS      := pasubio_rx pasubio_rx_1g25
LEVEL       ?= pasubio_rx
LEVEL_BUILD := $(if $(filter pasubio_rx,$(LEVEL)),build,build/$(LEVEL))

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif

export LEVEL
export BLOCK_LEVEL := $(LEVEL)
