// SRAM arbiter: least recently granted first over the four lookup request
// queues, one whole entry per grant, and the host command queue only when no
// lookup queue holds an eligible read or the host has waited HOST_WAIT cycles. A lookup is eligible only when its
// response queue has room for every word of the entry on top of the words
// already granted and not yet written back, so a reader that stops popping
// only stops itself. Eligibility and the grant are both registered, and the
// grant selects the queue heads that the controller loads in the next cycle.
module gw_sram_arb #(
    parameter HOST_WAIT = 511
) (
    input              clk,
    input              rst,
    input              hold,
    input              ready,

    input      [3:0]   req_valid,
    input      [99:0]  req_data,
    output     [3:0]   req_pop,
    input      [19:0]  rsp_free,
    input      [3:0]   rsp_return,

    input              host_valid,
    input      [188:0] host_cmd,
    output             host_pop,
    input      [1:0]   host_rsp_free,
    input              host_rsp_return,

    output reg         burst_start,
    output     [20:0]  burst_addr,
    output     [2:0]   burst_len,
    output             burst_write,
    output     [143:0] burst_wdata,
    output     [2:0]   burst_source,
    output     [3:0]   burst_tag,
    output             burst_respond
);
    localparam OP_WRITE = 2'd1;
    localparam OP_CLEAR = 2'd3;

    reg  [4:0] grant;
    reg        grant_short;
    reg  [4:0] eligible;
    reg  [4:0] short;

    // Credits come back for every word that passes the response stage,
    // also for a killed burst whose words never reach the FIFO.
    reg  [19:0] free;
    reg  [3:0]  returned;

    always @(posedge clk) begin
        free     <= rsp_free;
        returned <= rst ? 4'd0 : rsp_return;
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : credit
            wire       four = req_data[25*i+21];
            reg  [4:0] inflight;
            reg  [5:0] inflight_four;
            reg  [4:0] delta;

            // The step is formed apart from the adder, so each count is one
            // carry chain.
            always @(*)
                case ({grant[i], four, returned[i]})
                    3'b100:  delta = 5'd1;
                    3'b110:  delta = 5'd4;
                    3'b111:  delta = 5'd3;
                    3'b001,
                    3'b011:  delta = 5'h1f;
                    default: delta = 5'd0;
                endcase

            always @(posedge clk)
                if (rst) begin
                    inflight      <= 5'd0;
                    inflight_four <= 6'd4;
                end else begin
                    inflight      <= inflight + delta;
                    inflight_four <= inflight_four + {delta[4], delta};
                end

            // The queue head is visible until the pop in the grant cycle
            // takes effect, so a requester is masked in the pick for two
            // cycles from its grant, and the count has caught up by then.
            always @(posedge clk)
                if (rst)
                    eligible[i] <= 1'b0;
                else
                    eligible[i] <= req_valid[i]
                                 & (four ? (inflight_four <= {1'b0, free[5*i +: 5]})
                                         : (inflight < free[5*i +: 5]));

            always @(posedge clk)
                short[i] <= ~four;
        end
    endgenerate

    // host command state
    reg         host_pending;
    reg  [20:0] clear_index;
    reg         host_last;
    reg  [20:0] host_base;
    reg  [2:0]  host_len;
    reg  [1:0]  op;
    reg         clear;
    wire        four        = host_cmd[186];
    wire [20:0] host_addr   = host_cmd[185:165];
    wire [20:0] clear_count = host_cmd[164:144];

    // The operation of the queue head is decoded into flops, because the
    // clear flag gates all of the write data. A head is granted two cycles
    // after it loads at the earliest, and every field below has settled by
    // then.
    always @(posedge clk) begin
        op    <= host_cmd[188:187];
        clear <= (host_cmd[188:187] == OP_CLEAR);
    end

    // The last-burst flag of a clear is formed in two stages. The next host
    // grant is at least three cycles after clear_index moves.
    reg  [20:0] clear_left;
    reg         clear_none;

    always @(posedge clk) begin
        clear_left <= clear_count - clear_index;
        clear_none <= (clear_count == 21'd0);
        host_last  <= ~clear | clear_none | (clear_left == 21'd1);
        host_base  <= clear ? host_addr + clear_index : host_addr;
        if (clear)
            host_len <= clear_none ? 3'd0 : 3'd1;
        else if (op == 2'd0)
            host_len <= 3'd0;
        else
            host_len <= four ? 3'd4 : 3'd1;
    end

    // A clear cut short by a reset of its queue must not leave its index
    // behind for the next clear.
    always @(posedge clk)
        if (rst) begin
            host_pending <= 1'b0;
            clear_index  <= 21'd0;
        end else begin
            if (grant[4] & host_last)
                host_pending <= 1'b1;
            else if (host_rsp_return)
                host_pending <= 1'b0;
            if (grant[4])
                clear_index <= host_last ? 21'd0 : clear_index + 1'b1;
            else if (~host_valid)
                clear_index <= 21'd0;
        end

    always @(posedge clk)
        if (rst)
            eligible[4] <= 1'b0;
        else
            eligible[4] <= host_valid & ~host_pending & (host_rsp_free != 2'd0);

    // A host burst is never taken as short, so the next burst waits for
    // the controller, which also leaves an idle cycle in front of it.
    always @(posedge clk)
        short[4] <= 1'b0;

    // host age
    // The host goes last, so that a lookup read never waits for a table
    // write or a clear word. A queue masked after its grant still holds its
    // eligible read, so the host cannot slip into the mask either. The host
    // goes first once it has waited HOST_WAIT cycles, which is longer than any
    // run of eligible lookup reads can last.
    reg  [8:0] host_age;
    reg        host_due;

    always @(posedge clk)
        if (rst) begin
            host_age <= 9'd0;
            host_due <= 1'b0;
        end else begin
            if (grant[4] || !eligible[4])
                host_age <= 9'd0;
            else if (!host_due)
                host_age <= host_age + 9'd1;
            host_due <= !grant[4] && eligible[4] && host_age >= HOST_WAIT - 1;
        end

    // Least recently granted first among the lookups. ahead[i][j] (i < j) is
    // set while i goes before j, and a grant moves its requester behind all
    // others.
    reg  [3:0] ahead [0:3];
    // The pick is cut at a kept net, so the grant and the short flag of the
    // winner each take only a few LUT levels after it.
    // The host is a candidate only when it may win, so that every cycle with
    // a candidate has a winner and starts a burst.
    reg  [4:0] granted;
    wire       host_gate = host_due | ~|eligible[3:0];
    wire [4:0] candidate = eligible & ~grant & ~granted & {host_gate, 4'b1111};
    (* keep *)
    reg  [3:0] unbeaten;
    integer    m, n;
    always @(*)
        for (m = 0; m < 4; m = m + 1) begin
            unbeaten[m] = ~(host_due & candidate[4]);
            for (n = 0; n < 4; n = n + 1)
                if (n < m)
                    unbeaten[m] = unbeaten[m] & (~candidate[n] | ~ahead[n][m]);
                else if (n > m)
                    unbeaten[m] = unbeaten[m] & (~candidate[n] | ahead[m][n]);
        end

    wire [4:0] first = candidate & {1'b1, unbeaten};

`ifdef SIM
    always @(posedge clk)
        if (!rst && candidate != 5'd0 && first == 5'd0)
            $error("%m: a candidate without a winner");
`endif

    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : order
            for (j = 0; j < 4; j = j + 1) begin : pair
                if (j > i) begin : kept
                    always @(posedge clk)
                        if (rst)
                            ahead[i][j] <= 1'b1;
                        else if (grant[i])
                            ahead[i][j] <= 1'b0;
                        else if (grant[j])
                            ahead[i][j] <= 1'b1;
                end
            end
        end
    endgenerate

    // The controller takes a burst at the end of the grant cycle, so the
    // current burst must be on its last word then. A burst loaded in this
    // cycle allows that only when it is a single word.
    wire allow = ~hold & (burst_start ? grant_short : ready);

    always @(posedge clk)
        if (rst) begin
            grant       <= 5'd0;
            granted     <= 5'd0;
            burst_start <= 1'b0;
        end else begin
            granted     <= grant;
            grant       <= allow ? first : 5'd0;
            burst_start <= allow & (candidate != 5'd0);
        end

    always @(posedge clk)
        grant_short <= |(first & short);

    // The host head is popped a cycle after its grant to keep the wide
    // command queue off the grant path. The pending flag masks it meanwhile.
    reg pop_host;
    always @(posedge clk)
        pop_host <= ~rst & grant[4] & host_last;

    assign req_pop  = grant[3:0];
    assign host_pop = pop_host;

    // burst fields of the granted head
    reg [24:0] lookup;
    always @(*) begin
        lookup = 25'd0;
        for (n = 0; n < 4; n = n + 1)
            lookup = lookup | (req_data[25*n +: 25] & {25{grant[n]}});
    end

    assign burst_source  = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};
    assign burst_tag     = grant[4] ? 4'd0 : lookup[24:21];
    assign burst_respond = grant[4] & host_last;
    assign burst_wdata   = clear ? 144'd0 : host_cmd[143:0];
    assign burst_write   = grant[4] & ((op == OP_WRITE) | clear);
    assign burst_addr    = (host_base & {21{grant[4]}}) | lookup[20:0];
    assign burst_len     = grant[4] ? host_len : (lookup[21] ? 3'd4 : 3'd1);
endmodule
