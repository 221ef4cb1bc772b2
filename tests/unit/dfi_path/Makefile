# Unit smoke tests of the DFI data path and its SEC-DED code
RTL   := ../../../rtl
BUILD := ../../../build/dfi_ahb
VFLAGS := --binary --timing --assert -j 4 -Wno-fatal

.PHONY: all
all: ecc ecc_icarus dfi_path

.PHONY: ecc
ecc:
	verilator $(VFLAGS) --Mdir $(BUILD)/ecc --top-module tb_ecc tb_ecc.sv \
	  $(RTL)/dllc_ecc_encode.sv $(RTL)/dllc_ecc_correct.sv
	$(BUILD)/ecc/Vtb_ecc

.PHONY: dfi_path
dfi_path:
	verilator $(VFLAGS) --Mdir $(BUILD)/dfi_path --top-module tb_dfi_path tb_dfi_path.sv \
	  $(RTL)/dllc_dfi_path.sv $(RTL)/dllc_ecc_encode.sv $(RTL)/dllc_ecc_correct.sv \
	  $(RTL)/dllc_rf_64x64.sv ../../../tb/models/fakeregfile_64x64.sv
	$(BUILD)/dfi_path/Vtb_dfi_path

.PHONY: ecc_icarus
ecc_icarus:
	mkdir -p $(BUILD)/ecc
	iverilog -g2012 -o $(BUILD)/ecc/tb_ecc.vvp tb_ecc.sv $(RTL)/dllc_ecc_encode.sv $(RTL)/dllc_ecc_correct.sv
	vvp -n $(BUILD)/ecc/tb_ecc.vvp
