# Top level: pin plan, clocks and station time
TOP_OUT := $(BUILD)/top
TIME_SEEDS ?= 1 2 3
TIME_RELEASE_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

TIME_SOURCES := $(sort $(wildcard rtl/time/*.sv rtl/clk/*.sv rtl/common/*.sv sim/ecp5/*.sv sim/ecp5/*.vh)) \
                sim/ecp5/models.vlt tests/units/time/tb_time.sv tests/units/time/run.sh
PIN_SOURCES  := tools/pins/pinplan.py tools/pins/pinplan.csv tools/pins/test_pinplan.py \
                constraints/exciter.lpf doc/pinout.rst

.PHONY: pinplan test-pins check-top-ports test-time test-time-release

# Regenerate the LPF and the pinout table after editing the plan
pinplan:
	$(PYTHON) tools/pins/pinplan.py

# Pin plan against the device database, and planted faults
test-pins: $(TOP_OUT)/pins.pass

$(TOP_OUT)/pins.pass: $(call stamp,top-pins,$(PIN_SOURCES))
	$(PYTHON) tools/pins/test_pinplan.py $(TOP_OUT)/pins
	touch $@

# Every top-level port in the plan, from the synthesized netlist
check-top-ports: $(TOP_OUT)/ports.pass

$(TOP_OUT)/ports.pass: $(FLOW)/exciter.json $(call stamp,top-ports,$(PIN_SOURCES))
	@mkdir -p $(TOP_OUT)
	$(PYTHON) tools/pins/pinplan.py --check --ports $(FLOW)/exciter.json
	touch $@

# Time base unit runs with a short second
test-time: $(TOP_OUT)/time.pass

$(TOP_OUT)/time.pass: $(call stamp,top-time,$(TIME_SOURCES))
	tests/units/time/run.sh $(TOP_OUT)/time "$(TIME_SEEDS)"
	touch $@

test-time-release: $(call stamp,top-time,$(TIME_SOURCES))
	tests/units/time/run.sh $(TOP_OUT)/time-release "$(TIME_RELEASE_SEEDS)"

CI_TARGETS += test-pins check-top-ports test-time
RELEASE_TARGETS += test-time-release
