# Delay path testbenches and the SRAM model
DLYT_BUILD := $(BUILD)/dlytest
DLYT_MODEL := sim/sram/sram_model.sv

# Pass only on a zero exit and a final line reporting no failures
# $(call dlyt_check,NAME,LOG,STATUS)
define dlyt_check
	summary=$$(tail -n 1 $(2)); \
	if [ $(3) -ne 0 ] || ! [[ "$$summary" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	  echo "$(1): FAILED (exit $(3), last line '$$summary')"; exit 1; \
	fi
endef

.PHONY: test-sram-model

# SRAM model self-test under a four-state simulator
test-sram-model: $(DLYT_BUILD)/sram_model.pass

$(DLYT_BUILD)/sram_model.pass: $(call stamp,dlyt-sram,$(DLYT_MODEL) sim/sram/tb_sram_model.sv mk/area-dlytest.mk)
	@mkdir -p $(DLYT_BUILD)/logs
	@command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "test-sram-model: Icarus Verilog is missing"; exit 1; }
	@echo "test-sram-model: building with Icarus"
	iverilog -g2012 -o $(DLYT_BUILD)/tb_sram_model $(DLYT_MODEL) sim/sram/tb_sram_model.sv
	@status=0; timeout 120 vvp -n $(DLYT_BUILD)/tb_sram_model 2>&1 | grep -v '^ *Time:' | tee $(DLYT_BUILD)/logs/tb_sram_model.log || status=$$?; \
	$(call dlyt_check,test-sram-model,$(DLYT_BUILD)/logs/tb_sram_model.log,$$status)
	touch $@

CI_TARGETS += test-sram-model
