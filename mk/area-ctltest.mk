# Control unit tests
CTLTEST_BUILD   := $(BUILD)/ctltest
CTLTEST_RTL     := $(sort $(wildcard rtl/ctl/*.sv)) rtl/top/control_regs.sv rtl/common/reset_sync.sv \
                   rtl/common/sync_bit.sv rtl/common/handshake_xfer.sv rtl/common/peer_reset.sv rtl/common/gray_count_sync.sv
CTLTEST_SOURCES := tests/units/ctl/tb_ctl.sv tests/units/ctl/ctl_cases.svh
CTLTEST_BENCH   := $(CTLTEST_BUILD)/obj/tb_ctl

.PHONY: test-ctl

# Compile with -O1, because the default -Os took 359 s on the 10 MB of cases
# against 199 s, and the bench ran no faster for it
$(CTLTEST_BENCH): $(call stamp,ctltest-bench,$(CTLTEST_RTL) $(CTLTEST_SOURCES) mk/area-ctltest.mk)
	@mkdir -p $(@D)
	@echo "test-ctl: building the control unit bench, log $(CTLTEST_BUILD)/build.log"
	verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1" \
	    -Itests/units/ctl -Irtl/common --top-module tb_ctl -Mdir $(@D) -o tb_ctl \
	    $(filter %.sv,$(CTLTEST_SOURCES)) $(CTLTEST_RTL) > $(CTLTEST_BUILD)/build.log 2>&1 \
	    || { tail -30 $(CTLTEST_BUILD)/build.log; exit 1; }

# Cases that must pass, and planted faults that named checks must catch
test-ctl: $(CTLTEST_BUILD)/test.pass

$(CTLTEST_BUILD)/test.pass: $(CTLTEST_BENCH) $(call stamp,ctltest-cases,$(CTLTEST_RTL) $(CTLTEST_SOURCES) \
                            tests/units/ctl/run.sh tests/cases/ctl/cases.txt)
	tests/units/ctl/run.sh $(CTLTEST_BUILD)/logs $(CTLTEST_BENCH) tests/cases/ctl/cases.txt
	touch $@

CI_TARGETS += test-ctl
