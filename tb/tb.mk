# Top-level testbench: Verilator models of gw_top for both variants and the case runs
TB_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TB_REPO     := $(abspath $(TB_DIR)/..)
TB_OUT      ?= $(TB_REPO)/build/tb
TB_JOBS     ?= 4
TB_PARALLEL ?= 2
TB_TIMEOUT  ?= 900

TB_SOURCES  := $(addprefix $(TB_REPO)/tb/,tb_pkg.sv tb_rgmii_phy.sv tb_sram.sv tb_mdio_phy.sv tb_spi_host.sv \
                                  tb_reset_watch.sv tb_counter_fold.sv tb_lookup_watch.sv tb_top.sv)
TB_RTL_DIRS := $(addprefix $(TB_REPO)/,rtl rtl/common rtl/core rtl/shell rtl/prim)
TB_RTL      := $(wildcard $(addsuffix /*.v,$(TB_RTL_DIRS)))
TB_RUN      := python3 $(TB_REPO)/scripts/run_cases.py

# The lookup watch takes its limits from the lag testbench's limits file and
# the idle arbiter wait from the bound script, and finds the credit flops of
# the RTL tree in $(1).
watch_idle  = $(shell python3 -c 'import sys; sys.path.insert(0, "$(TB_REPO)/scripts"); import lag_bound; print(lag_bound.IDLE_WAIT)')
watch_flags = -I$(TB_REPO)/tb/unit -DWATCH_IDLE_WAIT=$(watch_idle) \
              $(if $(shell grep -ls lookup_queue $(1)/core/gw_encap.v),-DWATCH_LOOKUP_QUEUE, \
                  $(if $(shell grep -ls credit_gain $(1)/core/gw_encap.v),-DWATCH_CONTEXT_CREDITS))
TB_WATCH    := $(TB_REPO)/tb/unit/lag_limits.vh $(TB_REPO)/scripts/lag_bound.py

# Lint belongs to its own target, so warnings do not stop the testbench build.
TB_VFLAGS   := --binary --timing --top-module tb_top -DSIM -DTB_SOFT_RESET_FORCE -DTB_RTL_PROBES --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
               $(addprefix -y ,$(TB_RTL_DIRS)) -CFLAGS -O2 -j $(TB_JOBS)

.PHONY: tb-build tb-build-trace tb-short tb-long tb-selftest tb-coverage tb-sram-check

tb-build: $(TB_OUT)/v0/Vtb_top $(TB_OUT)/v1/Vtb_top

# Models that write an FST file when run with +trace (and +dump=FILE)
tb-build-trace: $(TB_OUT)/trace0/Vtb_top $(TB_OUT)/trace1/Vtb_top

$(TB_OUT)/v%/Vtb_top: $(TB_SOURCES) $(TB_RTL) $(TB_WATCH)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) $(call watch_flags,$(TB_REPO)/rtl) -GVARIANT=$* --Mdir $(TB_OUT)/v$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_v$*.log 2>&1 || { tail -40 $(TB_OUT)/build_v$*.log; exit 1; }

$(TB_OUT)/cov%/Vtb_top: $(TB_SOURCES) $(TB_RTL) $(TB_WATCH)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) $(call watch_flags,$(TB_REPO)/rtl) --coverage-line -GVARIANT=$* --Mdir $(TB_OUT)/cov$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_cov$*.log 2>&1 || { tail -40 $(TB_OUT)/build_cov$*.log; exit 1; }

$(TB_OUT)/trace%/Vtb_top: $(TB_SOURCES) $(TB_RTL) $(TB_WATCH)
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) $(call watch_flags,$(TB_REPO)/rtl) --trace-fst -DTB_TRACE -GVARIANT=$* --Mdir $(TB_OUT)/trace$* -o Vtb_top $(TB_SOURCES) \
		> $(TB_OUT)/build_trace$*.log 2>&1 || { tail -40 $(TB_OUT)/build_trace$*.log; exit 1; }

# Largest stage own cycles of each pipeline over the case logs $(1), from
# their TBSTAGE lines. It fails when a case log has not four of them.
define tb_stage_summary
	@logs=$$(ls $(1) 2>/dev/null | wc -l); \
	lines=$$(cat $(1) 2>/dev/null | grep -c '^TBSTAGE pipeline'); \
	if [ $$logs -eq 0 ] || [ $$lines -ne $$((4 * logs)) ]; then \
	    echo "FAIL stage summary: $$lines TBSTAGE lines in $$logs case logs"; exit 1; fi; \
	cat $(1) | grep '^TBSTAGE pipeline' | \
	sed -E 's/^TBSTAGE pipeline ([0-9]+):.*label stage worst own (-?[0-9]+) of ([0-9]+) cycles \(([0-9]+) measured.*next-hop stage worst own (-?[0-9]+) of ([0-9]+) cycles \(([0-9]+) measured.*/\1 \2 \3 \4 \5 \6 \7/' | \
	awk 'NF != 7 { bad++; next } \
	     { if (!($$1 in seen) || $$2 > label[$$1]) label[$$1] = $$2; if (!($$1 in seen) || $$5 > hop[$$1]) hop[$$1] = $$5; \
	       seen[$$1] = 1; labels[$$1] += $$4; hops[$$1] += $$7; label_max = $$3; hop_max = $$6 } \
	     END { if (bad) { print "FAIL stage summary: " bad " TBSTAGE lines not parsed"; exit 1 } \
	           for (p = 0; p < 4; p++) \
	               printf "TBSTAGE pipeline %d: label stage worst own %d of %d cycles (%d measured), next-hop stage worst own %d of %d cycles (%d measured)\n", \
	                      p, label[p], label_max, labels[p], hop[p], hop_max, hops[p] }'
endef

tb-short: tb-build
	$(TB_RUN) run --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'ci_*.case' \
		--jobs $(TB_PARALLEL) --timeout $(TB_TIMEOUT)
	$(call tb_stage_summary,$(TB_OUT)/logs/v0/ci_*.log $(TB_OUT)/logs/v1/ci_*.log)

tb-long: tb-build
	$(TB_RUN) run --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'long_*.case' \
		--jobs $(TB_PARALLEL) --timeout 36000
	$(call tb_stage_summary,$(TB_OUT)/logs/v0/long_*.log $(TB_OUT)/logs/v1/long_*.log)

# The punt, irq and injected mutants take the smallest ci cases that reach those records.
tb-selftest: tb-build tb-sram-check
	$(TB_RUN) selftest --build $(TB_OUT) --cases $(TB_REPO)/tests/cases --pattern 'ci_basic_*.case' \
		--exception-pattern 'ci_*.case' --timeout $(TB_TIMEOUT)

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
