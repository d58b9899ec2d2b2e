# Independent spec bench of the serial bus masters
SPEC2_SERIAL_RTL   := rtl/serial/dac_serial.sv rtl/serial/mdio_master.sv rtl/serial/serial_regs.sv
SPEC2_SERIAL_BENCH := tests/spec2/serial/tb_spec2_serial.cpp
$(eval $(call spec2_bench,serial,serial_regs,$(SPEC2_SERIAL_RTL),$(SPEC2_SERIAL_BENCH),))

.PHONY: test-spec2-serial
test-spec2-serial: $(SPEC2_BUILD)/serial/Vserial_regs
	$(SPEC2_RUN) $(SPEC2_BUILD)/logs/serial pass $(SPEC2_BUILD)/serial/Vserial_regs $(SPEC2_CASES)/serial.txt

CI_TARGETS += test-spec2-serial
