# ------------------------------------------------------------------
# Makefile  Unit test of the SINR engine and slices
# ------------------------------------------------------------------

ROOT    := ../../..
BUILD   := $(ROOT)/build/sinr/unit
VECTORS := $(BUILD)/vectors
SLICES  := 9 10 12 13

SOURCES := $(ROOT)/rtl/rlm_sinr_engine.sv \
           $(ROOT)/rtl/rlm_sinr_slice.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           ../common/ICGx1_ASAP7_75t_L.sv \
           engine_tb.sv

test: $(addprefix run_,$(SLICES))

vectors:
	python3 vectors.py --output-dir $(VECTORS) --seed 1 --blocks 80

build_%:
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert --top-module engine_tb \
	    -GNUM_SLICES=$* -Mdir $(BUILD)/slices_$* -o Vengine_tb $(SOURCES)

run_%: vectors build_%
	$(BUILD)/slices_$*/Vengine_tb +vectors=$(VECTORS) +stall=0 +wait=50 | tee $(BUILD)/slices_$*.txt
	grep -q "^PASS" $(BUILD)/slices_$*.txt
	$(BUILD)/slices_$*/Vengine_tb +vectors=$(VECTORS) +stall=30 +wait=30 | tee $(BUILD)/slices_$*_stall.txt
	grep -q "^PASS" $(BUILD)/slices_$*_stall.txt

.PHONY: test vectors
