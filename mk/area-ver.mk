# Spec benches
VER_BUILD    := $(BUILD)/ver
VER_COMMON   := tests/spec/common/spec_bench.h tests/spec/run.sh
VER_VERILATE := verilator --cc --exe --build -j 4 -O2 -Wno-fatal
VER_RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
VER_RUN      := tests/spec/run.sh

# Build one bench: name, top module, ticks per second, RTL files, bench source
define ver_bench
$(VER_BUILD)/$(1)/V$(2): $$(call stamp,ver-$(1),$(4) $(5) $(VER_COMMON) mk/area-ver.mk)
	@mkdir -p $$(@D)
	@echo "spec: building $(1)"
	$(VER_VERILATE) --top-module $(2) $(if $(3),-GTICKS_PER_SECOND=$(3)) -Mdir $$(@D) \
	    -CFLAGS "-std=c++17 -O2 $(if $(3),-DSPEC_TPS=$(3)LL) -I$(CURDIR)/tests/spec/common" \
	    $(4) $(CURDIR)/$(5) > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }
endef

.PHONY: test-spec-upc

# Upconverter
VER_UPC_RTL := $(sort $(wildcard rtl/upc/*_pkg.sv)) \
               $(filter-out %_pkg.sv rtl/upc/dac_port.sv,$(sort $(wildcard rtl/upc/*.sv))) $(VER_RTL_COMMON)
$(eval $(call ver_bench,upc_short,upc_upconverter,$(TPS_SHORT),$(VER_UPC_RTL),tests/spec/upc/tb_spec_upc.cpp))
$(eval $(call ver_bench,upc_image,upc_upconverter,61440000,$(VER_UPC_RTL),tests/spec/upc/tb_spec_upc.cpp))

test-spec-upc: $(VER_BUILD)/upc_short/Vupc_upconverter $(VER_BUILD)/upc_image/Vupc_upconverter
	$(VER_RUN) $(VER_BUILD)/logs/upc $(VER_BUILD)/upc_short/Vupc_upconverter tests/cases/spec/upc_short.txt \
	    $(VER_BUILD)/upc_image/Vupc_upconverter tests/cases/spec/upc_image.txt

CI_TARGETS += test-spec-upc

# Sideband generator
VER_SBG_RTL := $(sort $(wildcard rtl/sbg/*.sv)) $(VER_RTL_COMMON)
$(eval $(call ver_bench,sbg_short,sbg_top,$(TPS_SHORT),$(VER_SBG_RTL),tests/spec/sbg/tb_spec_sbg.cpp))
$(eval $(call ver_bench,sbg_image,sbg_top,61440000,$(VER_SBG_RTL),tests/spec/sbg/tb_spec_sbg.cpp))

.PHONY: test-spec-sbg
test-spec-sbg: $(VER_BUILD)/sbg_short/Vsbg_top $(VER_BUILD)/sbg_image/Vsbg_top
	$(VER_RUN) $(VER_BUILD)/logs/sbg $(VER_BUILD)/sbg_short/Vsbg_top tests/cases/spec/sbg_short.txt \
	    $(VER_BUILD)/sbg_image/Vsbg_top tests/cases/spec/sbg_image.txt

CI_TARGETS += test-spec-sbg

# FM composite and modulator
VER_FM_RTL := $(sort $(wildcard rtl/fm/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/fm/*.sv))) $(VER_RTL_COMMON)
$(eval $(call ver_bench,fm_short,fm_modulator,$(TPS_SHORT),$(VER_FM_RTL),tests/spec/fm/tb_spec_fm.cpp))
$(eval $(call ver_bench,fm_image,fm_modulator,61440000,$(VER_FM_RTL),tests/spec/fm/tb_spec_fm.cpp))

# Planted fault: a copy of the unit renamed under a wrapper that negates the subcarrier Q
VER_FM_PLANT := $(VER_BUILD)/fm_plant_aux_q
VER_FM_PLANT_SOURCES := $(VER_FM_RTL) tests/spec/fm/plant_aux_q.sv tests/spec/fm/tb_spec_fm.cpp $(VER_COMMON) mk/area-ver.mk
$(VER_FM_PLANT)/Vfm_modulator: $(call stamp,ver-fm_plant_aux_q,$(VER_FM_PLANT_SOURCES))
	@mkdir -p $(@D)
	@echo "spec: building fm_plant_aux_q"
	sed -E 's/^module fm_modulator( |$$)/module fm_modulator_core\1/' rtl/fm/fm_modulator.sv > $(@D)/fm_modulator_core.sv
	grep -q '^module fm_modulator_core' $(@D)/fm_modulator_core.sv
	$(VER_VERILATE) --top-module fm_modulator -GTICKS_PER_SECOND=$(TPS_SHORT) -Mdir $(@D) \
	    -CFLAGS "-std=c++17 -O2 -DSPEC_TPS=$(TPS_SHORT)LL -I$(CURDIR)/tests/spec/common" \
	    $(filter-out rtl/fm/fm_modulator.sv,$(VER_FM_RTL)) $(@D)/fm_modulator_core.sv tests/spec/fm/plant_aux_q.sv \
	    $(CURDIR)/tests/spec/fm/tb_spec_fm.cpp > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: test-spec-fm
test-spec-fm: $(VER_BUILD)/fm_short/Vfm_modulator $(VER_BUILD)/fm_image/Vfm_modulator $(VER_FM_PLANT)/Vfm_modulator
	$(VER_RUN) $(VER_BUILD)/logs/fm $(VER_BUILD)/fm_short/Vfm_modulator tests/cases/spec/fm_short.txt \
	    $(VER_BUILD)/fm_image/Vfm_modulator tests/cases/spec/fm_image.txt \
	    $(VER_FM_PLANT)/Vfm_modulator tests/cases/spec/fm_plant_aux_q.txt

CI_TARGETS += test-spec-fm

# Hybrid combiner
VER_COMB_RTL := $(sort $(wildcard rtl/comb/*.sv)) rtl/fm/fm_seed.sv $(VER_RTL_COMMON)
$(eval $(call ver_bench,comb_short,comb_combiner,$(TPS_SHORT),$(VER_COMB_RTL),tests/spec/comb/tb_spec_comb.cpp))
$(eval $(call ver_bench,comb_image,comb_combiner,61440000,$(VER_COMB_RTL),tests/spec/comb/tb_spec_comb.cpp))

.PHONY: test-spec-comb
test-spec-comb: $(VER_BUILD)/comb_short/Vcomb_combiner $(VER_BUILD)/comb_image/Vcomb_combiner
	$(VER_RUN) $(VER_BUILD)/logs/comb $(VER_BUILD)/comb_short/Vcomb_combiner tests/cases/spec/comb_short.txt \
	    $(VER_BUILD)/comb_image/Vcomb_combiner tests/cases/spec/comb_image.txt

CI_TARGETS += test-spec-comb

# Shared blocks
VER_COMMON_TOP := tests/spec/common_blocks/spec_common_top.sv
$(eval $(call ver_bench,common,spec_common_top,,$(VER_RTL_COMMON) $(VER_COMMON_TOP),tests/spec/common_blocks/tb_spec_common.cpp))

.PHONY: test-spec-common
test-spec-common: $(VER_BUILD)/common/Vspec_common_top
	$(VER_RUN) $(VER_BUILD)/logs/common $(VER_BUILD)/common/Vspec_common_top tests/cases/spec/common.txt

CI_TARGETS += test-spec-common
