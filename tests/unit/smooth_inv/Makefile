# ------------------------------------------------------------------
# Makefile  Unit test of the smoothing and inversion unit
# ------------------------------------------------------------------

ROOT    := ../../..
BUILD   := $(ROOT)/build/smooth_fix/unit
VECTORS := $(BUILD)/vectors.hex
BINARY  := $(BUILD)/obj/Vsmooth_inv_tb

SOURCES := $(ROOT)/rtl/rlm_smooth_inv.sv \
           $(ROOT)/rtl/rlm_inv_pair.sv \
           $(ROOT)/rtl/rlm_inv_multiply.sv \
           $(ROOT)/rtl/rlm_inv_rsqrt.sv \
           $(ROOT)/rtl/rlm_recip_rom.sv \
           $(ROOT)/rtl/rlm_rsqrt_rom.sv \
           $(ROOT)/rtl/rlm_clock_gate.sv \
           $(ROOT)/rtl/rlm_sram_1rw_256x128.sv \
           $(ROOT)/tb/macros/fakeram_256x128.sv \
           ../common/ICGx1_ASAP7_75t_L.sv \
           smooth_inv_tb.sv

RUNS := plain stall wait gaps reset

test: $(addprefix run_,$(RUNS))

$(VECTORS): vectors.py $(ROOT)/model/rlm_numerics.py
	python3 vectors.py --output $@ --seed 1 --blocks 400

$(BINARY): $(SOURCES)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
	    --top-module smooth_inv_tb -Mdir $(BUILD)/obj -o Vsmooth_inv_tb $(SOURCES)

ARGS_plain := +stall=0 +wait=0 +gap=0
ARGS_stall := +stall=40 +wait=0 +gap=3 +seed=2
ARGS_wait  := +stall=20 +wait=60 +gap=0 +seed=3
ARGS_gaps  := +stall=10 +wait=8 +gap=80 +seed=4
ARGS_reset := +stall=10 +wait=5 +gap=0 +seed=5 +reset_at=3000

run_%: $(VECTORS) $(BINARY)
	$(BINARY) +vectors=$(VECTORS) $(ARGS_$*) | tee $(BUILD)/$*.txt
	grep -q "^PASS" $(BUILD)/$*.txt

# Stand-alone synthesis and register-to-register timing at SS
synth:
	mkdir -p $(ROOT)/build/smooth_fix/synth
	TMPDIR=/tmp yosys -q -l $(ROOT)/build/smooth_fix/synth/yosys.log -c synth.tcl
	sta -no_splash -exit sta.tcl | tee $(ROOT)/build/smooth_fix/synth/sta.txt

.PHONY: test synth
