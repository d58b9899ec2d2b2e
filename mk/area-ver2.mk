# Independent spec benches of the network, scheduler and time units
SPEC2_BUILD    := $(BUILD)/ver2
SPEC2_COMMON   := tests/spec2/common/bench.h tests/spec2/run.sh
SPEC2_VERILATE := verilator --cc --exe --build -j 4 -O2 -Wno-fatal
SPEC2_RUN      := tests/spec2/run.sh
SPEC2_CASES    := tests/cases/spec2

# Build one bench: name, top module, RTL and model files, bench source, extra Verilator options
define spec2_bench
$(SPEC2_BUILD)/$(1)/V$(2): $$(call stamp,ver2-$(1),$(3) $(4) $(SPEC2_COMMON) mk/area-ver2.mk)
	@mkdir -p $$(@D)
	@echo "spec2: building $(1), log $$(@D)/build.log"
	$(SPEC2_VERILATE) --top-module $(2) $(5) -Mdir $$(@D) \
	    -CFLAGS "-std=c++17 -O2 -iquote $(CURDIR)/tests/spec2/common -iquote $(CURDIR)/model/include" \
	    $(filter %.sv %.vlt,$(3)) $(abspath $(filter %.cpp,$(3)) $(4)) > $$(@D)/build.log 2>&1 \
	    || { tail -30 $$(@D)/build.log; exit 1; }
endef

