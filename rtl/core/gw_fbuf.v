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
    reg  [2:0]  late_bank;
    reg  [7:0]  out_select;

    always @(posedge clk) begin
        read_addr <= read_ptr[next_slot][8:0];
        read_bank <= {next_slot, read_ptr[next_slot][9]};
        late_bank <= read_bank;
        out_select <= 8'd1 << late_bank;
    end

    reg  [2:0]  read_valid;
    reg  [1:0]  ring_select [0:2];
    wire [287:0] bank_q;

    // Every bank reads at read_addr in every cycle, never at the word being
    // written, and its word leaves through the block RAM's own output register
    // two cycles after the address. We pick the bank in the fabric with a
    // one-hot select as old as the word, rather than clear the banks not read
    // with RSTB, because that reset may also clear the RAM's first stage,
    // which by then holds the next slot's word.
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
`ifdef SIM
            reg [35:0] memory [0:511];
            reg [35:0] word;
            reg [35:0] word_q;

            always @(posedge clk)
                if (bank_we[b])
                    memory[bank_waddr] <= bank_wdata;

            always @(posedge clk) begin
                word <= memory[read_addr];
                word_q <= word;
            end

            assign bank_q[36*b +: 36] = word_q;
`else
            // pseudo dual-port, 512 words of 36 bits, written on A and read on B
            wire [35:0] word_q;

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) ram (
                // write port, ADA3 to ADA0 are the byte enables
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(bank_waddr[8]), .ADA12(bank_waddr[7]), .ADA11(bank_waddr[6]), .ADA10(bank_waddr[5]), .ADA9(bank_waddr[4]),
                .ADA8(bank_waddr[3]), .ADA7(bank_waddr[2]), .ADA6(bank_waddr[1]), .ADA5(bank_waddr[0]),
                .ADA4(1'b0), .ADA3(bank_we[b]), .ADA2(bank_we[b]), .ADA1(bank_we[b]), .ADA0(bank_we[b]),
                .DIA17(bank_wdata[17]), .DIA16(bank_wdata[16]), .DIA15(bank_wdata[15]), .DIA14(bank_wdata[14]), .DIA13(bank_wdata[13]), .DIA12(bank_wdata[12]),
                .DIA11(bank_wdata[11]), .DIA10(bank_wdata[10]), .DIA9(bank_wdata[9]), .DIA8(bank_wdata[8]), .DIA7(bank_wdata[7]), .DIA6(bank_wdata[6]),
                .DIA5(bank_wdata[5]), .DIA4(bank_wdata[4]), .DIA3(bank_wdata[3]), .DIA2(bank_wdata[2]), .DIA1(bank_wdata[1]), .DIA0(bank_wdata[0]),
                .DIB17(bank_wdata[35]), .DIB16(bank_wdata[34]), .DIB15(bank_wdata[33]), .DIB14(bank_wdata[32]), .DIB13(bank_wdata[31]), .DIB12(bank_wdata[30]),
                .DIB11(bank_wdata[29]), .DIB10(bank_wdata[28]), .DIB9(bank_wdata[27]), .DIB8(bank_wdata[26]), .DIB7(bank_wdata[25]), .DIB6(bank_wdata[24]),
                .DIB5(bank_wdata[23]), .DIB4(bank_wdata[22]), .DIB3(bank_wdata[21]), .DIB2(bank_wdata[20]), .DIB1(bank_wdata[19]), .DIB0(bank_wdata[18]),

                // read port, low half on DOA and high half on DOB
                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_addr[8]), .ADB12(read_addr[7]), .ADB11(read_addr[6]), .ADB10(read_addr[5]), .ADB9(read_addr[4]),
                .ADB8(read_addr[3]), .ADB7(read_addr[2]), .ADB6(read_addr[1]), .ADB5(read_addr[0]),
                .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DOA17(word_q[17]), .DOA16(word_q[16]), .DOA15(word_q[15]), .DOA14(word_q[14]), .DOA13(word_q[13]), .DOA12(word_q[12]),
                .DOA11(word_q[11]), .DOA10(word_q[10]), .DOA9(word_q[9]), .DOA8(word_q[8]), .DOA7(word_q[7]), .DOA6(word_q[6]),
                .DOA5(word_q[5]), .DOA4(word_q[4]), .DOA3(word_q[3]), .DOA2(word_q[2]), .DOA1(word_q[1]), .DOA0(word_q[0]),
                .DOB17(word_q[35]), .DOB16(word_q[34]), .DOB15(word_q[33]), .DOB14(word_q[32]), .DOB13(word_q[31]), .DOB12(word_q[30]),
                .DOB11(word_q[29]), .DOB10(word_q[28]), .DOB9(word_q[27]), .DOB8(word_q[26]), .DOB7(word_q[25]), .DOB6(word_q[24]),
                .DOB5(word_q[23]), .DOB4(word_q[22]), .DOB3(word_q[21]), .DOB2(word_q[20]), .DOB1(word_q[19]), .DOB0(word_q[18])
            );

            assign bank_q[36*b +: 36] = word_q;
`endif
        end
    endgenerate

    // bank pick
    reg  [35:0] picked;
    integer     k;

    always @* begin
        picked = 36'd0;
        for (k = 0; k < 8; k = k + 1)
            picked = picked | (bank_q[36*k +: 36] & {36{out_select[k]}});
    end

    always @(posedge clk) begin
        ring_select[0] <= read_ring;
        ring_select[1] <= ring_select[0];
        ring_select[2] <= ring_select[1];
        rd_data <= picked;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 3'b000;
        end else begin
            read_valid <= {read_valid[1:0], |rd_en};
        end
    end

    // ring pointers and frame counts
    //
    // A ring holds frames[q] + frame_added[q] frames. The commit enters the
    // count's adder one cycle later through frame_added, so that the adder
    // starts at a register beside it, while has_frame still follows the
    // commit in the next cycle.
    wire [3:0] frame_in;
    wire [3:0] frame_out;
    wire [43:0] frames_next;
    reg  [3:0] frame_added;

    generate
        for (q = 0; q < 4; q = q + 1) begin : count
            assign frame_in[q] = commit_ok && open_select[q];
            // a frame leaves the count when its last word comes out
            assign frame_out[q] = read_valid[2] && rd_data[35] && ring_select[2] == q;
            assign frames_next[11*q +: 11] = frames[q] + {10'd0, frame_added[q]} - {10'd0, frame_out[q]};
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
            frame_added <= 4'd0;
            has_frame <= 4'd0;
        end else begin
            frame_added <= frame_in;
            for (r = 0; r < 4; r = r + 1) begin
                if (frame_in[r]) begin
                    commit_ptr[r] <= write_ptr;
                    commit_next[r] <= write_next;
                end
                if (rd_en[r])
                    read_ptr[r] <= read_ptr[r] + 11'd1;
                frames[r] <= frames_next[11*r +: 11];
                // held frames after this cycle: frames + frame_added + frame_in - frame_out
                has_frame[r] <= frame_in[r] || frames[r] > 11'd1 ||
                                (frames[r] == 11'd1 && (frame_added[r] || !frame_out[r])) ||
                                (frames[r] == 11'd0 && frame_added[r] && !frame_out[r]);
            end
        end
    end

`ifdef SIM
    // a frame leaves a ring only after its commit has entered the count
    integer c;

    always @(posedge clk)
        if (!rst)
            for (c = 0; c < 4; c = c + 1)
                if (frame_out[c] && frames[c] == 11'd0 && !frame_added[c])
                    $error("%m: ring %0d frame count underflow", c);
`endif

endmodule
