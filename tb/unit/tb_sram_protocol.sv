// Update-protocol counterexamples 1 and 2 at the ports of gw_sram_subsys, with its own SRAM cycle model
`timescale 1ps/1ps

module tb_sram_protocol;

    localparam SRAM_HALF = 3333;
    localparam PHI       = 3667;
    // Words a response FIFO takes with no pop: its depth plus the show-ahead register of
    // gw_async_fifo, which frees its storage slot (and the credit) when it loads.
    localparam HOST_RSP_HOLD = 2 + 1;
    localparam LK_RSP_HOLD   = 16 + 1;

    // clocks
    integer core_half = 4000;
    integer reg_half  = 10000;
    reg sram_clk = 0, sram_fwd_clk = 0, core_clk = 0, reg_clk = 0;
    initial forever #SRAM_HALF sram_clk = ~sram_clk;
    always #(core_half) core_clk = ~core_clk;
    always #(reg_half) reg_clk = ~reg_clk;

    initial begin
        #(PHI);
        forever #SRAM_HALF sram_fwd_clk = ~sram_fwd_clk;
    end

    reg core_rst = 1, reg_rst = 1, sram_full_rst = 1, sram_soft_rst = 0;

    reg  [3:0]   lk_req_valid = 0;
    reg  [99:0]  lk_req_data = 0;
    wire [3:0]   lk_req_ready;
    wire [3:0]   lk_rsp_valid;
    wire [171:0] lk_rsp_data;
    reg  [3:0]   lk_rsp_pop = 0;
    wire [3:0]   lk_up;

    reg          host_cmd_valid = 0;
    reg  [188:0] host_cmd = 0;
    wire         host_cmd_ready;
    wire         host_up;
    wire         host_rsp_valid;
    wire [144:0] host_rsp;
    reg          host_rsp_pop = 0;

    wire         sram_busy;
    wire [20:0]  sram_a;
    wire [35:0]  sram_dq;
    wire         sram_clk_pin, sram_we_n, sram_adv_n, sram_ce_n;

    reg          sram_oe = 0;
    reg  [35:0]  sram_out = 0;
    assign sram_dq = sram_oe ? sram_out : 36'bz;

    gw_sram_subsys dut (.*);

    // checks
    integer failures = 0;
    longint scyc = 0;
    always @(posedge sram_clk) scyc <= scyc + 1;

    task automatic fail(input string what);
        failures = failures + 1;
        $display("FAIL %s at sram cycle %0d (%0t ps)", what, scyc, $time);
    endtask

    // SRAM cycle model, referred to the pin clock

    // With the nominal board and part delays of the timing budget, the read word is valid at
    // the FPGA pin from 6.9 ns after pin edge k+1 to 5.2 ns after pin edge k+2.
    localparam WORD_ON  = 6900;
    localparam WORD_OFF = 5200;
`ifdef SRAM_LATE
    localparam READ_EDGES = 2;
