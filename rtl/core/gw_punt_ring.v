// Punt ring of one context: one 512-word block RAM split into a control part
// (arp, local) and an exception part (ttl, reserved), each a FIFO of frames.
// Every received word is copied into both parts as it passes the parser, up to
// each part's cap and free space, and the decision at the parser-slot drop
// either keeps the copy in its class's part behind a descriptor word or leaves
// it to be overwritten by the next frame. A token bucket per class, counted in
// words, limits what is kept.
module gw_punt_ring (
    input             clk,
    input             rst,

    // parser words
    input             copy_valid,
    input             copy_sof,
    input             copy_eof,
    input      [1:0]  copy_bytes,
    input      [31:0] copy_data,

    // parser-slot drop, one-hot arp, local, ttl, reserved
    input             decide,
    input      [3:0]  decide_class,

    input      [3:0]  enable,
    input      [39:0] rate,
    input      [47:0] burst,

    // reader
    input      [8:0]  read_address,
    output reg [35:0] read_data,
    input      [1:0]  free,
    input      [8:0]  free_words,
    output     [1:0]  waits,
    output     [15:0] head,

    output reg        punted,
    output reg        refused
);

    localparam [7:0] CONTROL_CAP   = 8'd250;
    localparam [7:0] EXCEPTION_CAP = 8'd64;

    // word stage
    // A word is written into the control part in the cycle after it arrives
    // and into the exception part in the cycle after that. Words come at most
    // every second cycle, so the two writes never overlap the next word's.
    reg        slot_control;
    reg        slot_exception;
    reg        word_sof;
    reg        word_eof;
    reg [1:0]  word_bytes;
    reg [31:0] word_data;

    always @(posedge clk) begin
        slot_control   <= copy_valid;
        slot_exception <= slot_control;
        if (copy_valid) begin
            word_sof   <= copy_sof;
            word_eof   <= copy_eof;
            word_bytes <= copy_bytes;
            word_data  <= copy_data;
        end
        if (rst) begin
            slot_control   <= 1'b0;
            slot_exception <= 1'b0;
        end
    end

    // full frame length
    reg [11:0] length;

    always @(posedge clk) begin
        if (slot_control)
            length <= (word_sof ? 12'd0 : length) + (word_eof ? {10'd0, word_bytes} + 12'd1 : 12'd4);
        if (rst)
            length <= 12'd0;
    end

    // parts
    // Pointers are nine bits wide so that a full part differs from an empty
    // one. write_ptr is the descriptor slot of the next kept frame, spec_ptr
    // the next copy word of the frame that passes now, and used counts the
    // frame's words in the part with its descriptor. first_ptr and
    // first_after hold write_ptr + 1 and + 2, the first copy word of a frame
    // and the spec_ptr behind it, so that the start of a frame does not
    // chain two adders.
    reg  [8:0] write_ptr [0:1];
    reg  [8:0] first_ptr [0:1];
    reg  [8:0] first_after [0:1];
    reg  [8:0] read_ptr [0:1];
    reg  [8:0] spec_ptr [0:1];
    reg  [7:0] used [0:1];
    reg  [1:0] capped;
    reg  [1:0] over;
    reg  [1:0] cut;
    reg  [1:0] room_first;
    reg  [1:0] room_next;

    wire [1:0] slot = {slot_exception, slot_control};

    // decision stage, declared here for the write port
    reg        keep_write;
    reg        keep_part;
    reg [35:0] keep_descriptor;

    reg  [7:0] used_limit [0:1];
    reg  [7:0] used_base [0:1];
    reg  [1:0] live;
    reg  [1:0] fits;
    reg  [8:0] word_ptr [0:1];
    reg  [1:0] word_write;

    integer p, q;

    always @* begin
        for (p = 0; p < 2; p = p + 1) begin
            used_limit[p] = p == 0 ? CONTROL_CAP + 8'd1 : EXCEPTION_CAP + 8'd1;
            used_base[p]  = word_sof ? 8'd1 : used[p];
            live[p]       = word_sof | (~capped[p] & ~cut[p]);
            fits[p]       = word_sof ? room_first[p] : room_next[p];
            word_ptr[p]   = word_sof ? first_ptr[p] : spec_ptr[p];
            word_write[p] = slot[p] & live[p] & fits[p];
        end
    end

    always @(posedge clk) begin
        for (q = 0; q < 2; q = q + 1) begin
            if (slot[q] && live[q]) begin
                spec_ptr[q] <= !fits[q] ? word_ptr[q] : word_sof ? first_after[q] : spec_ptr[q] + 9'd1;
                used[q]     <= fits[q] ? used_base[q] + 8'd1 : used_base[q];
                capped[q]   <= fits[q] && used_base[q] == used_limit[q] - 8'd1;
                cut[q]      <= ~fits[q];
            end
            if (slot[q])
                over[q] <= ~word_sof & (over[q] | capped[q]);

            // Room for the next word, from the pointers of this cycle. A
            // frame's first word goes behind its descriptor slot, so both
            // must lie less than 256 words ahead of the read pointer. A read
            // pointer that moves on in the same cycle only adds room.
            room_next[q]  <= spec_ptr[q] - read_ptr[q] < 9'd256;
            room_first[q] <= write_ptr[q] - read_ptr[q] < 9'd255;

            // nothing copied yet, so a decision before any word refuses
            if (rst) begin
                spec_ptr[q] <= 9'd0;
                used[q]     <= 8'd1;
                capped[q]   <= 1'b0;
                over[q]     <= 1'b0;
                cut[q]      <= 1'b1;
            end
        end
    end

    assign waits = {write_ptr[1] != read_ptr[1], write_ptr[0] != read_ptr[0]};
    assign head  = {read_ptr[1][7:0], read_ptr[0][7:0]};

    // block RAM
    (* no_rw_check *)
    reg  [35:0] memory [0:511];
    reg         memory_we;
    reg  [8:0]  memory_addr;
    reg  [35:0] memory_data;

    always @(posedge clk) begin
        memory_we <= (|word_write) | keep_write;
        if (keep_write) begin
            memory_addr <= {keep_part, write_ptr[keep_part][7:0]};
            memory_data <= keep_descriptor;
        end else begin
            memory_addr <= slot_exception ? {1'b1, word_ptr[1][7:0]} : {1'b0, word_ptr[0][7:0]};
            memory_data <= {4'd0, word_data};
        end
        if (rst)
            memory_we <= 1'b0;
    end

    always @(posedge clk)
        if (memory_we)
            memory[memory_addr] <= memory_data;

    // read port: address, block RAM, data register
    reg [8:0]  read_address_q;
    reg [35:0] read_word;

    always @(posedge clk) begin
        read_address_q <= read_address;
        read_word      <= memory[read_address_q];
        read_data      <= read_word;
    end

    // buckets, one per class
    // The four levels sit in LUT RAM with one subtractor and one refill adder
    // for all of them. The level of the deciding class is read with the
    // decision, and the refill steps through the classes while no decision is
    // in flight, so the two never meet at a level.
    (* ram_style = "distributed" *)
    reg  [11:0] level [0:3];
    reg  [11:0] class_level;
    reg         level_write;
    reg  [1:0]  level_class;
    reg  [11:0] level_value;

    integer r, s;

    // decision
    // The drop comes at least four cycles after the frame's last word and at
    // least four before the next frame's first, so the descriptor write at
    // keep_write finds the write port free and write_ptr moves before the
    // next frame's first word reads it.
    reg        decide_q;
    reg        member_part;
    reg [1:0]  class_code;
    reg        refuse;
    reg        spend;
    reg [1:0]  spend_class;
    reg [7:0]  needed;

    wire [3:0] decide_member = decide_class & enable;
    wire [1:0] decide_code = {decide_class[2] | decide_class[3], decide_class[1] | decide_class[3]};
    wire [7:0] class_used = used[member_part];
    wire       admit = class_level >= {4'd0, class_used} & ~cut[member_part];
    wire [9:0] copied = over[member_part] ? (member_part ? 10'd256 : 10'd1000) : length[9:0];

    always @(posedge clk) begin
        decide_q    <= decide & |decide_member;
        if (decide) begin
            member_part <= decide_code[1];
            class_code  <= decide_code;
            class_level <= level[decide_code];
        end

        keep_write  <= decide_q & admit;
        refuse      <= decide_q & ~admit;
        spend       <= decide_q & admit;
        spend_class <= class_code;
        keep_part   <= member_part;
        needed      <= class_used;
        keep_descriptor <= {12'd0, class_code, copied, length};

        punted  <= keep_write;
        refused <= refuse;

        if (rst) begin
            decide_q   <= 1'b0;
            keep_write <= 1'b0;
            refuse     <= 1'b0;
            spend      <= 1'b0;
            punted     <= 1'b0;
            refused    <= 1'b0;
        end
    end

    // The part's write pointer moves in the cycle in which its descriptor is
    // written, so a reader that sees the frame wait reads the descriptor new.
    reg        keep_done;
    reg        keep_done_part;
    reg [8:0]  keep_end;

    always @(posedge clk) begin
        keep_done      <= keep_write;
        keep_done_part <= keep_part;
        keep_end       <= spec_ptr[keep_part];
        if (rst)
            keep_done <= 1'b0;
    end

    // pointers
    always @(posedge clk) begin
        if (keep_done) begin
            write_ptr[keep_done_part]   <= keep_end;
            first_ptr[keep_done_part]   <= keep_end + 9'd1;
            first_after[keep_done_part] <= keep_end + 9'd2;
        end
        for (r = 0; r < 2; r = r + 1)
            if (free[r])
                read_ptr[r] <= read_ptr[r] + free_words;
        if (rst)
            for (r = 0; r < 2; r = r + 1) begin
                write_ptr[r]   <= 9'd0;
                first_ptr[r]   <= 9'd1;
                first_after[r] <= 9'd2;
                read_ptr[r]    <= 9'd0;
            end
    end

    // refill every 2^17 cycles
    // Each class takes two cycles, a sum and then the clip to its burst. A
    // step starts only with no decision in flight, and a decision that comes
    // in its second cycle cancels it, so the level that a decision reads
    // holds until its spend. After a reset the same steps fill every level
    // to its burst. A reset can be as short as one cycle at power-up, and
    // the first decision comes a whole frame after it, long after the eight
    // cycles that the fill takes.
    reg [16:0] tick;
    reg [2:0]  refill_left;
    reg        refill_fill;
    reg [1:0]  refill_class;
    reg        refill_clip;
    reg [12:0] refill_sum;
    reg [11:0] refill_burst;

    wire       refill_due = refill_left != 3'd0;
    wire       refill_start = refill_due & ~refill_clip & ~decide & ~decide_q & ~keep_write;
    wire       refill_write = refill_clip & ~decide;

    reg tick_last;

    always @(posedge clk) begin
        tick <= tick + 17'd1;
        tick_last <= tick == 17'h1FFFE;
        if (tick_last)
            refill_left <= 3'd4;

        refill_clip <= refill_start;
        if (refill_start) begin
            refill_sum   <= {1'b0, level[refill_class]} + {3'd0, rate[10*refill_class +: 10]};
            refill_burst <= burst[12*refill_class +: 12];
        end

        if (refill_write) begin
            refill_class <= refill_class + 2'd1;
            refill_left  <= refill_left - 3'd1;
            if (refill_left == 3'd1)
                refill_fill <= 1'b0;
        end

        if (rst) begin
            tick         <= 17'd0;
            tick_last    <= 1'b0;
            refill_left  <= 3'd4;
            refill_fill  <= 1'b1;
            refill_class <= 2'd0;
            refill_clip  <= 1'b0;
        end
    end

    always @* begin
        level_write = spend | refill_write;
        level_class = spend ? spend_class : refill_class;
        if (spend)
            level_value = class_level - {4'd0, needed};
        else if (refill_fill || refill_sum > {1'b0, refill_burst})
            level_value = refill_burst;
        else
            level_value = refill_sum[11:0];
    end

    always @(posedge clk)
        if (level_write)
            level[level_class] <= level_value;

`ifdef SIM
    reg       keep_settled;

    always @(posedge clk) begin
        keep_settled <= keep_done;
        if (!rst && decide && refill_fill)
            $error("%m: decision before the bucket levels are filled");
    end

    always @(posedge clk) begin
        if (!rst && copy_valid && slot_control)
            $error("%m: parser words in two cycles running");
        if (!rst && keep_write && (|word_write))
            $error("%m: descriptor write meets a copy write");
        if (!rst && (decide || decide_q || keep_write || keep_done || keep_settled) &&
            (slot_control || slot_exception))
            $error("%m: copy write inside a decision");
        if (!rst && refill_write && spend)
            $error("%m: spend meets a refill");
        if (!rst && decide && decide_class != 4'd0 && (decide_class & (decide_class - 4'd1)) != 4'd0)
            $error("%m: decision in more than one class");
        for (s = 0; s < 2; s = s + 1) begin
            if (!rst && free[s] && free_words > write_ptr[s] - read_ptr[s])
                $error("%m: part %0d freed past its kept frames", s);
            if (!rst && (first_ptr[s] != write_ptr[s] + 9'd1 || first_after[s] != write_ptr[s] + 9'd2))
                $error("%m: part %0d first-word pointers differ from the write pointer", s);
        end
    end
`endif

endmodule
