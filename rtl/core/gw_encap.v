// Encapsulating context: MPLS frame in, outer IPv4 with GRE or UDP out toward the core.
// The receive side parses the Ethernet header and up to four label entries while
// the frame flows into a delay FIFO, and starts the lookup as soon as the stack is
// known. The output side writes the ten header words once the result is back,
// then streams the FIFO with the top entry swapped or popped. Total length,
// header checksum and UDP length are back-filled from the frame's end before the
// commit, so a frame is never held whole. Up to two frames wait for their
// lookups in a queue, one in each stage of the lookup unit, and a looked-up
// frame moves on to an output slot of its own. Lookups start at most at the
// rate of the context's credits.
module gw_encap #(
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
    input      [31:0]  tunnel_src,
    input      [7:0]   tunnel_ttl,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  local_ip,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [15:0]  core_mtu,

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
    input      [31:0]  lk_ip,
    input      [31:0]  lk_hash,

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
    localparam [3:0] R_RX_BAD         = 4'd12;
    localparam [3:0] R_NOT_LOCAL      = 4'd13;
    localparam [3:0] R_TOO_SHORT      = 4'd14;
    localparam [3:0] R_MTU_EXCEEDED   = 4'd15;

    // header words written before the spliced stack
    localparam [3:0] HEAD_WORDS = 4'd10;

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
        fifo_wr    <= ~step_fifo & in_valid & ~dropped;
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

    // delay FIFO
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

    // parse of the Ethernet header and label stack
    reg  [5:0]  f_word;
    reg  [15:0] f_prev;
    reg         f_done;
    reg         f_mac_high;
    reg         f_mac_low;
    reg         f_broadcast_high;
    reg         f_broadcast_low;
    reg         f_type_ok;
    reg         f_arp;
    reg         f_top_ok;
    reg         f_reserved;
    reg         f_expired;
    reg  [11:0] f_top;
    reg  [2:0]  f_depth;
    reg  [79:0] f_stack;

    wire [5:0]  index = f_word;
    // the entry that ends in this word, bytes 14+4k to 17+4k of the frame
    wire [31:0] entry = {f_prev[7:0], f_prev[15:8], in_data[7:0], in_data[15:8]};
    wire        entry_here = (index[5:2] != 4'd0) & ~f_depth[2];
    wire        entry_whole = ~in_eof | (in_bytes != 2'd0);

    // Entry decisions, registered every cycle but read only with word_parse.
    // Their inputs hold from the cycle before a step, so they are exact there.
    reg         entry_take;
    reg         entry_last;

    always @(posedge clk) begin
        entry_take <= entry_here & entry_whole;
        entry_last <= in_eof | (entry_here & (~entry_whole | entry[8] | f_depth == 3'd3));
    end

    always @(posedge clk) begin
        if (word_in) begin
            f_prev <= in_data[31:16];
            f_word <= (index == 6'd63) ? 6'd63 : index + 6'd1;
        end
        if (frame_end)
            f_word <= 6'd0;

        if (word_sof) begin
            f_mac_high <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]} == own_mac[47:16];
            f_mac_low  <= 1'b0;
            f_broadcast_high <= in_data == 32'hFFFF_FFFF;
            f_broadcast_low  <= 1'b0;
            f_type_ok  <= 1'b0;
            f_arp      <= 1'b0;
            f_top_ok   <= 1'b0;
            f_depth    <= 3'd0;
            f_stack    <= 80'd0;
        end

        if (word_parse) begin
            if (index == 6'd1) begin
                f_mac_low       <= {in_data[7:0], in_data[15:8]} == own_mac[15:0];
                f_broadcast_low <= in_data[15:0] == 16'hFFFF;
            end
            if (index == 6'd3) begin
                f_type_ok <= {in_data[7:0], in_data[15:8]} == 16'h8847;
                f_arp     <= {in_data[7:0], in_data[15:8]} == 16'h0806;
            end

            if (entry_take) begin
                if (f_depth == 3'd0) begin
                    f_top      <= entry[11:0];
                    f_top_ok   <= 1'b1;
                    f_reserved <= entry[31:16] == 16'd0;
                    f_expired  <= entry[7:1] == 7'd0;
                end
                case (f_depth[1:0])
                    2'd0: f_stack[79:60] <= entry[31:12];
                    2'd1: f_stack[59:40] <= entry[31:12];
                    2'd2: f_stack[39:20] <= entry[31:12];
                    default: f_stack[19:0] <= entry[31:12];
                endcase
                f_depth <= f_depth + 3'd1;
            end
        end

        if (rst)
            f_word <= 6'd0;
    end

    // parse state; the descriptor stays busy from sof until handed over
    wire parse_end = word_parse & entry_last;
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

    // checks before the lookup, in order
    reg [3:0] early_reason;

    always @* begin
        if (!(f_mac_high && f_mac_low))
            early_reason = R_NOT_LOCAL;
        else if (!f_type_ok)
            early_reason = R_BAD_HEADER;
        else if (!f_top_ok)
            early_reason = R_TOO_SHORT;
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
    localparam [1:0] B_FINISH  = 2'd3;

    reg [1:0]  b_state;

    // lookup queue and output slot
    wire        b_free = b_state == B_IDLE;
    wire        load;
    wire [11:0] q_top;
    wire [1:0]  q_status;
    wire        q_pop;
    wire [19:0] q_label;
    wire [2:0]  q_port;
    wire [47:0] q_mac;
    wire [31:0] q_ip;
    wire [31:0] q_hash;

    gw_lookup_queue #(
        .FRAME_WIDTH  (12),
        .RESULT_WIDTH (138)
    ) lookup_queue (
        .clk          (clk),
        .rst          (rst),
        .step         (step_output),
        .frame_parsed (f_done),
        .frame_passed (early_reason == 4'd0),
        .frame_stack  (f_stack),
        .frame_depth  (f_depth),
        .frame_data   (f_top),
        .handoff      (handoff),
        .lk_req       (lk_req),
        .lk_stack     (lk_stack),
        .lk_depth     (lk_depth),
        .lk_done      (lk_done),
        .lk_ending    (lk_ending),
        .lk_ready     (lk_ready),
        .lk_accept    (lk_accept),
        .lk_result    ({lk_status, lk_pop, lk_label, lk_port, lk_mac, lk_ip, lk_hash}),
        .output_free  (b_free),
        .load         (load),
        .q_data       (q_top),
        .q_result     ({q_status, q_pop, q_label, q_port, q_mac, q_ip, q_hash})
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
        punt_class <= f_bad ? 4'd0 : {early_reason == R_RESERVED_LABEL, early_reason == R_TTL_EXPIRED, 1'b0,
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
    reg [3:0] late_reason;

    always @* begin
        if (q_status == 2'd3)
            late_reason = R_LOOKUP_ABORTED;
        else if (q_status == 2'd1)
            late_reason = R_LABEL_INVALID;
        else if (q_status == 2'd2)
            late_reason = R_NH_INVALID;
        else if (!q_port[2])
            late_reason = R_WRONG_SIDE;
        else if (q_pop && q_top[8])
            late_reason = R_POP_EMPTY;
        else
            late_reason = 4'd0;
    end

    // output side
    reg [3:0]  b_reason;
    reg [3:0]  b_head;
    reg [2:0]  b_skip;
    reg        b_first;
    reg        head_done;
    reg        b_second;
    reg        b_last;
    reg        b_short;
    reg [1:0]  b_fin;
    reg [8:0]  b_words;

    reg [47:0] b_dmac;
    reg [47:0] b_smac;
    reg [31:0] b_dst;
    reg [31:0] b_src;
    reg [7:0]  b_ttl;
    reg [31:0] b_key;
    reg [31:0] b_entry;
    reg        b_swap;
    reg [7:0]  b_tos;

    reg [3:0] load_reason;

    always @(posedge clk)
        load_reason <= late_reason;

    wire head_data = head_valid & ~head[35];
    wire head_end  = head_valid & head[35];

    always @* begin
        case (b_state)
            B_FORWARD: take = head_done ? head_valid : (head_data && b_skip != 3'd0);
            B_DROP:    take = head_valid;
            default:   take = 1'b0;
        endcase
    end

    // header words in lane order
    wire [15:0] udp_source = {2'b11, b_key[13:0]};
    reg  [31:0] head_word;

    always @* begin
        case (b_head)
            4'd0: head_word = {b_dmac[23:16], b_dmac[31:24], b_dmac[39:32], b_dmac[47:40]};
            4'd1: head_word = {b_smac[39:32], b_smac[47:40], b_dmac[7:0], b_dmac[15:8]};
            4'd2: head_word = {b_smac[7:0], b_smac[15:8], b_smac[23:16], b_smac[31:24]};
            4'd3: head_word = {b_tos, 8'h45, 8'h00, 8'h08};
            4'd5: head_word = {PROTO, b_ttl, 8'h00, 8'h40};
            4'd6: head_word = {b_src[23:16], b_src[31:24], 16'h0000};
            4'd7: head_word = {b_dst[23:16], b_dst[31:24], b_src[7:0], b_src[15:8]};
            4'd8: head_word = UDP ? {udp_source[7:0], udp_source[15:8], b_dst[7:0], b_dst[15:8]}
                                  : {8'h00, 8'h20, b_dst[7:0], b_dst[15:8]};
            4'd9: head_word = UDP ? 32'h0000_EB19 : {b_key[23:16], b_key[31:24], 8'h47, 8'h88};
            default: head_word = 32'd0;
        endcase
    end

    // spliced stack word
    wire [15:0] tail_of_header = UDP ? 16'h0000 : {b_key[7:0], b_key[15:8]};
    wire [31:0] stream_word = {
        (b_first && b_swap) ? {b_entry[23:16], b_entry[31:24]} : head[31:16],
        b_first ? tail_of_header :
        (b_second && b_swap) ? {b_entry[7:0], b_entry[15:8]} : head[15:0]
    };

    // length fields and checksum, registered partial sums
    reg [15:0] total_length;
    reg [15:0] udp_length;
    reg [17:0] sum_fixed;
    reg [16:0] sum_source;
    reg [16:0] sum_dest;
    reg [18:0] sum_partial;
    reg [19:0] sum_all;
    reg [16:0] sum_fold;
    reg [15:0] checksum;

    always @(posedge clk) begin
        sum_fixed   <= 18'h08500 + {10'd0, b_tos} + {2'b00, b_ttl, PROTO};
        sum_source  <= b_src[31:16] + b_src[15:0];
        sum_dest    <= b_dst[31:16] + b_dst[15:0];
        sum_partial <= {1'b0, sum_fixed} + {2'b00, sum_source} + {2'b00, sum_dest};
        sum_all     <= {1'b0, sum_partial} + {4'd0, total_length};
        sum_fold    <= {1'b0, sum_all[15:0]} + {13'd0, sum_all[19:16]};
        checksum    <= ~(sum_fold[15:0] + sum_fold[16]);
        udp_length  <= total_length - 16'd20;
    end

    // output datapath
    always @(posedge clk) begin
        if (load) begin
            b_reason <= load_reason;
            b_dmac   <= q_mac;
            b_smac   <= port_mac[48 * q_port +: 48];
            b_dst    <= q_ip;
            b_src    <= tunnel_src;
            b_ttl    <= tunnel_ttl;
            b_key    <= q_hash;
            b_entry  <= {q_label, q_top[11:8], q_top[7:0] - 8'd1};
            b_swap   <= ~q_pop;
            b_tos    <= {q_top[11:9], 5'd0};
            b_skip   <= q_pop ? 3'd4 : 3'd3;
            b_words  <= {5'd0, HEAD_WORDS};
            fb_ring  <= q_port[1:0];
        end

        if (step_output && b_state == B_FORWARD) begin
            if (!head_done) begin
                fb_data <= {4'b0011, head_word};
                if (head_data && b_skip != 3'd0)
                    b_skip <= b_skip - 3'd1;
            end else if (head_data) begin
                if (b_skip != 3'd0) begin
                    b_skip <= b_skip - 3'd1;
                end else if (!b_last) begin
                    fb_data  <= {head[34], 1'b0, head[34] ? head[33:32] : 2'b11, stream_word};
                    b_words  <= b_words + 9'd1;
                    b_second <= b_first;
                    if (head[34])
                        total_length <= {5'd0, b_words, 2'b00} + {14'd0, head[33:32]} - 16'd13;
                end
            end
        end

        if (step_output) begin
            case (b_fin)
                2'd0: begin
                    fb_bf_offset <= 4'd4;
                    fb_bf_data   <= {16'h0000, total_length[7:0], total_length[15:8]};
                end
                2'd1: begin
                    fb_bf_offset <= 4'd6;
                    fb_bf_data   <= {b_src[23:16], b_src[31:24], checksum[7:0], checksum[15:8]};
                end
                default: begin
                    fb_bf_offset <= 4'd9;
                    fb_bf_data   <= {udp_length[7:0], udp_length[15:8], 16'hEB19};
                end
            endcase
        end
    end

    // The core MTU compare is registered well ahead of the commit, which
    // comes at least two back-fill steps after total_length is set.
    reg mtu_over;

    always @(posedge clk)
        mtu_over <= core_mtu != 16'd0 && total_length > core_mtu;

    wire whole = head[0] && b_last && !b_short;

    // A frame dropped by the parser reports in the next step in which the
    // output side reports nothing.
    reg [3:0] drop_reason;
    wire      output_event = (b_state == B_DROP && head_end) ||
                             (b_state == B_FORWARD && head_done && head_end && !(whole && !mtu_over));

    // output control
    always @(posedge clk) begin
        fb_wr     <= 1'b0;
        fb_start  <= 1'b0;
        fb_bf     <= 1'b0;
        fb_commit <= 1'b0;
        fb_abort  <= 1'b0;
        ev_valid  <= 1'b0;

        if (load) begin
            b_state  <= (load_reason == 4'd0) ? B_FORWARD : B_DROP;
            b_head   <= 4'd0;
            b_first  <= 1'b1;
            head_done <= 1'b0;
            b_last   <= 1'b0;
            b_short  <= 1'b0;
            b_fin    <= 2'd0;
        end

        if (step_output) begin
            case (b_state)
                B_FORWARD: begin
                    if (!head_done) begin
                        fb_wr     <= 1'b1;
                        head_done <= b_head == HEAD_WORDS - 4'd1;
                        fb_start <= b_head == 4'd0;
                        b_head   <= b_head + 4'd1;
                        if (head_data && b_skip != 3'd0 && head[34])
                            b_short <= 1'b1;
                    end else if (head_end) begin
                        if (whole && !mtu_over) begin
                            fb_commit <= 1'b1;
                            b_state   <= B_IDLE;
                        end else begin
                            fb_abort  <= 1'b1;
                            ev_valid  <= 1'b1;
                            ev_reason <= whole ? R_MTU_EXCEEDED : head[0] ? R_TOO_SHORT : R_RX_BAD;
                            b_state   <= B_IDLE;
                        end
                    end else if (head_data) begin
                        if (b_skip != 3'd0) begin
                            if (head[34])
                                b_short <= 1'b1;
                        end else if (!b_last) begin
                            fb_wr   <= 1'b1;
                            b_first <= 1'b0;
                            b_last  <= head[34];
                            if (head[34])
                                b_state <= B_FINISH;
                        end
                    end
                end

                // back-fill right after the last word, before the status is in
                B_FINISH: begin
                    fb_bf <= 1'b1;
                    b_fin <= b_fin + 2'd1;
                    if (b_fin == (UDP ? 2'd2 : 2'd1))
                        b_state <= B_FORWARD;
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
                 (fifo_wr    != (step_fifo & in_valid & ~dropped) ||
                  word_in    != (step_parse & in_valid & ~in_end) ||
                  word_sof   != (step_parse & in_valid & ~in_end & in_sof) ||
                  word_parse != (step_parse & in_valid & ~in_end & (in_sof | f_parsing)) ||
                  frame_end  != (step_parse & in_valid & in_end) ||
                  discard    != (step_output & f_done & f_ended & early_seen != 4'd0 & ~drop_pending) ||
                  (load && load_reason != late_reason) ||
                  (word_parse && entry_take != (entry_here & entry_whole)) ||
                  (word_parse && entry_last != (in_eof | (entry_here & (~entry_whole | entry[8] |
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
