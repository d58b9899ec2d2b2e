# Sideband generator synthesis
read_slang -Irtl/common -Irtl/sbg --top sbg_top rtl/common/sdp_ram.sv rtl/sbg/sbg_coef_rom.sv rtl/sbg/sbg_engine.sv rtl/sbg/sbg_grid.sv rtl/sbg/sbg_regs.sv rtl/sbg/sbg_resampler.sv rtl/sbg/sbg_symbol_ram.sv rtl/sbg/sbg_top.sv rtl/sbg/sbg_twiddle_rom.sv
synth_ecp5 -top sbg_top -json build/sbg/synth/sbg_top.json
tee -o build/sbg/synth/stat.txt stat
