# Top-level testbench
TB_BUILD   := $(BUILD)/tb
TB_JOBS    ?= 6
TB_TIMEOUT ?= 600

TB_VERILATOR := verilator --cc --exe --build --timing --no-sched-zero-delay -j 4 \
                --prefix Vtb --top-module tb -Wno-fatal
TB_CFLAGS    := -std=c++17 -O1 -I$(CURDIR)/tests/top -I$(CURDIR)/model/include
TB_HARNESS   := tests/top/main.cpp tests/top/harness.cpp tests/top/harness.h \
                tests/top/dac_capture.sv tests/top/rgmii_source.sv

.PHONY: test-top tb-selfcheck

# Build the harness self-check
TB_SELFCHECK_SOURCES := $(TB_HARNESS) tests/top/tb_selfcheck.sv tests/top/selfcheck.cpp

$(TB_BUILD)/selfcheck/Vtb: $(call stamp,tb-selfcheck,$(TB_SELFCHECK_SOURCES) mk/area-tb.mk)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -CFLAGS "$(TB_CFLAGS)" \
	    $(filter %.sv %.cpp,$(TB_SELFCHECK_SOURCES)) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
	@grep -h '%Warning' $(@D)/build.log || true

tb-selfcheck: $(TB_BUILD)/selfcheck/Vtb

# Run every top-level case
test-top: $(TB_BUILD)/selfcheck/Vtb
	$(PYTHON) tests/top/run_cases.py --cases tests/cases/top/cases.txt --logs $(TB_BUILD)/logs \
	    --jobs $(TB_JOBS) --timeout $(TB_TIMEOUT) \
	    --binary selfcheck=$(TB_BUILD)/selfcheck/Vtb

CI_TARGETS += test-top
