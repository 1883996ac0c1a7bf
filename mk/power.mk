# ---------------------------------------------------------------------------
# power.mk: parasitic annotation, workload power and static drop
# ---------------------------------------------------------------------------
# Included by the Makefile, or run alone with make -f mk/power.mk. Each check
# prints one PASS or FAIL line and fails on a missing input, a crash or a
# report line that it does not read. Each -fails target passes only when
# its check rejects a bad input from tests/cases.

DESIGN        ?= auction_scheduler
OUT           ?= build/$(DESIGN)
PLATFORM_DIR  ?= build/platform/asap7
POWER_THREADS ?= 4

POWER_ENV      := env OUT=$(OUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS)
POWER_OPENROAD := $(POWER_ENV) openroad -no_init -no_splash -threads $(POWER_THREADS) -exit
POWER_STA      := $(POWER_ENV) sta -no_init -no_splash -exit
POWER_TIME     := /usr/bin/time -f "%e s, %M kB"
POWER_LOGS     := $(OUT)/logs
POWER_BAD      := $(OUT)/bad

POWER_SETUP    := flow/$(DESIGN)/setup.tcl
EXTRACT_FILES  := $(addprefix $(OUT)/extract/,SS.spef TT.spef FF.spef $(DESIGN).v)
POWER_ACTIVITY := $(OUT)/power/activity/workload.saif
POWER_FIGURES  := $(OUT)/power/power.txt
POWER_INPUTS   := $(OUT)/final.odb $(EXTRACT_FILES) $(POWER_ACTIVITY) scripts/power.tcl signoff/$(DESIGN).limits.toml \
                  constraints/func.sdc constraints/common.sdc $(POWER_SETUP)
IR_INPUTS      := $(POWER_INPUTS) $(POWER_FIGURES) scripts/ir_drop.tcl signoff/$(DESIGN).common.toml

.PHONY: extract check-annotation check-power check-ir \
        check-annotation-fails check-power-fails check-ir-fails

# run-check LOG, COMMAND, NAME: run COMMAND into LOG, show its verdict, and
# fail unless it exits 0 with a PASS line.
define run-check
	@mkdir -p $(dir $(1))
	@$(POWER_TIME) -o $(1).time $(2) > $(1) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)  |^$(3): (PASS|FAIL)" $(1) || tail -5 $(1); \
	echo "$(3): $$(tail -1 $(1).time)"; \
	if [ $$status -ne 0 ] || ! grep -q "^$(3): PASS" $(1); then \
	  grep -q "^$(3): FAIL" $(1) || echo "$(3): FAIL, no verdict (exit $$status), see $(1)"; exit 1; \
	fi
endef

# expect-failure LOG, COMMAND, NAME, REASON: pass only when COMMAND fails
# with the check's own FAIL line and a line matching REASON.
define expect-failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then \
	  echo "error: $(3) passed a bad input, see $(1)"; exit 1; \
	fi
	@grep -E "^FAIL  |^$(3): FAIL" $(1); \
	if ! grep -q "^$(3): FAIL" $(1) || ! grep -qE "$(4)" $(1); then \
	  echo "error: $(3) failed for another reason, see $(1)"; tail -5 $(1); exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Extraction: netlist and one SPEF per corner
# ---------------------------------------------------------------------------
extract: $(EXTRACT_FILES)

$(EXTRACT_FILES) &: $(OUT)/final.odb scripts/extract.tcl $(POWER_SETUP)
	@mkdir -p $(POWER_LOGS)
	$(POWER_TIME) $(POWER_OPENROAD) scripts/extract.tcl > $(POWER_LOGS)/extract.log 2>&1 \
	  || { grep -E "ERROR|Error" $(POWER_LOGS)/extract.log; exit 1; }
	@grep -E "FLW-012[126]" $(POWER_LOGS)/extract.log
	@echo "extract: $$(tail -1 $(POWER_LOGS)/extract.log)"

# ---------------------------------------------------------------------------
# Workload activity: gate-level run of the testbench's workload test
# ---------------------------------------------------------------------------
$(POWER_ACTIVITY): $(OUT)/extract/$(DESIGN).v scripts/workload_activity.sh tb/$(DESIGN)_tb.sv \
             model/auction_model.sv sim/fakeram_256x64.v sim/fakeram7_256x32.v
	@mkdir -p $(POWER_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) scripts/workload_activity.sh \
	  $(OUT)/extract/$(DESIGN).v $(OUT)/power/activity > $(POWER_LOGS)/activity.log 2>&1 \
	  || { cat $(POWER_LOGS)/activity.log; exit 1; }
	@cat $(POWER_LOGS)/activity.log

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-annotation: $(EXTRACT_FILES) scripts/check_annotation.tcl
	$(call run-check,$(POWER_LOGS)/check_annotation.log,$(POWER_STA) scripts/check_annotation.tcl,annotation)

# A passing power check writes the SS power that the drop analysis takes.
define power-check
	@mkdir -p $(OUT)/power
	$(call run-check,$(POWER_LOGS)/check_power.log,$(POWER_OPENROAD) scripts/power.tcl,power)
	@sed -n '/^activity: SAIF/p; /^group /,/^(spare cells:/p' $(POWER_LOGS)/check_power.log
endef

check-power: $(POWER_INPUTS)
	$(power-check)

$(POWER_FIGURES): $(POWER_INPUTS)
	$(power-check)

check-ir: $(IR_INPUTS)
	$(call run-check,$(POWER_LOGS)/check_ir.log,$(POWER_OPENROAD) scripts/ir_drop.tcl,ir drop)

# ---------------------------------------------------------------------------
# Bad inputs that each check must reject
# ---------------------------------------------------------------------------
# SS parasitics without the net of output ahb_hrdata[0]
check-annotation-fails: $(EXTRACT_FILES) scripts/check_annotation.tcl tests/cases/power_spef_bad.sh
	@tests/cases/power_spef_bad.sh $(OUT)/extract/SS.spef 'ahb_hrdata[0]' $(POWER_BAD)/power_SS.spef
	$(call expect-failure,$(POWER_BAD)/check_annotation.log,SPEF_SS=$(POWER_BAD)/power_SS.spef $(POWER_STA) scripts/check_annotation.tcl,annotation,^FAIL  SS .* 1 drivers with loads and no parasitics)

# Workload activity stretched to twice its duration, as from a run at half
# the clock rate
check-power-fails: $(POWER_INPUTS) tests/cases/power_activity_bad.sh
	@tests/cases/power_activity_bad.sh $(POWER_ACTIVITY) $(POWER_BAD)/power_workload.saif
	$(call expect-failure,$(POWER_BAD)/check_power.log,ACTIVITY=$(POWER_BAD)/power_workload.saif $(POWER_OPENROAD) scripts/power.tcl,power,clk toggles at 0.500 of its SDC rate)

# One feed point a rail, in the die's lower left corner
check-ir-fails: $(IR_INPUTS) tests/cases/power_sources_far.toml
	$(call expect-failure,$(POWER_BAD)/check_ir.log,SOURCES=tests/cases/power_sources_far.toml IR_DIR=$(POWER_BAD)/ir $(POWER_OPENROAD) scripts/ir_drop.tcl,ir drop,^FAIL  VDD .* sources 1,)
