# Top-level testbench: Verilator models of gw_top for both variants and the case runs
TB_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TB_REPO     := $(abspath $(TB_DIR)/..)
TB_OUT      ?= $(TB_REPO)/build/tb
TB_JOBS     ?= 4
TB_PARALLEL ?= 2
TB_TIMEOUT  ?= 900

TB_SOURCES  := $(addprefix $(TB_REPO)/tb/,tb_pkg.sv tb_rgmii_phy.sv tb_sram.sv tb_mdio_phy.sv tb_spi_host.sv \
                                  tb_reset_watch.sv tb_counter_fold.sv tb_top.sv)
TB_RTL_DIRS := $(addprefix $(TB_REPO)/,rtl rtl/common rtl/core rtl/shell rtl/prim)
TB_RTL      := $(wildcard $(addsuffix /*.v,$(TB_RTL_DIRS)))
TB_RUN      := python3 $(TB_REPO)/scripts/run_cases.py

# Lint belongs to its own target, so warnings do not stop the testbench build.
TB_VFLAGS   := --binary --timing --top-module tb_top -DSIM -DTB_SOFT_RESET_FORCE -DTB_RTL_PROBES --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
               $(addprefix -y ,$(TB_RTL_DIRS)) -CFLAGS -O2 -j $(TB_JOBS)

.PHONY: tb-build tb-build-trace tb-short tb-long tb-selftest tb-coverage tb-sram-check

tb-build: $(TB_OUT)/v0/Vtb_top $(TB_OUT)/v1/Vtb_top

# Models that write an FST file when run with +trace (and +dump=FILE)
tb-build-trace: $(TB_OUT)/trace0/Vtb_top $(TB_OUT)/trace1/Vtb_top

$(TB_OUT)/v%/Vtb_top: $(TB_SOURCES) $(TB_RTL)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) -GVARIANT=$* --Mdir $(TB_OUT)/v$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_v$*.log 2>&1 || { tail -40 $(TB_OUT)/build_v$*.log; exit 1; }

$(TB_OUT)/cov%/Vtb_top: $(TB_SOURCES) $(TB_RTL)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) --coverage-line -GVARIANT=$* --Mdir $(TB_OUT)/cov$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_cov$*.log 2>&1 || { tail -40 $(TB_OUT)/build_cov$*.log; exit 1; }

$(TB_OUT)/trace%/Vtb_top: $(TB_SOURCES) $(TB_RTL)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) --trace-fst -DTB_TRACE -GVARIANT=$* --Mdir $(TB_OUT)/trace$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_trace$*.log 2>&1 || { tail -40 $(TB_OUT)/build_trace$*.log; exit 1; }

tb-short: tb-build
	$(TB_RUN) run --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'ci_*.case' \
		--jobs $(TB_PARALLEL) --timeout $(TB_TIMEOUT)

tb-long: tb-build
	$(TB_RUN) run --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'long_*.case' \
		--jobs $(TB_PARALLEL) --timeout 36000

tb-selftest: tb-build tb-sram-check
	$(TB_RUN) selftest --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'ci_basic_*.case' \
		--timeout $(TB_TIMEOUT)

# Every case writes its own coverage file in its log folder, and they are merged here.
# The cases run on after their first failure so that the lines behind it count.
tb-coverage: $(TB_OUT)/cov0/Vtb_top $(TB_OUT)/cov1/Vtb_top
	rm -rf $(TB_OUT)/coverage $(TB_OUT)/logs/cov0 $(TB_OUT)/logs/cov1
	mkdir -p $(TB_OUT)/coverage
	-$(TB_RUN) run --build $(TB_OUT) --prefix cov --cases $(TB_REPO)/tests/cases --pattern 'ci_*.case' \
		--jobs $(TB_PARALLEL) --timeout $(TB_TIMEOUT) --plusarg '+verilator+coverage+file+{name}.dat' --plusarg +keep_going
	verilator_coverage --write $(TB_OUT)/coverage/merged.dat $$(ls $(TB_OUT)/logs/cov*/*.dat)
	verilator_coverage --annotate $(TB_OUT)/coverage/annotated $(TB_OUT)/coverage/merged.dat \
		> $(TB_OUT)/coverage/annotate.txt
	verilator_coverage --write-info $(TB_OUT)/coverage/merged.info $(TB_OUT)/coverage/merged.dat
	for variant in 0 1; do \
		verilator_coverage --write $(TB_OUT)/coverage/image$$variant.dat $$(ls $(TB_OUT)/logs/cov$$variant/*.dat) && \
		verilator_coverage --write-info $(TB_OUT)/coverage/image$$variant.info $(TB_OUT)/coverage/image$$variant.dat || exit 1; \
	done
	$(TB_RUN) coverage --info $(TB_OUT)/coverage/merged.info --root $(TB_REPO) > $(TB_OUT)/coverage/summary.txt; \
		status=$$?; cat $(TB_OUT)/coverage/summary.txt; exit $$status

# The SRAM model alone: legal turnarounds pass, and a read or write on the
# edge right after the other, or a write edge the FPGA leaves undriven, fail.
TB_SRAM_CHECK := $(TB_OUT)/sram_check/Vtb_sram_check

$(TB_SRAM_CHECK): $(addprefix $(TB_REPO)/tb/,tb_pkg.sv tb_sram.sv tb_sram_check.sv)
	@mkdir -p $(TB_OUT)
	verilator --binary --timing --top-module tb_sram_check -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(TB_OUT)/sram_check -o Vtb_sram_check $^ > $(TB_OUT)/build_sram_check.log 2>&1 \
		|| { tail -40 $(TB_OUT)/build_sram_check.log; exit 1; }

tb-sram-check: $(TB_SRAM_CHECK)
	@status=0; \
	for run in "legal:PASS" "legal +no_drive:FAIL SRAM write data edge*" \
	           "read_after_write:FAIL SRAM data bus contention*, 0 later failures" \
	           "write_after_read:FAIL SRAM data bus contention*"; do \
		args=$${run%%:*}; want=$${run#*:}; \
		got=$$($(TB_SRAM_CHECK) +scenario=$$args 2>&1 | grep '^TBRESULT' | head -1); \
		case "$$got" in "TBRESULT "$$want) echo "PASS $$args: $$got";; *) echo "FAIL $$args: $${got:-no result}"; status=1;; esac; \
	done; exit $$status
