# Studio drift bench of the delay path
DRIFT_BUILD := $(BUILD)/drift
DRIFT_RTL   = $(sort $(wildcard rtl/dly/*.sv)) rtl/rt/rt_coef_rom.sv $(sort $(wildcard rtl/common/*.sv))
DRIFT_SIM   = $(sort $(wildcard sim/ecp5/*.sv)) sim/sram/sram_model.sv
DRIFT_BENCH := tests/units/drift/tb_drift.sv tests/units/drift/tb_drift.cpp
DRIFT_MODEL := model/src/rt.cpp model/src/rt_studio.cpp
DRIFT_HEADERS := model/include/rt.h model/include/rt_studio.h model/include/rt_tables.h model/include/fixed.h
DRIFT_CASES := tests/cases/drift/ci.txt
DRIFT_TIMEOUT ?= 1800

# $(call drift_build,DIR,TRACKER)
define drift_build
	@mkdir -p $(1)
	@echo "tb_drift: building with $(2), log $(1)/build.log"
	@verilator --cc --exe --build --timing -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -Irtl/dly -Irtl/rt -Irtl/common -Isim/ecp5 -GTICKS_PER_SECOND=$(TPS_SHORT) \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	    --Mdir $(1) --top-module tb_drift -o tb_drift \
	    sim/ecp5/models.vlt sim/sram/sram_model.vlt $(DRIFT_SIM) $(DRIFT_RTL) $(2) $(DRIFT_BENCH) \
	    $(addprefix $(CURDIR)/,$(DRIFT_MODEL)) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(DRIFT_BUILD)/good/tb_drift: $(call stamp,drift-good,$(DRIFT_RTL) rtl/rt/rt_tracker.sv $(DRIFT_SIM) $(DRIFT_BENCH) \
                              $(DRIFT_MODEL) $(DRIFT_HEADERS) mk/area-drift.mk)
	$(call drift_build,$(@D),rtl/rt/rt_tracker.sv)

# The tracker with planted row 16, whose delta no longer follows the phase
# error once it has acquired
$(DRIFT_BUILD)/row16/tb_drift: $(call stamp,drift-row16,$(DRIFT_RTL) rtl/rt/rt_tracker.sv $(DRIFT_SIM) $(DRIFT_BENCH) \
                               $(DRIFT_MODEL) $(DRIFT_HEADERS) tests/cases/mutants/table.csv \
                               tests/units/drift/plant_row.py tools/mutate/run.py tools/mutate/operators.py mk/area-drift.mk)
	$(PYTHON) tests/units/drift/plant_row.py --table tests/cases/mutants/table.csv --row 16 --out $(@D)/rt_tracker.sv
	$(call drift_build,$(@D),$(@D)/rt_tracker.sv)

.PHONY: test-drift test-drift-good test-drift-row16

# Both stations' signs at the tracker's limit, then the frozen tracker, which must fail
test-drift: test-drift-good test-drift-row16

test-drift-good: $(DRIFT_BUILD)/good/tb_drift tests/units/drift/run_case.sh $(DRIFT_CASES)
	DRIFT_TIMEOUT=$(DRIFT_TIMEOUT) tests/units/drift/run_case.sh $< $(DRIFT_CASES) drift_limit pass \
	    $(DRIFT_BUILD)/logs/drift_limit.log

test-drift-row16: $(DRIFT_BUILD)/row16/tb_drift tests/units/drift/run_case.sh $(DRIFT_CASES)
	DRIFT_TIMEOUT=$(DRIFT_TIMEOUT) tests/units/drift/run_case.sh $< $(DRIFT_CASES) drift_limit \
	    "fail:delay held within one 48 kHz sample" $(DRIFT_BUILD)/logs/drift_limit_row16.log

CI_TARGETS += test-drift
