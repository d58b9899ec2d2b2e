# Protocol models, stream scheduler and register bridge
SCHED := $(BUILD)/sched

.PHONY: model

# Murphi models, outside CI
model:
	murphi/check.sh $(SCHED)/murphi

SCHED_RTL := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/sched/sched_pkg.sv rtl/sched/sched_ram.sv \
             rtl/sched/carrier_buffer.sv rtl/sched/sched_audio.sv rtl/sched/sched_aux.sv rtl/sched/sched_stream.sv \
             rtl/sched/sched_top.sv rtl/sched/regbridge.sv rtl/sched/regbridge_bbr.sv rtl/common/peer_reset.sv
SCHED_MODEL := model/src/sched_model.cpp model/src/regbridge.cpp model/src/host_link.cpp
SCHED_HEADERS := model/include/sched_model.h model/include/regbridge.h model/include/host_link.h
SCHED_CASES := $(sort $(wildcard tests/cases/sched/*.txt))

.PHONY: lint-sched test-sched

# Lint each top with every warning
lint-sched: $(SCHED)/lint.pass
$(SCHED)/lint.pass: $(call stamp,sched-lint,$(SCHED_RTL))
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Irtl/common -Irtl/sched --top-module sched_top $(SCHED_RTL)
	verilator --lint-only -Wall --top-module regbridge rtl/sched/sched_ram.sv rtl/sched/regbridge.sv
	verilator --lint-only -Wall --top-module regbridge_bbr rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
	  rtl/sched/regbridge_bbr.sv rtl/common/peer_reset.sv
	@echo "lint-sched: 3 passed, 0 failed"
	touch $@

# Unit testbench against the model
SCHED_TB := $(SCHED)/tb/Vsched_bench
$(SCHED_TB): $(call stamp,sched-tb,$(SCHED_RTL) $(SCHED_MODEL) $(SCHED_HEADERS) tests/units/sched/sched_bench.sv tests/units/sched/tb_sched.cpp mk/area-sched.mk)
	@mkdir -p $(SCHED)/tb
	@echo "sched: building the unit testbench, log $(SCHED)/tb/build.log"
	verilator --cc --exe --build -j 8 -O2 -Wno-fatal -Irtl/common -Irtl/sched --top-module sched_bench \
	  --Mdir $(SCHED)/tb -CFLAGS "-std=gnu++17 -O2 -I$(CURDIR)/model/include" \
	  $(SCHED_RTL) tests/units/sched/sched_bench.sv $(abspath tests/units/sched/tb_sched.cpp $(SCHED_MODEL)) \
	  > $(SCHED)/tb/build.log 2>&1 || { tail -30 $(SCHED)/tb/build.log; exit 1; }

test-sched: $(SCHED_TB)
	tests/units/sched/run.sh $(SCHED_TB) $(SCHED)/logs $(SCHED_CASES)

CI_TARGETS += lint-sched test-sched

# Synthesis of the scheduler and the bridge, each as its own top
SCHED_TOPS := sched_top regbridge regbridge_bbr

.PHONY: synth-sched ooc-sched

$(SCHED)/synth/%.json: $(call stamp,sched-synth,$(SCHED_RTL) mk/area-sched.mk)
	@mkdir -p $(@D)
	@echo "sched: synthesizing $*, log $(@D)/$*.log"
	timeout 900 yosys -q -l $(@D)/$*.log -p "read_slang $(SCHED_RTL) --top $*; \
	  synth_ecp5 -top $* -json $@; tee -q -o $(@D)/$*.stat stat"

synth-sched: $(foreach top,$(SCHED_TOPS),$(SCHED)/synth/$(top).json)
	$(PYTHON) flow/ooc/ooc_check.py synth --lut LUT4=1,TRELLIS_DPR16X4=2 --max LUT=3500,DP16KD=36,MULT18X18D=0 \
	  $(foreach top,$(SCHED_TOPS),$(SCHED)/synth/$(top).stat)

# Out-of-context place and route with a third of margin on each clock
# The seeds of one top run side by side and the tops one after another, so
# that no more than three nextpnr runs share the machine.
SCHED_CLOCKS_sched_top     := clk_bb=82
SCHED_CLOCKS_regbridge     := clk=133
SCHED_CLOCKS_regbridge_bbr := clk_bb=133,clk_sys=133

SCHED_SEEDS := 1 2 3

ooc-sched: $(foreach top,$(SCHED_TOPS),$(SCHED)/synth/$(top).json)
	@mkdir -p $(SCHED)/ooc
	rm -f $(SCHED)/ooc/*.seed*.json
	for top in $(SCHED_TOPS); do \
	  case $$top in sched_top) freq=82 ;; *) freq=133 ;; esac; \
	  for seed in $(SCHED_SEEDS); do \
	    timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --out-of-context \
	      --json $(SCHED)/synth/$$top.json --freq $$freq --seed $$seed \
	      --report $(SCHED)/ooc/$$top.seed$$seed.json --log $(SCHED)/ooc/$$top.seed$$seed.log > /dev/null 2>&1 & \
	  done; wait; \
	done
	$(PYTHON) flow/ooc/ooc_check.py timing \
	  $(foreach top,$(SCHED_TOPS),$(foreach seed,$(SCHED_SEEDS),$(SCHED)/ooc/$(top).seed$(seed).json:$(SCHED_CLOCKS_$(top))))

RELEASE_TARGETS += ooc-sched
