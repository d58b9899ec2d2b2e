# Top-level testbench
TB_BUILD   := $(BUILD)/tb
TB_JOBS    ?= 16
# Processor seconds of the busiest process of a CI case (tests/top/run_cases.py)
TB_TIMEOUT ?= 5400

TB_VERILATOR := verilator --cc --exe --build --timing --no-sched-zero-delay -j 4 \
                --prefix Vtb --top-module tb -Wno-fatal
TB_CFLAGS    := -std=c++17 -O2 -I$(CURDIR)/tests/top -iquote $(CURDIR)/model/include
TB_HARNESS   := tests/top/main.cpp tests/top/harness.cpp tests/top/harness.h \
                tests/top/dac_capture.sv tests/top/rgmii_source.sv

.PHONY: test-top tb-selfcheck tb-exciter tb-coverage

# Build the harness self-check
TB_SELFCHECK_SOURCES := $(TB_HARNESS) tests/top/tb_selfcheck.sv tests/top/selfcheck.cpp

$(TB_BUILD)/selfcheck/Vtb: $(call stamp,tb-selfcheck,$(TB_SELFCHECK_SOURCES) mk/area-tb.mk)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -CFLAGS "$(TB_CFLAGS)" \
	    $(filter %.sv %.cpp,$(TB_SELFCHECK_SOURCES)) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
	@grep -h '%Warning' $(@D)/build.log || true

tb-selfcheck: $(TB_BUILD)/selfcheck/Vtb

# Build the exciter testbench
# Packages go first so that every unit sees them, and files without their own
# timescale take 1 ns / 1 ps, as the primitive models use.
TB_RTL_PACKAGES := $(sort $(shell find rtl -name '*_pkg.sv'))
TB_RTL_SOURCES  := $(TB_RTL_PACKAGES) $(filter-out $(TB_RTL_PACKAGES),$(sort $(shell find rtl -name '*.sv')))
TB_RTL_INCLUDES := $(sort $(shell find rtl sim -name '*.vh' -o -name '*.svh'))
TB_SIM_MODELS   := $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v)) sim/sram/sram_model.sv \
                   sim/serial/dac_serial_model.sv sim/serial/phy_mdio_model.sv
TB_EXCITER_SOURCES := $(TB_HARNESS) tests/top/tb_exciter.sv tests/top/rgmii_sink.sv tests/top/exciter_cases.cpp \
                      tests/top/aux_measure.cpp tests/top/aux_measure.h