# Ethernet receive path, router and transmit path
SPEC2_NET_RTL := sim/ecp5/models.vlt sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv $(sort $(wildcard rtl/net/*.sv)) \
                 rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/common/peer_reset.sv rtl/common/sdp_ram.sv \
                 model/src/host_link.cpp
$(eval $(call spec2_bench,net,net_top,$(SPEC2_NET_RTL),tests/spec2/net/tb_spec2_net.cpp,-Isim/ecp5))

.PHONY: test-spec2-net
test-spec2-net: $(SPEC2_BUILD)/net/Vnet_top
	$(SPEC2_RUN) $(SPEC2_BUILD)/logs/net pass $(SPEC2_BUILD)/net/Vnet_top $(SPEC2_CASES)/net.txt \
	    fail $(SPEC2_BUILD)/net/Vnet_top $(SPEC2_CASES)/net_plant.txt

CI_TARGETS += test-spec2-net

# Station time base with PPS capture and its registers
SPEC2_TIME_RTL := sim/ecp5/models.vlt $(sort $(wildcard sim/ecp5/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/clk/*.sv)) $(sort $(wildcard rtl/time/*.sv))
SPEC2_TIME_BENCH := $(SPEC2_BUILD)/time/Vtb_spec2_time

$(SPEC2_TIME_BENCH): $(call stamp,ver2-time,$(SPEC2_TIME_RTL) tests/spec2/time/tb_spec2_time.sv mk/area-ver2.mk)
	@mkdir -p $(@D)
	@echo "spec2: building time, log $(@D)/build.log"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Isim/ecp5 \
	    --top-module tb_spec2_time -Mdir $(@D) -o Vtb_spec2_time tests/spec2/time/tb_spec2_time.sv \
	    $(filter %.sv %.vlt,$(SPEC2_TIME_RTL)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: test-spec2-time
test-spec2-time: $(SPEC2_TIME_BENCH) tests/spec2/time/run_cases.sh
	$(SPEC2_RUN) $(SPEC2_BUILD)/logs/time \
	    pass "tests/spec2/time/run_cases.sh $(SPEC2_TIME_BENCH)" $(SPEC2_CASES)/time.txt \
	    fail "tests/spec2/time/run_cases.sh $(SPEC2_TIME_BENCH)" $(SPEC2_CASES)/time_plant.txt

CI_TARGETS += test-spec2-time

# Time base cases that take minutes
.PHONY: test-spec2-time-release
test-spec2-time-release: $(SPEC2_TIME_BENCH) tests/spec2/time/run_cases.sh
	SPEC2_CASE_TIMEOUT=900 $(SPEC2_RUN) $(SPEC2_BUILD)/logs/time-release \
	    pass "tests/spec2/time/run_cases.sh $(SPEC2_TIME_BENCH)" $(SPEC2_CASES)/time_release.txt

RELEASE_TARGETS += test-spec2-time-release

# Stream scheduler, carrier buffer and register bridge
SPEC2_SCHED_RTL := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/sched/sched_pkg.sv rtl/sched/sched_ram.sv \
                   rtl/sched/carrier_buffer.sv rtl/sched/sched_audio.sv rtl/sched/sched_aux.sv rtl/sched/sched_stream.sv \
                   rtl/sched/sched_top.sv \
                   rtl/sched/regbridge.sv rtl/sched/regbridge_bbr.sv rtl/common/peer_reset.sv tests/spec2/sched/spec2_sched_top.sv \
                   model/src/host_link.cpp
$(eval $(call spec2_bench,sched,spec2_sched_top,$(SPEC2_SCHED_RTL),tests/spec2/sched/tb_spec2_sched.cpp,-Irtl/common -Irtl/sched))

.PHONY: test-spec2-sched
test-spec2-sched: $(SPEC2_BUILD)/sched/Vspec2_sched_top $(foreach plant,aux-late aux-window aux-activity,$(SPEC2_BUILD)/sched-$(plant)/Vspec2_sched_top)
	$(SPEC2_RUN) $(SPEC2_BUILD)/logs/sched pass $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched.txt \
	    pass $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched_bridge.txt \
	    pass $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched_drift_plus.txt \
	    pass $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched_drift_minus.txt \
	    pass $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched_aux.txt \
	    fail $(SPEC2_BUILD)/sched/Vspec2_sched_top $(SPEC2_CASES)/sched_plant.txt \
	    fail $(SPEC2_BUILD)/sched-aux-late/Vspec2_sched_top $(SPEC2_CASES)/sched_aux_plant_late.txt \
	    fail $(SPEC2_BUILD)/sched-aux-window/Vspec2_sched_top $(SPEC2_CASES)/sched_aux_plant_window.txt \
	    fail $(SPEC2_BUILD)/sched-aux-activity/Vspec2_sched_top $(SPEC2_CASES)/sched_aux_plant_lost.txt

CI_TARGETS += test-spec2-sched

# Copies of the scheduler with one subcarrier fault each: name, sed expression, text that the copy must contain
define spec2_sched_plant
$(SPEC2_BUILD)/plants/$(1)/sched_stream.sv: rtl/sched/sched_stream.sv mk/area-ver2.mk
	@mkdir -p $$(@D)
	sed $(2) $$< > $$@
	@grep -q $(3) $$@ || { echo "plant $(1): line not found in $$<"; rm -f $$@; exit 1; }

$(SPEC2_BUILD)/sched-$(1)/Vspec2_sched_top: $(SPEC2_BUILD)/plants/$(1)/sched_stream.sv
$$(eval $$(call spec2_bench,sched-$(1),spec2_sched_top,$$(subst rtl/sched/sched_stream.sv,$(SPEC2_BUILD)/plants/$(1)/sched_stream.sv,$$(SPEC2_SCHED_RTL)),tests/spec2/sched/tb_spec2_sched.cpp,-Irtl/common -Irtl/sched))
endef

# Late limit of 1,024 ticks, no w5 window on the early side, subcarrier packets taken as port activity
$(eval $(call spec2_sched_plant,aux-late,"s/late_limit  = is_carrier/late_limit  = is_aux ? 28'sd1024 : is_carrier/","is_aux ? 28'sd1024"))
$(eval $(call spec2_sched_plant,aux-window,"s/was_early      <= is_early || (is_aux \&\& aux_beyond);/was_early      <= is_early;/","was_early      <= is_early;"))
$(eval $(call spec2_sched_plant,aux-activity,"s/aux_accept\[station\] <= 1'b1;/aux_accept[station] <= 1'b1; heard[port][station] <= 1'b1;/","1'b1; heard"))
