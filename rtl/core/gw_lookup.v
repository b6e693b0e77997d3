// Dependent lookup and entropy hash for the two contexts of one pipeline.
//
// Each context runs its lookups through two stages, so it can have two in
// flight. The label stage takes the request, reads the label entry and forms
// the next-hop address, and the next-hop stage reads the next-hop entry and
// ends the lookup. Both contexts share the request and response FIFOs of the
// lookup crossing, whose entries carry the context, the kind and an epoch, and
// the kind tells the stage. A context's request is taken in the cycle after its
// step and its done pulse falls in its step cycle, so a context that holds its
// outputs for two cycles is seen once. With groups enabled, a label entry can
// name a group of next hops. The group bits and the hash byte of the context
// are taken as the hash is ready, the member count as the entry returns, and
// the member is formed in the next-address step with one adder.

module gw_lookup (
    input              clk,
    input              rst,
    input              phase,

    // contexts, index 0 encapsulating, 1 decapsulating
    input      [1:0]   req,
    input      [159:0] label_stack,
    output reg [1:0]   done,
    output     [1:0]   ending,
    output     [1:0]   ready,
    input      [1:0]   accept,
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
    output             lk_rsp_pop,
    input              lk_up,

    // groups enable, then the byte swap of each context
    input      [2:0]   groups
);

    localparam [2:0] L_IDLE   = 3'd0,
                     L_REQ    = 3'd1,
                     L_WAIT   = 3'd2,
                     L_MEMBER = 3'd3,
                     L_ADDR   = 3'd4,
                     L_HOLD   = 3'd5;

    localparam [1:0] H_IDLE   = 2'd0,
                     H_REQ    = 2'd1,
                     H_WAIT   = 2'd2,
                     H_FINISH = 2'd3;

    localparam [1:0] OK = 2'd0, LABEL_INVALID = 2'd1, HOP_INVALID = 2'd2, ABORTED = 2'd3;

    // label stage
    reg  [2:0]  l_state [0:1];
    reg  [1:0]  l_result [0:1];
    reg  [20:0] l_address [0:1];
    reg  [13:0] l_hop_index [0:1];
    reg         l_pop [0:1];
    reg  [19:0] l_label [0:1];
    reg         l_group [0:1];
    reg  [31:0] l_hash [0:1];
    reg  [7:0]  l_byte [0:1];
    reg  [1:0]  l_groups;
    reg  [1:0]  hash_wait;

    // next-hop stage, whose registers are also the result
    reg  [1:0]  h_state [0:1];
    reg  [1:0]  result [0:1];
    reg         hop_type_ok [0:1];
    reg         group_read [0:1];
    reg  [19:0] label_out [0:1];
    reg  [2:0]  port_out [0:1];
    reg  [47:0] mac_out [0:1];
    reg  [31:0] ip_out [0:1];
    reg  [31:0] hash_out [0:1];

    // crossing status
    // lk_up comes from the SRAM unit at the far edge of the die, so we take a
    // copy next to the lookup, and every use below reads the copy. Requests
    // are closed by lk_req_ready one cycle after the crossing falls, and the
    // epoch steps from the copy before it can rise again.
    reg        up;

    always @(posedge clk)
        up <= !rst && lk_up;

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
        up_q  <= !rst && up;
        if ((rst && !rst_q) || (!rst && up_q && !up))
            epoch <= epoch + 2'd1;
    end

    // request taking and done placement
    // A context's request is a one-cycle pulse in the cycle after its step,
    // so it is taken as it comes, and phase stays off the request path.
    wire [1:0] take = req;
    wire [1:0] deliver = {~phase, phase};

