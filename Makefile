# Gateway build, test and implementation
SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build
export TMPDIR ?= /tmp

RTL_COMMON := $(sort $(wildcard rtl/common/*.v rtl/prim/*.v))
RTL_SHELL  := $(sort $(wildcard rtl/shell/*.v))
RTL_CORE   := $(sort $(wildcard rtl/core/*.v))
RTL_ALL    := $(RTL_COMMON) $(RTL_SHELL) $(RTL_CORE) rtl/gw_top.v

VARIANTS := gre udp
variant_value = $(if $(filter udp,$(1)),1,0)

DEVICE := --85k --package CABGA381 --speed 8
LPF    := constraints/gw_top.lpf
SEEDS  := 1 2 3 4

.PHONY: all ci lint pins clocks dsp synth pack pnr full tools clean
all: ci

include model/model.mk
include tb/tb.mk
include murphi/model.mk
include flow/flow.mk
include flow/ooc.mk
include formal/formal.mk
include tests/planted/planted.mk
include tb/unit/unit.mk
include tb/unit/lag.mk
-include flow/release.mk

# everything CI runs, one PASS or FAIL line a step and a closing count
ci:
	$(PYTHON) scripts/ci_steps.py

lint:
	verilator --lint-only -Wall -DSIM --timing --timescale 1ps/1ps -Irtl/common -Irtl/prim -Irtl/shell -Irtl/core \
	    --top-module gw_top $(RTL_ALL)

pins:
	$(PYTHON) scripts/check_pins.py

# constraint frequencies, PLL outputs and synthesis settings against the clock table
CLOCK_LOGS := $(BUILD)/synth/gw_shell.log $(foreach v,$(VARIANTS),$(BUILD)/synth/gw_top_$(v).log)

clocks:
	$(PYTHON) scripts/check_clocks.py --netlist $(BUILD)/synth/gw_shell.json --logs $(CLOCK_LOGS)
	$(PYTHON) scripts/check_clocks.py --selftest --netlist $(BUILD)/synth/gw_shell.json --logs $(BUILD)/synth/gw_shell.log

# cell counts of both images, none of them a multiplier or other sysDSP cell
dsp:
	$(PYTHON) scripts/check_dsp.py $(foreach v,$(VARIANTS),$(BUILD)/synth/gw_top_$(v).json)
	$(PYTHON) scripts/check_dsp.py --selftest

# Full-size release run from a clean checkout: place and route of both images
# on four seeds with the shell comparison, bitstreams, the protocol models, the
# long testbench cases, the long lookup-lag runs, coverage, the netlist smoke
# test, the four-state run, every unit out of context and the read-wait proof.
# The simulations run beside place and route, six cases at a time, and the
# long cases are written while the first seeds route, which keeps the build
# machine's cores busy. -k lets every check finish and report when another one
# fails.
full: tools
	$(MAKE) synth
	$(MAKE) clocks
	$(MAKE) dsp
	$(MAKE) copies
	$(MAKE) -k -j 14 pnr bitstreams model release-sim ooc group-cost formal TB_PARALLEL=6

tools:
	bash scripts/install_tools.sh

clean:
	rm -rf $(BUILD)/*
