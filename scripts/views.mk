# ============================================================================
# views.mk  Hand-off parasitics and SDC with their read-back check
# ============================================================================

VIEWS_LAYOUT  ?= $(LAYOUT_BASE)/6_final.odb
VIEWS_SIGNOFF ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/signoff/$(LEVEL)
VIEWS_DIR     ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/views
VIEWS_WORK    ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/views_work
VIEWS_HELPER  ?= /opt/signoff/sdc.tcl
VIEWS_JOBS    ?= 2
VIEWS_MODES   ?= func shift
VIEWS_CORNERS ?= SS TT FF

VIEWS_DEF      = $(VIEWS_WORK)/$(LEVEL).def
VIEWS_NETLIST  = $(VIEWS_WORK)/$(LEVEL).v
VIEWS_SPEF     = $(VIEWS_DIR)/$(LEVEL).spef
VIEWS_COMMIT   = $(shell cd $(CHECKS_ROOT) && git describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: views-sdc-spef views-spef views-sdc views-sdc-check views-sdc-check-case

views-sdc-spef:
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) views-spef
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) views-sdc

# ============================================================================
# Cell libraries as sign-off reads them
# ============================================================================

# The clock gates' SEQ views come from liberty-clock-gates (checks.mk).
views_libs = $(strip $(call timed_libs,$(1)))

# ============================================================================
# Parasitics
# ============================================================================

views-spef:
	@mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) views-export VIEWS_EXPORT_ODB=$(VIEWS_LAYOUT) VIEWS_EXPORT_DEF=$(VIEWS_DEF)
	@SPEF_LEFS="$(CHECK_LEFS)" SPEF_DEF=$(VIEWS_DEF) SPEF_RC=$(KIT)/setRC.tcl \
	SPEF_RULES=$(KIT)/rcx_patterns.rules SPEF_OUT=$(VIEWS_SPEF) SPEF_NETLIST=$(VIEWS_NETLIST) \
	$(OPENROAD) -no_splash -no_init -exit -threads $(VIEWS_JOBS) $(CHECKS_ROOT)/flow/views_spef.tcl \
	  > $(VIEWS_WORK)/spef.log 2>&1 || { tail -5 $(VIEWS_WORK)/spef.log; echo "FAIL: extraction"; exit 1; }
	@grep -E "^via|RCX-0045" $(VIEWS_WORK)/spef.log
	@test -s $(VIEWS_SPEF) && test -s $(VIEWS_NETLIST)

# ============================================================================
# SDC of each scenario, a mode at a corner
# ============================================================================

views-sdc: liberty-clock-gates
	@test -s $(VIEWS_SPEF) || { echo "FAIL: $(VIEWS_SPEF) is missing, run views-spef"; exit 1; }
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_WORK)/sdc_$${mode}_$$corner.log; \
	  VIEW_MODE=$$mode VIEW_MODE_SDC=constraints/$$mode.sdc VIEW_ROOT=$(CHECKS_ROOT) \
	  VIEW_OUT=$(VIEWS_DIR)/$(LEVEL)_$${mode}_$$corner.sdc VIEW_CORNERS=$$corner \
	  VIEW_LIBS_SS="$(call views_libs,SS)" VIEW_LIBS_TT="$(call views_libs,TT)" VIEW_LIBS_FF="$(call views_libs,FF)" \
	  VIEW_LEFS="$(CHECK_LEFS)" VIEW_DEF=$(VIEWS_DEF) VIEW_SPEF=$(VIEWS_SPEF) VIEW_ODB=$(VIEWS_LAYOUT) \
	  VIEW_HELPER=$(VIEWS_HELPER) VIEW_COMMIT=$(VIEWS_COMMIT) \
	  $(OPENROAD) -no_splash -no_init -exit -threads $(VIEWS_JOBS) $(CHECKS_ROOT)/flow/views_sdc.tcl > $$log 2>&1; \
	  if ! grep -q "^wrote " $$log; then tail -5 $$log; echo "FAIL: $$mode $$corner SDC not written"; exit 1; fi; \
	  grep "^wrote " $$log; \
	done; done

# ============================================================================
# Read-back against sign-off
# ============================================================================

views_check = $(PYTHON) -B $(CHECKS_DIR)/views_sdc_check.py --sdc-dir $(1) --name $(LEVEL) --modes $(2) --corners $(3) \
               --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEF) --signoff $(VIEWS_SIGNOFF)/report.json \
               --session $(CHECKS_DIR)/views_sdc_session.tcl --work $(4) --jobs $(VIEWS_JOBS) \
               $(foreach corner,$(3),--libs $(corner) $(call views_libs,$(corner)))

views-sdc-check: liberty-clock-gates
	@$(call views_check,$(VIEWS_DIR),$(VIEWS_MODES),$(VIEWS_CORNERS),$(VIEWS_WORK)/check)

# A copy with one constraint removed, as tests/cases/views_sdc_dropped.txt
# describes, must fail the read-back.
VIEWS_CASE = $(CASES)/views_sdc_dropped.txt

views-sdc-check-case: liberty-clock-gates
	@mkdir -p $(VIEWS_WORK)/case
	@$(PYTHON) -B $(CHECKS_DIR)/views_sdc_drop.py --case $(VIEWS_CASE) --sdc-dir $(VIEWS_DIR) --name $(LEVEL) --out $(VIEWS_WORK)/case
	@$(call expect_failure,$(call views_check,$(VIEWS_WORK)/case,$(shell sed -n 's/^mode: *//p' $(VIEWS_CASE)),$(shell sed -n 's/^corners: *//p' $(VIEWS_CASE)),$(VIEWS_WORK)/case/check),FAIL: read-back differs from sign-off)
