# ------------------------------------------------------------------
# Makefile  Unit test of the memory wrappers
# ------------------------------------------------------------------

ROOT  := ../../..
BUILD := $(ROOT)/build/ctrl/unit_sram

SOURCES := $(ROOT)/rtl/rlm_sram_1r1w_128x64.sv \
           $(ROOT)/rtl/rlm_sram_1rw_256x128.sv \
           $(ROOT)/tb/macros/fakeregfile_128x64.sv \
           $(ROOT)/tb/macros/fakeram_256x128.sv \
           sram_tb.sv

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module sram_tb -Mdir $(BUILD) $(SOURCES)
	$(BUILD)/Vsram_tb | tee $(BUILD)/result.txt
	grep -q "^PASS" $(BUILD)/result.txt

.PHONY: test
