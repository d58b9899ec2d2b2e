# Delay path: rate trackers, delay lines, delay arbiter and SRAM controller
DLY_BUILD  := $(BUILD)/dly
DLY_RTL    := $(sort $(wildcard rtl/dly/*.sv))
DLY_OTHERS := rtl/rt/rt_tracker.sv rtl/rt/rt_coef_rom.sv rtl/common/async_fifo.sv rtl/common/peer_reset.sv rtl/common/reset_sync.sv \
              rtl/common/sync_bit.sv rtl/common/sdp_ram.sv
DLY_MODELS := sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv

# Out-of-context units, one per clock
DLY_SYS_RTL := rtl/dly/dly_sram_ctrl.sv rtl/dly/dly_arbiter.sv rtl/dly/dly_sram_regs.sv
DLY_BB_RTL  := rtl/common/sdp_ram.sv rtl/rt/rt_tracker.sv rtl/rt/rt_coef_rom.sv rtl/dly/dly_station.sv \
               rtl/dly/dly_line.sv rtl/dly/dly_station_regs.sv

.PHONY: lint-dly synth-dly ooc-dly ooc-dly-sys ooc-dly-bb

# Lint of dly_top with the I/O cell models
lint-dly: $(DLY_BUILD)/lint.pass

$(DLY_BUILD)/lint.pass: $(call stamp,dly-lint,$(DLY_RTL) $(DLY_OTHERS) $(DLY_MODELS) sim/ecp5/models.vlt mk/area-dly.mk)
	@mkdir -p $(@D)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module dly_top -Irtl/dly -Irtl/rt -Irtl/common \
	    sim/ecp5/models.vlt $(DLY_MODELS) $(DLY_RTL) $(DLY_OTHERS)
	touch $@

# Synthesis of the whole path, cells against the plan
# The plan gives 1,400 LUTs and 4 RAMs to the controller and arbiter, and
# 1,300 LUTs, 2 RAMs and 4 multipliers to each station's tracker and delay
# loop. The figures are printed, not enforced, and the run record keeps them.
synth-dly: $(DLY_BUILD)/synth.pass

$(DLY_BUILD)/synth.pass: $(call stamp,dly-synth,$(DLY_RTL) $(DLY_OTHERS) mk/area-dly.mk)
	@mkdir -p $(DLY_BUILD)/synth
	@echo "synth-dly: yosys synth_ecp5 -nowidelut -top dly_top, log $(DLY_BUILD)/synth/synth.log"
	rm -f $(DLY_BUILD)/synth/stat.txt
	yosys -q -l $(DLY_BUILD)/synth/synth.log -p "read_slang --top dly_top -G TICKS_PER_SECOND=61440000 \
	    --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(DLY_OTHERS) $(DLY_RTL); \
	    synth_ecp5 -top dly_top -nowidelut; check -assert; tee -q -o $(DLY_BUILD)/synth/stat.txt stat" > /dev/null \
	    || { tail -20 $(DLY_BUILD)/synth/synth.log; exit 1; }
	awk '$$2 == "LUT4" {lut = $$1} $$2 == "CCU2C" {carry = $$1} $$2 == "TRELLIS_DPR16X4" {ram = $$1} \
	     $$2 == "DP16KD" {ebr = $$1} $$2 == "MULT18X18D" {mult = $$1} $$2 == "TRELLIS_FF" {ff = $$1} \
	     END {if (lut == "" || ff == "") {print "synth-dly: FAILED, no LUT4 or TRELLIS_FF count in the statistics"; exit 1} \
	          printf "synth-dly: %d LUT (%d LUT4 + 2 x %d CCU2C + 6 x %d DPR16X4), %d FF, %d DP16KD, %d MULT18X18D\n", \
	                 lut + 2 * carry + 6 * ram, lut, carry, ram, ff, ebr, mult; \
	          print "synth-dly: plan 6,600 LUT, 12 RAM, 16 MULT18X18D"}' $(DLY_BUILD)/synth/stat.txt
	touch $@

CI_TARGETS += lint-dly synth-dly

# Out-of-context timing, a third above each clock, three seeds side by side
ooc-dly: ooc-dly-sys ooc-dly-bb

ooc-dly-sys: $(DLY_BUILD)/ooc_sys.pass

$(DLY_BUILD)/ooc_sys.pass: $(call stamp,dly-ooc-sys,$(DLY_SYS_RTL) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top dly_sram_ctrl --clock clk_sys=133 --seeds 3 --out $(DLY_BUILD)/ooc_sys \
	    $(DLY_SYS_RTL)
	touch $@

ooc-dly-bb: $(DLY_BUILD)/ooc_bb.pass

$(DLY_BUILD)/ooc_bb.pass: $(call stamp,dly-ooc-bb,$(DLY_BB_RTL) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top dly_station --param TICKS_PER_SECOND=61440000 --clock clk_bb=82 \
	    --seeds 3 --out $(DLY_BUILD)/ooc_bb $(DLY_BB_RTL)
	touch $@

RELEASE_TARGETS += ooc-dly
