# Release simulation: four-state run, netlist smoke test, coverage and the long cases

YOSYS_SHARE   := $(shell yosys-config --datdir 2>/dev/null)
ECP5_MODELS   := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh
RELEASE_CASE  ?= ci_basic_*.case
NETLIST_LIMIT ?= 1800
COVERAGE_MIN  ?= 90

.PHONY: release-sim fourstate netlist-smoke netlist-build coverage

release-sim: fourstate netlist-smoke coverage long-cases unit-lag-long

# the long cases are written first, then run
.PHONY: long-cases
long-cases:
	$(MAKE) cases-long
	$(MAKE) tb-long

# four-state run in Icarus, first with a planted fault that must be caught
FOURSTATE := $(BUILD)/fourstate

# CI compiles all three benches without running them, so an error that only
# Icarus reports stops CI rather than the release run.
.PHONY: fourstate-build
fourstate-build:
	@mkdir -p $(FOURSTATE)
	iverilog -g2012 -DSIM -DFOURSTATE_PLANT -o $(FOURSTATE)/plant.vvp tb/fourstate/tb_fourstate.v $(RTL_ALL) \
	    > $(FOURSTATE)/plant_build.log 2>&1 || { cat $(FOURSTATE)/plant_build.log; exit 1; }
	for variant in 0 1; do \
	    iverilog -g2012 -DSIM -Ptb_fourstate.VARIANT=$$variant -o $(FOURSTATE)/tb$$variant.vvp tb/fourstate/tb_fourstate.v \
	        $(RTL_ALL) > $(FOURSTATE)/build$$variant.log 2>&1 || { cat $(FOURSTATE)/build$$variant.log; exit 1; }; \
	done
	@echo "fourstate-build: plant, VARIANT 0 and VARIANT 1 compiled"

fourstate: fourstate-build
	timeout 600 vvp -n $(FOURSTATE)/plant.vvp > $(FOURSTATE)/plant.log 2>&1; \
	    if grep -q "^FOURSTATE FAIL" $(FOURSTATE)/plant.log && grep -q "unknown dut.shell.mdio_oe" $(FOURSTATE)/plant.log; \
	    then echo "planted fault caught: $$(grep '^FOURSTATE FAIL' $(FOURSTATE)/plant.log)"; \
	    else tail -20 $(FOURSTATE)/plant.log; echo "FOURSTATE FAIL the planted fault was not caught"; exit 1; fi
	for variant in 0 1; do \
	    timeout 600 vvp -n $(FOURSTATE)/tb$$variant.vvp > $(FOURSTATE)/run$$variant.log 2>&1; status=$$?; \
	    grep "^FOURSTATE" $(FOURSTATE)/run$$variant.log | sed "s/^/VARIANT $$variant /"; \
	    test $$status -eq 0 && grep -q "^FOURSTATE PASS" $(FOURSTATE)/run$$variant.log || exit 1; \
	done

# Smoke test of the synthesized netlist of each image. The pad cells are
# renamed to our own model, and the primitives that yosys installs only as
# black boxes (DP16KD, EHXPLLL, IDDRX1F, ODDRX1F, DELAYG) come from tb/netlist.
NETLIST := $(BUILD)/netlist

$(NETLIST)/gw_top_%.v: $(SYNTH)/gw_top_%.json
	@mkdir -p $(@D)
	yosys -q -l $(NETLIST)/write_$*.log -p "read_json $<; delete t:\$$scopeinfo; \
	    chtype -map TRELLIS_IO trellis_io_model t:TRELLIS_IO; rename gw_top gw_top_$*; \
	    write_verilog -noattr $@"

NETLIST_VFLAGS := --binary --timing --top-module tb_top -DSIM -DNO_INCLUDES -DTB_SRAM_FLOAT=dut.sram_float \
                  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                  --x-assign unique --x-initial unique --output-split 20000 -CFLAGS -O1 -j 2

NETLIST_IMAGE_0 := gre
NETLIST_IMAGE_1 := udp

.SECONDEXPANSION:
$(NETLIST)/tb/net%/Vtb_top: $(NETLIST)/gw_top_$$(NETLIST_IMAGE_$$*).v $(TB_SOURCES) $(wildcard tb/netlist/*.v)
	@for model in $(ECP5_MODELS); do \
	    test -f $$model || { echo "missing installed simulation model $$model (yosys-config --datdir)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	verilator $(NETLIST_VFLAGS) -GVARIANT=$* -DNETLIST_VARIANT=$* -DNETLIST_TOP=$(basename $(notdir $<)) --Mdir $(@D) -o Vtb_top \
	    $(TB_SOURCES) $(wildcard tb/netlist/*.v) $< $(ECP5_MODELS) > $(NETLIST)/build_$*.log 2>&1 \
	    || { tail -40 $(NETLIST)/build_$*.log; exit 1; }

netlist-build: $(NETLIST)/tb/net0/Vtb_top $(NETLIST)/tb/net1/Vtb_top

netlist-smoke: netlist-build
	$(TB_RUN) run --build $(abspath $(NETLIST)/tb) --prefix net --cases tests/cases \
	    --pattern '$(RELEASE_CASE)' --jobs 2 --timeout $(NETLIST_LIMIT)
	@cat $(NETLIST)/tb/logs/summary_*.txt

# line coverage of the CI cases on both variants together and on each image
# alone, each with its floor
coverage: tb-coverage
	$(PYTHON) scripts/coverage_summary.py --info $(TB_OUT)/coverage/merged.info --root . --minimum $(COVERAGE_MIN)
	$(PYTHON) scripts/coverage_summary.py --info $(TB_OUT)/coverage/image0.info --root . --minimum $(COVERAGE_MIN)
	$(PYTHON) scripts/coverage_summary.py --info $(TB_OUT)/coverage/image1.info --root . --minimum $(COVERAGE_MIN)
