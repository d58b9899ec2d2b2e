# Ethernet ports and host link
NET_BUILD := $(BUILD)/net
NET_RTL   := $(sort $(wildcard rtl/net/*.sv)) rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
             rtl/common/async_fifo.sv rtl/common/peer_reset.sv rtl/common/sdp_ram.sv
NET_PRIMS := sim/ecp5/models.vlt sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
NET_HOST  := model/src/host_link.cpp model/src/host_rgmii.cpp model/src/host_generator.cpp
NET_HEADS := $(sort $(wildcard model/include/*.h))
NET_TB    := tests/units/net/tb_net.cpp

.PHONY: test-net lint-net ooc-net test-net-regs test-net-tx-mac

# Verilate the unit testbench against one copy of the RTL
# $(call net_verilate,DIR,RTL)
net_verilate = verilator --cc --exe --build -O2 -j 4 --top-module net_top --prefix Vnet_top --public-flat-rw -Mdir $(1) \
	    -Wno-fatal -Isim/ecp5 -CFLAGS "-std=c++17 -O2 -iquote $(CURDIR)/model/include" \
	    $(NET_PRIMS) $(2) $(abspath $(NET_TB) $(NET_HOST)) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# Unit testbench of the receive path, router and transmit path
$(NET_BUILD)/tb/Vnet_top: $(call stamp,net-tb,$(NET_RTL) $(NET_PRIMS) $(NET_HOST) $(NET_HEADS) $(NET_TB) mk/area-net.mk)
	@mkdir -p $(@D)
	@echo "net: building the unit testbench, log $(@D)/build.log"
	$(call net_verilate,$(@D),$(NET_RTL))

# Planted copy whose transmit FIFO flushes under the frame on the wire
NET_PLANTED := $(NET_BUILD)/planted_flush
NET_PLANTED_RTL := $(patsubst rtl/net/%,$(NET_PLANTED)/rtl/%,$(NET_RTL))

$(NET_PLANTED)/Vnet_top: $(call stamp,net-tb-planted,$(NET_RTL) $(NET_PRIMS) $(NET_HOST) $(NET_HEADS) $(NET_TB) mk/area-net.mk)
	@mkdir -p $(@D)/rtl
	cp $(filter rtl/net/%,$(NET_RTL)) $(@D)/rtl/
	sed -i "s/^\([[:space:]]*\.read_busy[[:space:]]*\)(tx_busy)/\1(1'b0)/" $(@D)/rtl/net_port.sv
	@if cmp -s rtl/net/net_port.sv $(@D)/rtl/net_port.sv; then \
	    echo "net: FAIL planted flush fault, the sed found no line to change"; exit 1; fi
	@echo "net: building the planted copy, log $(@D)/build.log"
	$(call net_verilate,$(@D),$(NET_PLANTED_RTL))

test-net: $(NET_BUILD)/tb/Vnet_top $(NET_PLANTED)/Vnet_top
	tests/units/net/run.sh $(NET_BUILD)/tb/Vnet_top $(NET_BUILD)/logs $(NET_PLANTED)/Vnet_top

# Lint every net module as its own top
lint-net: $(call stamp,net-lint,$(NET_RTL) $(NET_PRIMS) flow/lint_waivers.vlt)
	tests/units/net/lint.sh $(NET_BUILD)/lint $(NET_RTL)

# Counter testbench of the port registers, with a planted forwarding fault
test-net-regs: $(NET_BUILD)/regs/regs.pass

$(NET_BUILD)/regs/regs.pass: $(call stamp,net-regs,rtl/net/net_regs.sv tests/units/net/tb_net_regs.sv \
                                  tests/units/net/run_regs.sh mk/area-net.mk)
	tests/units/net/run_regs.sh $(NET_BUILD)/regs
	touch $@

# Transmit MAC testbench, with planted padding and gap faults
test-net-tx-mac: $(NET_BUILD)/tx_mac/tx_mac.pass

$(NET_BUILD)/tx_mac/tx_mac.pass: $(call stamp,net-tx-mac,rtl/net/net_tx_mac.sv rtl/net/net_crc32_byte.sv \
                                      tests/units/net/tb_net_tx_mac.sv tests/units/net/run_tx_mac.sh mk/area-net.mk)
	tests/units/net/run_tx_mac.sh $(NET_BUILD)/tx_mac
	touch $@

CI_TARGETS += lint-net test-net test-net-regs test-net-tx-mac

# Out-of-context timing of both ports, three seeds
# net_core is everything but the RGMII cells, which nextpnr cannot place
# without pins.
ooc-net: $(NET_BUILD)/ooc/net_core.pass

$(NET_BUILD)/ooc/net_core.pass: $(call stamp,net-ooc,$(NET_RTL) flow/ooc/common.py flow/ooc/ooc_check.py)
	$(PYTHON) flow/ooc/common.py --top net_core --clock rxc_main=167 --clock rxc_backup=167 \
	    --clock clk_tx=167 --clock clk_sys=133 --clock clk_bb=82 --seeds 3 --out $(NET_BUILD)/ooc $(NET_RTL)
	touch $@

RELEASE_TARGETS += ooc-net
