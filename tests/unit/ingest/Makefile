# ------------------------------------------------------------------
# Makefile  Unit test of the ingest
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/unit_ingest

SOURCES := $(ROOT)/rtl/rlm_ingest.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           $(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_L.sv \
           ingest_tb.sv

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal --top-module ingest_tb -Mdir $(BUILD) $(SOURCES)
	cd $(BUILD) && ./Vingest_tb | tee result.txt
	grep -q "^PASS" $(BUILD)/result.txt

.PHONY: test
