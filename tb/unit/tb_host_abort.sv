// Table command against an SRAM soft reset at every sram_clk offset, from gw_reg_file through gw_sram_subsys
`timescale 1ps/1ps

module tb_host_abort;

    localparam SRAM_HALF = 3333;
    localparam PHI       = 3667;
    // reg_clk runs at exactly a third of sram_clk, as both come from one PLL
    localparam REG_HALF  = 3 * SRAM_HALF;
    localparam CORE_HALF = 4000;

    // register map, byte addresses
    localparam TBL_ADDR     = 16'h0100;
    localparam TBL_WDATA    = 16'h0104;
    localparam TBL_WDATA_HI = 16'h0114;
    localparam TBL_CMD      = 16'h0118;
    localparam TBL_STATUS   = 16'h011C;
    localparam TBL_RDATA    = 16'h0130;
    localparam TBL_RDATA_HI = 16'h0140;

    localparam bit [20:0] ENTRY = 21'h100000 + 21'd4 * 21'd9;

    // clocks
    reg sram_clk = 0, sram_fwd_clk = 0, core_clk = 0, reg_clk = 0;

    initial forever #SRAM_HALF sram_clk = ~sram_clk;
    always #CORE_HALF core_clk = ~core_clk;

    initial begin
        #(PHI);
        forever #SRAM_HALF sram_fwd_clk = ~sram_fwd_clk;
    end

    // reg_clk rises 1.1 ns after an sram_clk rise
    initial begin
        #1100;
        forever #(REG_HALF) reg_clk = ~reg_clk;
    end

    reg core_rst = 1, reg_rst = 1, sram_full_rst = 1, sram_soft_rst = 0;

    // register bus
    reg          bus_request = 0;
    reg          bus_write = 0;
    reg  [15:2]  bus_address = 0;
    reg  [31:0]  bus_write_data = 0;
    wire         bus_acknowledge;
    wire [31:0]  bus_read_data;

    wire         host_cmd_valid;
    wire [188:0] host_cmd;
    wire         host_cmd_ready;
    wire         host_up;
    wire         host_rsp_valid;
    wire [144:0] host_rsp;
    wire         host_rsp_pop;
    wire         irq_n;

    // +hide_down keeps the crossing's fall from the register file
    reg  hide_down = 0;
    wire reg_side_up = host_up | hide_down;

    /* verilator lint_off PINMISSING */
    gw_reg_file registers (
        .clk             (reg_clk),
        .rst             (reg_rst),
        .bus_request     (bus_request),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_acknowledge (bus_acknowledge),
        .bus_read_data   (bus_read_data),
        .core_bus_rst    (reg_rst),
        .core_side_down  (1'b1),
        .core_acknowledge(1'b0),
        .core_read_data  (32'd0),
        .host_cmd_valid  (host_cmd_valid),
        .host_cmd        (host_cmd),
        .host_cmd_ready  (host_cmd_ready),
        .host_up         (reg_side_up),
        .host_rsp_valid  (host_rsp_valid),
        .host_rsp        (host_rsp),
        .host_rsp_pop    (host_rsp_pop),
        .irq_n           (irq_n),
        .mdio_busy       (2'b00),
        .mdio_status     (32'd0),
        .variant         (1'b0)
    );
    /* verilator lint_on PINMISSING */

    wire [3:0]   lk_req_ready, lk_rsp_valid, lk_up;
    wire [171:0] lk_rsp_data;
    wire         sram_busy;
    wire [20:0]  sram_a;
    wire [35:0]  sram_dq;
    wire         sram_clk_pin, sram_we_n, sram_adv_n, sram_ce_n;

    gw_sram_subsys dut (
        .core_clk(core_clk), .core_rst(core_rst), .lk_req_valid(4'd0), .lk_req_data(100'd0),
        .lk_req_ready(lk_req_ready), .lk_rsp_valid(lk_rsp_valid), .lk_rsp_data(lk_rsp_data),
        .lk_rsp_pop(4'd0), .lk_up(lk_up),
        .reg_clk(reg_clk), .reg_rst(reg_rst), .host_cmd_valid(host_cmd_valid), .host_cmd(host_cmd),
        .host_cmd_ready(host_cmd_ready), .host_up(host_up), .host_rsp_valid(host_rsp_valid),
        .host_rsp(host_rsp), .host_rsp_pop(host_rsp_pop),
        .sram_clk(sram_clk), .sram_fwd_clk(sram_fwd_clk), .sram_full_rst(sram_full_rst),
        .sram_soft_rst(sram_soft_rst), .sram_busy(sram_busy), .sram_a(sram_a), .sram_dq(sram_dq),
        .sram_clk_pin(sram_clk_pin), .sram_we_n(sram_we_n), .sram_adv_n(sram_adv_n), .sram_ce_n(sram_ce_n));

    // checks
    integer failures = 0;

    task automatic fail(input string what);
        failures = failures + 1;
        $display("FAIL %s (%0t ps)", what, $time);
        if (failures >= 20) begin
            $display("FAIL stopped after %0d failures", failures);
            $finish;
        end
    endtask

    // SRAM cycle model at the pins, read word valid from 6.9 ns after pin
    // edge k+1 to 5.2 ns after pin edge k+2
    localparam WORD_ON  = 6900;
    localparam WORD_OFF = 5200;

    reg        sram_oe = 0;
    reg [35:0] sram_out = 0;
    assign sram_dq = sram_oe ? sram_out : 36'bz;

    bit [35:0] mem [bit [20:0]];

    function automatic bit [35:0] mem_word(input bit [20:0] addr);
        if (mem.exists(addr)) return mem[addr];
        return {4'h6, 11'h0, addr} ^ 36'h0_5A5A_0000;
    endfunction

    // +tear drops the last word of a burst that lands during an SRAM soft reset
    reg tear = 0;

    bit        pipe_read [0:3];
    bit        pipe_write [0:3];
    bit [20:0] pipe_addr [0:3];
    bit [35:0] pipe_word [0:3];

    always @(posedge sram_clk_pin) begin : sram_model
        integer i;
        bit  prev_read, next_read;
        bit [35:0] next_word;

        for (i = 3; i > 0; i = i - 1) begin
            pipe_read[i]  = pipe_read[i-1];
            pipe_write[i] = pipe_write[i-1];
            pipe_addr[i]  = pipe_addr[i-1];
            pipe_word[i]  = pipe_word[i-1];
        end

        // write data of the address taken two edges back
        if (pipe_write[2]) begin
            if (^sram_dq === 1'bx)
                fail($sformatf("SRAM write of unknown data at %h", pipe_addr[2]));
            if (!(tear && sram_busy && pipe_addr[2] == ENTRY + 21'd3))
                mem[pipe_addr[2]] = sram_dq;
        end

        pipe_read[0] = 0;
        pipe_write[0] = 0;
        if (!sram_ce_n) begin
            pipe_addr[0] = sram_a;
            if (sram_we_n) begin
                pipe_read[0] = 1;
                pipe_word[0] = mem_word(sram_a);
            end else begin
                pipe_write[0] = 1;
            end
        end

        // output register
        prev_read = pipe_read[2];
        next_read = pipe_read[1];
        next_word = pipe_word[1];
        fork
            begin
                automatic bit        held = prev_read;
                automatic bit        loads = next_read;
                automatic bit [35:0] word = next_word;
                #(WORD_OFF);
                if (loads) begin
                    sram_oe = 1;
                    sram_out = {4'hF, $urandom};
                end else if (held) begin
                    sram_oe = 0;
                end
                #(WORD_ON - WORD_OFF);
                if (loads) sram_out = word;
            end
        join_none
    end

    // register bus access, held until the acknowledge
    task automatic bus_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
        integer cycles;
        @(posedge reg_clk);
        #100;
        bus_request = 1;
        bus_write = write;
        bus_address = address[15:2];
        bus_write_data = data;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            #100;
            cycles = cycles + 1;
        end while (!bus_acknowledge && cycles < 20);
        if (!bus_acknowledge) fail($sformatf("no acknowledge for register %h", address));
        read_data = bus_read_data;
        bus_request = 0;
    endtask

    task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
        bit [31:0] ignored;
        bus_access(1, address, data, ignored);
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
        bus_access(0, address, 32'd0, data);
    endtask

    // TBL_STATUS once busy has fallen; 3'b001 (still busy) after the time-out
    task automatic wait_status(output bit [2:0] status);
        bit [31:0] value;
        integer polls;
        polls = 0;
        do begin
            reg_read(TBL_STATUS, value);
            polls = polls + 1;
        end while (value[0] && polls < 400);
        status = value[2:0];
    endtask

    // version v of the four-word entry
    function automatic bit [35:0] entry_word(input integer v, input integer k);
        return {4'(v + 3 * k), 16'(v), 4'(k), 12'h5A3};
    endfunction

    task automatic stage_entry(input integer v);
        integer k;
        bit [15:0] high;
        reg_write(TBL_ADDR, {11'd0, ENTRY});
        for (k = 0; k < 4; k = k + 1) begin
            reg_write(TBL_WDATA + 16'(4 * k), entry_word(v, k)[31:0]);
            high[4*k +: 4] = entry_word(v, k)[35:32];
        end
        reg_write(TBL_WDATA_HI, {16'd0, high});
    endtask

    // handover and crossing probes
    reg     watching = 0;
    integer dropped_at_handover = 0;
    integer dropped_counted = 0;
    integer taken_then_down = 0;
    reg     handover_seen = 0;
    reg     handover_next = 0;
    reg     handover_dropped = 0;
    reg     handover_taken_down = 0;
    reg     counted_taken = 0;
    reg     granted = 0;
    reg     done_written = 0;
    reg     done_seen = 0;
    reg     host_went_down = 0;
    reg     written_down = 0;
    longint go_time = 0, reset_time = 0, grant_time = 0, abort_time = 0, abort_time_floor = 0, applied_time = 0, handover_time = 0;
    integer busy_cycles = 0;

    // Sampled on the edge itself, because the crossing's ready falls
    // asynchronously and the FIFO decides on this edge.
    always @(posedge reg_clk) begin
        if (watching) begin
            if (handover_next) begin
                handover_next = 0;
                if (!dut.command.wr_ready && !handover_dropped) handover_taken_down = 1;
            end
            if (registers.host_cmd_valid && host_cmd_ready && !handover_seen) begin
                handover_seen = 1;
                handover_time = $time;
                if (!dut.command.wr_ready) handover_dropped = 1;
                else handover_next = 1;
            end
            if (registers.command_go) begin
                go_time = $time;
                if (!registers.host_up_seen) written_down = 1;
            end
            if (registers.host_cmd_valid || registers.command_outstanding) busy_cycles = busy_cycles + 1;
            if (registers.command_outstanding) counted_taken = 1;
            if (registers.table_aborted && go_time > abort_time_floor && abort_time == 0) abort_time = $time;
            if (host_rsp_valid) done_seen = 1;
        end
        if (!host_up) host_went_down = 1;
    end

    always @(posedge sram_clk)
        if (watching) begin
            if (dut.arbiter.grant[4] && dut.burst_write) begin
                granted = 1;
                grant_time = $time;
            end
            if (dut.reply.wr_take) done_written = 1;
            if (dut.control_rst && applied_time == 0) applied_time = $time;
        end

    // one command against a soft reset off sram_clk cycles after the launch edge
    localparam LEAD = 12;

    integer serial = 0;
    integer granted_aborted = 0, done_lost_in_crossing = 0, written_while_down = 0;
    integer outcome_count [0:3];

    task automatic one_offset(input integer off, output integer done_after);
        bit [35:0] old_words [4];
        bit [35:0] now_words [4];
        bit [2:0]  status, status_again;
        bit [31:0] value;
        bit        is_old, is_new;
        integer    k, cycles, outcome;
        string     where, result;

        serial = serial + 1;
        for (k = 0; k < 4; k = k + 1) old_words[k] = mem_word(ENTRY + 21'(k));
        stage_entry(serial);

        handover_seen = 0;
        handover_next = 0;
        handover_dropped = 0;
        handover_taken_down = 0;
        counted_taken = 0;
        granted = 0;
        done_written = 0;
        done_seen = 0;
        host_went_down = 0;
        written_down = 0;
        busy_cycles = 0;
        abort_time = 0;
        applied_time = 0;
        handover_time = 0;
        abort_time_floor = $time;
        done_after = -1;

        @(posedge reg_clk);
        watching = 1;
        fork
            begin
                repeat (LEAD - 1) @(posedge reg_clk);
                reg_write(TBL_CMD, 32'h5);
            end
            begin
                repeat (off) @(posedge sram_clk);
                #500;
                sram_soft_rst = 1;
                reset_time = $time;
                @(posedge sram_clk);
                #500;
                sram_soft_rst = 0;
            end
            begin
                for (cycles = 0; cycles < 400 && !done_seen; cycles = cycles + 1) @(posedge sram_clk);
                if (done_seen) done_after = cycles;
            end
        join

        wait_status(status);
        watching = 0;
        where = $sformatf("soft reset %0d sram_clk cycles after the TBL_CMD write",
                          (reset_time - go_time + (reset_time > go_time ? SRAM_HALF : -SRAM_HALF)) / (2 * SRAM_HALF));
        if (status[0]) fail($sformatf("%s: busy still set after the time-out", where));

        // the reset has run once the crossing is back
        for (cycles = 0; cycles < 100 && !host_went_down; cycles = cycles + 1) @(posedge reg_clk);
        if (!host_went_down) fail($sformatf("%s: host_up never fell", where));
        for (cycles = 0; cycles < 100 && !(host_up && !sram_busy); cycles = cycles + 1) @(posedge reg_clk);
        if (!host_up) fail($sformatf("%s: host_up not back after the reset", where));

        reg_read(TBL_STATUS, value);
        status_again = value[2:0];
        if (status_again != status)
            fail($sformatf("%s: TBL_STATUS went from %b to %b after the reset", where, status, status_again));
        if (!status[0] && !(status[2:1] == 2'b01 || status[2:1] == 2'b10))
            fail($sformatf("%s: TBL_STATUS %b is not exactly one of done and aborted", where, status));
        if (irq_n !== (status[2:1] == 2'b00))
            fail($sformatf("%s: irq_n %b with TBL_STATUS %b", where, irq_n, status));

        // entry in the SRAM
        is_old = 1;
        is_new = 1;
        for (k = 0; k < 4; k = k + 1) begin
            now_words[k] = mem_word(ENTRY + 21'(k));
            if (now_words[k] != old_words[k]) is_old = 0;
            if (now_words[k] != entry_word(serial, k)) is_new = 0;
        end
        if (!is_old && !is_new)
            fail($sformatf("%s: entry mixed, words 3 to 0 %h %h %h %h", where,
                           now_words[3], now_words[2], now_words[1], now_words[0]));
        if (status[1] && !is_new)
            fail($sformatf("%s: done, but the entry is not the new one", where));
        if (granted && !is_new)
            fail($sformatf("%s: burst granted, but the entry is not the new one", where));
        if (!granted && is_new)
            fail($sformatf("%s: entry changed without a grant", where));
        if (granted && abort_time != 0 && grant_time > abort_time)
            fail($sformatf("%s: burst granted %0d ps after TBL_STATUS showed aborted", where, grant_time - abort_time));
        if (granted && applied_time != 0 && handover_time != 0 && handover_time < applied_time &&
            grant_time > applied_time)
            fail($sformatf("%s: burst granted %0d ps after the SRAM reset was applied", where, grant_time - applied_time));
        if (status[1] && !done_seen)
            fail($sformatf("%s: done with no response at the register file", where));

        if (written_down) begin
            written_while_down = written_while_down + 1;
            if (!status[2] || busy_cycles > 1)
                fail($sformatf("%s: written while the crossing was down, busy for %0d cycles", where, busy_cycles));
        end

        // windows
        if (handover_dropped) begin
            dropped_at_handover = dropped_at_handover + 1;
            if (counted_taken) dropped_counted = dropped_counted + 1;
        end
        if (handover_taken_down) taken_then_down = taken_then_down + 1;
        if (granted && status[2]) granted_aborted = granted_aborted + 1;
        if (done_written && status[2]) done_lost_in_crossing = done_lost_in_crossing + 1;

        outcome = {is_new, status[1]};
        outcome_count[outcome] = outcome_count[outcome] + 1;
        if (status[1]) result = "done";
        else if (status[2]) result = "aborted";
        else result = "busy";
        if (is_new) result = {result, ", entry new"};
        else if (is_old) result = {result, ", entry old"};
        else result = {result, ", entry mixed"};
        if (handover_dropped) result = {result, ", dropped at the handover"};
        if (handover_taken_down) result = {result, ", taken at the handover and down before it was counted"};
        if (granted && status[2] && done_written) result = {result, ", granted and its done lost in the crossing"};
        else if (granted && status[2]) result = {result, ", granted and its done dropped"};
        $display("%s: %s", where, result);

        // first command after the reset: read back through the register file
        reg_write(TBL_CMD, 32'h6);
        wait_status(status);
        if (status != 3'b010) fail($sformatf("%s: read-back ended with TBL_STATUS %b", where, status));
        for (k = 0; k < 4; k = k + 1) begin
            reg_read(TBL_RDATA + 16'(4 * k), value);
            if (value != now_words[k][31:0])
                fail($sformatf("%s: read-back word %0d is %h, SRAM holds %h", where, k, value, now_words[k][31:0]));
        end
        reg_read(TBL_RDATA_HI, value);
        if (value[15:0] != {now_words[3][35:32], now_words[2][35:32], now_words[1][35:32], now_words[0][35:32]})
            fail($sformatf("%s: read-back high nibbles %h", where, value[15:0]));
    endtask

    integer off, last_off, done_after, k;

    initial begin
        if ($test$plusargs("hide_down")) hide_down = 1;
        if ($test$plusargs("tear")) tear = 1;
        // the command queue outlives an SRAM reset, so a command aborted at
        // the register file can still be granted afterwards
        if ($test$plusargs("keep_command")) force dut.command.rd_rst = 1'b0;
        for (k = 0; k < 4; k = k + 1) outcome_count[k] = 0;

        #200000;
        sram_full_rst = 0;
        core_rst = 0;
        reg_rst = 0;
        wait (host_up);
        repeat (10) @(posedge reg_clk);

        // from a reset well before the command until three offsets in a row
        // leave the done in place before the reset
        last_off = 400;
        for (off = 0; off <= last_off; off = off + 1) begin
            one_offset(off, done_after);
            if (done_after >= 0 && done_after < off && last_off == 400) last_off = off + 2;
        end
        if (last_off == 400) fail("sweep never reached the done");

        $display("offsets %0d: done and new %0d, aborted and old %0d, aborted and new %0d",
                 outcome_count[0] + outcome_count[1] + outcome_count[2] + outcome_count[3],
                 outcome_count[3], outcome_count[0], outcome_count[2]);
        $display("windows: dropped at the handover %0d (counted taken %0d), taken at the handover and down before it was counted %0d",
                 dropped_at_handover, dropped_counted, taken_then_down);
        $display("windows: granted and ended aborted %0d, done lost inside the crossing %0d",
                 granted_aborted, done_lost_in_crossing);
        $display("commands written while the crossing was down %0d", written_while_down);
        if (dropped_at_handover == 0) fail("no offset dropped the command at the handover");
        if (taken_then_down == 0) fail("no offset took the command with the crossing down before it was counted");
        if (granted_aborted == 0) fail("no offset granted the command and ended it aborted");
        if (done_lost_in_crossing == 0) fail("no offset lost a written done inside the crossing");
        if (written_while_down == 0) fail("no offset wrote the command with the crossing down");
        if (failures == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

    initial begin
        #5000000000;
        fail("time-out");
        $display("FAIL");
        $finish;
    end

endmodule
