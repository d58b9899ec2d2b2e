# Control unit: lint, smoke run, out-of-context timing
CTL_BUILD := $(BUILD)/ctl
CTL_RTL := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/gray_count_sync.sv rtl/common/handshake_xfer.sv rtl/common/peer_reset.sv \
           rtl/common/sdp_ram.sv rtl/ctl/ctl_clock_judge.sv rtl/ctl/ctl_monitor.sv rtl/ctl/ctl_capture.sv \
           rtl/ctl/ctl_unit.sv rtl/top/control_regs.sv

.PHONY: lint-ctl test-ctl-smoke ooc-ctl

# Lint the unit and each block with every warning
lint-ctl: $(CTL_BUILD)/lint.pass

$(CTL_BUILD)/lint.pass: $(call stamp,ctl-lint,$(CTL_RTL) mk/area-ctl.mk)
	@mkdir -p $(@D)
	@for top in ctl_unit ctl_monitor ctl_capture control_regs; do \
	  echo "lint-ctl: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(CTL_RTL) || exit 1; \
	done
	@echo "lint-ctl: 4 passed, 0 failed"
	touch $@

# Smoke run in Icarus, and once with a receive clock 5 % slow, which must fail
# Each run is bounded by 600 s of processor time, with four times that in wall
# time as a backstop, so that a busy machine does not fail it.
test-ctl-smoke: $(CTL_BUILD)/smoke.pass

$(CTL_BUILD)/smoke.pass: $(call stamp,ctl-smoke,$(CTL_RTL) tests/units/ctl_smoke/tb_ctl_smoke.sv mk/area-ctl.mk)
	@mkdir -p $(CTL_BUILD)/smoke
	iverilog -g2012 -Wall -Wno-timescale -o $(CTL_BUILD)/smoke/tb.vvp -s tb_ctl_smoke \
	  tests/units/ctl_smoke/tb_ctl_smoke.sv $(CTL_RTL)
	timeout 2400 prlimit --cpu=600:660 vvp -N $(CTL_BUILD)/smoke/tb.vvp | tee $(CTL_BUILD)/smoke/good.log
	grep -q '^[0-9]* passed, 0 failed$$' $(CTL_BUILD)/smoke/good.log
	timeout 2400 prlimit --cpu=600:660 vvp -N $(CTL_BUILD)/smoke/tb.vvp +plant > $(CTL_BUILD)/smoke/planted.log
	@if grep -q '^FAIL every clock in range$$' $(CTL_BUILD)/smoke/planted.log; then \
	  echo "test-ctl-smoke: planted receive clock fault caught"; \
	else \
	  echo "FAIL test-ctl-smoke: planted receive clock fault not caught"; exit 1; \
	fi
	touch $@

CI_TARGETS += lint-ctl test-ctl-smoke

# Out-of-context place and route of the whole unit, a third above each clock
ooc-ctl: $(CTL_BUILD)/ooc.pass

$(CTL_BUILD)/ooc.pass: $(call stamp,ctl-ooc,$(CTL_RTL) flow/ooc/common.py flow/ooc/ooc_check.py mk/area-ctl.mk)
	$(PYTHON) flow/ooc/common.py --top ctl_unit --param TICKS_PER_SECOND=61440000 \
	  --clock clk_sys=133 --clock clk_bb=82 --clock sclk_l=164 --clock sclk_r=164 \
	  --clock clk_tx=167 --clock rxc_main=167 --clock rxc_backup=167 \
	  --seeds 3 --out $(CTL_BUILD)/ooc $(CTL_RTL)
	touch $@

RELEASE_TARGETS += ooc-ctl
