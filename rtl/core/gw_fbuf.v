// One frame-buffer group: four rings of 1,024 words in eight block RAMs.
//
// A single writer builds one frame at a time in the ring it names at the
// frame's first word. A commit publishes the frame to the egress, and an
// abort, or a commit of a frame that ran out of room, returns the write
// pointer to the frame's start. Each egress port of the opposite side reads
// its own ring in its own slot, and every word read is free again at once.

module gw_fbuf (
    input             clk,
    input             rst,

    // writer
    input             fb_wr,
    input             fb_start,
    input      [1:0]  fb_ring,
    input      [35:0] fb_data,
    input             fb_bf,
    input      [3:0]  fb_bf_offset,
    input      [31:0] fb_bf_data,
    input             fb_commit,
    input             fb_abort,
    output reg        fb_forwarded,
    output reg        fb_ring_full,

    // egress, one reader per ring, ring r only in slot r
    input      [1:0]  slot,
    input      [3:0]  rd_en,
    output reg [35:0] rd_data,
    output reg [3:0]  has_frame
);

    reg  [10:0] commit_ptr [0:3];
    reg  [10:0] read_ptr [0:3];
    reg  [10:0] frames [0:3];

    // open frame
    //
    // live is open and not marked. Only the bank write enables and live itself
    // wait for the room check. The pointers, counts and head words follow every
    // write request, because a refused word clears live and nothing reads them
    // again before the next first word sets them afresh.
    reg         open;
    reg         live;
    reg  [1:0]  open_ring;
    reg  [3:0]  open_select;
    reg  [8:0]  start_ptr;
    reg  [10:0] write_ptr;
    reg  [4:0]  word_count;
    reg  [3:0]  last_word;

    // sideband bits and bank half of the first 16 words, for the back-fill
    reg  [4:0]  head [0:15];

    // space check
    //
    // The room flags are registered so that the write decision is short. We
    // compute them from the read pointers of the cycle before, which can only
    // understate the room, by at most the word read in that cycle.
    reg  [3:0]  start_full;

    // The frame's own flag has three cases, after no write, after a first word
    // and after a further word. Each is registered apart and the choice is made
    // after the register, because the ring select on top of the pointer compare
    // was too deep for one cycle.
    reg         held_full;
    reg         first_full;
    reg         next_full;
    reg         wrote;
    reg         started;
    wire        write_full = !wrote ? held_full : started ? first_full : next_full;

    wire [9:0]  target_ptr = fb_start ? commit_ptr[fb_ring][9:0] : write_ptr[9:0];
    wire        start_ok = fb_wr && fb_start && !start_full[fb_ring];
    wire        next_ok = fb_wr && !fb_start && live && !write_full;
    wire [8:0]  fill_ptr = start_ptr + {5'd0, fb_bf_offset};
    wire        fill_ok = fb_bf && live && fb_bf_offset <= last_word;
    wire        commit_ok = fb_commit && live;

    wire [3:0]  commit_full;
    wire [3:0]  commit_almost;
    wire [3:0]  write_at_full;
    wire [3:0]  write_almost;

    // equality with the read pointer plus 1,024 is full, and we keep each
    // pointer plus one beside it to find the last free word without an adder
    reg  [10:0] commit_next [0:3];
    reg  [10:0] write_next;
    wire [10:0] commit_after [0:3];

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : room
            wire [10:0] limit = {~read_ptr[q][10], read_ptr[q][9:0]};

            assign commit_full[q] = commit_ptr[q] == limit;
            assign commit_almost[q] = commit_next[q] == limit;
            assign write_at_full[q] = write_ptr == limit;
            assign write_almost[q] = write_next == limit;

            // add before the ring select, which is on the first word's path
            assign commit_after[q] = commit_next[q] + 11'd1;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            start_full <= 4'd0;
            held_full <= 1'b0;
            wrote <= 1'b0;
        end else begin
            // a commit leaves the ring's commit pointer where the frame's
            // write pointer was, and that room is already known
            start_full <= commit_full;
            if (commit_ok)
                start_full[open_ring] <= write_full;

            held_full <= |(write_at_full & open_select);
            first_full <= |(commit_almost & (4'd1 << fb_ring));
            next_full <= |(write_almost & open_select);
            wrote <= fb_wr;
            started <= fb_start;
        end
    end

    // memory write port, registered
    //
    // Each bank's enable is built per ring and half, so that the room check
    // meets only one bank bit in the last step.
    reg  [7:0]  bank_we;
    reg  [8:0]  bank_waddr;
    reg  [35:0] bank_wdata;

    wire [4:0]  fill_head = head[fb_bf_offset];
    wire [7:0]  start_bank;
    wire [7:0]  next_bank;
    wire [7:0]  fill_bank;

    generate
        for (q = 0; q < 4; q = q + 1) begin : half
            wire [1:0] start_half = commit_ptr[q][9] ? 2'b10 : 2'b01;
            wire [1:0] next_half = write_ptr[9] ? 2'b10 : 2'b01;
            wire [1:0] fill_half = fill_head[4] ? 2'b10 : 2'b01;

            assign start_bank[2*q +: 2] = fb_ring == q ? start_half : 2'b00;
            assign next_bank[2*q +: 2] = open_select[q] ? next_half : 2'b00;
            assign fill_bank[2*q +: 2] = open_select[q] ? fill_half : 2'b00;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            bank_we <= 8'd0;
        else
            bank_we <= ({8{start_ok}} & start_bank) | ({8{next_ok}} & next_bank) | ({8{fill_ok}} & fill_bank);
    end

    always @(posedge clk) begin
        if (fb_bf) begin
            bank_waddr <= fill_ptr;
            bank_wdata <= {fill_head[3:0], fb_bf_data};
        end else begin
            bank_waddr <= target_ptr[8:0];
            bank_wdata <= fb_data;
        end
    end

    // open frame state
    always @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
            live <= 1'b0;
        end else begin
            if (fb_wr && fb_start) begin
                open <= 1'b1;
                live <= !start_full[fb_ring];
            end else if (fb_wr && write_full)
                live <= 1'b0;

            if (fb_commit || fb_abort) begin
                open <= 1'b0;
                live <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fb_wr && fb_start) begin
            open_ring <= fb_ring;
            open_select <= 4'd1 << fb_ring;
            start_ptr <= commit_ptr[fb_ring][8:0];
        end

        if (fb_wr) begin
            write_ptr <= fb_start ? commit_next[fb_ring] : write_next;
            write_next <= fb_start ? commit_after[fb_ring] : write_next + 11'd1;
            if (fb_start || !word_count[4])
                head[fb_start ? 4'd0 : word_count[3:0]] <= {target_ptr[9], fb_data[35:32]};
            if (fb_start) begin
                word_count <= 5'd1;
                last_word <= 4'd0;
            end else if (!word_count[4]) begin
                word_count <= word_count + 5'd1;
                last_word <= word_count[3:0];
            end
        end
    end

    // commit outcome
    always @(posedge clk) begin
        if (rst) begin
            fb_forwarded <= 1'b0;
            fb_ring_full <= 1'b0;
        end else begin
            fb_forwarded <= commit_ok;
            fb_ring_full <= fb_commit && open && !live;
        end
    end

    // read slot
    wire [1:0]  read_ring = {rd_en[3] | rd_en[2], rd_en[3] | rd_en[1]};

    // Ring r is read only in slot r, so we fetch the next slot's read pointer
    // a cycle early and the block RAM address comes straight from a register.
    wire [1:0]  next_slot = slot + 2'd1;
    reg  [8:0]  read_addr;
    reg  [2:0]  read_bank;

    always @(posedge clk) begin
        read_addr <= read_ptr[next_slot][8:0];
        read_bank <= {next_slot, read_ptr[next_slot][9]};
    end

    reg  [2:0]  read_valid;
    reg  [1:0]  ring_select [0:2];
    wire [287:0] bank_q;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            (* no_rw_check *)
            reg [35:0] memory [0:511];
            reg [35:0] word;
            reg [35:0] word_q;

            always @(posedge clk)
                if (bank_we[b])
                    memory[bank_waddr] <= bank_wdata;

            // never the word being written, hence no_rw_check; the banks not
            // read come out as zero so that their outputs can be ORed
            always @(posedge clk)
                if (read_bank != b)
                    word <= 36'd0;
                else
                    word <= memory[read_addr];

            // the block RAM output is slow, so it gets a register of its own
            always @(posedge clk)
                word_q <= word;

            assign bank_q[36*b +: 36] = word_q;
        end
    endgenerate

    always @(posedge clk) begin
        ring_select[0] <= read_ring;
        ring_select[1] <= ring_select[0];
        ring_select[2] <= ring_select[1];
        rd_data <= bank_q[0 +: 36] | bank_q[36 +: 36] | bank_q[72 +: 36] | bank_q[108 +: 36] |
                   bank_q[144 +: 36] | bank_q[180 +: 36] | bank_q[216 +: 36] | bank_q[252 +: 36];
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 3'b000;
        end else begin
            read_valid <= {read_valid[1:0], |rd_en};
        end
    end

    // ring pointers and frame counts
    wire [3:0] frame_in;
    wire [3:0] frame_out;
    wire [43:0] frames_next;

    generate
        for (q = 0; q < 4; q = q + 1) begin : count
            assign frame_in[q] = commit_ok && open_select[q];
            // a frame leaves the count when its last word comes out
            assign frame_out[q] = read_valid[2] && rd_data[35] && ring_select[2] == q;
            assign frames_next[11*q +: 11] = frames[q] + {10'd0, frame_in[q]} - {10'd0, frame_out[q]};
        end
    endgenerate

    integer r;

    always @(posedge clk) begin
        if (rst) begin
            for (r = 0; r < 4; r = r + 1) begin
                commit_ptr[r] <= 11'd0;
                commit_next[r] <= 11'd1;
                read_ptr[r] <= 11'd0;
                frames[r] <= 11'd0;
            end
            has_frame <= 4'd0;
        end else begin
            for (r = 0; r < 4; r = r + 1) begin
                if (frame_in[r]) begin
                    commit_ptr[r] <= write_ptr;
                    commit_next[r] <= write_next;
                end
                if (rd_en[r])
                    read_ptr[r] <= read_ptr[r] + 11'd1;
                frames[r] <= frames_next[11*r +: 11];
                has_frame[r] <= frame_in[r] || frames[r] > 11'd1 || (frames[r] == 11'd1 && !frame_out[r]);
            end
        end
    end

endmodule
