# ------------------------------------------------------------------
# Makefile  Unit test of the covariance engine
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/unit_cov

SOURCES := $(ROOT)/rtl/rlm_cov.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           $(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_L.sv \
           cov_tb.sv

test:
	mkdir -p $(BUILD)
	python3 gen_vectors.py $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --top-module cov_tb -Mdir $(BUILD) $(SOURCES)
	cd $(BUILD) && ./Vcov_tb | tee result.txt
	grep -q "^PASS" $(BUILD)/result.txt

.PHONY: test