`else
    localparam READ_EDGES = 1;
`endif

    typedef struct {
        longint    t;
        longint    edge_index;
        bit        we;
        bit [20:0] addr;
        bit [35:0] data;
    } access_t;

    bit [35:0] mem [bit [20:0]];
    access_t   writes [$];
    access_t   reads [$];
    longint    pin_edge = 0;
    longint    last_sram_rise = 0;

    function automatic bit [35:0] mem_word(input bit [20:0] addr);
        if (mem.exists(addr)) return mem[addr];
        return {4'h6, 11'h0, addr} ^ 36'h0_5A5A_0000;
    endfunction

    function automatic bit [35:0] garbage();
        return {4'hF, $urandom};
    endfunction

    always @(posedge sram_clk) last_sram_rise = $time;

    // pipe[0] is the access sampled on this edge, pipe[i] the one i edges back
    bit        pipe_read [0:3];
    bit        pipe_write [0:3];
    bit [20:0] pipe_addr [0:3];
    bit [35:0] pipe_word [0:3];

    always @(posedge sram_clk_pin) begin : sram_model
        access_t entry;
        integer i;
        bit  prev_read, next_read;
        bit [35:0] next_word;

        pin_edge = pin_edge + 1;
        if ($time - last_sram_rise != PHI)
            fail($sformatf("pin clock edge %0d ps after sram_clk, expected %0d", $time - last_sram_rise, PHI));

        for (i = 3; i > 0; i = i - 1) begin
            pipe_read[i]  = pipe_read[i-1];
            pipe_write[i] = pipe_write[i-1];
            pipe_addr[i]  = pipe_addr[i-1];
            pipe_word[i]  = pipe_word[i-1];
        end

        // write data of the address taken two edges back
        if (pipe_write[2]) begin
            mem[pipe_addr[2]] = sram_dq;
            entry.t = $time; entry.edge_index = pin_edge; entry.we = 1;
            entry.addr = pipe_addr[2]; entry.data = sram_dq;
            writes.push_back(entry);
        end

        // new access
        pipe_read[0] = 0;
        pipe_write[0] = 0;
        if (!sram_ce_n) begin
            pipe_addr[0] = sram_a;
            if (sram_we_n) begin
                pipe_read[0] = 1;
                // A read on the edge after a write of the same word gets garbage, so a controller
                // that breaks the idle edge after a write fails.
                pipe_word[0] = (pipe_write[1] && pipe_addr[1] == sram_a) ? garbage() : mem_word(sram_a);
                entry.t = $time; entry.edge_index = pin_edge; entry.we = 0;
                entry.addr = sram_a; entry.data = pipe_word[0];
                reads.push_back(entry);
            end else begin
                pipe_write[0] = 1;
            end
        end

        // output register
        prev_read = pipe_read[READ_EDGES + 1];
        next_read = pipe_read[READ_EDGES];
        next_word = pipe_word[READ_EDGES];
        fork
            begin
                automatic bit        held = prev_read;
                automatic bit        loads = next_read;
                automatic bit [35:0] word = next_word;
                #(WORD_OFF);
                if (loads) begin
                    sram_oe = 1;
                    sram_out = garbage();
                end else if (held) begin
                    sram_oe = 0;
                end
                #(WORD_ON - WORD_OFF);
                if (loads) sram_out = word;
            end
        join_none
    end

    // host side

    reg host_auto_pop = 1;
    always @(*) host_rsp_pop = host_auto_pop;

    typedef struct {
        longint     t;
        bit [144:0] entry;
    } host_rsp_t;
    host_rsp_t host_taken [$];

    always @(posedge reg_clk)
        if (host_rsp_valid && host_rsp_pop) host_taken.push_back(host_rsp_t'{$time, host_rsp});

    reg host_ready_seen = 0;
    always @(negedge reg_clk) host_ready_seen = host_cmd_ready;

    // host command entry: op, four words, address, clear count, words 3 to 0
    function automatic bit [188:0] host_write(input bit [20:0] addr, input bit four, input bit [143:0] words);
        return {2'b01, four, addr, 21'd0, words};
    endfunction

    task automatic host_post(input bit [188:0] cmd, output longint accepted);
        host_cmd = cmd;
        host_cmd_valid = 1;
        do @(posedge reg_clk); while (!host_ready_seen);
        accepted = $time;
        #100;
        host_cmd_valid = 0;
    endtask

    task automatic host_post_now(input bit [188:0] cmd);
        longint accepted;
        @(posedge reg_clk);
        #100;
        host_post(cmd, accepted);
    endtask

    // lookup side

    reg [3:0] lk_auto_pop = 4'hF;
    always @(*) lk_rsp_pop = lk_auto_pop;

    typedef struct {
        longint     t;
        bit [42:0]  entry;
    } lk_rsp_t;
    lk_rsp_t lk_taken [0:3][$];

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : lk_monitor
            always @(posedge core_clk)
                if (lk_rsp_valid[gp] && lk_rsp_pop[gp])
                    lk_taken[gp].push_back(lk_rsp_t'{$time, lk_rsp_data[43*gp +: 43]});
        end
    endgenerate

    reg [3:0] lk_ready_seen = 0;
    always @(negedge core_clk) lk_ready_seen = lk_req_ready;

    function automatic bit [24:0] lk_request(input bit [1:0] epoch, input bit context_bit, input bit kind,
                                             input bit [20:0] addr);
        return {epoch, context_bit, kind, addr};
    endfunction

    task automatic lk_post(input integer p, input bit [24:0] request, output longint accepted);
        lk_req_data[25*p +: 25] = request;
        lk_req_valid[p] = 1;
        do @(posedge core_clk); while (!lk_ready_seen[p]);
        accepted = $time;
        #100;
        lk_req_valid[p] = 0;
    endtask

    task automatic lk_post_now(input integer p, input bit [24:0] request);
        longint accepted;
        @(posedge core_clk);
        #100;
        lk_post(p, request, accepted);
    endtask

    // bus log helpers

    // Edges of the writes of words to addr+i; returns how many of the words were written
    // in one run of consecutive edges and the time of the last data edge.
    function automatic integer write_burst(input bit [20:0] addr, input integer count, input bit [35:0] words [4],
                                           input longint since, output longint last_t);
        integer i, j, found;
        longint first_edge;
        found = 0;
        last_t = 0;
        first_edge = -1;
        for (j = 0; j < writes.size(); j = j + 1)
            if (writes[j].t >= since)
                for (i = 0; i < count; i = i + 1)
                    if (writes[j].addr == addr + i && writes[j].data == words[i]) begin
                        if (i == 0) first_edge = writes[j].edge_index;
                        if (first_edge >= 0 && writes[j].edge_index == first_edge + i) begin
                            found = found + 1;
                            last_t = writes[j].t;
                        end else begin
                            found = found + 100;
                        end
                    end
        return found;
    endfunction

    function automatic integer reads_of(input bit [20:0] addr, input integer count, input longint since,
                                        output longint last_t, output bit consecutive);
        integer i, j, found;
        longint first_edge;
        found = 0;
        last_t = 0;
        consecutive = 1;
        first_edge = -1;
        for (j = 0; j < reads.size(); j = j + 1)
            if (reads[j].t >= since)
                for (i = 0; i < count; i = i + 1)
                    if (reads[j].addr == addr + i) begin
                        if (found == 0) first_edge = reads[j].edge_index - i;
                        if (reads[j].edge_index != first_edge + i) consecutive = 0;
                        found = found + 1;
                        last_t = reads[j].t;
                    end
        return found;
    endfunction

    task automatic wait_sram(input integer cycles);
        repeat (cycles) @(posedge sram_clk);
    endtask

    // host credit: with the done FIFO not popped, exactly HOST_RSP_HOLD one-word writes run
    integer probe_serial = 0;

    task automatic host_credit_probe(input string where);
        bit [20:0] scratch;
        bit [35:0] data [HOST_RSP_HOLD + 1];
        bit [35:0] one [4];
        integer i, taken_before, seen, held;
        longint t, start;

        probe_serial = probe_serial + 1;
        scratch = 21'h0F0000 + 21'(probe_serial * 8);
        start = $time;
        taken_before = host_taken.size();
        host_auto_pop = 0;
        for (i = 0; i <= HOST_RSP_HOLD; i = i + 1) begin
            data[i] = {4'hC, 16'(probe_serial), 16'(i)};
            host_post_now(host_write(scratch + 21'(i), 0, {108'd0, data[i]}));
        end
        wait_sram(200);

        seen = 0;
        for (i = 0; i <= HOST_RSP_HOLD; i = i + 1) begin
            one[0] = data[i];
            if (write_burst(scratch + 21'(i), 1, one, start, t) == 1) seen = seen + 1;
        end
        if (seen < HOST_RSP_HOLD)
            fail($sformatf("%s: host credit below full, %0d of %0d writes ran with no done taken",
                           where, seen, HOST_RSP_HOLD));
        if (seen > HOST_RSP_HOLD)
            fail($sformatf("%s: host credit above the FIFO depth, %0d writes ran with no done taken", where, seen));
        held = seen;

        // one done taken frees room for the last write
        @(posedge reg_clk);
        #100;
        host_auto_pop = 1;
        @(posedge reg_clk);
        #100;
        host_auto_pop = 0;
        wait_sram(200);
        one[0] = data[HOST_RSP_HOLD];
        if (held == HOST_RSP_HOLD && write_burst(scratch + 21'(HOST_RSP_HOLD), 1, one, start, t) != 1)
            fail($sformatf("%s: held host write did not run after a done was taken", where));

        host_auto_pop = 1;
        wait_sram(100);
        if (host_taken.size() - taken_before != HOST_RSP_HOLD + 1)
            fail($sformatf("%s: %0d dones for %0d credit-probe writes", where,
                           host_taken.size() - taken_before, HOST_RSP_HOLD + 1));
    endtask

    // lookup credit: with pops held, exactly LK_RSP_HOLD label reads run, and every word arrives
    task automatic lk_credit_probe(input integer p, input string where);
        bit [20:0] base;
        integer i, seen, taken_before;
        bit consecutive;
        longint t, start;
        bit [42:0] got;

        probe_serial = probe_serial + 1;
        base = 21'h040000 + 21'(probe_serial * 32);
        start = $time;
        taken_before = lk_taken[p].size();
        lk_auto_pop[p] = 0;
        for (i = 0; i <= LK_RSP_HOLD; i = i + 1) begin
            mem[base + 21'(i)] = {4'h8, 16'(probe_serial), 16'(i)};
            lk_post_now(p, lk_request(2'd2, 1, 0, base + 21'(i)));
        end
        wait_sram(600);

        seen = 0;
        for (i = 0; i <= LK_RSP_HOLD; i = i + 1)
            seen = seen + reads_of(base + 21'(i), 1, start, t, consecutive);
        if (seen < LK_RSP_HOLD)
            fail($sformatf("%s: lookup %0d credit below the depth, %0d of %0d reads ran with no pop",
                           where, p, seen, LK_RSP_HOLD));
        if (seen > LK_RSP_HOLD)
            fail($sformatf("%s: lookup %0d credit above the depth, %0d reads ran with no pop", where, p, seen));

        @(posedge core_clk);
        #100;
        lk_auto_pop[p] = 1;
        @(posedge core_clk);
        #100;
        lk_auto_pop[p] = 0;
        wait_sram(300);
        if (reads_of(base + 21'(LK_RSP_HOLD), 1, start, t, consecutive) != 1)
            fail($sformatf("%s: lookup %0d held read did not run after a pop", where, p));

        lk_auto_pop[p] = 1;
        wait_sram(200);
        if (lk_taken[p].size() - taken_before != LK_RSP_HOLD + 1) begin
            fail($sformatf("%s: lookup %0d returned %0d words for %0d reads", where, p,
                           lk_taken[p].size() - taken_before, LK_RSP_HOLD + 1));
        end else begin
            for (i = 0; i <= LK_RSP_HOLD; i = i + 1) begin
                got = lk_taken[p][taken_before + i].entry;
                if (got != {2'd2, 1'b1, 1'b0, 1'b1, 2'd0, 4'h8, 16'(probe_serial), 16'(i)})
                    fail($sformatf("%s: lookup %0d credit-probe word %0d is %h", where, p, i, got));
            end
        end
    endtask

    // Counterexample 1: a register-side reset pulse takes the host crossing down at every offset
    // from before the grant of a four-word write to after its done, and a rewrite follows at once.
    integer host_covered = 0;

    task automatic host_sweep(input integer half);
        bit [20:0] entry_addr;
        bit [35:0] first [4];
        bit [35:0] second [4];
        longint accepted, base, t_up, t_first_last, t_second_last, t_done;
        integer off, last_off, found, i, taken_before, after;
        string where;

        reg_half = half;
        wait_sram(50);
        entry_addr = 21'h100000 + 21'(4 * (half / 100));

        // reference burst without a reset
        for (i = 0; i < 4; i = i + 1) first[i] = {4'h1, 16'(half), 16'hFF00 + 16'(i)};
        taken_before = host_taken.size();
        host_post_now(host_write(entry_addr, 1, {first[3], first[2], first[1], first[0]}));
        @(posedge sram_clk);
        base = $time;
        while (host_taken.size() <= taken_before) @(posedge sram_clk);
        last_off = int'((host_taken[taken_before].t - base) / (2 * SRAM_HALF)) + 2;
        wait_sram(100);
        if (write_burst(entry_addr, 4, first, base - 100000, t_first_last) != 4)
            fail($sformatf("reg_clk %0d ps: reference write is not one four-word burst", 2 * half));
        $display("host sweep, reg_clk %0d ps: offsets 0 to %0d", 2 * half, last_off);
        host_credit_probe($sformatf("reg_clk %0d ps before the sweep", 2 * half));

        for (off = 0; off <= last_off; off = off + 1) begin
            where = $sformatf("reg_clk %0d ps offset %0d", 2 * half, off);
            for (i = 0; i < 4; i = i + 1) begin
                first[i]  = {4'h2, 8'(half / 1000), 8'(off), 16'h1100 + 16'(i)};
                second[i] = {4'h3, 8'(half / 1000), 8'(off), 16'h2200 + 16'(i)};
            end

            host_post_now(host_write(entry_addr, 1, {first[3], first[2], first[1], first[0]}));
            accepted = $time;
            @(posedge sram_clk);
            wait_sram(off);
            #1000;
`ifndef SKIP_HOLD
            reg_rst = 1;
`endif
            taken_before = host_taken.size();
            @(posedge reg_clk);
            #100;
            reg_rst = 0;

            // rewrite in the cycle the crossing is back
            for (i = 0; i < 20 && host_up; i = i + 1) @(posedge sram_clk);
            wait (host_up == 1);
            t_up = $time;
            #100;
            begin
                longint ignored;
                host_post(host_write(entry_addr, 1, {second[3], second[2], second[1], second[0]}), ignored);
            end
            for (i = 0; i < 2000 && host_taken.size() <= taken_before; i = i + 1) @(posedge sram_clk);
            wait_sram(300);

            found = write_burst(entry_addr, 4, first, accepted, t_first_last);
            if (found != 0 && found != 4)
                fail($sformatf("%s: first write is torn on the bus (%0d)", where, found));
            if (write_burst(entry_addr, 4, second, accepted, t_second_last) != 4)
                fail($sformatf("%s: rewrite is not one four-word burst", where));
            for (i = 0; i < 4; i = i + 1)
                if (mem_word(entry_addr + 21'(i)) != second[i])
                    fail($sformatf("%s: entry word %0d holds %h after the rewrite", where, i,
                                   mem_word(entry_addr + 21'(i))));

            after = host_taken.size() - taken_before;
            if (after == 0)
                fail($sformatf("%s: no done for the rewrite", where));
            if (after > 1)
                fail($sformatf("%s: %0d dones after the reset, the first command's done was kept", where, after));
            if (after >= 1) begin
                t_done = host_taken[taken_before].t;
                if (t_second_last == 0 || t_done <= t_second_last)
                    fail($sformatf("%s: done taken at %0t ps before the rewrite's last data edge at %0t ps",
                                   where, t_done, t_second_last));
            end
            if (found == 4 && t_up < t_first_last) host_covered = host_covered + 1;
            if (found == 4)
                $display("%s: first write ran, crossing up %0d ps after its last data edge, %0d dones", where,
                         t_up - t_first_last, after);
            else
                $display("%s: first write dropped, %0d dones", where, after);

            host_credit_probe(where);
        end
    endtask

    // Counterexample 2: a core-side reset pulse takes lookup crossing p down at every offset from
    // before the grant of a next-hop read to after its last word, and a label read follows at once.
    integer lk_covered = 0;

    task automatic lk_sweep(input integer p, input integer half);
        bit [20:0] nh_addr, label_addr;
        longint accepted, base, t_up, t_last;
        integer off, last_off, i, taken_before, after, count;
        bit consecutive;
        bit [42:0] got, want;
        string where;

        core_half = half;
        wait_sram(50);
        nh_addr = 21'h100000 + 21'(4 * (1000 + p));
        label_addr = 21'h000100 + 21'(p);
        for (i = 0; i < 4; i = i + 1) mem[nh_addr + 21'(i)] = {4'h4, 16'(p), 16'hAA00 + 16'(i)};

        // reference read without a reset
        taken_before = lk_taken[p].size();
        lk_post_now(p, lk_request(2'd1, 0, 1, nh_addr));
        @(posedge sram_clk);
        base = $time;
        while (lk_taken[p].size() < taken_before + 4) @(posedge sram_clk);
        last_off = int'((lk_taken[p][taken_before + 3].t - base) / (2 * SRAM_HALF)) + 2;
        for (i = 0; i < 4; i = i + 1) begin
            want = {2'd1, 1'b0, 1'b1, i == 3, 2'(i), 4'h4, 16'(p), 16'hAA00 + 16'(i)};
            if (lk_taken[p][taken_before + i].entry != want)
                fail($sformatf("lookup %0d core_clk %0d ps: reference word %0d is %h, expected %h",
                               p, 2 * half, i, lk_taken[p][taken_before + i].entry, want));
        end
        wait_sram(50);
        $display("lookup %0d sweep, core_clk %0d ps: offsets 0 to %0d", p, 2 * half, last_off);
        lk_credit_probe(p, $sformatf("core_clk %0d ps before the sweep", 2 * half));

        for (off = 0; off <= last_off; off = off + 1) begin
            where = $sformatf("lookup %0d core_clk %0d ps offset %0d", p, 2 * half, off);
            mem[label_addr] = {4'h9, 8'(p), 8'(half / 1000), 16'(off)};

            lk_post_now(p, lk_request(2'd1, 0, 1, nh_addr));
            accepted = $time;
            @(posedge sram_clk);
            wait_sram(off);
            #1000;
`ifndef SKIP_HOLD
            core_rst = 1;
`endif
            taken_before = lk_taken[p].size();
            @(posedge core_clk);
            #100;
            core_rst = 0;

            // label read in the first cycle of lk_up
            for (i = 0; i < 20 && lk_up[p]; i = i + 1) @(posedge sram_clk);
            wait (lk_up[p] == 1);
            t_up = $time;
            #100;
            begin
                longint ignored;
                lk_post(p, lk_request(2'd1, 0, 0, label_addr), ignored);
            end
            for (i = 0; i < 2000 && lk_taken[p].size() <= taken_before; i = i + 1) @(posedge sram_clk);
            wait_sram(300);

            count = reads_of(nh_addr, 4, accepted, t_last, consecutive);
            if (!(count == 0 || (count == 4 && consecutive)))
                fail($sformatf("%s: next-hop read is not one four-word burst (%0d reads)", where, count));

            after = lk_taken[p].size() - taken_before;
            want = {2'd1, 1'b0, 1'b0, 1'b1, 2'd0, 4'h9, 8'(p), 8'(half / 1000), 16'(off)};
            if (after != 1)
                fail($sformatf("%s: %0d words after the reset for one label read", where, after));
            for (i = 0; i < after; i = i + 1) begin
                got = lk_taken[p][taken_before + i].entry;
                if (got != want)
                    fail($sformatf("%s: response FIFO gave %h after the reset, expected only %h", where, got, want));
            end
            if (count == 4 && t_up < t_last + 2 * (2 * SRAM_HALF)) lk_covered = lk_covered + 1;
            if (count == 4)
                $display("%s: next-hop read ran, lk_up back %0d ps after its last address edge, %0d words", where,
                         t_up - t_last, after);
            else
                $display("%s: next-hop read dropped, %0d words", where, after);

            lk_credit_probe(p, where);
        end
    endtask

    initial begin
        #200000;
        sram_full_rst = 0;
        core_rst = 0;
        reg_rst = 0;
        wait (host_up && lk_up == 4'hF);
        wait_sram(20);

        host_sweep(10000);
        host_sweep(2500);
        lk_sweep(0, 4000);
        lk_sweep(3, 4000);
        lk_sweep(1, 2000);

        $display("offsets with the crossing back up inside the burst: host %0d, lookup %0d", host_covered,
                 lk_covered);
        if (host_covered == 0) fail("host sweep never had the crossing back up before the last data edge");
        if (lk_covered == 0) fail("lookup sweep never had the crossing back up before the last read word");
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
