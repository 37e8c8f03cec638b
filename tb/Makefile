# Top-level testbench build with Verilator
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB    := $(ROOT)/tb
BUILD ?= $(ROOT)/build/tb
override BUILD := $(abspath $(BUILD))
WINDOW ?= 64
JOBS  ?= 2

VERILATOR ?= verilator

# design sources from the integrator's list, the primitive models and the model library
RTL_LIST   ?= $(ROOT)/rtl/files.f
RTL        ?= $(addprefix $(ROOT)/,$(shell cat $(RTL_LIST) 2>/dev/null))
PRIMITIVES ?= $(wildcard $(ROOT)/sim/primitives/*.v)
MODEL_BUILD ?= $(abspath $(BUILD)/../model)
MODEL_LIB  ?= $(MODEL_BUILD)/libtse_model.a
MODEL_INC  ?= $(ROOT)/model/dpi
# nets that the reset_tx scenario forces low to stand for a lost PLL lock
DEFINES    ?= TSE_LINE_TX_LOCK=h.dut.line_tx_lock TSE_HOST_TX_LOCK=h.dut.host_tx_lock

TB_PACKAGE := $(TB)/tb_pkg.sv
TB_SOURCES := $(TB)/link_partner.sv $(TB)/spi_master.sv $(TB)/tb_harness.sv $(TB)/scenarios.sv \
  $(TB)/copy_checks.sv $(TB)/frame_checks.sv
TB_INCLUDES := $(wildcard $(TB)/*.svh)
BINARY := $(BUILD)/obj/Vtb_top

# --assert keeps the unique and priority case checks and the immediate assertions on, which
# Verilator 5.046 does by default; a failed one stops the run before its verdict line
VFLAGS := --binary --timing --assert -O2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -GWINDOW=$(WINDOW) -I$(TB) -I$(MODEL_INC) -I$(ROOT)/rtl/common \
  $(addprefix +define+,$(DEFINES)) -CFLAGS "-O2" -MAKEFLAGS "-f $(TB)/obj_flags.mk" -j $(JOBS)

.PHONY: all model clean

all: $(BINARY)

model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(MODEL_BUILD)

# tb/obj_flags.mk compiles the file of the testbench's initial blocks at -O0 (see there)
$(BINARY): $(TB_PACKAGE) $(TB_SOURCES) $(TB_INCLUDES) $(RTL) $(PRIMITIVES) $(MODEL_INC)/tse_model.svh $(TB)/obj_flags.mk | model
	@test -s $(RTL_LIST) || { echo "missing design file list $(RTL_LIST)" >&2; exit 1; }
	@test -f $(MODEL_LIB) || { echo "missing model library $(MODEL_LIB)" >&2; exit 1; }
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/obj -o Vtb_top \
	  $(TB_PACKAGE) $(PRIMITIVES) $(RTL) $(TB_SOURCES) $(MODEL_LIB) > $(BUILD)/verilate.log 2>&1 \
	  || { tail -40 $(BUILD)/verilate.log >&2; exit 1; }

clean:
	rm -rf $(BUILD)/obj
