# Unit testbench of the SRAM subsystem: the update-protocol counterexamples
# that only show inside the subsystem (a crossing down for one cycle at every
# offset of a burst), credits, soft-reset sweeps and bus monitors.
UNIT_OUT ?= $(BUILD)/unit
UNIT_SRAM_RTL := rtl/shell/gw_sram_subsys.v rtl/shell/gw_sram_arb.v rtl/shell/gw_sram_ctrl.v \
                 rtl/shell/gw_sram_io.v rtl/prim/gw_bidir.v rtl/common/gw_async_fifo.v
UNIT_VFLAGS := --binary --timing -DSIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram_subsys -CFLAGS -O2

.PHONY: unit-sram unit-sram-selftest

$(UNIT_OUT)/%/Vtb_sram_subsys: tb/unit/tb_sram_subsys.v $(UNIT_SRAM_RTL)
	@mkdir -p $(UNIT_OUT)
	verilator $(UNIT_VFLAGS) $(if $(filter bad,$*),-DBAD_MODEL) -Mdir $(UNIT_OUT)/$* $^ \
	    > $(UNIT_OUT)/build_$*.log 2>&1 || { tail -20 $(UNIT_OUT)/build_$*.log; exit 1; }

unit-sram: $(UNIT_OUT)/good/Vtb_sram_subsys
	timeout 900 $< > $(UNIT_OUT)/good.log 2>&1; tail -3 $(UNIT_OUT)/good.log
	grep -qx PASS $(UNIT_OUT)/good.log

# the checks must fail when the SRAM model answers one edge late
unit-sram-selftest: $(UNIT_OUT)/bad/Vtb_sram_subsys
	-timeout 900 $< > $(UNIT_OUT)/bad.log 2>&1
	grep -q "^FAIL" $(UNIT_OUT)/bad.log && echo "unit-sram fails on a late SRAM model, as it must"

# Counterexamples 1 and 2 again, written from the documents with their own SRAM model
UNIT_PROTOCOL_VFLAGS := --binary --timing -DSIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram_protocol \
                        -CFLAGS -O2 -j 2

.PHONY: unit-sram-protocol unit-sram-protocol-selftest

$(UNIT_OUT)/protocol_%/Vtb_sram_protocol: tb/unit/tb_sram_protocol.sv $(UNIT_SRAM_RTL)
	@mkdir -p $(UNIT_OUT)
	verilator $(UNIT_PROTOCOL_VFLAGS) $(if $(filter late,$*),-DSRAM_LATE) $(if $(filter nohold,$*),-DSKIP_HOLD) \
	    -Mdir $(UNIT_OUT)/protocol_$* $^ > $(UNIT_OUT)/protocol_build_$*.log 2>&1 \
	    || { tail -20 $(UNIT_OUT)/protocol_build_$*.log; exit 1; }

unit-sram-protocol: $(UNIT_OUT)/protocol_good/Vtb_sram_protocol
	timeout 900 $< > $(UNIT_OUT)/protocol_good.log 2>&1; grep -E "^(offsets|PASS|FAIL)" $(UNIT_OUT)/protocol_good.log | tail -4
	grep -qx PASS $(UNIT_OUT)/protocol_good.log && ! grep -q "^FAIL" $(UNIT_OUT)/protocol_good.log

# the checks must fail with an SRAM model that answers one edge late, and without the resets
unit-sram-protocol-selftest: $(UNIT_OUT)/protocol_late/Vtb_sram_protocol $(UNIT_OUT)/protocol_nohold/Vtb_sram_protocol
	-timeout 900 $(UNIT_OUT)/protocol_late/Vtb_sram_protocol > $(UNIT_OUT)/protocol_late.log 2>&1
	-timeout 900 $(UNIT_OUT)/protocol_nohold/Vtb_sram_protocol > $(UNIT_OUT)/protocol_nohold.log 2>&1
	grep -q "^FAIL" $(UNIT_OUT)/protocol_late.log && echo "unit-sram-protocol fails on a late SRAM model, as it must"
	grep -q "^FAIL" $(UNIT_OUT)/protocol_nohold.log && echo "unit-sram-protocol fails without the crossing resets, as it must"

# Table command through the register file against an SRAM soft reset at every offset
UNIT_ABORT_VFLAGS := --binary --timing -DSIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_host_abort \
                     -CFLAGS -O2 -j 2

.PHONY: unit-host-abort unit-host-abort-selftest

$(UNIT_OUT)/abort/Vtb_host_abort: tb/unit/tb_host_abort.sv rtl/shell/gw_reg_file.v rtl/common/gw_sync.v $(UNIT_SRAM_RTL)
	@mkdir -p $(UNIT_OUT)
	verilator $(UNIT_ABORT_VFLAGS) -Mdir $(UNIT_OUT)/abort $^ > $(UNIT_OUT)/abort_build.log 2>&1 \
	    || { tail -20 $(UNIT_OUT)/abort_build.log; exit 1; }

