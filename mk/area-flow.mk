# Flow: shared blocks, lint, synthesis, place and route, checks
FLOW := $(BUILD)/flow

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
COMMON_TB  := $(sort $(wildcard tests/units/common/tb_*.sv))

# Shared block testbenches
.PHONY: test-common
test-common: $(FLOW)/units/common.pass

$(FLOW)/units/common.pass: $(call stamp,flow-common-units,$(COMMON_RTL) $(COMMON_TB) tests/units/common/run.sh)
	tests/units/common/run.sh $(FLOW)/units
	touch $@

CI_TARGETS += test-common
