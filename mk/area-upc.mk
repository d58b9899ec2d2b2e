# Upconverter
UPC_BUILD  := $(BUILD)/upc
UPC_RTL    := rtl/upc/upc_tables_pkg.sv rtl/upc/upc_cic.sv \
              rtl/upc/upc_comp_filter.sv rtl/upc/upc_phase_multiplier.sv rtl/upc/upc_sine_rom.sv rtl/upc/upc_sincos.sv \
              rtl/upc/upc_nco.sv rtl/upc/upc_mixer.sv rtl/upc/upc_gearbox.sv rtl/upc/upc_upconverter.sv
UPC_COMMON := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/peer_reset.sv

.PHONY: lint-upc test-upc test-upc-icarus check-upc-tables synth-upc test-upc-measure ooc-upc

# Lint
lint-upc: $(UPC_BUILD)/lint.pass

$(UPC_BUILD)/lint.pass: $(call stamp,upc-lint,$(UPC_RTL) $(UPC_COMMON) rtl/upc/dac_port.sv sim/ecp5/ODDRX2F.sv sim/ecp5/models.vlt mk/area-upc.mk)
	@mkdir -p $(@D)
	@echo "lint-upc: upc_upconverter"
	verilator --lint-only -Wall --top-module upc_upconverter $(UPC_COMMON) $(UPC_RTL)
	@echo "lint-upc: dac_port with the ODDRX2F model"
	verilator --lint-only -Wall --timescale 1ns/1ps sim/ecp5/models.vlt --top-module dac_port rtl/upc/dac_port.sv sim/ecp5/ODDRX2F.sv
	@echo "2 passed, 0 failed"
	touch $@

# Unit testbench against the model, with a short and an image second, and
# with the input on phase 0 where it meets the start and the register sample
UPC_TB_SOURCES := $(UPC_COMMON) $(UPC_RTL) tests/units/upc/tb_upc.cpp model/src/upc.cpp \
                  model/include/upc.h model/include/upc_tables.h model/include/exciter.h model/include/fixed.h
UPC_TB_VERILATOR := verilator --cc --exe --build -j 4 -O2 --public-flat-rw -Wno-fatal \
                    --top-module upc_upconverter -CFLAGS "-std=c++17 -O1 -iquote $(CURDIR)/model/include"

define upc_bench
$(UPC_BUILD)/tb_$(1)/Vupc_upconverter: $$(call stamp,upc-tb-$(1),$(UPC_TB_SOURCES) mk/area-upc.mk)
	@mkdir -p $$(@D)
	@echo "test-upc: building the $(1) bench"
	$(UPC_TB_VERILATOR) -GTICKS_PER_SECOND=$(2) -GINPUT_PHASE=$(3) -Mdir $$(@D) \
	    $(filter %.sv,$(UPC_TB_SOURCES)) $(addprefix $(CURDIR)/,$(filter %.cpp,$(UPC_TB_SOURCES))) \
	    > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }
endef
$(eval $(call upc_bench,short,$(TPS_SHORT),48))
$(eval $(call upc_bench,image,61440000,48))
$(eval $(call upc_bench,phase0,$(TPS_SHORT),0))

# Reset sweep of the right sclk side, with reset_control and the phase tracker
UPC_SIDE_SOURCES := $(UPC_COMMON) $(UPC_RTL) rtl/clk/reset_control.sv rtl/clk/sclk_phase.sv \
                    tests/units/upc/tb_upc_sclk_side.sv tests/units/upc/tb_upc_sclk_reset.cpp

$(UPC_BUILD)/tb_sclk_side/Vtb_upc_sclk_side: $(call stamp,upc-tb-sclk-side,$(UPC_SIDE_SOURCES) mk/area-upc.mk)
	@mkdir -p $(@D)
	@echo "test-upc: building the sclk side bench"
	verilator --cc --exe --build -j 3 -O2 --public-flat-rw -Wno-fatal --top-module tb_upc_sclk_side \
	    -CFLAGS "-std=c++17 -O1" -GTICKS_PER_SECOND=$(TPS_SHORT) -GINPUT_PHASE=48 -Mdir $(@D) \
	    $(filter %.sv,$(UPC_SIDE_SOURCES)) $(addprefix $(CURDIR)/,$(filter %.cpp,$(UPC_SIDE_SOURCES))) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

