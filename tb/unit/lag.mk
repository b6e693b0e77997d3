# Lookup lag of one context under adversarial SRAM contention, at the pipeline level.
# LAG_RTL names the RTL tree (core, shell, common and prim below it).
LAG_RTL          ?= rtl
LAG_OUT          ?= $(BUILD)/lag
LAG_JOBS         ?= 4
LAG_TIMEOUT      ?= 300
LAG_LONG_TIMEOUT ?= 7200
LAG_TARGETS      ?= enc0 dec1
LAG_IMAGES       ?= 0 1
LAG_PATTERNS     ?= gap runt credit worst
LAG_BOUND        ?= scripts/lag_bound.py
LAG_LIMITS       ?= tb/unit/lag_limits.vh

LAG_TB        := tb/unit/tb_lag.sv
LAG_SOURCES   := tb/tb_pkg.sv tb/tb_sram.sv tb/tb_lookup_watch.sv $(LAG_TB)
LAG_RTL_FILES  = $(wildcard $(addprefix $(LAG_RTL)/,core/*.v shell/*.v common/*.v prim/*.v))
# Trees with lookup credits get the credit probes, which the credit-phase
# patterns need (watch_flags in tb/tb.mk).
LAG_DEFINES    = $(call watch_flags,$(LAG_RTL))
LAG_VFLAGS    := --binary --timing --top-module tb_lag -DSIM --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Itb/unit -CFLAGS -O2 -j $(LAG_JOBS)

.PHONY: unit-lag unit-lag-long unit-lag-selftest unit-lag-build unit-lag-limits

# The committed limits must be what the bound script writes now.
unit-lag-limits:
	@mkdir -p $(LAG_OUT)
	@python3 $(LAG_BOUND) --limits > $(LAG_OUT)/lag_limits.vh 2> $(LAG_OUT)/lag_limits.err || \
	    { echo "FAIL limits: $(LAG_BOUND) --limits failed"; cat $(LAG_OUT)/lag_limits.err; exit 1; }
	@diff $(LAG_LIMITS) $(LAG_OUT)/lag_limits.vh > $(LAG_OUT)/lag_limits.diff || \
	    { echo "FAIL limits: $(LAG_LIMITS) differs from $(LAG_BOUND) --limits"; cat $(LAG_OUT)/lag_limits.diff; exit 1; }
	@echo "PASS limits: $(LAG_LIMITS) matches $(LAG_BOUND) --limits"

unit-lag-build: $(addprefix $(LAG_OUT)/v,$(addsuffix /Vtb_lag,$(LAG_IMAGES)))

$(LAG_OUT)/v%/Vtb_lag: $(LAG_SOURCES) tb/unit/lag_limits.vh $(LAG_BOUND) $(LAG_RTL_FILES) | unit-lag-limits
	@mkdir -p $(LAG_OUT)
	verilator $(LAG_VFLAGS) $(LAG_DEFINES) -GVARIANT=$* $(addprefix -y $(LAG_RTL)/,core shell common prim) \
	    --Mdir $(LAG_OUT)/v$* -o Vtb_lag $(LAG_SOURCES) \
	    > $(LAG_OUT)/build_v$*.log 2>&1 || { tail -30 $(LAG_OUT)/build_v$*.log; exit 1; }

# Every image, target and pattern of one length, run side by side. A run
# passes only with exit status 0, a PASS line and no FAIL line, so a time-out
# fails it.
# $(1) length name, $(2) time-out in seconds, $(3) plusargs of the main
# pattern, $(4) plusargs of the directed patterns, $(5) plusargs of the worst
# pattern
define lag_runs
	@for image in $(LAG_IMAGES); do for target in $(LAG_TARGETS); do \
	    for pattern in line $(LAG_PATTERNS); do \
	        log=$(LAG_OUT)/$(1)_v$${image}_$${target}_$${pattern}.log; \
	        case $${pattern} in line) args="$(3)";; worst) args="$(5)";; *) args="$(4)";; esac; \
	        ( timeout $(2) $(LAG_OUT)/v$${image}/Vtb_lag +target=$${target} +pattern=$${pattern} \
	              +seed=$${image}7 $${args} > $${log} 2>&1; \
	          echo $$? > $${log}.exit ) & \
	    done; done; done; wait
	@status=0; for image in $(LAG_IMAGES); do for target in $(LAG_TARGETS); do \
	    for pattern in line $(LAG_PATTERNS); do \
	        log=$(LAG_OUT)/$(1)_v$${image}_$${target}_$${pattern}.log; exit_code=$$(cat $${log}.exit); \
	        grep -E "^(counts|pattern|worst|stages|reads)" $${log} | sed "s/^/  /"; \
	        if [ "$${exit_code}" = 0 ] && grep -qx PASS $${log} && ! grep -q "^FAIL" $${log}; then \
	            echo "PASS $(1) image $${image} target $${target} pattern $${pattern}"; \
	        else \
	            echo "FAIL $(1) image $${image} target $${target} pattern $${pattern} (exit $${exit_code})," \
	                 "$$(grep -c "^FAIL" $${log}) FAIL lines, first: $$(grep -m1 "^FAIL" $${log})"; \
	            status=1; \
	        fi; \
	    done; done; done; exit $${status}
endef

# The short runs hold neither the main pattern to the derived worst single
# read wait (README, known issues) nor the worst pattern to the proven wait
# of its read kind. The long runs require both, and no run has reached
# either. Every other limit applies to both.
unit-lag: unit-lag-build
	$(call lag_runs,short,$(LAG_TIMEOUT),+frames=3000 +lookups=2500 +weak_check=0,+frames=1200 +lookups=500,+frames=1200 +lookups=500 +weak_check=0)

unit-lag-long: unit-lag-build
	$(call lag_runs,long,$(LAG_LONG_TIMEOUT),+frames=21000 +lookups=20000,+frames=36000 +lookups=20000,+frames=36000 +lookups=20000)

# Bad inputs that must fail: a limits file that the bound script does not
# write, a bound script that fails its own closure, each limit lowered below
# what the run reaches, a run without the other contexts' traffic (too weak
# to reach the derived worst single wait), a target receive FIFO whose read
# side stops for 3 us and a spoiled expected frame. The stage limits are
# lowered by one cycle below the counts, and the next-hop one by two, because
# no run has shown a next-hop stage over 22 own cycles.
LAG_SELFTEST_RUN  = timeout $(LAG_TIMEOUT) $(LAG_OUT)/v0/Vtb_lag +target=enc0 +frames=600 +lookups=500
LAG_LABEL_LOWERED = 19
LAG_HOP_LOWERED   = 21

define lag_selftest_check
	@if grep -q "^$(2)" $(LAG_OUT)/selftest_$(1).log && ! grep -qx "PASS.*" $(LAG_OUT)/selftest_$(1).log; then \
	    echo "PASS selftest $(1): $$(grep -m1 "^$(2)" $(LAG_OUT)/selftest_$(1).log)"; \
	else \
	    echo "FAIL selftest $(1): no line matching '$(2)', or a PASS line"; echo $(1) >> $(LAG_OUT)/selftest.failed; \
	fi
endef

unit-lag-selftest: $(LAG_OUT)/v0/Vtb_lag
	@rm -f $(LAG_OUT)/selftest.failed
	@sed 's/^`define LAG_MAX_ENC_NS .*/`define LAG_MAX_ENC_NS 9999/' tb/unit/lag_limits.vh > $(LAG_OUT)/selftest_limits.vh
	@sed 's/^TARGET_NS = .*/TARGET_NS = 1500.0/' $(LAG_BOUND) > $(LAG_OUT)/selftest_bound.py
	-@$(MAKE) --no-print-directory unit-lag-limits \
	    LAG_LIMITS=$(LAG_OUT)/selftest_limits.vh LAG_OUT=$(LAG_OUT)/selftest_limits > $(LAG_OUT)/selftest_stale.log 2>&1
	-@$(MAKE) --no-print-directory unit-lag-limits \
	    LAG_BOUND=$(LAG_OUT)/selftest_bound.py LAG_OUT=$(LAG_OUT)/selftest_bound > $(LAG_OUT)/selftest_script.log 2>&1
	-$(LAG_SELFTEST_RUN) +lag_max_enc_ns=300 > $(LAG_OUT)/selftest_limit.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +lookup_max_ns=300 > $(LAG_OUT)/selftest_lookup.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +read_wait_max_ns=100 > $(LAG_OUT)/selftest_wait.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +latency_max_ns=800 > $(LAG_OUT)/selftest_latency.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +pattern=runt +latency_runt_max_ns=700 > $(LAG_OUT)/selftest_runt.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +others=off > $(LAG_OUT)/selftest_quiet.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +stall_ns=3000 > $(LAG_OUT)/selftest_fifo.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +bad_expect > $(LAG_OUT)/selftest_expect.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +label_stage_max=$(LAG_LABEL_LOWERED) > $(LAG_OUT)/selftest_label_stage.log 2>&1 & \
	$(LAG_SELFTEST_RUN) +hop_stage_max=$(LAG_HOP_LOWERED) > $(LAG_OUT)/selftest_hop_stage.log 2>&1 & \
	wait
	$(call lag_selftest_check,stale,FAIL limits: .* differs from)
	$(call lag_selftest_check,script,FAIL limits: .* --limits failed)
	$(call lag_selftest_check,limit,FAIL lag: .* over 300.0 ns)
	$(call lag_selftest_check,lookup,FAIL lookup: .* over 300.0 ns)
	$(call lag_selftest_check,wait,FAIL read wait: .* over 100.0 ns)
	$(call lag_selftest_check,latency,FAIL latency: .* limit .800.0 ns)
	$(call lag_selftest_check,runt,FAIL latency: .* 700.0 ns directly behind)
	$(call lag_selftest_check,quiet,FAIL weak run: )
	$(call lag_selftest_check,fifo,FAIL overflow: )
	$(call lag_selftest_check,expect,FAIL context .* byte 20 is)
	$(call lag_selftest_check,label_stage,FAIL lookup watch .* label stage: .* over $(LAG_LABEL_LOWERED))
	$(call lag_selftest_check,hop_stage,FAIL lookup watch .* next-hop stage: .* over $(LAG_HOP_LOWERED))
	@if [ -s $(LAG_OUT)/selftest.failed ]; then echo "FAIL selftest: $$(cat $(LAG_OUT)/selftest.failed | tr '\n' ' ')"; exit 1; fi

# The lookup watch alone, driven with hand-made lookups through real crossing
# FIFOs: good ones, and one bad input for each of its rules.
WATCH_OUT     ?= $(BUILD)/watch
WATCH_SOURCES := tb/tb_pkg.sv tb/tb_lookup_watch.sv rtl/common/gw_async_fifo.v tb/unit/tb_watch_selftest.sv

.PHONY: unit-watch-selftest

$(WATCH_OUT)/Vtb_watch_selftest: $(WATCH_SOURCES) tb/unit/lag_limits.vh $(LAG_BOUND)
	@mkdir -p $(WATCH_OUT)
	verilator --binary --timing --top-module tb_watch_selftest -DSIM --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style $(call watch_flags,rtl) -CFLAGS -O1 -j 2 --Mdir $(WATCH_OUT) -o Vtb_watch_selftest \
	    $(WATCH_SOURCES) > $(WATCH_OUT)/build.log 2>&1 || { tail -30 $(WATCH_OUT)/build.log; exit 1; }

unit-watch-selftest: $(WATCH_OUT)/Vtb_watch_selftest
	@timeout 300 $< > $(WATCH_OUT)/selftest.log 2>&1; \
	    grep -E "^((PASS|FAIL) selftest|[0-9]+ passed)" $(WATCH_OUT)/selftest.log; \
	    grep -qx PASS $(WATCH_OUT)/selftest.log && ! grep -q "^FAIL selftest" $(WATCH_OUT)/selftest.log