unit-host-abort: $(UNIT_OUT)/abort/Vtb_host_abort
	timeout 300 $< > $(UNIT_OUT)/abort_good.log 2>&1; grep -E "^(offsets|windows|commands|PASS|FAIL)" $(UNIT_OUT)/abort_good.log | tail -8
	grep -qx PASS $(UNIT_OUT)/abort_good.log && ! grep -q "^FAIL" $(UNIT_OUT)/abort_good.log

# the checks must fail when the register file misses the crossing's fall, on a torn entry, and when
# the command queue survives the SRAM reset
unit-host-abort-selftest: $(UNIT_OUT)/abort/Vtb_host_abort
	-timeout 300 $< +hide_down > $(UNIT_OUT)/abort_hide_down.log 2>&1
	-timeout 300 $< +tear > $(UNIT_OUT)/abort_tear.log 2>&1
	-timeout 300 $< +keep_command > $(UNIT_OUT)/abort_keep_command.log 2>&1
	grep -q "^FAIL .*: busy still set after the time-out" $(UNIT_OUT)/abort_hide_down.log \
	    && echo "unit-host-abort fails when the register file misses the crossing's fall, as it must"
	grep -q "^FAIL .*: entry mixed" $(UNIT_OUT)/abort_tear.log \
	    && echo "unit-host-abort fails on a torn entry, as it must"
	grep -Eq "^FAIL .*: burst granted .* after (TBL_STATUS showed aborted|the SRAM reset was applied)" $(UNIT_OUT)/abort_keep_command.log \
	    && echo "unit-host-abort fails when an aborted command is still granted, as it must"

# Receive side of one port: line rate into a FIFO that is not popped, a receive reset released
# at every edge of a preamble, and frames with short preambles on the first edges after a release
UNIT_RX_RTL := rtl/shell/gw_mac_port.v rtl/shell/gw_rgmii_rx.v rtl/shell/gw_rgmii_tx.v rtl/shell/gw_crc32.v \
               rtl/common/gw_async_fifo.v rtl/common/gw_reset_sync.v rtl/common/gw_sync.v \
               rtl/prim/gw_iddr.v rtl/prim/gw_oddr.v rtl/prim/gw_delay.v
UNIT_RX_VFLAGS := --binary --timing -DSIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_rx_overflow \
                  -CFLAGS -O2 -j 2

.PHONY: unit-rx-overflow unit-rx-overflow-selftest

$(UNIT_OUT)/rx_overflow/Vtb_rx_overflow: tb/unit/tb_rx_overflow.sv $(UNIT_RX_RTL)
	@mkdir -p $(UNIT_OUT)
	verilator $(UNIT_RX_VFLAGS) -Mdir $(UNIT_OUT)/rx_overflow $^ > $(UNIT_OUT)/rx_overflow_build.log 2>&1 \
	    || { tail -20 $(UNIT_OUT)/rx_overflow_build.log; exit 1; }

unit-rx-overflow: $(UNIT_OUT)/rx_overflow/Vtb_rx_overflow
	timeout 300 $< > $(UNIT_OUT)/rx_overflow.log 2>&1; grep -E "^(overflow|preamble|join|PASS|FAIL)" $(UNIT_OUT)/rx_overflow.log
	grep -qx PASS $(UNIT_OUT)/rx_overflow.log && ! grep -q "^FAIL" $(UNIT_OUT)/rx_overflow.log

# Below the count limit the overflow check must pass. It must fail when one frame is sent without
# its SFD or with a bad FCS, and each check must fail on its planted wrong expectation. Every trial
# of the preamble sweep must fail when its test frame has no SFD. The short-preamble sweep must
# fail when one-byte preambles are expected to be ignored.
UNIT_RX_CATCH := data:good.frames.with.wrong.data counter:port.counters.show missed:more.than.bit.3.set

