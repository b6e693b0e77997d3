// Decapsulating context: core frame in, MPLS or IP frame out toward the MPLS side.
// The receive side checks the outer Ethernet, IPv4 (checksum summed per word)
// and GRE or UDP headers and collects up to four inner label entries while the
// frame flows into a delay FIFO, then starts the lookup. The output side writes
// the three-word Ethernet header once the result is back and streams the FIFO
// from the top entry on, swapped or popped, up to the end given by the outer
// total length. A frame shorter than that length is rolled back.
module gw_decap #(
    parameter VARIANT = 0
) (
    input              clk,
    input              rst,
    input              step_receive,
    input              step_fifo,
    input              step_parse,
    input              step_output,

    input      [36:0]  rx_entry,
    input              rx_valid,
    output             rx_pop,
    input              rx_down,

    input      [47:0]  own_mac,
    input      [383:0] port_mac,
    input              fwd_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  tunnel_src,
    input      [7:0]   tunnel_ttl,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0]  local_ip,

    output             lk_req,
    output     [79:0]  lk_stack,
    output     [2:0]   lk_depth,
    input              lk_done,
    input              lk_ending,
    input              lk_ready,
    output             lk_accept,
    input      [1:0]   lk_status,
    input              lk_pop,
    input      [19:0]  lk_label,
    input      [2:0]   lk_port,
    input      [47:0]  lk_mac,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  lk_ip,
    input      [31:0]  lk_hash,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         fb_wr,
    output reg         fb_start,
    output reg [1:0]   fb_ring,
    output reg [35:0]  fb_data,
    output reg         fb_bf,
    output reg [3:0]   fb_bf_offset,
    output reg [31:0]  fb_bf_data,
    output reg         fb_commit,
    output reg         fb_abort,

    output reg         ev_valid,
    output reg [3:0]   ev_reason,

    // punt copy and class, one-hot arp, local, ttl, reserved
    output             punt_copy,
    output             punt_sof,
    output             punt_eof,
    output     [1:0]   punt_bytes,
    output     [31:0]  punt_data,
    output             punt_decide,
    output reg [3:0]   punt_class
);

    localparam UDP = (VARIANT != 0);
    localparam [7:0] PROTO = UDP ? 8'd17 : 8'd47;

    localparam [3:0] R_BAD_HEADER     = 4'd1;
    localparam [3:0] R_RESERVED_LABEL = 4'd2;
    localparam [3:0] R_LABEL_INVALID  = 4'd3;
    localparam [3:0] R_TTL_EXPIRED    = 4'd4;
    localparam [3:0] R_NH_INVALID     = 4'd5;
    localparam [3:0] R_WRONG_SIDE     = 4'd6;
    localparam [3:0] R_POP_EMPTY      = 4'd7;
    localparam [3:0] R_LOOKUP_ABORTED = 4'd9;
    localparam [3:0] R_FWD_DISABLED   = 4'd10;
    localparam [3:0] R_SHORT_FRAME    = 4'd11;
    localparam [3:0] R_RX_BAD         = 4'd12;
    localparam [3:0] R_NOT_LOCAL      = 4'd13;
    localparam [3:0] R_TOO_SHORT      = 4'd14;


    // receive stage
    wire        in_valid;
    wire        in_end;
    wire        in_good;
    wire        in_sof;
    wire        in_eof;
    wire [1:0]  in_bytes;
    wire [31:0] in_data;
    wire        room;
    reg         f_busy;

    gw_ctx_rx receive (
        .clk       (clk),
        .rst       (rst),
        .step      (step_receive),
        .rx_entry  (rx_entry),
        .rx_valid  (rx_valid),
        .rx_pop    (rx_pop),
        .rx_down   (rx_down),
        .room      (room),
        .free      (~f_busy),
        .out_valid (in_valid),
        .out_end   (in_end),
        .out_good  (in_good),
        .out_sof   (in_sof),
        .out_eof   (in_eof),
        .out_bytes (in_bytes),
        .out_data  (in_data)
    );

    // Strobes of the coming step, registered in the cycle before it. The
    // receive outputs and the parse state change only at the end of a step
    // cycle, so each strobe equals the step-gated term it replaces in every
    // cycle, and the step flip-flop no longer drives the parse control.
    wire        keep;
    reg         f_parsing;
    reg         fifo_wr;
    reg         word_in;
    reg         word_sof;
    reg         word_parse;
    reg         frame_end;

    // A frame that the parser drops writes no more words to the delay FIFO,
    // which only the output slot drains, so a long one cannot fill it.
    wire        dropped;

    always @(posedge clk) begin
        fifo_wr    <= ~step_fifo & in_valid & (in_end | keep) & ~dropped;
        word_in    <= ~step_parse & in_valid & ~in_end;
        word_sof   <= ~step_parse & in_valid & ~in_end & in_sof;
        word_parse <= ~step_parse & in_valid & ~in_end & (in_sof | f_parsing);
        frame_end  <= ~step_parse & in_valid & in_end;
        if (rst) begin
            fifo_wr    <= 1'b0;
            word_in    <= 1'b0;
            word_sof   <= 1'b0;
            word_parse <= 1'b0;
            frame_end  <= 1'b0;
        end
    end

    // delay FIFO, which takes only the words from the one holding the top entry's first half
    wire [35:0] head;
    wire        head_valid;
    reg         take;

    // a frame that needs no lookup is taken back from it whole
    reg         discard;

    gw_ctx_fifo delay (
        .clk      (clk),
        .rst      (rst),
        .step     (step_fifo),
        .wr       (fifo_wr),
        .new_frame (word_sof),
        .discard  (discard),
        .wr_data  (in_end ? {1'b1, 34'd0, in_good} : {1'b0, in_eof, in_bytes, in_data}),
        .rd       (step_fifo & take),
        .head     (head),
        .head_valid (head_valid),
        .room     (room)
    );

    // parse of the outer headers and the inner stack
    reg  [5:0]  f_word;
    reg  [15:0] f_prev;
    reg         f_done;
    reg         f_mac_high;
    reg         f_mac_low;
    reg         f_broadcast_high;
    reg         f_broadcast_low;
    reg         f_type_ok;
    reg         f_arp;
    reg         f_ip_whole;
    reg         f_version_ok;
    reg         f_ihl_bad;
    reg         f_frag_bad;
    reg         f_proto_bad;
    reg         f_dest_bad;
    reg         f_tunnel_bad;
    reg  [15:0] f_length;
    reg         f_ip_on;
    reg  [3:0]  f_ip_left;
    reg         f_skip_one;
    reg         f_stack_on;
    reg  [5:0]  f_top_word;
    reg  [5:0]  f_next_word;
    reg         f_top_ok;
    reg         f_reserved;
    reg         f_expired;
    reg  [11:0] f_top;
    reg  [3:0]  f_nibble;
    reg         f_nibble_ok;
    reg  [2:0]  f_depth;
    reg  [79:0] f_stack;

    wire [5:0]  index = f_word;
    // bytes 4k+14 to 4k+17 of the frame end in word k+4, so every outer field
    // and every inner entry is one aligned word
    wire [31:0] aligned = {f_prev[7:0], f_prev[15:8], in_data[7:0], in_data[15:8]};
    wire [3:0]  ihl = aligned[27:24];
    wire        entry_here = f_stack_on & ~f_skip_one & ~f_depth[2];
    wire        entry_whole = ~in_eof | (in_bytes != 2'd0);
    wire        nibble_whole = ~in_eof | in_bytes[1];
    wire        tunnel_here = f_ip_on & (f_ip_left == 4'd0);

    assign keep = f_stack_on | (tunnel_here & ~UDP & ~aligned[29]);

    // compares against the total length, registered between words
    reg         length_short;
    reg         nibble_in_length;
    reg         entry_in_length;
    wire [15:0] top_end = {8'd0, f_top_word, 2'b00} - 16'd12;
    wire [15:0] next_end = {8'd0, f_next_word, 2'b00} - 16'd12;

    always @(posedge clk) begin
        length_short     <= f_length < top_end;
        nibble_in_length <= f_length > top_end;
        entry_in_length  <= next_end <= f_length;
    end

    // Entry decisions, registered every cycle but read only with word_parse.
    // Their inputs hold from the cycle before a step, so they are exact there,
    // as entry_in_length already is.
    reg         entry_first;
    reg         entry_more;
    reg         entry_last;
    reg         entry_last_length;

    // entry_slot is entry_more split by the stack slot the entry goes to, so
    // that each slot's write enable is one LUT from registers beside it
    reg  [3:1]  entry_slot;

    always @(posedge clk) begin
        entry_first       <= entry_here & entry_whole & (f_depth == 3'd0);
        entry_more        <= entry_here & entry_whole;
        entry_slot[1]     <= entry_here & entry_whole & (f_depth[1:0] == 2'd1);
        entry_slot[2]     <= entry_here & entry_whole & (f_depth[1:0] == 2'd2);
        entry_slot[3]     <= entry_here & entry_whole & (f_depth[1:0] == 2'd3);
        entry_last        <= in_eof | (entry_here & (~entry_whole | aligned[8] | f_depth == 3'd3));
        entry_last_length <= entry_here & (f_depth != 3'd0);
    end

    wire entry_take = entry_first | (entry_more & entry_in_length);
    // the first entry needs no length compare, a further one does
    wire [3:0] slot_take = {entry_slot & {3{entry_in_length}}, entry_first} & {4{word_parse}};

    always @(posedge clk) begin
        if (word_in) begin
            f_prev <= in_data[31:16];
            f_word <= (index == 6'd63) ? 6'd63 : index + 6'd1;
        end
        // clear at each end so that nothing carries into the next sof word
        if (frame_end) begin
            f_word     <= 6'd0;
            f_ip_on    <= 1'b0;
            f_stack_on <= 1'b0;
        end

        if (word_sof) begin
            f_mac_high   <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]} == own_mac[47:16];
            f_mac_low    <= 1'b0;
            f_broadcast_high <= in_data == 32'hFFFF_FFFF;
            f_broadcast_low  <= 1'b0;
            f_type_ok    <= 1'b0;
            f_arp        <= 1'b0;
            f_ip_whole   <= 1'b0;
            f_top_ok     <= 1'b0;
            f_nibble_ok  <= 1'b0;
            f_depth      <= 3'd0;
            f_stack      <= 80'd0;
        end

        if (word_parse) begin
            if (index == 6'd1) begin
                f_mac_low       <= {in_data[7:0], in_data[15:8]} == own_mac[15:0];
                f_broadcast_low <= in_data[15:0] == 16'hFFFF;
            end
            if (index == 6'd3) begin
                f_type_ok <= {in_data[7:0], in_data[15:8]} == 16'h0800;
                f_arp     <= {in_data[7:0], in_data[15:8]} == 16'h0806;
            end

            // IPv4 header
            if (index == 6'd4) begin
                f_version_ok  <= aligned[31:28] == 4'd4;
                f_ihl_bad     <= ihl < 4'd5;
                f_ip_on       <= 1'b1;
                f_ip_left     <= (ihl < 4'd5) ? 4'd4 : ihl - 4'd1;
                f_length      <= aligned[15:0];
            end
            if (index == 6'd5)
                f_frag_bad <= aligned[13] | (aligned[12:0] != 13'd0);
            if (index == 6'd6)
                f_proto_bad <= aligned[23:16] != PROTO;
            if (index == 6'd8)
                f_dest_bad <= aligned != local_ip;

            if (f_ip_on)
                f_ip_left <= f_ip_left - 4'd1;

            // tunnel header
            if (tunnel_here) begin
                f_ip_whole <= 1'b1;
                f_ip_on    <= 1'b0;
                f_stack_on <= 1'b1;
                f_skip_one <= UDP | aligned[29];
                if (UDP) begin
                    f_tunnel_bad <= aligned[15:0] != 16'd6635;
                    f_top_word   <= index + 6'd2;
                    f_next_word  <= index + 6'd2;
                end else begin
                    f_tunnel_bad <= (aligned[31:16] != 16'h0000 && aligned[31:16] != 16'h2000) ||
                                    aligned[15:0] != 16'h8847;
                    f_top_word   <= index + (aligned[29] ? 6'd2 : 6'd1);
                    f_next_word  <= index + (aligned[29] ? 6'd2 : 6'd1);
                end
            end

            if (f_stack_on)
                f_skip_one <= 1'b0;

            // inner stack, entries past the total length are not taken
            if (entry_take) begin
                f_depth     <= f_depth + 3'd1;
                f_next_word <= f_next_word + 6'd1;
            end
        end

        // the top entry's fields and the stack slots, each on its own enable
        if (slot_take[0]) begin
            f_top       <= aligned[11:0];
            f_top_ok    <= 1'b1;
            f_reserved  <= aligned[31:16] == 16'd0;
            f_expired   <= aligned[7:1] == 7'd0;
            f_nibble    <= in_data[23:20];
            f_nibble_ok <= nibble_whole & nibble_in_length;
            f_stack[79:60] <= aligned[31:12];
        end
        if (slot_take[1])
            f_stack[59:40] <= aligned[31:12];
        if (slot_take[2])
            f_stack[39:20] <= aligned[31:12];
        if (slot_take[3])
            f_stack[19:0] <= aligned[31:12];

        if (rst) begin
            f_word     <= 6'd0;
            f_ip_on    <= 1'b0;
            f_stack_on <= 1'b0;
        end
    end

    // header checksum, one registered pair sum per word
    reg [16:0] pair;
    reg        pair_valid;
    reg [20:0] sum;
    reg [16:0] sum_fold;
    reg        checksum_ok;

    always @(posedge clk) begin
        if (step_parse) begin
            pair       <= aligned[31:16] + aligned[15:0];
            pair_valid <= word_parse & (index == 6'd4 || (f_ip_on && f_ip_left != 4'd0));
            if (word_sof)
                sum <= 21'd0;
            else if (pair_valid)
                sum <= sum + {4'd0, pair};
        end
        sum_fold    <= sum[15:0] + {11'd0, sum[20:16]};
        checksum_ok <= (sum_fold[15:0] + {15'd0, sum_fold[16]}) == 16'hFFFF;
        if (rst)
            pair_valid <= 1'b0;
    end

    // parse state; the descriptor stays busy from sof until handed over
    wire parse_end = word_parse & (entry_last | (entry_last_length & ~entry_in_length));
    wire handoff;
    reg  f_ended;
    reg  f_bad;
    // the forwarding enable is sampled once a frame, when its stack is parsed
    reg  f_forward;

    // a frame whose bad end is in before its handoff needs no lookup
    always @(posedge clk) begin
        if (frame_end) begin
            f_ended <= 1'b1;
            f_bad   <= ~in_good;
        end
        if (word_sof || rst)
            f_ended <= 1'b0;
    end

    always @(posedge clk) begin
        if (handoff || discard) begin
            f_done <= 1'b0;
            f_busy <= 1'b0;
        end
        if (word_sof) begin
            f_busy    <= 1'b1;
            f_parsing <= 1'b1;
        end
        if (parse_end || (frame_end && f_parsing)) begin
            f_parsing <= 1'b0;
            f_done    <= 1'b1;
            f_forward <= fwd_enable;
        end
        if (rst) begin
            f_busy    <= 1'b0;
            f_parsing <= 1'b0;
            f_done    <= 1'b0;
        end
    end

    // An IPv4 frame to LOCAL_IP that is not the tunnel. Its header must be in
    // whole, because the header fields of a shorter frame are left from the
    // frame before. In the UDP image f_tunnel_bad is the destination port
    // check alone.
    wire      local_frame = f_mac_high & f_mac_low & f_type_ok & f_ip_whole & f_version_ok & ~f_ihl_bad &
                            checksum_ok & ~f_dest_bad & (f_proto_bad | (UDP & f_tunnel_bad));

    // checks before the lookup, in order
    wire      header_bad = ~f_version_ok | f_ihl_bad | ~checksum_ok | f_frag_bad | f_proto_bad |
                           f_dest_bad | f_tunnel_bad | length_short;
    reg [3:0] early_reason;

    always @* begin
        if (!(f_mac_high && f_mac_low))
            early_reason = R_NOT_LOCAL;
        else if (!f_type_ok)
            early_reason = R_BAD_HEADER;
        else if (!f_top_ok)
            early_reason = R_TOO_SHORT;
        else if (header_bad)
            early_reason = R_BAD_HEADER;
        else if (!f_forward)
            early_reason = R_FWD_DISABLED;
        else if (f_reserved)
            early_reason = R_RESERVED_LABEL;
        else if (f_expired)
            early_reason = R_TTL_EXPIRED;
        else if (f_ended && f_bad)
            early_reason = R_RX_BAD;
        else
            early_reason = 4'd0;
    end

    // output states
    localparam [1:0] B_IDLE    = 2'd0;
    localparam [1:0] B_FORWARD = 2'd1;
    localparam [1:0] B_DROP    = 2'd2;

    reg [1:0]  b_state;

    // lookup queue and output slot
    wire        b_free = b_state == B_IDLE;
    wire        load;
    wire [11:0] q_top;
    wire [3:0]  q_nibble;
    wire        q_nibble_ok;
    wire [14:0] q_remain;
    wire [1:0]  q_lane;
    wire [1:0]  q_status;
    wire        q_pop;
    wire [19:0] q_label;
    wire [2:0]  q_port;
    wire [47:0] q_mac;

    // the frame's last byte is byte 13 + total length, in word (13 + length) / 4
    wire [16:0] tail = {1'b0, f_length} + 17'd13;
    wire [14:0] f_remain = tail[16:2] - {9'd0, f_top_word} + 15'd1;

    gw_lookup_queue #(
        .FRAME_WIDTH  (34),
        .RESULT_WIDTH (74)
    ) lookup_queue (
        .clk          (clk),
        .rst          (rst),
        .step         (step_output),
        .frame_parsed (f_done),
        .frame_passed (early_reason == 4'd0),
        .frame_stack  (f_stack),
        .frame_depth  (f_depth),
        .frame_data   ({f_top, f_nibble, f_nibble_ok, f_remain, tail[1:0]}),
        .handoff      (handoff),
        .lk_req       (lk_req),
        .lk_stack     (lk_stack),
        .lk_depth     (lk_depth),
        .lk_done      (lk_done),
        .lk_ending    (lk_ending),
        .lk_ready     (lk_ready),
        .lk_accept    (lk_accept),
        .lk_result    ({lk_status, lk_pop, lk_label, lk_port, lk_mac}),
        .output_free  (b_free),
        .load         (load),
        .q_data       ({q_top, q_nibble, q_nibble_ok, q_remain, q_lane}),
        .q_result     ({q_status, q_pop, q_label, q_port, q_mac})
    );

    // A frame that needs no lookup never enters the queue. It stays in the
    // parser slot until its end is in and is then dropped whole, so it cannot
    // hold back a looked-up frame behind it. Its early reason is final once
    // it is parsed. The strobe is registered in the cycle before the step, as
    // the parse strobes are.
    assign dropped = f_done & early_reason != 4'd0;

    reg        drop_pending;
    reg  [3:0] drop_next;

    always @(posedge clk) begin
        discard <= ~step_output & f_done & f_ended & early_reason != 4'd0 & ~drop_pending;
        // the forwarding enable can change in any cycle, so the reason is
        // taken with the strobe
        drop_next <= f_bad ? R_RX_BAD : early_reason;
        // punt class of a good frame, taken with the strobe like the reason
        punt_class <= f_bad ? 4'd0 : {early_reason == R_RESERVED_LABEL, early_reason == R_TTL_EXPIRED, local_frame,
                                      f_arp & ((f_mac_high & f_mac_low) | (f_broadcast_high & f_broadcast_low))};
        if (rst)
            discard <= 1'b0;
    end

    // words pass the parse stage with word_in
    assign punt_copy   = word_in;
    assign punt_sof    = in_sof;
    assign punt_eof    = in_eof;
    assign punt_bytes  = in_bytes;
    assign punt_data   = in_data;
    assign punt_decide = discard;

    // checks after the lookup
    wire      empty_stack = q_pop & q_top[8];
    wire      ip_payload = q_nibble_ok & (q_nibble == 4'd4 || q_nibble == 4'd6);
    reg [3:0] late_reason;

    always @* begin
        if (q_status == 2'd3)
            late_reason = R_LOOKUP_ABORTED;
        else if (q_status == 2'd1)
            late_reason = R_LABEL_INVALID;
        else if (q_status == 2'd2)
            late_reason = R_NH_INVALID;
        else if (q_port[2])
            late_reason = R_WRONG_SIDE;
        else if (empty_stack && !ip_payload)
            late_reason = R_POP_EMPTY;
        else
            late_reason = 4'd0;
    end

    // output side
    reg [3:0]  b_reason;
    reg [1:0]  b_head;
    reg        b_skip;
    reg [14:0] b_remain;
    reg [1:0]  b_lane;
    reg        b_first;
    reg        head_done;
    reg        b_second;
    reg        b_last;
    reg        b_short;

    reg [47:0] b_dmac;
    reg [47:0] b_smac;
    reg [31:0] b_entry;
    reg        b_swap;
    reg [15:0] b_type;

    reg [3:0] load_reason;

    always @(posedge clk)
        load_reason <= late_reason;

    wire head_data = head_valid & ~head[35];
    wire head_end  = head_valid & head[35];
    wire at_tail   = b_remain == 15'd0;

    always @* begin
        case (b_state)
            B_FORWARD: take = head_done ? head_valid : (head_data && b_skip);
            B_DROP:    take = head_valid;
            default:   take = 1'b0;
        endcase
    end

    // header words in lane order
    reg [31:0] head_word;

    always @* begin
        case (b_head)
            2'd0:    head_word = {b_dmac[23:16], b_dmac[31:24], b_dmac[39:32], b_dmac[47:40]};
            2'd1:    head_word = {b_smac[39:32], b_smac[47:40], b_dmac[7:0], b_dmac[15:8]};
            default: head_word = {b_smac[7:0], b_smac[15:8], b_smac[23:16], b_smac[31:24]};
        endcase
    end

    // spliced stack word
    wire [31:0] stream_word = {
        (b_first && b_swap) ? {b_entry[23:16], b_entry[31:24]} : head[31:16],
        b_first ? {b_type[7:0], b_type[15:8]} :
        (b_second && b_swap) ? {b_entry[7:0], b_entry[15:8]} : head[15:0]
    };
    wire        stream_last  = at_tail | head[34];
    wire [1:0]  stream_bytes = at_tail ? b_lane : head[34] ? head[33:32] : 2'b11;
    wire        stream_short = head[34] & (~at_tail | (head[33:32] < b_lane));

    // output datapath
    always @(posedge clk) begin
        if (load) begin
            b_reason <= load_reason;
            b_dmac   <= q_mac;
            b_smac   <= port_mac[48 * q_port +: 48];
            b_entry  <= {q_label, q_top[11:8], q_top[7:0] - 8'd1};
            b_swap   <= ~q_pop;
            b_type   <= !empty_stack ? 16'h8847 : (q_nibble == 4'd6) ? 16'h86DD : 16'h0800;
            b_skip   <= q_pop;
            b_remain <= q_remain - {14'd0, q_pop};
            b_lane   <= q_lane;
            fb_ring  <= q_port[1:0];
        end

        if (step_output && b_state == B_FORWARD) begin
            if (!head_done) begin
                fb_data <= {4'b0011, head_word};
                if (head_data && b_skip)
                    b_skip <= 1'b0;
            end else if (head_data) begin
                if (b_skip) begin
                    b_skip <= 1'b0;
                end else if (!b_last) begin
                    fb_data  <= {stream_last, 1'b0, stream_bytes, stream_word};
                    b_remain <= b_remain - 15'd1;
                    b_second <= b_first;
                end
            end
        end
    end

    // A frame dropped by the parser reports in the next step in which the
    // output side reports nothing.
    reg [3:0] drop_reason;
    wire      output_event = (b_state == B_DROP && head_end) ||
                             (b_state == B_FORWARD && head_done && head_end && !(head[0] && b_last && !b_short));

    // output control
    always @(posedge clk) begin
        fb_wr     <= 1'b0;
        fb_start  <= 1'b0;
        fb_bf     <= 1'b0;
        fb_commit <= 1'b0;
        fb_abort  <= 1'b0;
        ev_valid  <= 1'b0;

        if (load) begin
            b_state <= (load_reason == 4'd0) ? B_FORWARD : B_DROP;
            b_head  <= 2'd0;
            b_first <= 1'b1;
            head_done <= 1'b0;
            b_last  <= 1'b0;
            b_short <= 1'b0;
        end

        if (step_output) begin
            case (b_state)
                B_FORWARD: begin
                    if (!head_done) begin
                        fb_wr     <= 1'b1;
                        head_done <= b_head == 2'd2;
                        fb_start <= b_head == 2'd0;
                        b_head   <= b_head + 2'd1;
                        if (head_data && b_skip && head[34])
                            b_short <= 1'b1;
                    end else if (head_end) begin
                        if (head[0] && b_last && !b_short) begin
                            fb_commit <= 1'b1;
                        end else begin
                            fb_abort  <= 1'b1;
                            ev_valid  <= 1'b1;
                            ev_reason <= head[0] ? R_SHORT_FRAME : R_RX_BAD;
                        end
                        b_state <= B_IDLE;
                    end else if (head_data) begin
                        if (b_skip) begin
                            if (head[34])
                                b_short <= 1'b1;
                        end else if (!b_last) begin
                            fb_wr   <= 1'b1;
                            b_first <= 1'b0;
                            b_last  <= stream_last;
                            if (stream_short)
                                b_short <= 1'b1;
                        end
                    end
                end

                B_DROP: begin
                    if (head_end) begin
                        ev_valid  <= 1'b1;
                        ev_reason <= head[0] ? b_reason : R_RX_BAD;
                        b_state   <= B_IDLE;
                    end
                end

                default: ;
            endcase

            if (drop_pending && !output_event) begin
                ev_valid     <= 1'b1;
                ev_reason    <= drop_reason;
                drop_pending <= 1'b0;
            end
        end

        if (discard) begin
            drop_pending <= 1'b1;
            drop_reason  <= drop_next;
        end

        if (rst) begin
            drop_pending <= 1'b0;
            b_state   <= B_IDLE;
            fb_wr     <= 1'b0;
            fb_start  <= 1'b0;
            fb_bf     <= 1'b0;
            fb_commit <= 1'b0;
            fb_abort  <= 1'b0;
            ev_valid  <= 1'b0;
        end
    end

    // decapsulated frames need no back-fill
    always @(posedge clk) begin
        fb_bf_offset <= 4'd0;
        fb_bf_data   <= 32'd0;
    end

`ifdef SIM
    // registered strobes against the step-gated terms they replace
    reg strobe_check;
    initial strobe_check = 1'b0;

    reg [3:0] early_seen;

    always @(posedge clk)
        early_seen <= early_reason;

    always @(posedge clk) begin
        if (rst)
            strobe_check <= 1'b1;
        else if (strobe_check &&
                 (fifo_wr    != (step_fifo & in_valid & (in_end | keep) & ~dropped) ||
                  word_in    != (step_parse & in_valid & ~in_end) ||
                  word_sof   != (step_parse & in_valid & ~in_end & in_sof) ||
                  word_parse != (step_parse & in_valid & ~in_end & (in_sof | f_parsing)) ||
                  frame_end  != (step_parse & in_valid & in_end) ||
                  discard    != (step_output & f_done & f_ended & early_seen != 4'd0 & ~drop_pending) ||
                  (load && load_reason != late_reason) ||
                  (word_parse && entry_take != (entry_here & entry_whole &
                                                (f_depth == 3'd0 || entry_in_length))) ||
                  slot_take != ({4{word_parse & entry_take}} & (4'd1 << f_depth[1:0])) ||
                  (word_parse && parse_end != (in_eof | (entry_here & (~entry_whole | aligned[8] |
                                                                         (f_depth != 3'd0 && !entry_in_length) |
                                                                         f_depth == 3'd3))))))
            $error("%m: registered step strobe differs from its step-gated term");
    end

    // a frame that has stopped writing is never looked up
    reg dropped_seen;

    always @(posedge clk) begin
        if (rst || word_sof)
            dropped_seen <= 1'b0;
        else if (dropped)
            dropped_seen <= 1'b1;
        if (!rst && handoff && (dropped || dropped_seen))
            $error("%m: a dropped frame is handed to the lookup");
    end
`endif

endmodule
