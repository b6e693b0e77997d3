// Lookup watch against hand-made lookups, each rule once with a bad input
`timescale 1ns / 1fs

module tb_watch_selftest;
    // clocks, the SRAM clock off the core edges
    reg core_clk = 0, sram_clk = 0, reg_clk = 0;

    always #4 core_clk = ~core_clk;

    // While near_delay is set, the SRAM clock runs at twice the core rate
    // and rises near_delay after every core edge, so half of its rising
    // edges come within a few fs of a core rising edge, or on it.
    real near_delay = 0.0;

    initial begin
        #0.3;
        forever
            if (near_delay > 0.0) begin
                @(core_clk);
                #(near_delay) sram_clk = 1;
                while (near_delay > 0.0) begin
                    #2.0 sram_clk = 0;
                    #2.0 sram_clk = 1;
                end
            end else begin
                #3.333 sram_clk = ~sram_clk;
            end
    end

    always #10 reg_clk = ~reg_clk;

    reg core_rst = 1, sram_rst = 1, reg_rst = 1;
    reg phase = 0;

    always @(posedge core_clk)
        phase <= core_rst ? 1'b0 : ~phase;

    // request and response crossings, as in the SRAM subsystem
    reg         req_write = 0;
    reg  [24:0] req_data = 0;
    reg         grant = 0;
    wire [24:0] head;
    wire        head_valid, req_ready, rsp_ready, queue_up, answer_up;
    reg         rsp_write = 0;
    reg  [42:0] rsp_word = 0;
    wire        rsp_valid;
    wire [42:0] rsp_data;

    /* verilator lint_off PINCONNECTEMPTY */
    gw_async_fifo #(.WIDTH(25), .ADDR_BITS(4)) request (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(req_write), .wr_data(req_data),
        .wr_ready(req_ready), .wr_full(), .wr_free(),
        .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_pop(grant), .rd_data(head),
        .rd_valid(head_valid), .rd_ready(queue_up));

    gw_async_fifo #(.WIDTH(43), .ADDR_BITS(4)) response (
        .wr_clk(sram_clk), .wr_rst(sram_rst), .wr_en(rsp_write), .wr_data(rsp_word),
        .wr_ready(answer_up), .wr_full(), .wr_free(),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_pop(rsp_valid), .rd_data(rsp_data),
        .rd_valid(rsp_valid), .rd_ready(rsp_ready));
    /* verilator lint_on PINCONNECTEMPTY */

    reg up = 0;

    always @(posedge core_clk)
        up <= !core_rst && req_ready && rsp_ready;

    // lookup unit ports and the bad inputs
    reg [1:0] req = 0, ready = 0, done = 0, accept = 2'b11, gain = 0;
    reg       spoil_pop = 0;
    reg       spoil_sync = 0;
    reg       spoil_words = 0;
    reg       spoil_stray = 0;
    reg       spoil_space = 0;
    reg       host_valid = 0, host_ready = 0, host_reply = 0;

    function automatic bit [4:0] from_gray(bit [4:0] value);
        bit [4:0] binary;
        binary[4] = value[4];
        for (int i = 3; i >= 0; i--) binary[i] = binary[i + 1] ^ value[i];
        return binary;
    endfunction

    function automatic bit [4:0] to_gray(bit [4:0] value);
        return value ^ (value >> 1);
    endfunction

    wire [4:0] sync_seen = spoil_sync ? to_gray(from_gray(request.wr_gray_sync) + 5'd2) : request.wr_gray_sync;

    tb_lookup_watch #(.INDEX(0), .TOP_LEVEL(0), .HOST(1), .CREDITS(1)) watch (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .phase          (phase),
        .req            (req),
        .ready          (ready),
        .done           (done),
        .accept         (accept),
        .lk_req_valid   (req_write),
        .lk_req_data    (req_data),
        .lk_rsp_valid   (rsp_valid | spoil_stray),
        .lk_rsp_data    (spoil_stray ? {2'b00, 1'b0, 1'b1, 1'b1, 2'd3, 1'b1, 35'd0} : rsp_data),
        .lk_rsp_pop     ((rsp_valid | spoil_stray) & ~spoil_pop),
        .lk_up          (up),
        .credit_gain    (gain),
        .sram_clk       (sram_clk),
        .queue_up       (queue_up),
        .queue_sync     (sync_seen),
        .queue_head     (head),
        .queue_grant    (grant),
        .queue_valid    (head_valid),
        .space_inflight (spoil_space ? 5'd13 : 5'd0),
        .space_free     (5'd16),
        .answer_up      (answer_up),
        .rsp_write      (rsp_write),
        .rsp_word       (rsp_word),
        .reg_clk        (reg_clk),
        .reg_rst        (reg_rst),
        .host_cmd_valid (host_valid),
        .host_cmd_ready (host_ready),
        .host_up        (1'b1),
        .host_rsp_valid (host_reply),
        .host_rsp_pop   (host_reply)
    );

    // Core cycles, numbered as the watch numbers them. The tasks below run
    // just after an edge, so what they set is seen at the next edge.
    longint cycle = 0;
    longint label_word [2], hop_word [2];

    always @(posedge core_clk) begin
        cycle++;
        if (rsp_valid) begin
            if (!rsp_data[39]) label_word[rsp_data[40]] = cycle;
            else if (rsp_data[38]) hop_word[rsp_data[40]] = cycle;
        end
    end

    task automatic step();
        @(posedge core_clk);
        #0.1;
    endtask

    task automatic to_cycle(longint n);
        while (cycle < n) step();
    endtask

    // credits every 82 cycles, or at a chosen spacing
    int gain_spacing = 82;
    bit gain_on = 1;

    initial
        forever begin
            repeat (gain_spacing - 1) @(posedge core_clk);
            gain <= gain_on ? 2'b11 : 2'b00;
            @(posedge core_clk);
            gain <= 2'b00;
        end

    task automatic credit();
        @(posedge gain[0]);
        step();
        step();
    endtask

    // SRAM side: a read is granted extra cycles after the idle grant and
    // answered 8 cycles after its grant, one word a cycle
    int        extra [2] = '{0, 0};
    int        kinds [$];
    longint    grants [$];
    longint    writes [$];
    bit [42:0] words [$];
    longint    sram_cycle = 0;
    longint    last_grant = 0;
    bit [4:0]  seen = 0;

    always @(posedge sram_clk) begin
        bit [4:0] count;
        sram_cycle++;
        grant <= 0;
        rsp_write <= 0;
        count = from_gray(request.wr_gray_sync);
        if (sram_rst || core_rst) begin
            seen = 0;
            kinds.delete();
            grants.delete();
            writes.delete();
            words.delete();
        end else if (count != seen) begin
            longint at;
            int     kind;
            seen = count;
            kind = kinds.size() > 0 ? kinds.pop_front() : 0;
            at = sram_cycle + 3 + extra[kind];
            if (at < last_grant + 6) at = last_grant + 6;
            last_grant = at;
            grants.push_back(at);
        end
        if (grants.size() > 0 && grants[0] == sram_cycle + 1) begin
            bit [24:0] entry;
            void'(grants.pop_front());
            grant <= 1;
            entry = head;
            for (int w = 0; w < (entry[21] || spoil_words ? 4 : 1); w++) begin
                writes.push_back(sram_cycle + 1 + 8 + w);
                words.push_back({2'b00, entry[22], entry[21], w == (entry[21] || spoil_words ? 3 : 0), 2'(w), 1'b1, 35'd0});
            end
        end
        if (writes.size() > 0 && writes[0] == sram_cycle + 1) begin
            void'(writes.pop_front());
            rsp_write <= 1;
            rsp_word <= words.pop_front();
        end
    end

    // a read written in the next cycle
    task automatic write_read(int ctx, int kind);
        kinds.push_back(kind);
        req_write = 1;
        req_data = {2'b00, 1'(ctx), 1'(kind), 21'h1000 + 21'(ctx)};
        step();
        req_write = 0;
    endtask

    // next-hop stage of each context: busy until its done is planned, and
    // free for a hand-over from the cycle of that done
    bit     hop_busy [2];
    longint hop_free [2];
    int     open_hops = 0;

    // One lookup: take, label read, hand-over, next-hop read and done. late
    // cycles are added to a stage with nothing to wait for, and refusals make
    // the done wait for the accept.
    task automatic lookup(int ctx, int label_late = 0, int hop_late = 0, int refusals = 0);
        longint move;
        label_word[ctx] = -1;
        hop_word[ctx] = -1;
        step();
        req[ctx] = 1;
        step();
        req[ctx] = 0;
        write_read(ctx, 0);
        while (label_word[ctx] < 0) step();
        move = label_word[ctx] + 4 + label_late;
        while (hop_busy[ctx]) step();
        if (hop_free[ctx] > move) move = hop_free[ctx];
        if (move < cycle + 1) move = cycle + 1;
        to_cycle(move - 1);
        ready[ctx] = 1;
        hop_busy[ctx] = 1;
        open_hops++;
        step();
        ready[ctx] = 0;
        write_read(ctx, 1);
        fork
            begin
                longint first, ending;
                while (hop_word[ctx] < 0) step();
                // first cycle of the context's deliver phase from the capture
                first = hop_word[ctx] + 1;
                if ((ctx == 0 ? phase : !phase) == 0) first++;
                ending = first + 2 * refusals + hop_late;
                hop_free[ctx] = ending + 1;
                hop_busy[ctx] = 0;
                if (refusals > 0) begin
                    accept[ctx] = 0;
                    to_cycle(ending - 1);
                    accept[ctx] = 1;
                end
                to_cycle(ending);
                done[ctx] = 1;
                step();
                done[ctx] = 0;
                open_hops--;
            end
        join_none
    endtask

    task automatic settle();
        while (open_hops > 0) step();
        repeat (20) step();
    endtask

    // a core reset between phases, and the watch's settling time after it
    task automatic restart();
        step();
        core_rst = 1;
        repeat (4) step();
        core_rst = 0;
        hop_free[0] = 0;
        hop_free[1] = 0;
        while (!up) step();
        #12000;
        step();
    endtask

    // results
    int passed = 0, failed = 0;
    int baseline [12];

    longint measured_before [2], unmodelled_before [2];

    task automatic mark();
        foreach (baseline[r]) baseline[r] = watch.fail_count[r];
        foreach (measured_before[s]) begin
            measured_before[s] = watch.measured[s];
            unmodelled_before[s] = watch.unmodelled[s];
        end
    endtask

    // Good lookups must also have every stage measured, because a word off
    // the crossing model fails only at the end of a run.
    task automatic expect_measured(string name, int lookups);
        longint label_count = watch.measured[0] - measured_before[0];
        longint hop_count = watch.measured[1] - measured_before[1];
        longint off = watch.unmodelled[0] + watch.unmodelled[1] - unmodelled_before[0] - unmodelled_before[1];
        if (label_count == lookups && hop_count == lookups && off == 0) begin
            passed++;
            $display("PASS selftest %s: %0d lookups measured", name, lookups);
        end else begin
            failed++;
            $display("FAIL selftest %s: %0d and %0d of %0d stages measured, %0d words off the crossing model",
                     name, label_count, hop_count, lookups, off);
        end
    endtask

    // SRAM clock delays of the near phases
    real   near_delays [3] = '{3.999998, 4.0, 0.000002};
    string near_names [3] = '{"SRAM edges just before core edges", "SRAM edges on core edges",
                              "SRAM edges just after core edges"};

    // Lookups of both contexts with arbiter waits of either parity. The two
    // cycles at the end let the SRAM clock leave its near mode before the
    // next phase sets another delay.
    task automatic near_lookups(real delay);
        near_delay = delay;
        restart();
        mark();
        for (int n = 0; n < 4; n++) begin
            extra = '{n, n + 1};
            credit();
            lookup(0);
            lookup(1);
            settle();
        end
        extra = '{0, 0};
        near_delay = 0.0;
        repeat (2) step();
    endtask

    // While stray_armed is set, a last next-hop word of context 0 is shown
    // to the watch where no word crossed, three cycles into the context's
    // next-hop stage and so long before its own words.
    bit stray_armed = 0;

    initial
        forever begin
            wait (stray_armed && hop_busy[0]);
            to_cycle(cycle + 3);
            spoil_stray = 1;
            step();
            spoil_stray = 0;
            stray_armed = 0;
        end

    // A phase passes when its rule failed and no other did (tracking may
    // follow a second read in flight, and a second rule may be named).
    task automatic expect_rule(string name, int rule, bit track_too = 0, int also = -1);
        bit others = 0;
        foreach (baseline[r])
            if (r != rule && r != also && watch.fail_count[r] != baseline[r] && !(track_too && r == 8)) others = 1;
        if (rule < 0 && !others) begin
            passed++;
            $display("PASS selftest %s: no failure", name);
        end else if (rule >= 0 && watch.fail_count[rule] > baseline[rule] && !others) begin
            passed++;
            $display("PASS selftest %s: %s failed %0d times", name, watch.rule_name[rule],
                     watch.fail_count[rule] - baseline[rule]);
        end else begin
            failed++;
            $display("FAIL selftest %s: %s", name, rule < 0 ? "a rule failed" :
                     $sformatf("%s failed %0d times, other rules %0d", watch.rule_name[rule],
                               watch.fail_count[rule] - baseline[rule], others));
        end
    endtask

    initial begin
        #50;
        @(posedge sram_clk) sram_rst <= 0;
        @(posedge reg_clk) reg_rst <= 0;
        restart();

        // good lookups: idle, with arbiter waits, waiting for the output side,
        // and a label stage held by a busy next-hop stage
        mark();
        lookup(0);
        settle();
        lookup(1);
        settle();
        credit();
        extra = '{7, 11};
        lookup(0);
        settle();
        extra = '{0, 0};
        credit();
        lookup(1, 0, 0, 3);
        settle();
        credit();
        lookup(0, 0, 0, 40);
        credit();
        lookup(0);
        settle();
        expect_rule("good lookups", -1);
        if (watch.measured[0] != 6 || watch.measured[1] != 6 || watch.worst_hold[0] == 0 || watch.worst_cost[0] == 0) begin
            failed++;
            $display("FAIL selftest good lookups: %0d and %0d stages measured, held %0d, arbiter cost %0d",
                     watch.measured[0], watch.measured[1], watch.worst_hold[0], watch.worst_cost[0]);
        end
        $display("watch %s", watch.summary());

        // label stage 3 cycles longer with nothing to wait for
        restart();
        mark();
        lookup(0, 4);
        settle();
        expect_rule("late hand-over", 0);

        // next-hop stage done 2 cycles late with the accept high
        restart();
        mark();
        lookup(1, 0, 4);
        settle();
        expect_rule("late done", 1);

        // a second label read of context 1 while its first is in flight
        restart();
        mark();
        fork
            lookup(1);
            begin
                repeat (4) step();
                write_read(1, 0);
            end
        join
        settle();
        expect_rule("two label reads in flight", 2, 1);

        // a label stage that writes a four-word read
        restart();
        mark();
        step();
        req[0] = 1;
        step();
        req[0] = 0;
        write_read(0, 1);
        repeat (60) step();
        expect_rule("four-word label read", 9, 1, 10);

        // a label read answered with four words
        restart();
        mark();
        spoil_words = 1;
        lookup(1);
        settle();
        spoil_words = 0;
        expect_rule("label read answered with four words", 9, 1);

        // a label read of context 0 written between its label answer and the
        // hand-over, ahead of its own next-hop read
        restart();
        mark();
        fork
            lookup(0);
            begin
                while (label_word[0] < 0) step();
                step();
                write_read(0, 0);
            end
        join
        settle();
        expect_rule("label read with its answer held", 10, 1);

        // a visible next-hop read with 13 words in flight and 16 free
        restart();
        mark();
        spoil_space = 1;
        lookup(1);
        settle();
        spoil_space = 0;
        expect_rule("response space", 11);

        // the synchronized write pointer two entries on in one SRAM cycle
        restart();
        mark();
        @(posedge sram_clk) spoil_sync <= 1;
        @(posedge sram_clk) spoil_sync <= 0;
        repeat (4) @(posedge sram_clk);
        expect_rule("pointer jump", 3);

        // a second host command before the reply of the first
        restart();
        mark();
        repeat (2) begin
            @(posedge reg_clk) {host_valid, host_ready} <= 2'b11;
            @(posedge reg_clk) {host_valid, host_ready} <= 2'b00;
            @(posedge reg_clk) host_reply <= 1;
            @(posedge reg_clk) host_reply <= 0;
        end
        expect_rule("host commands with replies", -1);
        mark();
        repeat (2) begin
            @(posedge reg_clk) {host_valid, host_ready} <= 2'b11;
            @(posedge reg_clk) {host_valid, host_ready} <= 2'b00;
        end
        @(posedge reg_clk) host_reply <= 1;
        @(posedge reg_clk) host_reply <= 0;
        expect_rule("two host commands", 4);

        // response words written 2 fs before, on and 2 fs after core edges
        foreach (near_delays[n]) begin
            near_lookups(near_delays[n]);
            expect_rule(near_names[n], -1);
            expect_measured(near_names[n], 8);
        end

        // a response word shown and not popped
        restart();
        mark();
        fork
            lookup(0);
            begin
                while (!rsp_valid) step();
                spoil_pop = 1;
                step();
                spoil_pop = 0;
            end
        join
        settle();
        // the label answer was not taken, so the next-hop read also breaks the stage order
        expect_rule("word not popped", 5, 0, 10);

        // two lookups of one context with one credit
        restart();
        mark();
        credit();
        gain_on = 0;
        lookup(0);
        settle();
        lookup(0);
        settle();
        gain_on = 1;
        expect_rule("lookup without a credit", 6);

        // credits 81 cycles apart
        restart();
        mark();
        gain_spacing = 81;
        repeat (200) step();
        gain_spacing = 82;
        repeat (200) step();
        expect_rule("credits too close", 7);

        // The end of the run reports words off the crossing model, so this
        // phase comes last.
        restart();
        mark();
        stray_armed = 1;
        lookup(0);
        settle();
        watch.close();
        expect_rule("stray next-hop word", 8);
        if (watch.unmodelled[0] != unmodelled_before[0] || watch.unmodelled[1] != unmodelled_before[1] + 1) begin
            failed++;
            $display("FAIL selftest stray next-hop word: %0d label and %0d next-hop words off the crossing model in this phase",
                     watch.unmodelled[0] - unmodelled_before[0], watch.unmodelled[1] - unmodelled_before[1]);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed == 21) $display("PASS");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL selftest time-out");
        $finish;
    end
endmodule
