# ------------------------------------------------------------------
# Makefile  Unit test of the EESM unit
# ------------------------------------------------------------------

ROOT    := ../../..
BUILD   ?= $(ROOT)/build/eesm/unit
VECTORS := $(BUILD)/vectors

SOURCES := $(ROOT)/rtl/rlm_eesm.sv \
           $(ROOT)/rtl/rlm_eesm_term.sv \
           $(ROOT)/rtl/rlm_eesm_db.sv \
           $(ROOT)/rtl/rlm_eesm_log2.sv \
           $(ROOT)/rtl/rlm_exp_rom.sv \
           $(ROOT)/rtl/rlm_log_rom.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           ../common/ICGx1_ASAP7_75t_L.sv \
           eesm_tb.sv

test: build vectors
	$(BUILD)/obj/Veesm_tb +vectors=$(VECTORS) +stall=0 | tee $(BUILD)/plain.txt
	grep -q "^PASS" $(BUILD)/plain.txt
	$(BUILD)/obj/Veesm_tb +vectors=$(VECTORS) +stall=30 | tee $(BUILD)/stall.txt
	grep -q "^PASS" $(BUILD)/stall.txt

vectors:
	python3 vectors.py --output-dir $(VECTORS) --seed 1

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert --top-module eesm_tb \
	    -Mdir $(BUILD)/obj -o Veesm_tb $(SOURCES)

.PHONY: test vectors build