unit-rx-overflow-selftest: $(UNIT_OUT)/rx_overflow/Vtb_rx_overflow
	-timeout 300 $< +phase=1 +frames=2000 > $(UNIT_OUT)/rx_overflow_short.log 2>&1
	-timeout 300 $< +phase=1 +frames=2000 +malformed_frame=1000 > $(UNIT_OUT)/rx_overflow_malformed.log 2>&1
	-timeout 300 $< +phase=1 +frames=2000 +bad_fcs_frame=1 > $(UNIT_OUT)/rx_overflow_bad_fcs.log 2>&1
	-timeout 300 $< +phase=2 +malformed_trials > $(UNIT_OUT)/rx_overflow_malformed_trials.log 2>&1
	grep -qx PASS $(UNIT_OUT)/rx_overflow_short.log \
	    && echo "unit-rx-overflow passes 2,000 frames into a full FIFO, as it must"
	grep -q "^FAIL overflow: 2000 frames sent but .* 1 lost without a status entry" $(UNIT_OUT)/rx_overflow_malformed.log \
	    && echo "unit-rx-overflow fails when a frame is lost uncounted, as it must"
	grep -q "^FAIL overflow: 1 other status entries" $(UNIT_OUT)/rx_overflow_bad_fcs.log \
	    && echo "unit-rx-overflow fails on a frame with a bad FCS, as it must"
	! grep -qE "^preamble (port|core) reset, offset [0-9]+: (delivered|counted)" $(UNIT_OUT)/rx_overflow_malformed_trials.log
	test $$(grep -cE "^FAIL preamble (port|core) reset, offset [0-9]+: lost" $(UNIT_OUT)/rx_overflow_malformed_trials.log) -ge 16 \
	    && echo "unit-rx-overflow fails every preamble trial whose frame is lost, as it must"
	@for pair in $(UNIT_RX_CATCH); do \
	    flip=$${pair%%:*}; catch=$${pair#*:}; \
	    timeout 300 $< +phase=1 +frames=2000 +flip=$$flip > $(UNIT_OUT)/rx_overflow_flip_$$flip.log 2>&1; \
	    grep -q "^FAIL overflow: .*$$catch" $(UNIT_OUT)/rx_overflow_flip_$$flip.log \
	        && echo "unit-rx-overflow fails on the planted $$flip expectation, as it must" || exit 1; \
	done
	@for flip in offset next; do \
	    timeout 300 $< +phase=2 +flip=$$flip > $(UNIT_OUT)/rx_overflow_flip_$$flip.log 2>&1; \
	    grep -qE "^FAIL preamble (port|core) reset(, offset [0-9]+: delivered, next frame not delivered|: offset 0 never reached)" \
	        $(UNIT_OUT)/rx_overflow_flip_$$flip.log \
	        && echo "unit-rx-overflow fails on the planted $$flip expectation, as it must" || exit 1; \
	done
	-timeout 300 $< +phase=3 +flip=join > $(UNIT_OUT)/rx_overflow_flip_join.log 2>&1
	test $$(grep -cE "^FAIL join (port|core) reset, preamble 1, edge [0-9]+: delivered, expected ignored" \
	    $(UNIT_OUT)/rx_overflow_flip_join.log) -eq 22 \
	    && echo "unit-rx-overflow fails on the planted join expectation, as it must"

# Punt ring of one context against the punt contract: copy, caps, part space, descriptor, keep and
# roll-back, buckets, events, read latency and free
UNIT_PUNT_VFLAGS := --binary --timing -DSIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_punt_ring \
                    -CFLAGS -O2 -j 2
UNIT_PUNT_FLIPS := copy cap space descriptor rollback level refill clip event latency free waits reset end

.PHONY: unit-punt-ring unit-punt-ring-selftest

UNIT_PUNT_RTL ?= rtl/core/gw_punt_ring.v

$(UNIT_OUT)/punt_ring/Vtb_punt_ring: tb/unit/tb_punt_ring.sv $(UNIT_PUNT_RTL)
	@mkdir -p $(UNIT_OUT)
	verilator $(UNIT_PUNT_VFLAGS) -Mdir $(UNIT_OUT)/punt_ring $^ > $(UNIT_OUT)/punt_ring_build.log 2>&1 \
	    || { tail -20 $(UNIT_OUT)/punt_ring_build.log; exit 1; }

unit-punt-ring: $(UNIT_OUT)/punt_ring/Vtb_punt_ring
	timeout 300 $< > $(UNIT_OUT)/punt_ring.log 2>&1; grep -E "^[a-z -]+:|^(PASS|FAIL)" $(UNIT_OUT)/punt_ring.log | tail -40
	grep -qx PASS $(UNIT_OUT)/punt_ring.log && ! grep -q "^FAIL" $(UNIT_OUT)/punt_ring.log

# Every check must fail on its planted wrong expectation. The flip names the feature, and the
# check that must catch it is given after the colon.
UNIT_PUNT_CATCH := copy:copy cap:descriptor space:event descriptor:descriptor rollback:head level:event \
                   refill:event clip:event event:event latency:latency free:free waits:waits reset:reset end:end

unit-punt-ring-selftest: $(UNIT_OUT)/punt_ring/Vtb_punt_ring
	@for pair in $(UNIT_PUNT_CATCH); do \
	    flip=$${pair%%:*}; check=$${pair##*:}; \
	    timeout 300 $< +flip=$$flip > $(UNIT_OUT)/punt_ring_flip_$$flip.log 2>&1; \
	    if grep -q "^FAIL $$check:" $(UNIT_OUT)/punt_ring_flip_$$flip.log; then \
	        echo "unit-punt-ring fails its $$check check on the planted $$flip fault, as it must"; \
	    else \
	        echo "FAIL unit-punt-ring misses the planted $$flip fault"; exit 1; \
	    fi; \
	done
