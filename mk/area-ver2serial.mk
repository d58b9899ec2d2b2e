# Independent spec bench of the serial bus masters
SPEC2_SERIAL_RTL   := rtl/serial/dac_serial.sv rtl/serial/mdio_master.sv rtl/serial/serial_regs.sv
SPEC2_SERIAL_BENCH := tests/spec2/serial/tb_spec2_serial.cpp
SPEC2_SERIAL_PLANTS := tests/spec2/serial/plants.sh tests/spec2/serial/plant.py $(SPEC2_CASES)/serial_plants.txt
$(eval $(call spec2_bench,serial,serial_regs,$(SPEC2_SERIAL_RTL),$(SPEC2_SERIAL_BENCH),))

# Bench on the RTL, then on a copy of the RTL for each planted fault
.PHONY: test-spec2-serial
test-spec2-serial: $(SPEC2_BUILD)/serial/Vserial_regs $(SPEC2_SERIAL_PLANTS)
	$(SPEC2_RUN) $(SPEC2_BUILD)/logs/serial pass $(SPEC2_BUILD)/serial/Vserial_regs $(SPEC2_CASES)/serial.txt
	tests/spec2/serial/plants.sh $(SPEC2_BUILD)/serial-plants $(SPEC2_CASES)/serial_plants.txt $(SPEC2_CASES)/serial.txt

CI_TARGETS += test-spec2-serial
