# Audio rate tracker
RT_BUILD   := $(BUILD)/rt
RT_RTL     := rtl/rt/rt_tracker.sv rtl/rt/rt_coef_rom.sv
RT_COMMON  := rtl/common/sdp_ram.sv
RT_MODEL   := model/src/rt.cpp model/src/rt_studio.cpp
RT_HEADERS := model/include/rt.h model/include/rt_studio.h model/include/rt_tables.h model/include/fixed.h
RT_TIMEOUT ?= 900

# Pass only on a zero exit and a final line reporting no failures
# $(call rt_run,NAME,PROGRAM,LOG)
define rt_run
	@mkdir -p $(dir $(3))
	@echo "$(1): running $(2)"
	@status=0; timeout $(RT_TIMEOUT) $(2) 2>&1 | tee $(3) || status=$$?; \
	summary=$$(tail -n 1 $(3)); \
	if [ $$status -ne 0 ] || ! [[ "$$summary" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	  echo "$(1): FAILED (exit $$status, last line '$$summary')"; exit 1; \
	fi
endef

.PHONY: lint-rt check-rt-tables test-rt-unit test-rt-long measure-rt synth-rt ooc-rt

lint-rt: $(RT_BUILD)/lint.pass

$(RT_BUILD)/lint.pass: $(call stamp,rt-lint,$(RT_RTL) $(RT_COMMON) mk/area-rt.mk)
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Irtl/rt -Irtl/common --top-module rt_tracker $(RT_RTL) $(RT_COMMON)
	touch $@

# Committed tables match their generator
check-rt-tables: $(BUILD)/model/bin/rt_tables
	@mkdir -p $(RT_BUILD)/tables
	$< $(RT_BUILD)/tables/rt_tables.h $(RT_BUILD)/tables/rt_coef_rom.sv
	@failed=0; \
	for pair in model/include/rt_tables.h:rt_tables.h rtl/rt/rt_coef_rom.sv:rt_coef_rom.sv; do \
	  committed=$${pair%%:*}; fresh=$(RT_BUILD)/tables/$${pair##*:}; \
	  if cmp -s $$committed $$fresh; then echo "check-rt-tables: $$committed matches"; \
	  else echo "check-rt-tables: $$committed differs from the generator"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Unit testbench against the model
RT_TB_FLAGS := --cc --exe --build -j 8 -O3 -Wno-fatal -Irtl/rt -Irtl/common -GTICKS_PER_SECOND=$(TPS_SHORT) \
               -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include"

$(RT_BUILD)/tb/tb_rt: $(call stamp,rt-tb,$(RT_RTL) $(RT_COMMON) tests/units/rt/tb_rt.cpp $(RT_MODEL) $(RT_HEADERS) mk/area-rt.mk)
	@mkdir -p $(@D)
	verilator $(RT_TB_FLAGS) --Mdir $(@D) --top-module rt_tracker -o tb_rt \
	  $(RT_RTL) $(RT_COMMON) tests/units/rt/tb_rt.cpp $(addprefix $(CURDIR)/,$(RT_MODEL))

test-rt-unit: $(RT_BUILD)/tb.pass

$(RT_BUILD)/tb.pass: $(RT_BUILD)/tb/tb_rt tests/cases/rt/ci.txt
	$(call rt_run,test-rt-unit,$(RT_BUILD)/tb/tb_rt tests/cases/rt/ci.txt,$(RT_BUILD)/logs/tb_rt.log)
	touch $@

# Long cases side by side, one process each
test-rt-long: $(RT_BUILD)/tb/tb_rt
	@mkdir -p $(RT_BUILD)/logs
	@names=$$(grep -v '^#' tests/cases/rt/release.txt | awk 'NF {print $$1}'); \
	if [ -z "$$names" ]; then echo "test-rt-long: no cases"; echo "0 passed, 1 failed"; exit 1; fi; \
	for name in $$names; do \
	  echo "test-rt-long: starting $$name"; \
	  timeout $(RT_TIMEOUT) $(RT_BUILD)/tb/tb_rt tests/cases/rt/release.txt $$name > $(RT_BUILD)/logs/tb_rt_$$name.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for name in $$names; do \
	  log=$(RT_BUILD)/logs/tb_rt_$$name.log; grep -E "compared|FAILED|tick" $$log | head -5; \
	  if [ "$$(tail -n 1 $$log)" = "1 passed, 0 failed" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test-rt-long: $$name FAILED (last line '$$(tail -n 1 $$log)')"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

CI_TARGETS += lint-rt check-rt-tables test-rt-unit
RELEASE_TARGETS += test-rt-long

# Out-of-context timing at 82 MHz, three seeds side by side
ooc-rt: $(RT_BUILD)/ooc.pass

$(RT_BUILD)/ooc.pass: $(call stamp,rt-ooc,$(RT_RTL) $(RT_COMMON) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top rt_tracker --param TICKS_PER_SECOND=61440000 \
	    --clock clk_bb=82 --seeds 3 --out $(RT_BUILD)/ooc $(RT_COMMON) $(RT_RTL)
	touch $@

RELEASE_TARGETS += ooc-rt

# Loop and interpolator figures from the model
measure-rt: $(BUILD)/model/bin/rt_measure
	$(call rt_run,measure-rt,$(BUILD)/model/bin/rt_measure,$(RT_BUILD)/logs/rt_measure.log)

CI_TARGETS += measure-rt
