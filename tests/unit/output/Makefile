# ------------------------------------------------------------------
# Makefile  Unit test of the result FIFO and advance
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/unit_output

SOURCES := $(ROOT)/rtl/rlm_output.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           $(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_L.sv \
           output_tb.sv

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --top-module output_tb -Mdir $(BUILD) $(SOURCES)
	cd $(BUILD) && ./Voutput_tb | tee result.txt
	grep -q "^PASS" $(BUILD)/result.txt

.PHONY: test
