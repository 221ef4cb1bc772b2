# Unit smoke test of the AHB register port and its mclk side
RTL   := ../../../rtl
BUILD := ../../../build/dfi_ahb
VFLAGS := --binary --timing --assert -j 4 -Wno-fatal

.PHONY: all
all: ahb_regs

.PHONY: ahb_regs
ahb_regs:
	verilator $(VFLAGS) --Mdir $(BUILD)/ahb_regs --top-module tb_ahb_regs tb_ahb_regs.sv \
	  $(RTL)/dllc_ahb_regs.sv $(RTL)/dllc_sync.sv
	$(BUILD)/ahb_regs/Vtb_ahb_regs
