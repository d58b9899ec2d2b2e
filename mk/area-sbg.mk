# Sideband generator: tables, lint, unit testbench, synthesis, out-of-context timing
SBG       := $(BUILD)/sbg
SBG_RTL   := $(sort $(wildcard rtl/sbg/*.sv)) rtl/common/sdp_ram.sv
SBG_MODEL := model/src/sbg_dsp.cpp model/src/sbg_unit.cpp $(sort $(wildcard model/include/sbg*.h)) model/include/fixed.h
SBG_CASES := tests/cases/numerology_test.txt tests/cases/numerology_hd.txt

.PHONY: tables-sbg lint-sbg test-sbg measure-sbg synth-sbg ooc-sbg

# Generated tables must match the generator
tables-sbg:
	$(PYTHON) tools/sbg/gen_tables.py --check

lint-sbg: $(SBG)/lint.pass
$(SBG)/lint.pass: $(call stamp,sbg-lint,$(SBG_RTL))
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Irtl/common -Irtl/sbg --top-module sbg_top $(SBG_RTL)
	@echo "lint-sbg: 1 passed, 0 failed"
	touch $@

# Unit testbench against the model
SBG_TB := $(SBG)/tb/Vsbg_top
$(SBG_TB): $(call stamp,sbg-tb,$(SBG_RTL) $(SBG_MODEL) tests/units/sbg/tb_sbg.cpp mk/area-sbg.mk)
	@mkdir -p $(SBG)/tb
	verilator --cc --exe --build -j 8 -O3 --x-assign fast --x-initial fast \
	  -Wno-fatal -Wno-WIDTHEXPAND -Irtl/common -Irtl/sbg --top-module sbg_top \
	  -GTICKS_PER_SECOND=$(TPS_SHORT) --Mdir $(SBG)/tb \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
	  $(SBG_RTL) $(CURDIR)/tests/units/sbg/tb_sbg.cpp \
	  $(CURDIR)/model/src/sbg_dsp.cpp $(CURDIR)/model/src/sbg_unit.cpp > $(SBG)/tb/build.log 2>&1 \
	  || { tail -30 $(SBG)/tb/build.log; exit 1; }

test-sbg: $(SBG)/test.pass
$(SBG)/test.pass: $(SBG_TB) $(call stamp,sbg-test,$(SBG_CASES))
	env -u SBG_CASE timeout 900 $(SBG_TB) | tee $(SBG)/test.log
	@tail -n 1 $(SBG)/test.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	touch $@

# Resampler rejection against its target
measure-sbg: $(MODEL_BUILD)/bin/sbg_measure
	timeout 300 $(MODEL_BUILD)/bin/sbg_measure

CI_TARGETS += tables-sbg lint-sbg test-sbg measure-sbg

# Synthesis and budget check
SBG_JSON := $(SBG)/synth/sbg_top.json
$(SBG_JSON): $(call stamp,sbg-synth,$(SBG_RTL) flow/ooc/sbg_synth.ys)
	@mkdir -p $(SBG)/synth
	timeout 900 yosys -q -l $(SBG)/synth/yosys.log -s flow/ooc/sbg_synth.ys

synth-sbg: $(SBG_JSON)
	$(PYTHON) flow/ooc/ooc_check.py synth --top sbg_top --lut LUT4=1,CCU2C=2 --max LUT=7500,DP16KD=36,MULT18X18D=24 \
	  $(SBG)/synth/stat.txt

# Out-of-context place and route, three seeds side by side
SBG_SEEDS := 1 2 3
ooc-sbg: $(SBG_JSON)
	@mkdir -p $(SBG)/ooc
	rm -f $(SBG)/ooc/seed*.json
	for seed in $(SBG_SEEDS); do \
	  timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --out-of-context \
	    --json $(SBG_JSON) --freq 82 --seed $$seed \
	    --report $(SBG)/ooc/seed$$seed.json --log $(SBG)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc/ooc_check.py timing $(foreach seed,$(SBG_SEEDS),$(SBG)/ooc/seed$(seed).json:clk_bb=82)

CI_TARGETS += synth-sbg
RELEASE_TARGETS += ooc-sbg

# Four-state run after reset
test-sbg-x: $(SBG)/xcheck.pass
$(SBG)/xcheck.pass: $(call stamp,sbg-xcheck,$(SBG_RTL) tests/units/sbg/tb_sbg_xcheck.sv)
	@mkdir -p $(SBG)/x
	iverilog -g2012 -o $(SBG)/x/tb.vvp -s tb_sbg_xcheck -Irtl/common $(SBG_RTL) tests/units/sbg/tb_sbg_xcheck.sv \
	  > $(SBG)/x/build.log 2>&1 || { grep -v "sorry: constant selects" $(SBG)/x/build.log; exit 1; }
	timeout 600 vvp -n $(SBG)/x/tb.vvp | tee $(SBG)/x/run.log
	@tail -n 2 $(SBG)/x/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	touch $@

CI_TARGETS += test-sbg-x
