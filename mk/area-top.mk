# Top level: pin plan, clocks and station time
TOP_OUT := $(BUILD)/top
TIME_SEEDS ?= 1 2 3
TIME_RELEASE_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

TIME_SOURCES := $(sort $(wildcard rtl/time/*.sv rtl/clk/*.sv rtl/common/*.sv sim/ecp5/*.sv sim/ecp5/*.vh)) \
                sim/ecp5/models.vlt tests/units/time/tb_time.sv tests/units/time/run.sh
PIN_SOURCES  := tools/pins/pinplan.py tools/pins/pinplan.csv tools/pins/test_pinplan.py \
                constraints/exciter.lpf doc/pinout.rst

.PHONY: pinplan test-pins check-top-ports test-time test-time-release test-fabric check-time-copies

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

# Register fabric and station registers, each domain stopped and reset alone
FABRIC_SOURCES := rtl/top/reg_fabric.sv rtl/top/reg_fabric_bb.sv rtl/top/station_regs.sv rtl/sched/regbridge_bbr.sv rtl/common/peer_reset.sv \
                  rtl/common/reset_sync.sv rtl/common/sync_bit.sv tests/units/top/tb_reg_fabric.sv tests/units/top/run.sh

test-fabric: $(TOP_OUT)/fabric.pass

$(TOP_OUT)/fabric.pass: $(call stamp,top-fabric,$(FABRIC_SOURCES))
	tests/units/top/run.sh $(TOP_OUT)/fabric
	touch $@

# Flag copies of the time base survive synthesis as flip-flops of their own
check-time-copies: $(TOP_OUT)/copies.pass

$(TOP_OUT)/copies.pass: $(FLOW)/exciter.json $(call stamp,top-copies,flow/check_copies.py mk/area-top.mk)
	@mkdir -p $(TOP_OUT)
	$(PYTHON) flow/check_copies.py --netlist $(FLOW)/exciter.json --top $(FLOW_TOP) \
	    --source rtl/time/time_base.sv --groups 2 --minimum 19
	touch $@

CI_TARGETS += test-pins check-top-ports test-time test-fabric check-time-copies
RELEASE_TARGETS += test-time-release

# Floorplan of every seed that routed, placed with constraints/floorplan.py
.PHONY: check-floorplan
check-floorplan: $(PNR_STATUS)
	status=0; \
	for seed in $(PNR_SEEDS); do \
	    dir=$(FLOW)/pnr/seed$$seed; \
	    if [ ! -f $$dir/routed.json ]; then \
	        echo "floorplan: seed $$seed did not finish routing (status $$(cat $$dir/status)), not checked"; \
	        [ "$$dir" = "$(COMMITTED_SEED)" ] && status=1; \
	        continue; \
	    fi; \
	    echo "floorplan: seed $$seed"; \
	    $(PYTHON) constraints/check_floorplan.py --routed $$dir/routed.json --regions constraints/floorplan.py \
	        || status=1; \
	done; \
	exit $$status

RELEASE_TARGETS += check-floorplan
