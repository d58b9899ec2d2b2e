# FM composite, modulator and hybrid combiner
FM_BUILD   := $(BUILD)/fm
COMB_BUILD := $(BUILD)/comb
FM_RTL     := $(sort $(wildcard rtl/fm/*.sv))
COMB_RTL   := $(sort $(wildcard rtl/comb/*.sv))
FM_COMMON  := rtl/common/sdp_ram.sv
FM_TB_FLAGS := --cc --exe --build -j 8 -O3 -Wno-fatal -Irtl/fm -Irtl/comb -Irtl/common \
               -GTICKS_PER_SECOND=$(TPS_SHORT) -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include"
# measure-comb ran past 900 s in the release run of ee1cc28 beside the other
# release stages, and a time-out fails the stage
FM_TIMEOUT ?= 3600

# Pass only on a zero exit and a final line reporting no failures
# $(call fm_run,NAME,PROGRAM,LOG)
define fm_run
	@mkdir -p $(dir $(3))
	@echo "$(1): running $(2)"
	@status=0; timeout $(FM_TIMEOUT) $(2) 2>&1 | tee $(3) || status=$$?; \
	summary=$$(tail -n 1 $(3)); \
	if [ $$status -ne 0 ] || ! [[ "$$summary" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	  echo "$(1): FAILED (exit $$status, last line '$$summary')"; exit 1; \
	fi
endef

.PHONY: lint-fm check-fm-tables test-fm-unit test-comb-unit synth-fm-check ooc-fm ooc-comb \
        measure-fm measure-fm-aux measure-fm-aux-plant measure-comb measure-comb-quick

# Lint both units
lint-fm: $(FM_BUILD)/lint.pass

$(FM_BUILD)/lint.pass: $(call stamp,fm-lint,$(FM_RTL) $(COMB_RTL) $(FM_COMMON) mk/area-fm.mk)
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Irtl/fm -Irtl/common --top-module fm_modulator $(FM_RTL) $(FM_COMMON)
	verilator --lint-only -Wall -Irtl/comb -Irtl/fm --top-module comb_combiner $(COMB_RTL) rtl/fm/fm_seed.sv
	touch $@

# Generated tables match their generator
check-fm-tables:
	$(PYTHON) tools/fm/gen_fm_tables.py --check

# Unit testbenches against the models
test-fm-unit: $(FM_BUILD)/tb.pass

$(FM_BUILD)/tb/tb_fm: $(call stamp,fm-tb,$(FM_RTL) $(FM_COMMON) tests/units/fm/tb_fm.cpp model/src/fm.cpp model/include/fm.h model/include/fm_tables.h model/include/fixed.h mk/area-fm.mk)
	@mkdir -p $(@D)
	verilator $(FM_TB_FLAGS) --Mdir $(@D) --top-module fm_modulator -o tb_fm \
	  $(FM_RTL) $(FM_COMMON) tests/units/fm/tb_fm.cpp model/src/fm.cpp

$(FM_BUILD)/tb.pass: $(FM_BUILD)/tb/tb_fm
	$(call fm_run,test-fm-unit,$(FM_BUILD)/tb/tb_fm,$(FM_BUILD)/logs/tb_fm.log)
	touch $@

test-comb-unit: $(COMB_BUILD)/tb.pass

$(COMB_BUILD)/tb/tb_comb: $(call stamp,comb-tb,$(COMB_RTL) rtl/fm/fm_seed.sv tests/units/comb/tb_comb.cpp model/src/comb.cpp model/include/comb.h model/include/fixed.h mk/area-fm.mk)
	@mkdir -p $(@D)
	verilator $(FM_TB_FLAGS) --Mdir $(@D) --top-module comb_combiner -o tb_comb \
	  $(COMB_RTL) rtl/fm/fm_seed.sv tests/units/comb/tb_comb.cpp model/src/comb.cpp

$(COMB_BUILD)/tb.pass: $(COMB_BUILD)/tb/tb_comb
	$(call fm_run,test-comb-unit,$(COMB_BUILD)/tb/tb_comb,$(COMB_BUILD)/logs/tb_comb.log)
	touch $@

# Quick synthesis against the unit budgets
synth-fm-check: $(FM_BUILD)/synth.pass

# The FM unit with the subcarrier exceeds its LUT estimate by more than a
# tenth, a miss named among the known issues. The check fails on any other
# miss, and once this one is gone, so that the list stays exact.
FM_LISTED_MISSES := fm_modulator:LUT

$(FM_BUILD)/synth.pass: $(call stamp,fm-synth,$(FM_RTL) $(COMB_RTL) $(FM_COMMON) flow/ooc/fm_synth_check.py flow/ooc/ooc_check.py mk/area-fm.mk)
	$(PYTHON) flow/ooc/fm_synth_check.py --out $(FM_BUILD)/synth $(addprefix --listed-miss ,$(FM_LISTED_MISSES))
	touch $@

# Out-of-context timing at 82 MHz, three seeds side by side
ooc-fm: $(FM_BUILD)/ooc.pass

$(FM_BUILD)/ooc.pass: $(call stamp,fm-ooc,$(FM_RTL) $(FM_COMMON) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top fm_modulator --param TICKS_PER_SECOND=61440000 \
	    --clock clk_bb=82 --seeds 3 --out $(FM_BUILD)/ooc $(FM_COMMON) $(FM_RTL)
	touch $@

ooc-comb: $(COMB_BUILD)/ooc.pass

$(COMB_BUILD)/ooc.pass: $(call stamp,comb-ooc,$(COMB_RTL) rtl/fm/fm_seed.sv flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top comb_combiner --param TICKS_PER_SECOND=61440000 \
	    --clock clk_bb=82 --seeds 3 --out $(COMB_BUILD)/ooc rtl/fm/fm_seed.sv $(COMB_RTL)
	touch $@

# Figures from the models
measure-fm: $(BUILD)/model/bin/fm_levels
	$(call fm_run,measure-fm,$(BUILD)/model/bin/fm_levels,$(FM_BUILD)/logs/fm_levels.log)

measure-fm-aux: $(BUILD)/model/bin/fm_aux_measure
	$(call fm_run,measure-fm-aux,$(BUILD)/model/bin/fm_aux_measure,$(FM_BUILD)/logs/fm_aux_measure.log)

# Expect the planted quadrature error to fail the mirror target and nothing else
measure-fm-aux-plant: $(BUILD)/model/bin/fm_aux_measure
	@mkdir -p $(FM_BUILD)/logs
	@echo "measure-fm-aux-plant: running fm_aux_measure --plant-quadrature"
	@status=0; timeout $(FM_TIMEOUT) $(BUILD)/model/bin/fm_aux_measure --plant-quadrature \
	  > $(FM_BUILD)/logs/fm_aux_plant.log 2>&1 || status=$$?; \
	summary=$$(tail -n 1 $(FM_BUILD)/logs/fm_aux_plant.log); \
	if [ $$status -eq 1 ] && [ "$$summary" = "7 passed, 1 failed" ] && \
	   grep -q "mirror of the subcarrier band FAILED" $(FM_BUILD)/logs/fm_aux_plant.log; then \
	  echo "measure-fm-aux-plant: planted fault caught ($$summary)"; \
	else \
	  echo "measure-fm-aux-plant: FAILED (exit $$status, last line '$$summary')"; exit 1; \
	fi

measure-comb-quick: $(BUILD)/model/bin/comb_crest
	$(call fm_run,measure-comb-quick,$(BUILD)/model/bin/comb_crest --quick,$(COMB_BUILD)/logs/comb_crest_quick.log)

measure-comb: $(BUILD)/model/bin/comb_crest
	$(call fm_run,measure-comb,$(BUILD)/model/bin/comb_crest,$(COMB_BUILD)/logs/comb_crest.log)

CI_TARGETS += lint-fm check-fm-tables test-fm-unit test-comb-unit synth-fm-check measure-fm measure-fm-aux \
              measure-fm-aux-plant measure-comb-quick
RELEASE_TARGETS += ooc-fm ooc-comb measure-comb