TB_EXCITER_FLAGS := --timescale 1ns/1ps -GTICKS_PER_SECOND=$(TPS_SHORT) \
                    $(addprefix -I,$(sort $(dir $(TB_RTL_INCLUDES) $(TB_SIM_MODELS)))) $(wildcard sim/ecp5/*.vlt sim/sram/*.vlt)

$(TB_BUILD)/exciter/Vtb: $(MODEL_LIB) $(call stamp,tb-exciter,$(TB_EXCITER_SOURCES) $(TB_RTL_SOURCES) \
                         $(TB_RTL_INCLUDES) $(TB_SIM_MODELS) $(wildcard sim/ecp5/*.vlt sim/sram/*.vlt) mk/area-tb.mk)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -CFLAGS "$(TB_CFLAGS)" $(TB_EXCITER_FLAGS) \
	    $(TB_RTL_SOURCES) $(TB_SIM_MODELS) $(filter %.sv %.cpp,$(TB_EXCITER_SOURCES)) $(abspath $(MODEL_LIB)) \
	    > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
	@grep -h '%Warning' $(@D)/build.log || true

tb-exciter: $(TB_BUILD)/exciter/Vtb

# Build the same testbench with line and toggle coverage
$(TB_BUILD)/coverage/Vtb: $(MODEL_LIB) $(call stamp,tb-coverage,$(TB_EXCITER_SOURCES) $(TB_RTL_SOURCES) \
                          $(TB_RTL_INCLUDES) $(TB_SIM_MODELS) $(wildcard sim/ecp5/*.vlt sim/sram/*.vlt) \
                          tests/top/coverage.vlt mk/area-tb.mk)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --coverage-toggle -Mdir $(@D) -CFLAGS "$(TB_CFLAGS)" $(TB_EXCITER_FLAGS) \
	    tests/top/coverage.vlt $(TB_RTL_SOURCES) $(TB_SIM_MODELS) $(filter %.sv %.cpp,$(TB_EXCITER_SOURCES)) \
	    $(abspath $(MODEL_LIB)) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

tb-coverage: $(TB_BUILD)/coverage/Vtb

# Run every top-level case
test-top: $(TB_BUILD)/selfcheck/Vtb $(TB_BUILD)/exciter/Vtb
	$(PYTHON) tests/top/run_cases.py --cases tests/cases/top/cases.txt --logs $(TB_BUILD)/logs \
	    --jobs $(TB_JOBS) --timeout $(TB_TIMEOUT) \
	    --binary selfcheck=$(TB_BUILD)/selfcheck/Vtb --binary exciter=$(TB_BUILD)/exciter/Vtb

# The exciter cases set the length of CI with synthesis, so test-top goes
# first and make starts it before the short stages
CI_TARGETS := test-top $(CI_TARGETS)

# Case runner on stand-in binaries: processor-time limit, wall-clock
# backstop and forked cases
.PHONY: test-top-runner
test-top-runner: $(TB_BUILD)/runner.pass

$(TB_BUILD)/runner.pass: $(call stamp,tb-runner,tests/top/run_cases.py tests/top/run_cases_selftest.sh \
                         $(wildcard tests/cases/top/runner/*))
	tests/top/run_cases_selftest.sh $(TB_BUILD)/runner
	touch $@

CI_TARGETS += test-top-runner

# Subcarrier measurement on synthetic records, each planted line caught
AUX_MEASURE_SOURCES := tests/top/aux_measure.cpp tests/top/aux_measure.h tests/top/test_aux_measure.cpp

$(TB_BUILD)/aux/test_aux_measure: $(call stamp,tb-aux-measure,$(AUX_MEASURE_SOURCES) mk/area-tb.mk)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(filter %.cpp,$(AUX_MEASURE_SOURCES)) -o $@

.PHONY: test-aux-measure
test-aux-measure: $(TB_BUILD)/aux/test_aux_measure
	$<

CI_TARGETS += test-aux-measure

# Cases that take too long for CI
.PHONY: test-top-release
# The cases at 100 ppm take about 2.7 h each on a quiet machine, so a case
# has five hours. At 5,400 s both timed out in the release run of ee1cc28.
# Every limit of tests/top/run_cases.py counts the processor time of a
# case's busiest process, with four times as much wall time as a backstop.
TB_RELEASE_TIMEOUT ?= 18000

test-top-release: $(TB_BUILD)/exciter/Vtb
	$(PYTHON) tests/top/run_cases.py --cases tests/cases/top/release.txt --logs $(TB_BUILD)/release-logs \
	    --jobs $(TB_JOBS) --timeout $(TB_RELEASE_TIMEOUT) --binary exciter=$(TB_BUILD)/exciter/Vtb

RELEASE_TARGETS += test-top-release

# Line and toggle coverage of the RTL over the exciter cases
# The drift cases of 50,000 samples take 2.7 h each without coverage and about
# 5.6 h with it, so they are left out by name. test-top-release runs them.
TB_COVERAGE_SKIP    := drift-release-plus drift-release-minus
TB_COVERAGE_TIMEOUT ?= 18000

.PHONY: coverage-top
coverage-top: $(TB_BUILD)/coverage/Vtb
	rm -rf $(TB_BUILD)/coverage/data $(TB_BUILD)/coverage/logs
	status=0; \
	$(PYTHON) tests/top/run_cases.py --cases tests/cases/top/cases.txt tests/cases/top/release.txt \
	    --logs $(TB_BUILD)/coverage/logs --jobs $(TB_JOBS) --timeout $(TB_COVERAGE_TIMEOUT) \
	    --binary exciter=$(TB_BUILD)/coverage/Vtb --top exciter --coverage $(TB_BUILD)/coverage/data \
	    --skip $(TB_COVERAGE_SKIP) || status=1; \
	$(PYTHON) tests/top/coverage.py --data $(TB_BUILD)/coverage/data --out $(TB_BUILD)/coverage || status=1; \
	exit $$status

RELEASE_TARGETS += coverage-top

# Four-state start-up run in Icarus
TB_FOURSTATE_SOURCES := $(TB_RTL_SOURCES) $(TB_SIM_MODELS) $(TB_RTL_INCLUDES) $(wildcard tests/fourstate/*)

.PHONY: test-fourstate
test-fourstate: $(call stamp,tb-fourstate,$(TB_FOURSTATE_SOURCES) mk/area-tb.mk)
	tests/fourstate/run_fourstate.sh $(BUILD)/fourstate $(TPS_SHORT)

CI_TARGETS += test-fourstate
RELEASE_TARGETS += test-fourstate

# Smoke case on the synthesized netlist
.PHONY: netlist-smoke
netlist-smoke: $(MODEL_LIB) $(call stamp,tb-netlist,$(TB_RTL_SOURCES) $(TB_SIM_MODELS) $(TB_EXCITER_SOURCES) \
               $(wildcard tests/netlist/*) flow/synth.tcl mk/area-tb.mk)
	tests/netlist/run_netlist.sh $(BUILD)/netlist $(MODEL_LIB)

RELEASE_TARGETS += netlist-smoke

# Planted bugs whose check is a release case of this testbench
# A release case keeps its release time limit here, because under the load
# of a release run the unchanged drift-plus ran past the CI limit of 5,400 s.
.PHONY: mutants-release
mutants-release:
	$(PYTHON) tools/mutate/run.py --release --table tests/cases/mutants/table.csv --work $(abspath $(TB_BUILD))/mutants \
	    --netlist none --jobs 4 --top-timeout $(TB_RELEASE_TIMEOUT)

RELEASE_TARGETS += mutants-release

# Cell models of the netlist against the RTL
NETLIST_CHECK := tests/netlist/run_cell_check.sh tests/netlist/common.sh

# DP16KD model
.PHONY: test-netlist-bram
test-netlist-bram: $(call stamp,tb-netlist-bram,$(wildcard tests/netlist/bram/*) tests/netlist/dp16kd_model.sv \
                   $(NETLIST_CHECK) flow/synth.tcl mk/area-tb.mk)
	tests/netlist/run_cell_check.sh $(BUILD)/netlist-bram bram DP16KD -eq 4 tests/netlist/dp16kd_model.sv

CI_TARGETS += test-netlist-bram

# MULT18X18D model
.PHONY: test-netlist-mult
test-netlist-mult: $(call stamp,tb-netlist-mult,$(wildcard tests/netlist/mult/*) tests/netlist/mult18x18d_model.sv \
                   $(NETLIST_CHECK) flow/synth.tcl mk/area-tb.mk)
	tests/netlist/run_cell_check.sh $(BUILD)/netlist-mult mult MULT18X18D -ge 11 tests/netlist/mult18x18d_model.sv

CI_TARGETS += test-netlist-mult

# Network bench on the Ethernet unit netlist
.PHONY: netlist-net
netlist-net: $(call stamp,tb-netlist-net,$(sort $(wildcard rtl/net/*.sv)) $(wildcard tests/netlist/*) \
             tests/spec2/net/tb_spec2_net.cpp flow/synth.tcl mk/area-tb.mk)
	tests/netlist/run_net_unit.sh $(BUILD)/netlist-net

RELEASE_TARGETS += netlist-net

# Image netlist in lockstep with its RTL
# The netlist is the place-and-route input of the flow, with the image's own
# second, so no station goes on air within the run.
NETLIST_SHIPPED_SOURCES := tests/netlist/tb_lockstep.sv tests/netlist/lockstep_case.cpp tests/netlist/run_shipped.sh \
                           tests/netlist/net_deposit.py tests/netlist/cell_models.py tests/netlist/judge_netlist.py \
                           tests/netlist/common.sh $(wildcard tests/netlist/*_model.sv) tests/top/main.cpp \
                           tests/top/harness.cpp tests/top/harness.h tests/top/rgmii_source.sv tests/top/rgmii_sink.sv \
                           tests/cases/numerology_test.txt

.PHONY: netlist-shipped
netlist-shipped: $(MODEL_LIB) $(FLOW)/exciter.json $(call stamp,tb-netlist-shipped,$(NETLIST_SHIPPED_SOURCES) \
                 $(TB_RTL_SOURCES) $(TB_SIM_MODELS) $(TB_RTL_INCLUDES) mk/area-tb.mk)
	tests/netlist/run_shipped.sh $(BUILD)/netlist-shipped $(MODEL_LIB) $(FLOW)/exciter.json

RELEASE_TARGETS += netlist-shipped
