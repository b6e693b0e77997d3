// Dependent lookup and entropy hash for the two contexts of one pipeline.
//
// Each context has its own state machine (label read, next-address step,
// next-hop read), and both share the request and response FIFOs of the lookup
// crossing, whose entries carry the context and an epoch. A context's request
// is taken in the cycle after its step and its done pulse falls in its step
// cycle, so a context that holds its outputs for two cycles is seen once.
// With groups enabled, a label entry can name a group of next hops. The hash
// byte of the context and the member count are taken as the entry returns,
// and the member is formed in the next-address step with one adder.

module gw_lookup (
    input              clk,
    input              rst,
    input              phase,

    // contexts, index 0 encapsulating, 1 decapsulating
    input      [1:0]   req,
    input      [159:0] label_stack,
    output reg [1:0]   done,
    output     [3:0]   status,
    output reg [1:0]   pop,
    output     [39:0]  label,
    output     [5:0]   port,
    output     [95:0]  mac,
    output     [63:0]  ip,
    output     [63:0]  hash,

    // lookup crossing
    output reg         lk_req_valid,
    output reg [24:0]  lk_req_data,
    input              lk_req_ready,
    input              lk_rsp_valid,
    input      [42:0]  lk_rsp_data,
    output reg         lk_rsp_pop,
    input              lk_up,

    // groups enable, then the byte swap of each context
    input      [2:0]   groups
);

    localparam [2:0] IDLE       = 3'd0,
                     LABEL_REQ  = 3'd1,
                     LABEL_WAIT = 3'd2,
                     NEXT_ADDR  = 3'd3,
                     HOP_REQ    = 3'd4,
                     HOP_WAIT   = 3'd5,
                     FINISH     = 3'd6,
                     MEMBER     = 3'd7;

    localparam [1:0] OK = 2'd0, LABEL_INVALID = 2'd1, HOP_INVALID = 2'd2, ABORTED = 2'd3;

    reg  [2:0]  state [0:1];
    reg  [1:0]  result [0:1];
    reg  [13:0] hop_index [0:1];
    reg  [20:0] address [0:1];
    reg         hop_type_ok [0:1];
    reg         group_read [0:1];
    reg  [19:0] label_out [0:1];
    reg  [2:0]  port_out [0:1];
    reg  [47:0] mac_out [0:1];
    reg  [31:0] ip_out [0:1];
    reg  [31:0] hash_out [0:1];
    reg  [1:0]  hash_wait;

    // epoch
    // The core reset steps the epoch instead of clearing it, so a response
    // still on its way from before the reset can never match a new request.
    reg        up_q;
    reg        rst_q;
    reg  [1:0] epoch;

    initial begin
        rst_q = 1'b0;
        epoch = 2'd0;
    end

    always @(posedge clk) begin
        rst_q <= rst;
        up_q  <= !rst && lk_up;
        if ((rst && !rst_q) || (!rst && up_q && !lk_up))
            epoch <= epoch + 2'd1;
    end

    // request taking and done placement
    wire [1:0] take = req & {~phase, phase};
    wire [1:0] deliver = {~phase, phase};

    // hash, shared because the two contexts are taken in different cycles
    wire        hash_valid;
    wire        hash_tag;
    wire [31:0] hash_value;

    gw_hash hasher (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (|take),
        .in_tag    (take[1]),
        .in_data   (take[1] ? label_stack[159:80] : label_stack[79:0]),
        .out_valid (hash_valid),
        .out_tag   (hash_tag),
        .out_hash  (hash_value)
    );

    // response capture
    reg        rsp_valid;
    reg [40:0] rsp;

    always @(posedge clk) begin
        if (rst) begin
            lk_rsp_pop <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            // the entry still shows while our pop is applied, so skip that cycle
            lk_rsp_pop <= lk_rsp_valid && !lk_rsp_pop;
            rsp_valid <= lk_rsp_valid && !lk_rsp_pop;
        end
    end

    // the epoch is compared at capture, and lk_up again at decode, so an
    // answer captured just before the crossing fell is still dropped
    reg        rsp_epoch_ok;

    always @(posedge clk)
        if (lk_rsp_valid && !lk_rsp_pop) begin
            rsp <= lk_rsp_data[40:0];
            rsp_epoch_ok <= lk_up && lk_rsp_data[42:41] == epoch;
        end

    wire        rsp_current = rsp_valid && rsp_epoch_ok && lk_up;
    wire        rsp_context = rsp[40];
    wire        rsp_kind = rsp[39];
    wire        rsp_last = rsp[38];
    wire [1:0]  rsp_index = rsp[37:36];
    wire [35:0] rsp_word = rsp[35:0];

    // member selection
    // One circuit serves both contexts, because their label responses never
    // arrive in the same cycle. The member of a group of c is (h x c) >> 8.
    // We add to h a copy shifted right by two or three, inverted for a
    // difference, which gives 3h / 4 for 3 and 6, 5h / 4 for 5 and 7h / 8 for
    // 7, each rounded down. The add takes the member step and the window of
    // the sum, or of h for counts 1, 2, 4 and 8, the next-address step.
    wire        byte_high = rsp_context ? groups[2] : !groups[1];
    wire [15:0] context_hash = rsp_context ? hash_out[1][31:16] : hash_out[0][31:16];
    wire [7:0]  h = byte_high ? context_hash[15:8] : context_hash[7:0];
    wire [2:0]  count = rsp_word[2:0];
    wire        group_now = groups[0] && rsp_word[13];

    reg  [7:0] sel_hash;
    reg        sel_three;
    reg        sel_minus;
    reg  [2:0] sel_count;
    reg        sel_group;

    always @(posedge clk) begin
        sel_hash <= h;
        sel_three <= count == 3'd6;
        sel_minus <= count == 3'd2 || count == 3'd5 || count == 3'd6;
        sel_count <= count;
        sel_group <= group_now;
    end

    // h - ceil(h / 4) and h - ceil(h / 8) take the carry when the bits
    // shifted out are all zero
    wire [7:0] addend = {8{sel_minus}} ^ (sel_three ? {3'b000, sel_hash[7:3]} : {2'b00, sel_hash[7:2]});
    wire       carry = sel_minus && sel_hash[1:0] == 2'b00 && !(sel_three && sel_hash[2]);
    // the low bits of the sum only carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] sum = {1'b0, sel_hash} + {1'b0, addend} + {8'd0, carry};
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:5] scaled;
    reg  [7:5] member_hash;
    reg  [2:0] member_count;
    reg        member_group;

    always @(posedge clk) begin
        scaled <= sum[8:5];
        member_hash <= sel_hash[7:5];
        member_count <= sel_count;
        member_group <= sel_group;
    end

    wire [2:0] member;

    assign member[2] = member_count[2] & (member_count[1] ? (member_count[0] ? member_hash[7] : scaled[7])
                                                    : (member_count[0] ? scaled[7] : scaled[8]));
    assign member[1] = member_count[2] ? (member_count[1] ? (member_count[0] ? member_hash[6] : scaled[6])
                                                    : (member_count[0] ? scaled[6] : scaled[7]))
                                    : (member_count[1] ? (member_count[0] ? member_hash[7] : scaled[7]) : 1'b0);
    assign member[0] = member_count[2] ? (member_count[1] ? (member_count[0] ? member_hash[5] : scaled[5])
                                                    : (member_count[0] ? scaled[5] : scaled[6]))
                                    : (member_count[1] ? (member_count[0] ? member_hash[6] : scaled[6])
                                                    : (member_count[0] & member_hash[7]));

    wire [2:0] hop_low = member_group ? member : member_count;
    wire       type_unicast = rsp_word[35:32] == 4'd1;
    wire       type_member = rsp_word[35:32] == 4'd2;

`ifdef SIM
    // The hash takes four cycles and a label read takes far longer, so the
    // hash byte is always in place when the label entry returns. The member
    // stages follow the response of the context that reads them.
    reg sel_context, member_context;

    always @(posedge clk) begin
        sel_context <= rsp_context;
        member_context <= sel_context;
        if (!rst && rsp_current && !rsp_kind && group_now && hash_wait[rsp_context])
            $error("%m: label entry returned before the hash of its context");
        if (!rst && state[0] == NEXT_ADDR && member_context != 1'b0)
            $error("%m: member stage holds the other context at the next-address step");
        if (!rst && state[1] == NEXT_ADDR && member_context != 1'b1)
            $error("%m: member stage holds the other context at the next-address step");
    end
`endif

    // request arbitration
    wire [1:0] want;
    reg        favour;
    wire [1:0] grant;

    assign want[0] = state[0] == LABEL_REQ || state[0] == HOP_REQ;
    assign want[1] = state[1] == LABEL_REQ || state[1] == HOP_REQ;
    assign grant[0] = lk_req_ready && lk_up && want[0] && (!want[1] || !favour);
    assign grant[1] = lk_req_ready && lk_up && want[1] && (!want[0] || favour);

    always @(posedge clk) begin
        if (rst) begin
            lk_req_valid <= 1'b0;
            favour <= 1'b0;
        end else begin
            lk_req_valid <= |grant;
            if (|grant)
                favour <= grant[0];
        end
    end

    always @(posedge clk)
        if (grant[1])
            lk_req_data <= {epoch, 1'b1, state[1] == HOP_REQ, address[1]};
        else
            lk_req_data <= {epoch, 1'b0, state[0] == HOP_REQ, address[0]};

    // context state machines
    integer c;

    always @(posedge clk) begin
        if (rst) begin
            for (c = 0; c < 2; c = c + 1)
                state[c] <= IDLE;
            done <= 2'b00;
            hash_wait <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                done[c] <= 1'b0;

                if (take[c] && state[c] == IDLE)
                    hash_wait[c] <= 1'b1;
                else if (hash_valid && hash_tag == c[0])
                    hash_wait[c] <= 1'b0;

                case (state[c])
                    IDLE:
                        if (take[c])
                            state[c] <= lk_up ? LABEL_REQ : FINISH;
                    LABEL_REQ:
                        if (grant[c])
                            state[c] <= LABEL_WAIT;
                    LABEL_WAIT:
                        if (rsp_current && rsp_context == c[0] && !rsp_kind)
                            state[c] <= rsp_word[35] ? MEMBER : FINISH;
                    MEMBER:
                        state[c] <= NEXT_ADDR;
                    NEXT_ADDR:
                        state[c] <= HOP_REQ;
                    HOP_REQ:
                        if (grant[c])
                            state[c] <= HOP_WAIT;
                    HOP_WAIT:
                        if (rsp_current && rsp_context == c[0] && rsp_kind && rsp_last)
                            state[c] <= FINISH;
                    FINISH:
                        if (deliver[c] && !hash_wait[c]) begin
                            done[c] <= 1'b1;
                            state[c] <= IDLE;
                        end
                    default:
                        state[c] <= IDLE;
                endcase

                // a falling crossing ends every lookup still waiting on it
                if (!lk_up && state[c] != IDLE && state[c] != FINISH)
                    state[c] <= FINISH;
            end
        end
    end

    // result fields
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (state[k] == IDLE && take[k]) begin
                address[k] <= {1'b0, label_stack[80*k+60 +: 20]};
                result[k] <= lk_up ? OK : ABORTED;
            end

            if (state[k] == LABEL_WAIT && rsp_current && rsp_context == k[0] && !rsp_kind) begin
                pop[k] <= rsp_word[34];
                label_out[k] <= rsp_word[33:14];
                hop_index[k] <= rsp_word[13:0];
                group_read[k] <= group_now;
                if (!rsp_word[35])
                    result[k] <= LABEL_INVALID;
            end

            if (state[k] == NEXT_ADDR)
                address[k] <= {1'b1, 4'd0, hop_index[k][13:3], hop_low, 2'd0};

            if (state[k] == HOP_WAIT && rsp_current && rsp_context == k[0] && rsp_kind) begin
                case (rsp_index)
                    2'd0: begin
                        hop_type_ok[k] <= group_read[k] ? type_member : type_unicast;
                        port_out[k] <= rsp_word[2:0];
                    end
                    2'd1: mac_out[k][47:16] <= rsp_word[31:0];
                    2'd2: mac_out[k][15:0] <= rsp_word[15:0];
                    default: ip_out[k] <= rsp_word[31:0];
                endcase
                if (rsp_last)
                    result[k] <= (rsp_index == 2'd0 ? (group_read[k] ? type_member : type_unicast) : hop_type_ok[k]) ? OK : HOP_INVALID;
            end

            if (!lk_up && state[k] != IDLE && state[k] != FINISH)
                result[k] <= ABORTED;

            if (hash_valid && hash_tag == k[0])
                hash_out[k] <= hash_value;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : result_port
            assign status[2*i +: 2] = result[i];
            assign label[20*i +: 20] = label_out[i];
            assign port[3*i +: 3] = port_out[i];
            assign mac[48*i +: 48] = mac_out[i];
            assign ip[32*i +: 32] = ip_out[i];
            assign hash[32*i +: 32] = hash_out[i];
        end
    endgenerate

endmodule
