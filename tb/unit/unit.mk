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

$(UNIT_OUT)/abort/Vtb_host_abort: tb/unit/tb_host_abort.sv rtl/shell/gw_reg_file.v $(UNIT_SRAM_RTL)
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
