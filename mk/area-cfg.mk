# Configuration mirror
CFG := $(BUILD)/cfg
CFG_RTL := rtl/common/sync_bit.sv rtl/top/cfg_mirror.sv rtl/top/cfg_commit.sv
CFG_BENCH := $(CFG_RTL) rtl/common/reset_sync.sv rtl/top/reg_fabric.sv rtl/top/reg_fabric_bb.sv \
             rtl/top/station_regs.sv rtl/sched/regbridge_bbr.sv rtl/common/peer_reset.sv tests/units/cfg/tb_cfg.sv tests/units/cfg/run.sh

.PHONY: lint-cfg test-cfg synth-cfg ooc-cfg

# Lint both blocks with every warning
lint-cfg: $(CFG)/lint.pass

$(CFG)/lint.pass: $(call stamp,cfg-lint,$(CFG_RTL) mk/area-cfg.mk)
	@mkdir -p $(@D)
	verilator --lint-only -Wall --top-module cfg_mirror rtl/common/sync_bit.sv rtl/top/cfg_mirror.sv
	verilator --lint-only -Wall --top-module cfg_commit rtl/common/sync_bit.sv rtl/top/cfg_commit.sv
	@echo "lint-cfg: 2 passed, 0 failed"
	touch $@

# Unit bench, each domain reset alone and together in mid-traffic
test-cfg: $(CFG)/bench.pass

$(CFG)/bench.pass: $(call stamp,cfg-bench,$(CFG_BENCH))
	tests/units/cfg/run.sh $(CFG)/bench
	touch $@

CI_TARGETS += lint-cfg test-cfg

# Out-of-context place and route of the mirror, a third above clk_sys
CFG_SEEDS := 1 2 3

$(CFG)/synth/cfg_mirror.json: $(call stamp,cfg-synth,$(CFG_RTL) mk/area-cfg.mk)
	@mkdir -p $(@D)
	@echo "cfg: synthesizing cfg_mirror, log $(@D)/cfg_mirror.log"
	timeout 900 yosys -q -l $(@D)/cfg_mirror.log -p "read_slang $(CFG_RTL) --top cfg_mirror; \
	  synth_ecp5 -top cfg_mirror -json $@; tee -q -o $(@D)/cfg_mirror.stat stat"

synth-cfg: $(CFG)/synth/cfg_mirror.json
	$(PYTHON) flow/ooc/ooc_check.py synth --lut LUT4=1,TRELLIS_DPR16X4=2 --exact DP16KD=1 $(CFG)/synth/cfg_mirror.stat

ooc-cfg: synth-cfg
	@mkdir -p $(CFG)/ooc
	rm -f $(CFG)/ooc/seed*.json
	for seed in $(CFG_SEEDS); do \
	  timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --out-of-context \
	    --json $(CFG)/synth/cfg_mirror.json --freq 133 --seed $$seed \
	    --report $(CFG)/ooc/seed$$seed.json --log $(CFG)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc/ooc_check.py timing $(foreach seed,$(CFG_SEEDS),$(CFG)/ooc/seed$(seed).json:clk_sys=133)

RELEASE_TARGETS += ooc-cfg