test-upc: $(UPC_BUILD)/tb_short/Vupc_upconverter $(UPC_BUILD)/tb_image/Vupc_upconverter $(UPC_BUILD)/tb_phase0/Vupc_upconverter \
          $(UPC_BUILD)/tb_sclk_side/Vtb_upc_sclk_side
	tests/units/upc/run.sh tests/cases/upc/cases.txt $^ $(UPC_BUILD)/logs

# Four-state run after reset, and the DAC lanes through the ODDRX2F models
UPC_ICARUS := iverilog -g2012 -Wall -Wno-timescale

test-upc-icarus: $(UPC_BUILD)/icarus.pass

$(UPC_BUILD)/icarus.pass: $(call stamp,upc-icarus,$(UPC_RTL) $(UPC_COMMON) rtl/upc/dac_port.sv sim/ecp5/ODDRX2F.sv \
                          tests/units/upc/tb_upc_xcheck.sv tests/units/upc/tb_dac_port.sv)
	@mkdir -p $(UPC_BUILD)/icarus
	@passed=0; failed=0; \
	for bench in tb_upc_xcheck:"$(UPC_COMMON) $(UPC_RTL)" tb_dac_port:"rtl/upc/dac_port.sv sim/ecp5/ODDRX2F.sv"; do \
	  name=$${bench%%:*}; sources=$${bench#*:}; log=$(UPC_BUILD)/icarus/$$name.log; \
	  echo "test-upc-icarus: running $$name"; \
	  if $(UPC_ICARUS) -o $(UPC_BUILD)/icarus/$$name.vvp tests/units/upc/$$name.sv $$sources > $$log 2>&1 \
	     && timeout 300 vvp -N $(UPC_BUILD)/icarus/$$name.vvp >> $$log 2>&1 \
	     && grep -q '^[0-9]* passed, 0 failed$$' $$log; then \
	    passed=$$((passed + 1)); grep -E '^[0-9]+ passed' $$log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); tail -8 $$log; echo "  FAIL $$name (log $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
	touch $@

# Tables regenerate to the committed files
$(UPC_BUILD)/bin/upc_tables: $(call stamp,upc-tables,model/tools/upc_tables.cpp)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror model/tools/upc_tables.cpp -o $@

check-upc-tables: $(UPC_BUILD)/bin/upc_tables
	@mkdir -p $(UPC_BUILD)/tables
	$< $(UPC_BUILD)/tables/upc_tables.h $(UPC_BUILD)/tables/upc_tables_pkg.sv $(UPC_BUILD)/tables/upc_sine_rom.sv
	@failed=0; \
	for pair in model/include/upc_tables.h:upc_tables.h rtl/upc/upc_tables_pkg.sv:upc_tables_pkg.sv \
	            rtl/upc/upc_sine_rom.sv:upc_sine_rom.sv; do \
	  committed=$${pair%%:*}; fresh=$(UPC_BUILD)/tables/$${pair##*:}; \
	  if cmp -s $$committed $$fresh; then echo "check-upc-tables: $$committed matches"; \
	  else echo "check-upc-tables: $$committed differs from the generator"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

CI_TARGETS += lint-upc check-upc-tables test-upc test-upc-icarus

# Model measurements against the targets of the specification
$(UPC_BUILD)/bin/upc_measure: $(call stamp,upc-measure,model/tools/upc_measure.cpp model/src/upc.cpp model/include/upc.h model/include/upc_tables.h model/include/exciter.h model/include/fixed.h)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -iquote model/include model/tools/upc_measure.cpp model/src/upc.cpp -o $@

test-upc-measure: $(UPC_BUILD)/bin/upc_measure
	$<

# Synthesis with the unit budget
synth-upc: $(UPC_BUILD)/synth.pass

$(UPC_BUILD)/synth.pass: $(call stamp,upc-synth,$(UPC_RTL) $(UPC_COMMON) rtl/upc/dac_port.sv flow/ooc/upc_synth_check.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/upc_synth_check.py --out $(UPC_BUILD)/synth
	touch $@

CI_TARGETS += test-upc-measure synth-upc

# Out-of-context place and route of one upconverter with its gearbox
ooc-upc: $(UPC_BUILD)/ooc.pass

$(UPC_BUILD)/ooc.pass: $(call stamp,upc-ooc,$(UPC_RTL) $(UPC_COMMON) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top upc_upconverter --param TICKS_PER_SECOND=61440000 \
	    --clock clk_bb=82 --clock sclk=164 --seeds 4 --out $(UPC_BUILD)/ooc $(UPC_COMMON) $(UPC_RTL)
	touch $@

RELEASE_TARGETS += ooc-upc
