// Read-wait harness: arbiter, controller and the SRAM-side FIFO ends on sram_clk
module read_wait (
    input          clk,

    // lookup requests, one entry per queue and cycle at most
    input  [3:0]   write,
    input  [3:0]   write_context,
    input  [3:0]   write_kind,

    // core pops, each within POP_DELAY cycles of the word showing
    input  [3:0]   pop_now,

    // host command port and register-side reply pops
    input          host_write,
    input  [188:0] host_data,
    input          reply_pop,

    // the tracked read
    input          track_now,
    input  [1:0]   track_queue,

    // a lookup of each pipeline and context that ends in its label stage
    input  [7:0]   skip,

    input  [35:0]  io_rdata
);
    localparam POP_DELAY = 3;
    localparam HOST_WAIT = 511;
    // request write to the cycle its entry is eligible in an empty queue
    localparam LOAD = 5;

    // reset in the first cycle only
    reg start = 1'b1;
    always @(posedge clk)
        start <= 1'b0;

    wire         control_rst;
    wire         crossing_rst;
    wire         hold;
    wire         ready;

    wire [3:0]   req_valid;
    wire [99:0]  req_data;
    wire [3:0]   req_pop;
    wire [19:0]  rsp_free;
    wire [3:0]   rsp_write;
    wire [3:0]   rsp_return;
    wire [42:0]  rsp_data;
    wire [3:0]   rsp_valid;
    wire [171:0] rsp_word;
    wire [3:0]   rsp_pop = rsp_valid & pop_now;

    wire         cmd_valid;
    wire [188:0] cmd_data;
    wire         cmd_pop;
    wire [1:0]   host_rsp_free;
    wire         host_rsp_write;
    wire         host_rsp_return;
    wire [144:0] host_rsp_data;

    wire [3:0]   req_wr_ready;
    wire [3:0]   req_wr_full;
    wire [3:0]   rsp_wr_ready;
    wire         cmd_wr_ready, cmd_wr_full, reply_wr_ready;

    // lookup crossings, both clocks on sram_clk
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : lookup
            gw_async_fifo #(.WIDTH(25), .ADDR_BITS(4)) request (
                .wr_clk(clk), .wr_rst(start),
                .wr_en(write[i]), .wr_data({2'b00, write_context[i], write_kind[i], 21'd0}),
                .wr_ready(req_wr_ready[i]), .wr_full(req_wr_full[i]), .wr_free(),
                .rd_clk(clk), .rd_rst(crossing_rst),
                .rd_pop(req_pop[i]), .rd_data(req_data[25*i +: 25]),
                .rd_valid(req_valid[i]), .rd_ready());

            gw_async_fifo #(.WIDTH(43), .ADDR_BITS(4)) response (
                .wr_clk(clk), .wr_rst(crossing_rst),
                .wr_en(rsp_write[i]), .wr_data(rsp_data),
                .wr_ready(rsp_wr_ready[i]), .wr_full(), .wr_free(rsp_free[5*i +: 5]),
                .rd_clk(clk), .rd_rst(start),
                .rd_pop(rsp_pop[i]), .rd_data(rsp_word[43*i +: 43]),
                .rd_valid(rsp_valid[i]), .rd_ready());
        end
    endgenerate

    // host crossings
    gw_async_fifo #(.WIDTH(189), .ADDR_BITS(1)) command (
        .wr_clk(clk), .wr_rst(start),
        .wr_en(host_write), .wr_data(host_data),
        .wr_ready(cmd_wr_ready), .wr_full(cmd_wr_full), .wr_free(),
        .rd_clk(clk), .rd_rst(crossing_rst),
        .rd_pop(cmd_pop), .rd_data(cmd_data),
        .rd_valid(cmd_valid), .rd_ready());

    gw_async_fifo #(.WIDTH(145), .ADDR_BITS(1)) reply (
        .wr_clk(clk), .wr_rst(crossing_rst),
        .wr_en(host_rsp_write), .wr_data(host_rsp_data),
        .wr_ready(reply_wr_ready), .wr_full(), .wr_free(host_rsp_free),
        .rd_clk(clk), .rd_rst(start),
        .rd_pop(reply_pop), .rd_data(),
        .rd_valid(), .rd_ready());

    wire         burst_start;
    wire [20:0]  burst_addr;
    wire [2:0]   burst_len;
    wire         burst_write;
    wire [143:0] burst_wdata;
    wire [2:0]   burst_source;
    wire [3:0]   burst_tag;
    wire         burst_respond;

    gw_sram_arb arbiter (
        .clk(clk), .rst(control_rst), .hold(hold), .ready(ready),
        .req_valid(req_valid), .req_data(req_data), .req_pop(req_pop),
        .rsp_free(rsp_free), .rsp_return(rsp_return),
        .host_valid(cmd_valid), .host_cmd(cmd_data), .host_pop(cmd_pop),
        .host_rsp_free(host_rsp_free), .host_rsp_return(host_rsp_return),
        .burst_start(burst_start), .burst_addr(burst_addr), .burst_len(burst_len),
        .burst_write(burst_write), .burst_wdata(burst_wdata), .burst_source(burst_source),
        .burst_tag(burst_tag), .burst_respond(burst_respond));

    wire [4:0] crossing_up = {reply_wr_ready, rsp_wr_ready};

    gw_sram_ctrl controller (
        .clk(clk), .full_rst(start), .soft_rst(1'b0),
        .rst_out(control_rst), .crossing_rst(crossing_rst), .busy(), .hold(hold),
        .burst_start(burst_start), .burst_addr(burst_addr), .burst_len(burst_len),
        .burst_write(burst_write), .burst_wdata(burst_wdata), .burst_source(burst_source),
        .burst_tag(burst_tag), .burst_respond(burst_respond), .ready(ready),
        .crossing_up(crossing_up),
        .lk_rsp_write(rsp_write), .lk_rsp_return(rsp_return), .lk_rsp_data(rsp_data),
        .host_rsp_write(host_rsp_write), .host_rsp_return(host_rsp_return), .host_rsp_data(host_rsp_data),
        .io_addr(), .io_we_n(), .io_ce_n(),
        .io_wdata(), .io_float(), .io_rdata(io_rdata));

    // crossings up
    // Every write waits until all crossings are up, and none falls again.
    wire up = &req_wr_ready & &crossing_up & cmd_wr_ready;
    reg  was_up = 1'b0;
    always @(posedge clk)
        if (up)
            was_up <= 1'b1;

    // reads in flight
    // One read per pipeline, context and kind, from its request write to the
    // pop of its last response word. queued: written and not granted.
    // words: response words still to pop after the grant.
    reg  [3:0] queued [0:3];
    wire [2:0] words [0:3][0:3];
    reg  [3:0] hold_count [0:3];

    wire [1:0] write_slot [0:3];
    wire [1:0] head_slot [0:3];
    wire [1:0] pop_slot [0:3];
    wire [3:0] busy [0:3];
    wire [1:0] held [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : slots
            assign write_slot[i] = {write_context[i], write_kind[i]};
            assign head_slot[i]  = req_data[25*i+21 +: 2];
            assign pop_slot[i]   = rsp_word[43*i+39 +: 2];

            // Response words still to pop for each slot. The count never
            // goes below zero, so a pop that no read is waiting for would
            // only free its slot early and widen the environment.
            genvar s;
            for (s = 0; s < 4; s = s + 1) begin : slot
                reg [2:0] count;
                assign words[i][s] = count;
                assign busy[i][s]  = queued[i][s] | (count != 3'd0);

                always @(posedge clk)
                    if (start) begin
                        queued[i][s] <= 1'b0;
                        count        <= 3'd0;
                    end else begin
                        if (write[i] && write_slot[i] == s)
                            queued[i][s] <= 1'b1;
                        else if (arbiter.grant[i] && head_slot[i] == s)
                            queued[i][s] <= 1'b0;

                        if (arbiter.grant[i] && head_slot[i] == s)
                            count <= s[0] ? 3'd4 : 3'd1;
                        else if (rsp_pop[i] && pop_slot[i] == s && count != 3'd0)
                            count <= count - 3'd1;
                    end
            end

            always @(posedge clk)
                if (start || !rsp_valid[i] || rsp_pop[i])
                    hold_count[i] <= 4'd0;
                else
                    hold_count[i] <= hold_count[i] + 4'd1;

            // environment of each queue
            always @(*) begin
                if (write[i]) begin
                    line_194: assume (was_up && up);
                    line_195: assume (!busy[i][write_slot[i]]);
                end
                if (rsp_valid[i] && hold_count[i] == POP_DELAY)
                    line_199: assume (pop_now[i]);
            end

`ifdef PIPELINES
            // Stage order of each context. A label answer is held in the label
            // stage until the lookup moves on, and only the move writes the
            // next-hop read, so a next-hop read is written only while a label
            // answer is held, and a label read only while none is.
            genvar x;
            for (x = 0; x < 2; x = x + 1) begin : stage_order
                reg  answer;
                wire label_last = rsp_pop[i] && pop_slot[i] == 2 * x && words[i][2 * x] == 3'd1;
                assign held[i][x] = answer;

                always @(posedge clk)
                    if (start)
                        answer <= 1'b0;
                    else if (write[i] && write_context[i] == x && write_kind[i])
                        answer <= 1'b0;
                    else if (skip[2 * i + x])
                        answer <= 1'b0;
                    else if (label_last)
                        answer <= 1'b1;

                always @(*)
                    if (write[i] && write_context[i] == x)
                        line_order: assume (write_kind[i] == answer);
            end
`else
            assign held[i] = 2'b00;
`endif
        end
    endgenerate

    // host: one command from its write to its reply
    reg host_busy;
    always @(posedge clk)
        if (start)
            host_busy <= 1'b0;
        else if (host_write)
            host_busy <= 1'b1;
        else if (host_rsp_return)
            host_busy <= 1'b0;

    always @(*)
        if (host_write)
            line_216: assume (was_up && up && !host_busy && !cmd_wr_full);

    // tracked read
    reg        tracked = 1'b0;
    reg        tracked_done;
    reg  [1:0] tracked_queue;
    reg  [1:0] tracked_slot;
    reg  [4:0] tracked_ptr;
    reg  [7:0] age;

    wire       track = !tracked && track_now && write[track_queue];
    wire [4:0] queue_wr_ptr [0:3];
    wire [4:0] queue_rd_ptr [0:3];
    generate
        for (i = 0; i < 4; i = i + 1) begin : pointers
            assign queue_wr_ptr[i] = lookup[i].request.wr_ptr;
            assign queue_rd_ptr[i] = lookup[i].request.rd_ptr;
        end
    endgenerate

    wire pending = tracked && !tracked_done;
    wire at_head = req_valid[tracked_queue] && queue_rd_ptr[tracked_queue] == tracked_ptr + 5'd1;
    wire granted = pending && arbiter.grant[tracked_queue] && at_head;

    always @(posedge clk) begin
        if (start) begin
            tracked      <= 1'b0;
            tracked_done <= 1'b0;
            age          <= 8'd0;
        end else if (track) begin
            tracked       <= 1'b1;
            tracked_queue <= track_queue;
            tracked_slot  <= write_slot[track_queue];
            tracked_ptr   <= queue_wr_ptr[track_queue];
            age           <= 8'd1;
        end else if (pending) begin
            if (granted)
                tracked_done <= 1'b1;
            if (age != 8'hff)
                age <= age + 8'd1;
        end
    end

    wire [7:0] wait_cycles = age - LOAD;
    wire       hop = tracked_slot[0];

    // host wait, cycles with the host eligible and not granted
    reg  [9:0] host_wait;
    always @(posedge clk)
        if (start || !arbiter.eligible[4] || arbiter.grant[4])
            host_wait <= 10'd0;
        else if (host_wait != 10'h3ff)
            host_wait <= host_wait + 10'd1;

    // kept for the trace summary
    wire [1:0] grant_queue = arbiter.grant[3] ? 2'd3 : arbiter.grant[2] ? 2'd2 : arbiter.grant[1] ? 2'd1 : 2'd0;
    (* keep *) wire [4:0] trace_grant  = arbiter.grant;
    (* keep *) wire [1:0] trace_slot   = head_slot[grant_queue];
    (* keep *) wire [2:0] trace_length = burst_len;
    (* keep *) wire       trace_write  = burst_write;
    (* keep *) wire       trace_track  = track;
    (* keep *) wire [1:0] trace_queue  = track_queue;
    (* keep *) wire       trace_done   = granted;
    (* keep *) wire [7:0] trace_wait   = wait_cycles;

    // properties
    always @(*)
        if (!start) begin
`ifdef WAIT_LABEL
            if (pending && !hop)
                line_286: assert ({1'b0, age} <= `WAIT_LABEL + LOAD);
`endif
`ifdef WAIT_HOP
            if (pending && hop)
                line_290: assert ({1'b0, age} <= `WAIT_HOP + LOAD);
`endif
`ifdef ORDER
            if (!control_rst)
                line_294: assert (arbiter.candidate == 5'd0 || arbiter.first != 5'd0);
            line_295: assert (host_wait <= HOST_WAIT + `HOST_GRACE);
`endif
        end

`ifdef INVARIANTS
    // Invariants for the induction. The wait runs take them as assumptions
    // once the invariant run has proved them.
    // The words group can be split by response queue, each proved alone.
`ifdef WORDS_QUEUE_ONLY
    localparam integer WORDS_QUEUE = `WORDS_QUEUE_ONLY;
`else
    localparam integer WORDS_QUEUE = -1;
`endif

    // cycles since the first one, saturating
    reg [3:0] since = 4'd0;
    always @(posedge clk)
        if (since != 4'hf)
            since <= since + 4'd1;

    // The invariants come in groups, each proved with only the groups before
    // it assumed: the pointer, controller, order and host group on its own,
    // then the request queue contents, then the response words in flight.
`ifdef ASSUME_INVARIANTS
    `define INVARIANT assume
    `define INVARIANT_QUEUE assume
    `define INVARIANT_WORDS assume
`elsif PIPE_GROUP
    `define INVARIANT assume
    `define INVARIANT_QUEUE assume
    `define INVARIANT_WORDS assume
`elsif REQUEST_GROUP
    `define INVARIANT assume
    `define INVARIANT_QUEUE assert
    `define INVARIANT_WORDS if (1'b0) assert
`elsif WORDS_GROUP
    `define INVARIANT assume
    `define INVARIANT_QUEUE assume
    `define INVARIANT_WORDS if (WORDS_HERE) assert
`else
    `define INVARIANT assert
    `define INVARIANT_QUEUE assert
    `define INVARIANT_WORDS assert
`endif
    function [4:0] binary5(input [4:0] gray);
        binary5 = {gray[4], gray[4] ^ gray[3], ^gray[4:2], ^gray[4:1], ^gray[4:0]};
    endfunction
    function [1:0] binary2(input [1:0] gray);
        binary2 = {gray[1], ^gray};
    endfunction

    // pointer chains of the lookup FIFOs
    generate
        for (i = 0; i < 4; i = i + 1) begin : fifo_check
            localparam WORDS_HERE = WORDS_QUEUE < 0 || WORDS_QUEUE == i;
            wire [4:0] req_used = lookup[i].request.wr_ptr - lookup[i].request.rd_ptr;
            wire [4:0] rsp_used = lookup[i].response.wr_ptr - lookup[i].response.rd_ptr;
            wire [4:0] req_sync = binary5(lookup[i].request.wr_gray_sync);
            wire [4:0] rsp_sync = binary5(lookup[i].response.wr_gray_sync);

            always @(*)
                if (!start) begin
                    line_324: `INVARIANT (lookup[i].request.wr_ptr_gray == (lookup[i].request.wr_ptr ^ (lookup[i].request.wr_ptr >> 1)));
                    line_325: `INVARIANT (lookup[i].request.rd_ptr_gray == (lookup[i].request.rd_ptr ^ (lookup[i].request.rd_ptr >> 1)));
                    line_326: `INVARIANT (lookup[i].response.wr_ptr_gray == (lookup[i].response.wr_ptr ^ (lookup[i].response.wr_ptr >> 1)));
                    line_327: `INVARIANT (lookup[i].response.rd_ptr_gray == (lookup[i].response.rd_ptr ^ (lookup[i].response.rd_ptr >> 1)));

                    line_329: `INVARIANT (lookup[i].request.wr_ptr - binary5(lookup[i].request.wr_gray_meta) <= 5'd1);
                    line_330: `INVARIANT (binary5(lookup[i].request.wr_gray_meta) - req_sync <= 5'd1);
                    line_331: `INVARIANT (req_sync - lookup[i].request.rd_ptr <= req_used);
                    line_req_depth: `INVARIANT (req_used <= 5'd16 && lookup[i].request.wr_ptr - lookup[i].request.rd_ptr_seen <= 5'd16
                                              && lookup[i].request.rd_ptr - lookup[i].request.rd_ptr_seen <= 5'd3);
                    line_rsp_depth: `INVARIANT (rsp_used <= 5'd16 && lookup[i].response.wr_ptr - lookup[i].response.rd_ptr_seen <= 5'd16
                                              && lookup[i].response.rd_ptr - lookup[i].response.rd_ptr_seen <= 5'd3);
                    line_332: `INVARIANT (lookup[i].request.rd_ptr - binary5(lookup[i].request.rd_gray_meta) <= 5'd1);
                    line_333: `INVARIANT (binary5(lookup[i].request.rd_gray_meta) - binary5(lookup[i].request.rd_gray_sync) <= 5'd1);
                    line_334: `INVARIANT (binary5(lookup[i].request.rd_gray_sync) - lookup[i].request.rd_ptr_seen <= 5'd1);
`ifndef FIRST_GROUP
                    line_335: `INVARIANT_QUEUE (req_used <= 5'd4);
`endif
                    if (!was_up)
                        line_fifo_idle: `INVARIANT (lookup[i].request.wr_ptr == 5'd0 && lookup[i].request.rd_ptr == 5'd0
                                                  && lookup[i].request.wr_ptr_gray == 5'd0 && lookup[i].request.rd_ptr_gray == 5'd0
                                                  && lookup[i].request.wr_gray_meta == 5'd0 && lookup[i].request.wr_gray_sync == 5'd0
                                                  && lookup[i].request.rd_gray_meta == 5'd0 && lookup[i].request.rd_gray_sync == 5'd0
                                                  && lookup[i].request.rd_ptr_seen == 5'd0 && !req_valid[i]
                                                  && lookup[i].response.wr_ptr == 5'd0 && lookup[i].response.rd_ptr == 5'd0
                                                  && lookup[i].response.wr_ptr_gray == 5'd0 && lookup[i].response.rd_ptr_gray == 5'd0
                                                  && lookup[i].response.wr_gray_meta == 5'd0 && lookup[i].response.wr_gray_sync == 5'd0
                                                  && lookup[i].response.rd_gray_meta == 5'd0 && lookup[i].response.rd_gray_sync == 5'd0
                                                  && lookup[i].response.rd_ptr_seen == 5'd0 && !rsp_valid[i]);

                    if (since >= 4'd2)
                        line_free: `INVARIANT ({1'b0, arbiter.free[5*i +: 5]} + 6'd1 >= {1'b0, rsp_free[5*i +: 5]});
                    line_337: `INVARIANT (lookup[i].response.wr_ptr - binary5(lookup[i].response.wr_gray_meta) <= 5'd1);
                    line_338: `INVARIANT (binary5(lookup[i].response.wr_gray_meta) - rsp_sync <= 5'd1);
                    line_339: `INVARIANT (rsp_sync - lookup[i].response.rd_ptr <= rsp_used);
                    line_340: `INVARIANT (lookup[i].response.rd_ptr - binary5(lookup[i].response.rd_gray_meta) <= 5'd1);
                    line_341: `INVARIANT (binary5(lookup[i].response.rd_gray_meta) - binary5(lookup[i].response.rd_gray_sync) <= 5'd1);
                    line_342: `INVARIANT (binary5(lookup[i].response.rd_gray_sync) - lookup[i].response.rd_ptr_seen <= 5'd1);
                end
        end
    endgenerate

    always @(*)
        if (!start) begin
            line_350: `INVARIANT (command.wr_ptr_gray == (command.wr_ptr ^ (command.wr_ptr >> 1)));
            line_351: `INVARIANT (command.rd_ptr_gray == (command.rd_ptr ^ (command.rd_ptr >> 1)));
            line_352: `INVARIANT (command.wr_ptr - binary2(command.wr_gray_meta) <= 2'd1);
            line_353: `INVARIANT (binary2(command.wr_gray_meta) - binary2(command.wr_gray_sync) <= 2'd1);
            line_354: `INVARIANT (binary2(command.wr_gray_sync) - command.rd_ptr <= command.wr_ptr - command.rd_ptr);
            line_355: `INVARIANT (command.rd_ptr - binary2(command.rd_gray_meta) <= 2'd1);
            line_356: `INVARIANT (binary2(command.rd_gray_meta) - binary2(command.rd_gray_sync) <= 2'd1);
            line_357: `INVARIANT (binary2(command.rd_gray_sync) - command.rd_ptr_seen <= 2'd1);
            line_358: `INVARIANT (command.wr_ptr - command.rd_ptr <= 2'd1);

            line_360: `INVARIANT (reply.wr_ptr_gray == (reply.wr_ptr ^ (reply.wr_ptr >> 1)));
            line_361: `INVARIANT (reply.rd_ptr_gray == (reply.rd_ptr ^ (reply.rd_ptr >> 1)));
            line_362: `INVARIANT (reply.wr_ptr - binary2(reply.wr_gray_meta) <= 2'd1);
            line_363: `INVARIANT (binary2(reply.wr_gray_meta) - binary2(reply.wr_gray_sync) <= 2'd1);
            line_364: `INVARIANT (binary2(reply.wr_gray_sync) - reply.rd_ptr <= reply.wr_ptr - reply.rd_ptr);
            line_365: `INVARIANT (reply.rd_ptr - binary2(reply.rd_gray_meta) <= 2'd1);
            line_366: `INVARIANT (binary2(reply.rd_gray_meta) - binary2(reply.rd_gray_sync) <= 2'd1);
            line_367: `INVARIANT (binary2(reply.rd_gray_sync) - reply.rd_ptr_seen <= 2'd1);
            line_368: `INVARIANT (reply.wr_ptr - reply.rd_ptr_seen <= 2'd2);
            line_369: `INVARIANT (reply.wr_ptr - reply.rd_ptr <= reply.wr_ptr - reply.rd_ptr_seen);
        end

    // Start-up runs the same in every trace, so each crossing's reset and
    // peer flags are a function of the cycles since the first one.

    wire [1:0] rst_pipe_now = since <= 4'd2 ? 2'b11 : since == 4'd3 ? 2'b10 : 2'b00;
    wire [1:0] peer_up_now  = since <= 4'd4 ? 2'b00 : since == 4'd5 ? 2'b01 : 2'b11;
    wire       ready_now    = ~rst_pipe_now[1] & peer_up_now[1];

    `define STARTUP(f) \
        `INVARIANT (f.wr_rst_pipe == rst_pipe_now && f.rd_rst_pipe == rst_pipe_now); \
        `INVARIANT (f.wr_peer_up == peer_up_now && f.rd_peer_up == peer_up_now); \
        `INVARIANT (f.wr_ready_q == ready_now && f.rd_ready_q == ready_now);

    always @(*) begin
        line_since: `INVARIANT (start == (since == 4'd0) && was_up == (since >= 4'd7)
                              && (start || controller.crossing_rst == (since == 4'd1))
                              && (start || controller.apply_count == 3'd0 && !controller.pending));
        `STARTUP(command)
        `STARTUP(reply)
        `STARTUP(lookup[0].request)
        `STARTUP(lookup[1].request)
        `STARTUP(lookup[2].request)
        `STARTUP(lookup[3].request)
        `STARTUP(lookup[0].response)
        `STARTUP(lookup[1].response)
        `STARTUP(lookup[2].response)
        `STARTUP(lookup[3].response)
    end

    // start-up over, crossings stay up, and nothing moves before
    wire rd_up = lookup[0].request.rd_ready & lookup[1].request.rd_ready
               & lookup[2].request.rd_ready & lookup[3].request.rd_ready
               & lookup[0].response.rd_ready & lookup[1].response.rd_ready
               & lookup[2].response.rd_ready & lookup[3].response.rd_ready
               & command.rd_ready & reply.rd_ready;

    always @(*)
        if (was_up) begin
            line_up: `INVARIANT (up && rd_up);
            line_control: `INVARIANT (!control_rst && !crossing_rst && !controller.pending);
        end else if (!start) begin
            line_idle_env: `INVARIANT (!host_busy && !tracked && !arbiter.host_pending);
            line_idle_queue: `INVARIANT (queued[0] == 4'd0 && queued[1] == 4'd0 && queued[2] == 4'd0 && queued[3] == 4'd0);
            line_idle_control: `INVARIANT (controller.remaining == 3'd0 && !controller.word_valid
                               && controller.pipe_valid == 6'd0 && arbiter.grant == 5'd0
                               && !controller.host_read_last && !controller.host_rsp_return);
        end

    // queue contents against the reads in flight
    function [2:0] count4(input [3:0] bits);
        count4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // queue heads against the arbiter's registered view of them
    generate
        for (i = 0; i < 4; i = i + 1) begin : head_check
            always @(*)
                if (!start) begin
                    if (arbiter.grant[i])
                        line_grant_valid: `INVARIANT (req_valid[i]);
                    if (arbiter.eligible[i] && !arbiter.granted[i] && !arbiter.grant[i])
                        line_short: `INVARIANT (arbiter.short[i] == !req_data[25*i+21]);
                    line_hold: `INVARIANT (hold_count[i] <= POP_DELAY);
                    if (arbiter.eligible[i] && !arbiter.granted[i])
                        line_eligible: `INVARIANT (req_valid[i]);
                end
        end
    endgenerate

`ifndef FIRST_GROUP
    generate
        for (i = 0; i < 4; i = i + 1) begin : queue_check
            localparam WORDS_HERE = WORDS_QUEUE < 0 || WORDS_QUEUE == i;
            wire [4:0] rd_ptr = lookup[i].request.rd_ptr;
            wire [4:0] used   = lookup[i].request.wr_ptr - rd_ptr;
            wire [5:0] outstanding = words[i][0] + words[i][1] + words[i][2] + words[i][3];
            wire [4:0] rsp_count = lookup[i].response.wr_ptr - lookup[i].response.rd_ptr
                                 + {4'd0, rsp_valid[i]};

            genvar s, k;
            for (s = 0; s < 4; s = s + 1) begin : slot
                wire [15:0] match;
                for (k = 0; k < 16; k = k + 1) begin : entry
                    wire [3:0] offset = k[3:0] - rd_ptr[3:0];
                    assign match[k] = ({1'b0, offset} < used)
                                    && lookup[i].request.storage[k][22:21] == s;
                end

                always @(*)
                    if (!start) begin
                        line_405: `INVARIANT_QUEUE ((match == 16'd0 ? 1'b0 : 1'b1) + (req_valid[i] && head_slot[i] == s)
                                == {1'b0, queued[i][s]});
                        line_407: `INVARIANT_QUEUE ((match & (match - 16'd1)) == 16'd0);
                        line_408: `INVARIANT_WORDS (!(queued[i][s] && words[i][s] != 3'd0));
                        line_409: `INVARIANT_WORDS (words[i][s] <= (s[0] ? 3'd4 : 3'd1));
                    end
            end

            always @(*)
                if (!start) begin
                    line_415: `INVARIANT_QUEUE ({2'd0, used} + req_valid[i] == {3'd0, count4(queued[i])});
                    line_416: `INVARIANT_WORDS (arbiter.credit[i].inflight_four == {1'b0, arbiter.credit[i].inflight} + 6'd4);
                    line_417: `INVARIANT_WORDS ({1'b0, arbiter.credit[i].inflight} + {1'b0, rsp_count}
                            <= outstanding + {5'd0, arbiter.returned[i]});
                end
        end
    endgenerate
`endif

    // least-recently-granted order stays a total order
    function first_of(input [1:0] a, input [1:0] b);
        first_of = a < b ? arbiter.ahead[a][b] : !arbiter.ahead[b][a];
    endfunction

    integer a, b, c;
    always @(*)
        if (!start)
            for (a = 0; a < 4; a = a + 1)
                for (b = 0; b < 4; b = b + 1)
                    for (c = 0; c < 4; c = c + 1)
                        if (a != b && b != c && a != c && first_of(a, b) && first_of(b, c))
                            `INVARIANT (first_of(a, c));

    // the lookup queue on the bus went behind all others at its grant
    always @(*)
        if (!start)
            for (a = 0; a < 4; a = a + 1)
                for (b = 0; b < 4; b = b + 1)
                    if (a != b && (arbiter.granted[a] || !arbiter.burst_start && controller.source == a
                                   && controller.remaining >= 3'd3 && !controller.write))
                        `INVARIANT (first_of(b, a));

    // The host reply token runs from the controller's burst registers down the
    // tag pipeline to host_rsp_return.
    function token(input [12:0] tag, input read_only);
        token = tag[10:8] == 3'd4 && tag[5] && tag[0] && (!read_only || tag[12]);
    endfunction

    wire [3:0] host_tokens =
        {3'd0, controller.remaining != 3'd0 && controller.source == 3'd4 && controller.respond}
      + {3'd0, controller.word_valid && token(controller.word_tag, 1'b0)}
      + {3'd0, controller.pipe_valid[1] && token(controller.pipe_tag[1], 1'b0)}
      + {3'd0, controller.pipe_valid[2] && token(controller.pipe_tag[2], 1'b0)}
      + {3'd0, controller.pipe_valid[3] && token(controller.pipe_tag[3], 1'b0)}
      + {3'd0, controller.pipe_valid[4] && token(controller.pipe_tag[4], 1'b0)}
      + {3'd0, controller.pipe_valid[5] && token(controller.pipe_tag[5], 1'b1)}
      + {3'd0, controller.host_read_last}
      + {3'd0, controller.host_rsp_return};

    // one grant at a time, and a burst with it
    always @(*)
        if (!start) begin
            line_grant: `INVARIANT ((arbiter.grant & (arbiter.grant - 5'd1)) == 5'd0);
            line_granted: `INVARIANT ((arbiter.granted & (arbiter.granted - 5'd1)) == 5'd0);
            line_burst: `INVARIANT (burst_start == (arbiter.grant != 5'd0));
            line_remaining: `INVARIANT (controller.remaining <= 3'd4);
            if (controller.remaining != 3'd0 && controller.source <= 3'd3)
                line_lookup_read: `INVARIANT (controller.access && !controller.write && !controller.lead);
            if (arbiter.grant != 5'd0)
                line_grant_short: `INVARIANT (arbiter.grant_short == (!arbiter.grant[4] && burst_len == 3'd1));
            for (a = 0; a < 4; a = a + 1)
                if (arbiter.granted[a])
                    `INVARIANT (controller.source == a && controller.index == 2'd0
                                && (controller.remaining == 3'd1 || controller.remaining == 3'd4));
            line_few: `INVARIANT (controller.few == (controller.remaining <= 3'd2));
            line_none: `INVARIANT (controller.none == (controller.remaining == 3'd0));
            if (controller.lead)
                line_lead: `INVARIANT (controller.remaining != 3'd0 && controller.index == 2'd0);
            if (controller.remaining != 3'd0 || controller.lead)
                line_source: `INVARIANT (controller.source <= 3'd4);
            if (controller.lead || (controller.remaining != 3'd0 && controller.write))
                line_host_only: `INVARIANT (controller.source == 3'd4);
        end

    // word index against the burst length of a lookup read
    function tag_consistent(input [12:0] tag);
        tag_consistent = !tag[12] || tag[10:8] > 3'd3
                      || (tag[1] ? tag[5] == (tag[7:6] == 2'd3) : tag[5] && tag[7:6] == 2'd0);
    endfunction

    always @(*)
        if (!start) begin
            if (controller.remaining != 3'd0 && controller.source <= 3'd3)
                line_index: `INVARIANT (controller.tag[0] ? {1'b0, controller.index} + controller.remaining == 3'd4
                                                         : controller.remaining == 3'd1 && controller.index == 2'd0);
            if (controller.word_valid)
                line_word_index: `INVARIANT (tag_consistent(controller.word_tag));
            for (a = 1; a <= 6; a = a + 1)
                if (controller.pipe_valid[a])
                    `INVARIANT (tag_consistent(controller.pipe_tag[a]));
        end

    // no burst is ever killed
    always @(*)
        if (was_up) begin
            if (controller.remaining != 3'd0)
                line_kill: `INVARIANT (!controller.kill);
            if (controller.word_valid)
                line_word_kill: `INVARIANT (!controller.word_kill);
            line_pipe_kill: `INVARIANT ((controller.pipe_kill & controller.pipe_valid) == 6'd0);
        end

    // host command decode
    // The arbiter decodes the command head over two cycles, so the fields
    // are checked against copies of its inputs one cycle back.
    reg [1:0]  cmd_steady;
    reg [2:0]  host_since;
    reg [44:0] cmd_1;
    reg [20:0] clear_index_1;
    reg        clear_1, clear_none_1;
    reg [20:0] clear_left_1;
    reg [1:0]  op_1;
    always @(posedge clk) begin
        if (start || command.rd_load)
            cmd_steady <= 2'd0;
        else if (cmd_steady != 2'd3)
            cmd_steady <= cmd_steady + 2'd1;

        if (start)
            host_since <= 3'd7;
        else if (arbiter.grant[4])
            host_since <= 3'd1;
        else if (host_since != 3'd7)
            host_since <= host_since + 3'd1;

        cmd_1         <= cmd_data[188:144];
        clear_index_1 <= arbiter.clear_index;
        clear_1       <= arbiter.clear;
        clear_none_1  <= arbiter.clear_none;
        clear_left_1  <= arbiter.clear_left;
        op_1          <= arbiter.op;
    end

    always @(*)
        if (since >= 4'd2) begin
            line_op: `INVARIANT (arbiter.op == cmd_1[44:43] && arbiter.clear_none == (cmd_1[20:0] == 21'd0)
                               && arbiter.clear_left == cmd_1[20:0] - clear_index_1);
            line_host_last: `INVARIANT (arbiter.host_last == (!clear_1 || clear_none_1 || clear_left_1 == 21'd1));
            line_host_len: `INVARIANT (arbiter.host_len == (clear_1 ? (clear_none_1 ? 3'd0 : 3'd1)
                                                          : op_1 == 2'd0 ? 3'd0 : cmd_1[42] ? 3'd4 : 3'd1));
            if (cmd_valid && cmd_steady != 2'd0)
                line_cmd_steady: `INVARIANT (cmd_1 == cmd_data[188:144]);
            if (cmd_valid && cmd_steady >= 2'd2)
                line_cmd_settled: `INVARIANT (op_1 == cmd_data[188:187] && clear_1 == (cmd_data[188:187] == 2'd3)
                                            && clear_none_1 == (cmd_data[164:144] == 21'd0));
            if (cmd_valid && cmd_steady >= 2'd2 && host_since >= 3'd3)
                line_index_steady: `INVARIANT (clear_index_1 == arbiter.clear_index);
            if (arbiter.eligible[4] && !arbiter.host_pending)
                line_eligible_steady: `INVARIANT (cmd_steady != 2'd0);
            if (arbiter.grant[4])
                line_host_grant: `INVARIANT (cmd_valid && cmd_steady >= 2'd2 && host_since >= 3'd4);
            line_host_since: `INVARIANT (host_since != 3'd0 && arbiter.granted[4] == (host_since == 3'd1));
            if (host_since != 3'd7)
                line_host_age: `INVARIANT (arbiter.host_age < {6'd0, host_since} && !arbiter.host_due);
            if (controller.lead)
                line_lead_since: `INVARIANT (host_since == 3'd1);
            if (controller.source == 3'd4 && !controller.lead && controller.remaining != 3'd0)
                line_host_words: `INVARIANT (host_since >= 3'd2 && {1'b0, host_since} + {1'b0, controller.remaining} <= 4'd6);
            if (arbiter.burst_start)
                line_grant_ready: `INVARIANT (!controller.lead && controller.remaining <= (controller.write ? 3'd0 : 3'd1));
            if (host_since == 3'd1)
                line_host_lead: `INVARIANT (controller.lead && controller.source == 3'd4);
            if (host_since == 3'd2)
                line_host_first: `INVARIANT (controller.source == 3'd4 && !controller.lead && controller.remaining != 3'd0
                                           && (controller.respond || controller.write));
        end

    // cycles until the controller takes the next burst, with no new grant
    function [2:0] drain(input [2:0] left, input lead, input write);
        reg [2:0] issue;
        begin
            issue = write ? left : (left > 3'd2 ? left - 3'd2 : 3'd0);
            drain = issue + {2'd0, lead};
        end
    endfunction

    wire [2:0] bus_left = arbiter.burst_start
                        ? (arbiter.grant_short ? 3'd0 : 3'd1 + drain(burst_len == 3'd0 ? 3'd1 : burst_len, arbiter.grant[4], burst_write))
                        : drain(controller.remaining, controller.lead, controller.write);

    always @(*)
        if (!start && arbiter.host_due && arbiter.eligible[4] && !arbiter.grant[4] && !arbiter.granted[4])
            line_host_due: `INVARIANT ({7'd0, bus_left} + host_wait <= 10'd514);

    // words granted to each queue and not yet written back
    generate
        for (i = 0; i < 4; i = i + 1) begin : inflight_check
            wire [4:0] in_pipe =
                  {4'd0, controller.pipe_valid[1] && controller.pipe_tag[1][12] && controller.pipe_tag[1][10:8] == i}
                + {4'd0, controller.pipe_valid[2] && controller.pipe_tag[2][12] && controller.pipe_tag[2][10:8] == i}
                + {4'd0, controller.pipe_valid[3] && controller.pipe_tag[3][12] && controller.pipe_tag[3][10:8] == i}
                + {4'd0, controller.pipe_valid[4] && controller.pipe_tag[4][12] && controller.pipe_tag[4][10:8] == i}
                + {4'd0, controller.pipe_valid[5] && controller.pipe_tag[5][12] && controller.pipe_tag[5][10:8] == i}
                + {4'd0, controller.pipe_valid[6] && controller.pipe_tag[6][12] && controller.pipe_tag[6][10:8] == i}
                + {4'd0, controller.word_valid && controller.word_tag[12] && controller.word_tag[10:8] == i}
                + (controller.remaining != 3'd0 && controller.source == i ? {2'd0, controller.remaining} : 5'd0);

            always @(*)
                if (!start)
                    line_inflight: `INVARIANT (arbiter.credit[i].inflight == in_pipe + {4'd0, arbiter.returned[i]});
        end
    endgenerate

    // response strobes follow the last pipe stage
    reg [3:0] rsp_return_1;
    always @(posedge clk)
        rsp_return_1 <= rsp_return;

    generate
        for (i = 0; i < 4; i = i + 1) begin : strobe_check
            always @(*)
                if (since >= 4'd2) begin
                    line_return: `INVARIANT (rsp_return[i] == (controller.pipe_valid[6] && controller.pipe_tag[6][12]
                                                             && controller.pipe_tag[6][10:8] == i));
                    line_returned: `INVARIANT (arbiter.returned[i] == rsp_return_1[i]);
                    if (was_up)
                        line_write: `INVARIANT (rsp_write[i] == rsp_return[i]);
                end
        end
    endgenerate

    always @(*)
        if (!start && !was_up)
            line_idle_strobes: `INVARIANT (rsp_return == 4'd0 && rsp_write == 4'd0 && arbiter.returned == 4'd0
                                          && !host_rsp_write && host_since == 3'd7
                                          && arbiter.credit[0].inflight == 5'd0 && arbiter.credit[1].inflight == 5'd0
                                          && arbiter.credit[2].inflight == 5'd0 && arbiter.credit[3].inflight == 5'd0);

    // host command
    wire [1:0] command_count = command.wr_ptr - command.rd_ptr + {1'b0, cmd_valid};
    always @(*)
        if (!start) begin
            line_442: `INVARIANT (host_busy == (command_count != 2'd0 || arbiter.host_pending));
            line_443b: `INVARIANT (host_tokens == {3'd0, arbiter.host_pending});
            if (controller.remaining != 3'd0 && controller.source == 3'd4 && controller.respond)
                line_token_burst: `INVARIANT (arbiter.host_pending);
            if (controller.host_read_last)
                line_token_read: `INVARIANT (arbiter.host_pending);
            line_443: `INVARIANT (command_count <= 2'd1);
            if (arbiter.host_pending)
                line_444: `INVARIANT (command_count == 2'd0 || arbiter.pop_host);
            if (arbiter.pop_host)
                line_444b: `INVARIANT (arbiter.host_pending && command_count == 2'd1 && arbiter.granted[4] && cmd_valid);
            line_clear_op: `INVARIANT (arbiter.clear == (arbiter.op == 2'd3));
            if (controller.source == 3'd4 && controller.remaining != 3'd0 && !controller.respond)
                line_clear_burst: `INVARIANT (controller.remaining == 3'd1 && controller.write);
            if (controller.source == 3'd4 && (controller.remaining != 3'd0 || controller.lead))
                line_host_burst: `INVARIANT (arbiter.host_age <= 9'd7 && !arbiter.host_due);
            if (arbiter.eligible[4])
                line_host_eligible: `INVARIANT (arbiter.host_pending ? arbiter.granted[4] : cmd_valid);
            if (arbiter.host_due) begin
                line_445: `INVARIANT (arbiter.host_age == 9'd511 && host_wait >= 10'd511);
            end else begin
                line_447: `INVARIANT (host_wait == {1'b0, arbiter.host_age} && arbiter.host_age <= 9'd510);
            end
        end

    // the tracked read in its queue
    wire [4:0] tracked_wr_ptr = queue_wr_ptr[tracked_queue];
    wire [4:0] tracked_rd_ptr = queue_rd_ptr[tracked_queue];
    wire [4:0] tracked_meta   = binary5(pointers_meta(tracked_queue));
    wire [4:0] tracked_sync   = binary5(pointers_sync(tracked_queue));

    function [4:0] pointers_meta(input [1:0] q);
        case (q)
            2'd0: pointers_meta = lookup[0].request.wr_gray_meta;
            2'd1: pointers_meta = lookup[1].request.wr_gray_meta;
            2'd2: pointers_meta = lookup[2].request.wr_gray_meta;
            default: pointers_meta = lookup[3].request.wr_gray_meta;
        endcase
    endfunction
    function [4:0] pointers_sync(input [1:0] q);
        case (q)
            2'd0: pointers_sync = lookup[0].request.wr_gray_sync;
            2'd1: pointers_sync = lookup[1].request.wr_gray_sync;
            2'd2: pointers_sync = lookup[2].request.wr_gray_sync;
            default: pointers_sync = lookup[3].request.wr_gray_sync;
        endcase
    endfunction
    function [1:0] stored_slot(input [1:0] q, input [3:0] position);
        case (q)
            2'd0: stored_slot = lookup[0].request.storage[position][22:21];
            2'd1: stored_slot = lookup[1].request.storage[position][22:21];
            2'd2: stored_slot = lookup[2].request.storage[position][22:21];
            default: stored_slot = lookup[3].request.storage[position][22:21];
        endcase
    endfunction

    wire passed_wr   = tracked_wr_ptr - tracked_ptr - 5'd1 < 5'd16;
    wire passed_meta = tracked_meta - tracked_ptr - 5'd1 < 5'd16;
    wire passed_sync = tracked_sync - tracked_ptr - 5'd1 < 5'd16;
    wire loaded      = tracked_rd_ptr - tracked_ptr - 5'd1 < 5'd16;

`ifdef PIPELINES
`ifdef PIPE_GROUP
    `define INVARIANT_PIPE assert
`else
    `define INVARIANT_PIPE assume
`endif
    // A held label answer leaves its label slot free and no next-hop read of
    // its context queued, and a context's label read is queued behind its own
    // next-hop read.
    generate
        for (i = 0; i < 4; i = i + 1) begin : order_check
            wire [4:0] rd_ptr = lookup[i].request.rd_ptr;
            wire [4:0] used   = lookup[i].request.wr_ptr - rd_ptr;

            genvar x, k;
            for (x = 0; x < 2; x = x + 1) begin : stage
                wire [15:0] label_match, hop_match;
                wire [3:0]  label_place [0:16];
                wire [3:0]  hop_place [0:16];
                assign label_place[0] = 4'd0;
                assign hop_place[0] = 4'd0;
                for (k = 0; k < 16; k = k + 1) begin : entry
                    wire [3:0] offset = k[3:0] - rd_ptr[3:0];
                    wire [1:0] slot = lookup[i].request.storage[k][22:21];
                    assign label_match[k] = {1'b0, offset} < used && slot == 2 * x;
                    assign hop_match[k]   = {1'b0, offset} < used && slot == 2 * x + 1;
                    assign label_place[k + 1] = label_place[k] | (label_match[k] ? offset : 4'd0);
                    assign hop_place[k + 1] = hop_place[k] | (hop_match[k] ? offset : 4'd0);
                end
                wire label_stored = label_match != 16'd0;
                wire hop_stored = hop_match != 16'd0;

                always @(*)
                    if (!start) begin
                        if (held[i][x])
                            line_held: `INVARIANT_PIPE (!queued[i][2 * x] && words[i][2 * x] == 3'd0);
                        if (held[i][x] || words[i][2 * x] != 3'd0)
                            line_hop_after: `INVARIANT_PIPE (!queued[i][2 * x + 1]);
                        if (label_stored && hop_stored)
                            line_label_behind: `INVARIANT_PIPE (label_place[16] > hop_place[16]);
                        if (req_valid[i] && head_slot[i] == 2 * x)
                            line_label_head: `INVARIANT_PIPE (!hop_stored);
                        if (!was_up)
                            line_held_idle: `INVARIANT_PIPE (!held[i][x]);
                    end
            end
        end
    endgenerate
`endif

`ifdef SPACE
    // The response space never holds back a grant: a visible queue head fits
    // in the free count the arbiter registered, with SPACE words to spare.
    generate
        for (i = 0; i < 4; i = i + 1) begin : space_check
            wire [5:0] need = (req_data[25*i+21] ? 6'd4 : 6'd1) + `SPACE;
            always @(*)
                if (was_up && req_valid[i])
                    line_space: assert ({1'b0, arbiter.credit[i].inflight} + need <= {1'b0, arbiter.free[5*i +: 5]});
        end
    endgenerate
`endif

`ifndef FIRST_GROUP
    always @(*)
        if (!start && pending) begin
            line_488: `INVARIANT_QUEUE (age != 8'd0);
            line_489: `INVARIANT_QUEUE (queued[tracked_queue][tracked_slot]);
            line_490: `INVARIANT_QUEUE (passed_wr);
            line_491: `INVARIANT_QUEUE (age != 8'd1 || !passed_meta);
            line_492: `INVARIANT_QUEUE (age == 8'd1 || passed_meta);
            line_493: `INVARIANT_QUEUE (age > 8'd2 || !passed_sync);
            line_494: `INVARIANT_QUEUE (age <= 8'd2 || passed_sync);
            if (loaded) begin
                line_496: `INVARIANT_QUEUE (at_head && head_slot[tracked_queue] == tracked_slot);
            end else begin
                line_498: `INVARIANT_QUEUE (stored_slot(tracked_queue, tracked_ptr[3:0]) == tracked_slot);
            end
        end
`endif
`endif

`ifdef RANK
    // Ranking of the tracked read. Once the first entry in front of it is
    // eligible, and at the latest from the cycle it would be eligible in an
    // empty queue, its queue always holds an eligible head, so the queue is
    // a candidate in every cycle but the two after each of its grants, and
    // least recently granted order lets each other queue win at most once
    // between two grants of it. The rank bounds the cycles to the tracked
    // grant by the burst on the bus, the entries ahead in its own queue, one
    // burst of each other queue per round, the host once it may be due, and
    // the idle picks after a label grant of its own queue. Age plus rank
    // never grows from then on, and a burst granted before only while no
    // entry of the queue was eligible, which the entries' write order limits.
    // The wait properties follow from the bound on age plus rank.
    localparam [7:0] WAIT_OWN_LABEL = `WAIT_LABEL;
    localparam [7:0] WAIT_OWN_HOP   = `WAIT_HOP;

    reg [3:0] ahead_mask;
    wire [1:0] q = tracked_queue;
    wire [3:0] head_bit = 4'd1 << head_slot[q];
    wire [3:0] ahead_now = ahead_mask & ~(arbiter.grant[q] ? head_bit : 4'd0);
    wire       own_label_grant = pending && arbiter.grant[q] && (ahead_mask & head_bit) != 4'd0 && !head_slot[q][0];

    always @(posedge clk)
        if (start)
            ahead_mask <= 4'd0;
        else if (track)
            ahead_mask <= queued[track_queue]
                        & ~(arbiter.grant[track_queue] ? 4'd1 << head_slot[track_queue] : 4'd0);
        else
            ahead_mask <= ahead_now;

    // a label of the tracked queue granted in the cycle before
    wire label_picked = arbiter.granted[q] && controller.remaining == 3'd1;

    function [2:0] count_bits(input [3:0] bits);
        count_bits = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    wire [2:0] rounds = count_bits(ahead_now);
    wire [7:0] own_work = (ahead_now[0] ? 8'd3 : 8'd0) + (ahead_now[1] ? 8'd4 : 8'd0)
                        + (ahead_now[2] ? 8'd3 : 8'd0) + (ahead_now[3] ? 8'd4 : 8'd0);

`ifdef PIPELINES
    // With the stage order, a context's next-hop reads are granted one after
    // the other only with a label grant of the same queue between them. A
    // context is free while one next-hop grant can still come without such a
    // label grant: its next-hop read queued, its label answer held, or its
    // label read granted and not yet answered. r grants of a queue with f
    // free contexts hold at most min(r, f) + (r - min(r, f)) / 2 next-hop
    // reads of 4 cycles, and label reads of one cycle for the rest.
    function [7:0] other_cost(input [2:0] r, input [1:0] f);
        reg [2:0] at_once, hops;
        begin
            at_once = r < {1'b0, f} ? r : {1'b0, f};
            hops = at_once + ((r - at_once) >> 1);
            other_cost = 8'd3 * {5'd0, hops} + {5'd0, r};
        end
    endfunction

    function [1:0] free_contexts(input [1:0] queue);
        reg [3:0] granted_now;
        reg [1:0] count;
        integer   x;
        begin
            granted_now = arbiter.grant[queue] ? 4'd1 << head_slot[queue] : 4'd0;
            count = 2'd0;
            for (x = 0; x < 2; x = x + 1)
                if ((queued[queue][2 * x + 1] && !granted_now[2 * x + 1]) || held[queue][x]
                    || words[queue][2 * x] != 3'd0 || granted_now[2 * x])
                    count = count + 2'd1;
            free_contexts = count;
        end
    endfunction
`endif

    reg [7:0] other_work;
    integer   other;
    always @(*) begin
        other_work = 8'd0;
        for (other = 0; other < 4; other = other + 1)
            if (other != q)
`ifdef PIPELINES
                other_work = other_work + other_cost(rounds
                           + (arbiter.grant[q] ? 3'd1 : {2'd0, first_of(other, q) && !arbiter.grant[other]}),
                             free_contexts(other));
`else
                other_work = other_work + 8'd4 * ({5'd0, rounds}
                           + (arbiter.grant[q] ? 8'd1 : {7'd0, first_of(other, q) && !arbiter.grant[other]}));
`endif
    end

    wire [7:0] wait_own  = hop ? WAIT_OWN_HOP : WAIT_OWN_LABEL;
    wire [9:0] host_near = {1'b0, arbiter.host_age} + {2'd0, wait_own} + LOAD - {2'd0, age};
    wire [7:0] host_work = !arbiter.grant[4] && (arbiter.host_due || host_near >= 10'd510) ? 8'd7 : 8'd0;
    wire [7:0] idle_work = own_label_grant ? 8'd2 : label_picked ? 8'd1 : 8'd0;
    wire [7:0] rank = 8'd1 + {5'd0, bus_left} + own_work + other_work + host_work + idle_work;

    // entries of the tracked queue in front of the tracked one
    generate
        for (i = 0; i < 4; i = i + 1) begin : in_front
            wire [4:0] rd_ptr = lookup[i].request.rd_ptr;
            wire [4:0] in_front = tracked_ptr - rd_ptr;
            genvar s, k;
            for (s = 0; s < 4; s = s + 1) begin : slot
                wire [15:0] match;
                for (k = 0; k < 16; k = k + 1) begin : entry
                    wire [3:0] offset = k[3:0] - rd_ptr[3:0];
                    assign match[k] = {1'b0, offset} < in_front && lookup[i].request.storage[k][22:21] == s;
                end
                wire front = (match != 16'd0 && in_front <= 5'd4)
                           || (req_valid[i] && head_slot[i] == s && !(rd_ptr == tracked_ptr + 5'd1));

                always @(*)
                    if (!start && pending && tracked_queue == i)
                        line_rank_front: assert (ahead_mask[s] == front);
            end
        end
    endgenerate

    always @(*)
        if (!start && pending) begin
            if (loaded)
                line_rank_loaded: assert (age >= 8'd4);
            if (age >= 8'd4)
                line_rank_valid: assert (req_valid[q]);
            if (at_head && arbiter.eligible[q] && !arbiter.granted[q] && !arbiter.grant[q])
                line_rank_load: assert (age >= LOAD);
            line_rank_ahead: assert ((ahead_mask & ~queued[q]) == 4'd0 && !ahead_mask[tracked_slot]);
`ifdef PIPELINES
            if (hop)
                line_rank_order: assert (!ahead_mask[{tracked_slot[1], 1'b0}]);
`endif
            if (age >= LOAD)
                line_rank_eligible: assert (arbiter.eligible[q] && req_valid[q]);
            if ({5'd0, rounds} + age >= 8'd4)
                line_rank_early_valid: assert (req_valid[q]);
            if ({5'd0, rounds} + age >= 8'd5)
                line_rank_early: assert (arbiter.eligible[q]);
            if (!arbiter.burst_start && controller.remaining != 3'd0 && controller.source != {1'b0, q}
                && controller.source <= 3'd3 && bus_left != 3'd0)
                line_rank_behind: assert (!first_of(controller.source[1:0], q));
            if (!granted) begin
                line_rank: assert ({2'd0, age} + {2'd0, rank} <= {2'd0, wait_own} + LOAD);
            end else begin
                line_rank_wait: assert (age - LOAD <= wait_own);
            end
        end
`endif

`ifdef COVER_REACH
    // a tracked read of each kind that waits, on a trace from reset
    always @(*)
        if (!start) begin
            line_reach_label: cover (granted && !hop && wait_cycles >= `COVER_REACH);
            line_reach_hop: cover (granted && hop && wait_cycles >= `COVER_REACH);
        end
`endif
`ifdef COVER_SWEEP
    // every wait from 40 up, to find the longest one within the depth
    genvar w;
    generate
        for (w = 40; w <= 72; w = w + 1) begin : sweep
            always @(*)
                if (!start) begin
                    cover (granted && !hop && wait_cycles == w);
                    cover (granted && hop && wait_cycles == w);
                end
        end
    endgenerate
`endif
endmodule
