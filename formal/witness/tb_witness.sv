// Directed schedules for the read-wait harness, with its assumptions checked as assertions
module tb_witness;
    localparam EVENTS = 1024;
    localparam LOAD   = 5;

    // Inputs change with the harness state at the rising edge, so every
    // immediate check in the harness sees one consistent step. The write
    // strobes are therefore formed from the plan and the harness state, never
    // registered in the testbench.
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg [31:0] cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg  [3:0]   write;
    reg  [3:0]   write_context;
    reg  [3:0]   write_kind;
    wire [3:0]   pop_now = 4'b1111;
    reg          host_write;
    reg  [188:0] host_data;
    wire         reply_pop = 1'b1;
    reg          track_now;
    reg  [1:0]   track_queue;

    read_wait dut (
        .clk(clk),
        .write(write), .write_context(write_context), .write_kind(write_kind),
        .pop_now(pop_now),
        .host_write(host_write), .host_data(host_data), .reply_pop(reply_pop),
        .track_now(track_now), .track_queue(track_queue),
        .skip(8'd0), .io_rdata(36'd0));

    // plan
    // Each queue takes its writes in plan order, every one at the first cycle
    // from its time on in which its slot is free. A slot code of 4 to 7 picks
    // the first free slot from an order list (hops first, labels first, hops
    // only, labels only).
    reg [31:0] event_time [0:3][0:EVENTS-1];
    reg [2:0]  event_slot [0:3][0:EVENTS-1];
    integer    event_count [0:3];
    reg [31:0] next_event [0:3];

    reg [31:0] host_time = 32'hffff_ffff;
    reg [1:0]  host_op = 2'd1;
    reg        host_four = 1'b1;
    reg        host_sent = 1'b0;

    // +unchecked writes a fixed slot even while it is busy, to show the
    // environment checks firing
    reg        unchecked = 1'b0;

    reg [31:0] track_cycle = 32'hffff_ffff;
    reg [31:0] stop_cycle = 1200;
    reg [31:0] log_from = 32'hffff_ffff;
    reg [31:0] log_to = 0;

    integer file, code, kind, q, t, s, n;
    reg [1023:0] plan_name;

    initial begin
        for (q = 0; q < 4; q = q + 1) begin
            event_count[q] = 0;
            next_event[q] = 0;
        end
        unchecked = $test$plusargs("unchecked");
        if (!$value$plusargs("plan=%s", plan_name)) begin
            $display("tb_witness: no +plan given");
            $finish;
        end
        file = $fopen(plan_name, "r");
        if (file == 0) begin
            $display("tb_witness: cannot open %0s", plan_name);
            $finish;
        end
        // lines: 1 queue time slot | 2 time op four | 3 track_cycle | 4 stop | 5 log_from log_to
        code = $fscanf(file, "%d", kind);
        while (code == 1) begin
            case (kind)
                1: begin
                    code = $fscanf(file, "%d %d %d", q, t, s);
                    event_time[q][event_count[q]] = t;
                    event_slot[q][event_count[q]] = s[2:0];
                    event_count[q] = event_count[q] + 1;
                end
                2: begin
                    code = $fscanf(file, "%d %d %d", t, s, n);
                    host_time = t;
                    host_op = s[1:0];
                    host_four = n[0];
                end
                3: begin
                    code = $fscanf(file, "%d %d", t, q);
                    track_cycle = t;
                    track_queue = q[1:0];
                end
                4: code = $fscanf(file, "%d", stop_cycle);
                5: code = $fscanf(file, "%d %d", log_from, log_to);
                default: begin
                    $display("tb_witness: bad plan line kind %0d", kind);
                    $finish;
                end
            endcase
            code = $fscanf(file, "%d", kind);
        end
        $fclose(file);
        if (track_cycle == 32'hffff_ffff)
            track_queue = 2'd0;
    end

    // The formal model shows the asynchronous FIFO resets already applied in
    // its first step, which simulation only reaches at the first edge.
    initial begin
        $assertoff(0, dut);
        #4 $asserton(0, dut);
    end

    // write selection
    // With the pipelines' stage order a context writes its next-hop read only
    // while its label answer is held, and its label read only while none is.
    function blocked(input [1:0] queue, input [1:0] slot);
`ifdef PIPELINES
        blocked = dut.busy[queue][slot] || (slot[0] != dut.held[queue][slot[1]]);
`else
        blocked = dut.busy[queue][slot];
`endif
    endfunction

    function [2:0] pick(input [1:0] queue, input [2:0] code);
        reg [7:0] order;
        integer   k;
        reg       found;
        begin
            case (code)
                3'd4:    order = {2'd1, 2'd3, 2'd0, 2'd2};
                3'd5:    order = {2'd0, 2'd2, 2'd1, 2'd3};
                3'd6:    order = {2'd1, 2'd3, 2'd1, 2'd3};
                default: order = {2'd0, 2'd2, 2'd0, 2'd2};
            endcase
            pick = 3'd4;
            found = 1'b0;
            for (k = 3; k >= 0; k = k - 1)
                if (!found && !blocked(queue, order[2*k +: 2])) begin
                    pick = {1'b0, order[2*k +: 2]};
                    found = 1'b1;
                end
        end
    endfunction

    reg [2:0] chosen [0:3];
    integer   i;
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            chosen[i] = 3'd4;
            if (next_event[i] < event_count[i] && cycle >= event_time[i][next_event[i]] && dut.was_up && dut.up)
                chosen[i] = event_slot[i][next_event[i]][2] ? pick(i[1:0], event_slot[i][next_event[i]])
                          : blocked(i[1:0], event_slot[i][next_event[i]][1:0]) && !unchecked ? 3'd4
                          : event_slot[i][next_event[i]];
            write[i]         = !chosen[i][2];
            write_context[i] = chosen[i][1];
            write_kind[i]    = chosen[i][0];
        end

        host_write = !host_sent && cycle >= host_time && dut.was_up && dut.up && !dut.host_busy && !dut.cmd_wr_full;
        host_data  = {host_op, host_four, 21'h000100, 21'd0, {4{36'h123456789}}};
        track_now  = cycle == track_cycle;
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (write[i])
                next_event[i] <= next_event[i] + 1;
        if (host_write)
            host_sent <= 1'b1;
    end

    // every read, from its write to its grant
    // Each queue keeps the write cycle and slot of its entries in order. A
    // read's wait counts from the cycle it would be eligible in an empty queue.
    reg [31:0] entry_cycle [0:3][0:15];
    reg [1:0]  entry_slot [0:3][0:15];
    reg [3:0]  entry_head [0:3];
    reg [3:0]  entry_tail [0:3];

    reg [31:0] host_grants [0:63];
    reg        host_grant_due [0:63];
    integer    host_grant_count = 0;
    reg [31:0] due_since = 32'hffff_ffff;

    // Best reads by kind (0 label, 1 next hop) and by host grant: 0 none from
    // six cycles before the wait starts, 1 one inside the wait, 2 one in the
    // six cycles before it, whose burst runs into the wait.
    integer best_wait [0:1][0:2];
    integer best_queue [0:1][0:2];
    integer best_write [0:1][0:2];
    integer best_grant [0:1][0:2];
    integer best_slot [0:1][0:2];
    integer best_due [0:1][0:2];
    integer reads = 0;
    integer h, w, wait_now, kind_now, host_now, due_now, ahead;
    reg     tracked_seen = 1'b0;
    integer tracked_wait = -1;
    integer track_missed = 0;

    initial begin
        for (q = 0; q < 4; q = q + 1) begin
            entry_head[q] = 0;
            entry_tail[q] = 0;
        end
        for (h = 0; h < 2; h = h + 1)
            for (w = 0; w < 3; w = w + 1) begin
                best_wait[h][w] = -1;
                best_queue[h][w] = 0;
                best_write[h][w] = 0;
                best_grant[h][w] = 0;
                best_slot[h][w] = 0;
                best_due[h][w] = 0;
            end
    end

    // Sampled at the falling edge, where the state and inputs of one step
    // are settled.
    always @(negedge clk) begin
        if (track_now) begin
            if (!write[track_queue])
                track_missed = 1;
        end

        if (dut.arbiter.grant[4]) begin
            if (host_grant_count < 64) begin
                host_grants[host_grant_count] = cycle;
                host_grant_due[host_grant_count] = dut.arbiter.host_due;
            end
            host_grant_count = host_grant_count + 1;
        end

        for (q = 0; q < 4; q = q + 1)
            if (dut.arbiter.grant[q]) begin
                wait_now = cycle - entry_cycle[q][entry_head[q]] - LOAD;
                kind_now = entry_slot[q][entry_head[q]][0];
                if (entry_slot[q][entry_head[q]] != dut.head_slot[q])
                    $display("tb_witness: cycle %0d queue %0d: shadow slot %0d against head slot %0d",
                             cycle, q, entry_slot[q][entry_head[q]], dut.head_slot[q]);
                host_now = 0;
                due_now = 0;
                for (h = 0; h < host_grant_count && h < 64; h = h + 1)
                    if (host_grants[h] < cycle && host_grants[h] >= entry_cycle[q][entry_head[q]] + LOAD) begin
                        host_now = 1;
                        due_now = host_grant_due[h];
                    end else if (host_now == 0 && host_grants[h] < cycle
                                 && host_grants[h] >= entry_cycle[q][entry_head[q]] + LOAD - 6) begin
                        host_now = 2;
                        due_now = host_grant_due[h];
                    end
                if (wait_now > best_wait[kind_now][host_now]) begin
                    best_wait[kind_now][host_now]  = wait_now;
                    best_queue[kind_now][host_now] = q;
                    best_write[kind_now][host_now] = entry_cycle[q][entry_head[q]];
                    best_grant[kind_now][host_now] = cycle;
                    best_slot[kind_now][host_now]  = entry_slot[q][entry_head[q]];
                    best_due[kind_now][host_now]   = due_now;
                end
                reads = reads + 1;
                entry_head[q] = entry_head[q] + 1;
            end

        for (q = 0; q < 4; q = q + 1)
            if (write[q]) begin
                entry_cycle[q][entry_tail[q]] = cycle;
                entry_slot[q][entry_tail[q]] = {write_context[q], write_kind[q]};
                entry_tail[q] = entry_tail[q] + 1;
            end

        if (dut.granted) begin
            tracked_seen = 1'b1;
            tracked_wait = dut.wait_cycles;
        end

        // grant log
        if (cycle >= log_from && cycle <= log_to) begin
            if (dut.arbiter.grant[4])
                $display("grant %0d host - %0d %0d %0d", cycle, dut.burst_len, dut.burst_write, dut.arbiter.host_due);
            for (q = 0; q < 4; q = q + 1)
                if (dut.arbiter.grant[q]) begin
                    ahead = -1;
                    if (dut.pending && dut.tracked_queue == q)
                        ahead = 5'(dut.tracked_ptr - dut.queue_rd_ptr[q] + 5'd1);
                    $display("grant %0d %0d %0d %0d %0d %0d %0d", cycle, q, dut.head_slot[q], dut.burst_len,
                             dut.granted ? 1 : 0, ahead, dut.pending ? dut.tracked_queue : -1);
                end
            if (dut.track)
                $display("track %0d %0d %0d %0d", cycle, track_queue, {write_context[track_queue], write_kind[track_queue]},
                         4'(entry_tail[track_queue] - entry_head[track_queue] - 4'd1));
`ifdef RANK
            if (dut.pending)
                $display("rank %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.age, dut.rank, dut.bus_left,
                         dut.own_work, dut.other_work, dut.host_work, dut.idle_work, dut.ahead_now, dut.wait_own);
`endif
            if (dut.arbiter.host_due && due_since == 32'hffff_ffff)
                $display("due %0d", cycle);
        end
        if (dut.arbiter.host_due && due_since == 32'hffff_ffff)
            due_since = cycle;
        if (!dut.arbiter.host_due)
            due_since = 32'hffff_ffff;

        if (cycle == stop_cycle) begin
            for (h = 0; h < 2; h = h + 1)
                for (w = 0; w < 3; w = w + 1)
                    $display("best %s %s wait %0d queue %0d slot %0d write %0d grant %0d due %0d",
                             h ? "hop" : "label", w == 1 ? "host" : w == 2 ? "before" : "clear",
                             best_wait[h][w], best_queue[h][w], best_slot[h][w], best_write[h][w],
                             best_grant[h][w], best_due[h][w]);
            $display("reads %0d host_grants %0d", reads, host_grant_count);
            for (h = 0; h < host_grant_count && h < 64; h = h + 1)
                $display("host_grant %0d due %0d", host_grants[h], host_grant_due[h]);
            if (track_cycle != 32'hffff_ffff)
                $display("tracked %s wait %0d missed %0d", tracked_seen ? "granted" : "pending", tracked_wait, track_missed);
            $display("end %0d", cycle);
            $finish;
        end
    end
endmodule
