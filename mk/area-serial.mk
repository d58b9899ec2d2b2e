# DAC serial bus and PHY management: lint, unit bench, out-of-context timing
SERIAL_BUILD := $(BUILD)/serial
SERIAL_RTL := rtl/serial/dac_serial.sv rtl/serial/mdio_master.sv rtl/serial/serial_regs.sv
SERIAL_BENCH := tests/units/serial/tb_serial.sv tests/units/serial/run.sh tests/cases/serial/plants.txt \
                sim/serial/dac_serial_model.sv sim/serial/phy_mdio_model.sv

.PHONY: lint-serial test-serial ooc-serial

# Lint the block and each master with every warning
lint-serial: $(SERIAL_BUILD)/lint.pass

$(SERIAL_BUILD)/lint.pass: $(call stamp,serial-lint,$(SERIAL_RTL) mk/area-serial.mk)
	@mkdir -p $(@D)
	@for top in serial_regs dac_serial mdio_master; do \
	  echo "lint-serial: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(SERIAL_RTL) || exit 1; \
	done
	@echo "lint-serial: 3 passed, 0 failed"
	touch $@

# Unit bench on three seeds, and each planted fault caught by its check
test-serial: $(SERIAL_BUILD)/bench.pass

$(SERIAL_BUILD)/bench.pass: $(call stamp,serial-bench,$(SERIAL_RTL) $(SERIAL_BENCH) mk/area-serial.mk)
	tests/units/serial/run.sh $(SERIAL_BUILD)/bench
	touch $@

CI_TARGETS += lint-serial test-serial

# Out-of-context place and route of the block, a third above clk_sys
ooc-serial: $(SERIAL_BUILD)/ooc.pass

$(SERIAL_BUILD)/ooc.pass: $(call stamp,serial-ooc,$(SERIAL_RTL) flow/ooc/common.py flow/ooc/ooc_check.py mk/area-serial.mk)
	$(PYTHON) flow/ooc/common.py --top serial_regs --clock clk_sys=133 --seeds 3 --out $(SERIAL_BUILD)/ooc $(SERIAL_RTL)
	touch $@

RELEASE_TARGETS += ooc-serial