`ifdef SIM
    always @(posedge clk)
        if (!rst && (req & {phase, ~phase}) != 2'b00)
            $error("%m: request outside the cycle after its context's step");
`endif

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

    // The group bits are taken with the hash, all three at one time, and the
    // hash byte of the context is picked there.
    wire [7:0] hash_byte = (hash_tag ? groups[2] : !groups[1]) ? hash_value[31:24] : hash_value[23:16];

    // response capture
    // Every word is taken in the cycle it shows. The queue is show-ahead, so
    // a pop tied to its own valid flag moves to the next word at once, and no
    // logic of ours sits on that path.
    reg        rsp_valid;
    reg [40:0] rsp;

    assign lk_rsp_pop = lk_rsp_valid;

    always @(posedge clk) begin
        if (rst)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= lk_rsp_valid;
    end

    // the epoch is compared at capture, and up again at decode, so an
    // answer captured just before the copy fell is still dropped
    reg        rsp_epoch_ok;

    always @(posedge clk)
        if (lk_rsp_valid) begin
            rsp <= lk_rsp_data[40:0];
            rsp_epoch_ok <= up && lk_rsp_data[42:41] == epoch;
        end

    wire        rsp_current = rsp_valid && rsp_epoch_ok && up;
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
    wire [7:0]  h = rsp_context ? l_byte[1] : l_byte[0];
    wire [2:0]  count = rsp_word[2:0];
    wire        group_now = l_groups[rsp_context] && rsp_word[13];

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
    // a member slot has type 2 and any other next hop type 1
    wire [1:0] type_ok = {rsp_word[35:32] == 4'd2, rsp_word[35:32] == 4'd1};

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
        if (!rst && l_state[0] == L_ADDR && member_context != 1'b0)
            $error("%m: member stage holds the other context at the next-address step");
        if (!rst && l_state[1] == L_ADDR && member_context != 1'b1)
            $error("%m: member stage holds the other context at the next-address step");
        if (!rst && ((take[0] && l_state[0] != L_IDLE) || (take[1] && l_state[1] != L_IDLE)))
            $error("%m: request while the label stage is busy");
        if (!rst && ((h_state[0] == H_REQ && l_state[0] == L_ADDR) || (h_state[1] == H_REQ && l_state[1] == L_ADDR)))
            $error("%m: next-hop address overwritten before its read was granted");
        if (!rst && done[0] && !accept[0])
            $error("%m: lookup ended without the context's accept");
        if (!rst && done[1] && !accept[1])
            $error("%m: lookup ended without the context's accept");
    end
`endif

    // stage hand-over
    // A lookup leaves the label stage from the hold state, with its next-hop
    // address in a register, as soon as the next-hop stage is free. The hash
    // must be in, which matters only for a lookup aborted at its take.
    wire [1:0] h_free;
    wire [1:0] move;

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : hand_over
            assign h_free[r] = h_state[r] == H_IDLE;
            assign move[r] = h_free[r] && l_state[r] == L_HOLD && !hash_wait[r];
            assign ready[r] = l_state[r] == L_IDLE || move[r];
        end
    endgenerate

    // request arbitration
    // A label read is offered in the cycle that takes the request and a
    // next-hop read in the cycle that the lookup enters the next-hop stage.
    // Next-hop reads go first, and the contexts take turns. The pick does not
    // wait for the crossing's ready flags, which come from the far side of the
    // die, so they only gate the grant and the request valid. A stage that
    // loses the port keeps its address in a request state.
    wire [1:0]  offer_label;
    wire [1:0]  offer_hop;
    reg         favour;
    wire [1:0]  pick_label;
    wire [1:0]  pick_hop;
    wire        port_open = lk_req_ready && up;
    wire [1:0]  grant_label = pick_label & {2{port_open}};
    wire [1:0]  grant_hop = pick_hop & {2{port_open}};
    wire [1:0]  grant = grant_label | grant_hop;

    generate
        for (r = 0; r < 2; r = r + 1) begin : offer
            assign offer_label[r] = (l_state[r] == L_IDLE && take[r]) || l_state[r] == L_REQ;
            assign offer_hop[r] = h_state[r] == H_REQ || (move[r] && l_result[r] == OK);
        end
    endgenerate

    assign pick_hop[0] = offer_hop[0] && (!offer_hop[1] || !favour);
    assign pick_hop[1] = offer_hop[1] && (!offer_hop[0] || favour);
    assign pick_label[0] = !(|offer_hop) && offer_label[0] && (!offer_label[1] || !favour);
    assign pick_label[1] = !(|offer_hop) && offer_label[1] && (!offer_label[0] || favour);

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

    // Both addresses come straight from registers. The context keeps the
    // label stack until the label stage takes its next request, and the
    // next-hop address stays in the label stage until the next lookup's
    // next-address step, which is long after the next-hop read is granted.
    wire        pick_context = pick_label[1] | pick_hop[1];
    wire        pick_kind = |pick_hop;

    always @(posedge clk)
        lk_req_data <= {epoch, pick_context, pick_kind,
                        pick_kind ? l_address[pick_context] : {1'b0, label_stack[80*pick_context+60 +: 20]}};

    // done placement
    // A lookup ends in its context's step cycle and only when the context can
    // move its frame on, so the next-hop registers hold the result until then.
    // ending is set in the cycle before, so the context can hand over its
    // next frame with the done.
    //
    // The accept comes from the context's queue and the context's handoff
    // waits for ending, so the path crosses the two units twice. The last
    // next-hop word is therefore decoded at capture into rsp_hop_last, and the
    // terms that do not wait for the accept are cut at kept nets, so that
    // ending is one LUT after the accept.
    reg  [1:0] rsp_hop_last;
    integer    c_rsp;
    wire [1:0] hop_last;
    (* keep *) wire [1:0] end_finish;
    (* keep *) wire [1:0] end_wait;

    always @(posedge clk)
        for (c_rsp = 0; c_rsp < 2; c_rsp = c_rsp + 1)
            rsp_hop_last[c_rsp] <= !rst && lk_rsp_valid && up && lk_rsp_data[42:41] == epoch &&
                                   lk_rsp_data[40] == c_rsp[0] && lk_rsp_data[39] && lk_rsp_data[38];

    generate
        for (r = 0; r < 2; r = r + 1) begin : finish
            assign hop_last[r] = rsp_hop_last[r] && up;
            assign end_finish[r] = deliver[r] && h_state[r] == H_FINISH;
            assign end_wait[r] = deliver[r] && h_state[r] == H_WAIT && hop_last[r];
            assign ending[r] = accept[r] && (end_finish[r] || end_wait[r]);
        end
    endgenerate

`ifdef SIM
    always @(posedge clk)
        for (c_rsp = 0; c_rsp < 2; c_rsp = c_rsp + 1)
            if (!rst && hop_last[c_rsp] != (rsp_current && rsp_context == c_rsp[0] && rsp_kind && rsp_last))
                $error("%m: decoded last next-hop word differs from the captured response");
`endif

    // stage state machines
    integer c;

    always @(posedge clk) begin
        if (rst) begin
            for (c = 0; c < 2; c = c + 1) begin
                l_state[c] <= L_IDLE;
                h_state[c] <= H_IDLE;
            end
            done <= 2'b00;
            hash_wait <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                done[c] <= 1'b0;

                if (take[c] && l_state[c] == L_IDLE)
                    hash_wait[c] <= 1'b1;
                else if (hash_valid && hash_tag == c[0])
                    hash_wait[c] <= 1'b0;

                case (l_state[c])
                    L_IDLE:
                        if (take[c])
                            l_state[c] <= !up ? L_HOLD : grant_label[c] ? L_WAIT : L_REQ;
                    L_REQ:
                        if (grant_label[c])
                            l_state[c] <= L_WAIT;
                    L_WAIT:
                        if (rsp_current && rsp_context == c[0] && !rsp_kind)
                            l_state[c] <= rsp_word[35] ? L_MEMBER : L_HOLD;
                    L_MEMBER:
                        l_state[c] <= L_ADDR;
                    L_ADDR:
                        l_state[c] <= L_HOLD;
                    L_HOLD:
                        if (move[c])
                            l_state[c] <= L_IDLE;
                    default:
                        l_state[c] <= L_IDLE;
                endcase

                case (h_state[c])
                    H_IDLE:
                        if (move[c])
                            h_state[c] <= !up || l_result[c] != OK ? H_FINISH :
                                          grant_hop[c] ? H_WAIT : H_REQ;
                    H_REQ:
                        if (grant_hop[c])
                            h_state[c] <= H_WAIT;
                    H_WAIT:
                        if (hop_last[c]) begin
                            done[c] <= ending[c];
                            h_state[c] <= ending[c] ? H_IDLE : H_FINISH;
                        end
                    default:
                        if (ending[c]) begin
                            done[c] <= 1'b1;
                            h_state[c] <= H_IDLE;
                        end
                endcase

                // a falling crossing ends every read still waiting on it
                if (!up) begin
                    if (l_state[c] == L_REQ || l_state[c] == L_WAIT || l_state[c] == L_MEMBER)
                        l_state[c] <= L_HOLD;
                    if (h_state[c] == H_REQ || h_state[c] == H_WAIT)
                        h_state[c] <= H_FINISH;
                end
            end
        end
    end

    // stage fields
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (l_state[k] == L_IDLE && take[k])
                l_result[k] <= up ? OK : ABORTED;

            if (l_state[k] == L_WAIT && rsp_current && rsp_context == k[0] && !rsp_kind) begin
                l_pop[k] <= rsp_word[34];
                l_label[k] <= rsp_word[33:14];
                l_hop_index[k] <= rsp_word[13:0];
                l_group[k] <= group_now;
                if (!rsp_word[35])
                    l_result[k] <= LABEL_INVALID;
            end

            if (l_state[k] == L_ADDR)
                l_address[k] <= {1'b1, 4'd0, l_hop_index[k][13:3], hop_low, 2'd0};

            // a held label of the old epoch must not lead to a next-hop read
            if (!up && (l_state[k] == L_REQ || l_state[k] == L_WAIT || l_state[k] == L_MEMBER ||
                           l_state[k] == L_ADDR || (l_state[k] == L_HOLD && l_result[k] == OK)))
                l_result[k] <= ABORTED;

            if (hash_valid && hash_tag == k[0]) begin
                l_hash[k] <= hash_value;
                l_byte[k] <= hash_byte;
                l_groups[k] <= groups[0];
            end

            // hand-over into the next-hop stage
            if (move[k]) begin
                result[k] <= !up ? ABORTED : l_result[k];
                pop[k] <= l_pop[k];
                label_out[k] <= l_label[k];
                group_read[k] <= l_group[k];
                hash_out[k] <= l_hash[k];
            end

            if (h_state[k] == H_WAIT && rsp_current && rsp_context == k[0] && rsp_kind) begin
                case (rsp_index)
                    2'd0: begin
                        hop_type_ok[k] <= type_ok[group_read[k]];
                        port_out[k] <= rsp_word[2:0];
                    end
                    2'd1: mac_out[k][47:16] <= rsp_word[31:0];
                    2'd2: mac_out[k][15:0] <= rsp_word[15:0];
                    default: ip_out[k] <= rsp_word[31:0];
                endcase
                if (rsp_last)
                    result[k] <= (rsp_index == 2'd0 ? type_ok[group_read[k]] : hop_type_ok[k]) ? OK : HOP_INVALID;
            end

            if (!up && (h_state[k] == H_REQ || h_state[k] == H_WAIT))
                result[k] <= ABORTED;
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
