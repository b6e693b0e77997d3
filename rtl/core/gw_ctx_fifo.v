// Delay FIFO of one context, 512 x 36 in one block RAM, ample for the 40 or so
// words that arrive during a 150-cycle lookup at one word per four cycles.
// The context stops writing a frame once the parser drops it, and takes back
// the words already written by moving the write pointer to the frame's start.
// Both sides move only in step cycles. The RAM is written in the cycle after a
// step and only the read at the end of a step is used, so a used read never meets
// a write. Its output is retimed into a fabric register before the next step,
// because the DP16KD output is too slow to drive logic at speed.
module gw_ctx_fifo (
    input             clk,
    input             rst,
    input             step,
    input             wr,
    input      [35:0] wr_data,
    input             new_frame,
    input             discard,
    input             rd,
    output reg [35:0] head,
    output reg        head_valid,
    output reg        room
);

    (* no_rw_check *)
    reg [35:0] mem [0:511];
    reg [35:0] ram_out;
    reg [35:0] wr_hold;
    reg        wr_pending;
    reg [9:0]  wr_ptr;
    reg [9:0]  rd_ptr;
    reg [9:0]  rd_ptr_next;
    reg        more;
    reg        more_next;
    reg        ahead;

    wire [9:0] rd_addr = rd ? rd_ptr_next : rd_ptr;
    wire [9:0] used = wr_ptr - rd_ptr;
    wire [9:0] wr_ptr_after = wr_pending ? wr_ptr + 10'd1 : wr_ptr;

    // write one cycle after the step
    always @(posedge clk) begin
        if (wr)
            wr_hold <= wr_data;
        if (wr_pending)
            mem[wr_ptr[8:0]] <= wr_hold;
    end

    // read every cycle; only the read at the end of a step is used, so a
    // read that meets a write in the other cycle is harmless
    always @(posedge clk)
        ram_out <= mem[rd_addr[8:0]];

    always @(posedge clk)
        if (!step)
            head <= ram_out;

    // Start of the frame being written. The sof strobe comes in a step cycle,
    // when no write is pending, and a dropped frame may have written nothing.
    reg [9:0] frame_ptr;

    always @(posedge clk)
        if (new_frame)
            frame_ptr <= wr_ptr;

    // pointers
    // A discard comes steps after the frame's end marker was written and
    // before the next frame's first word, so it never meets a write.
    always @(posedge clk) begin
        wr_pending <= wr;
        wr_ptr <= discard ? frame_ptr : wr_ptr_after;
        // the increment and both compares run from registers, so the pop
        // decision only selects between them
        if (step) begin
            rd_ptr <= rd_addr;
            if (rd)
                rd_ptr_next <= rd_ptr_next + 10'd1;
            ahead <= rd ? more_next : more;
        end else begin
            head_valid <= ahead;
            more       <= rd_ptr != wr_ptr_after;
            more_next  <= rd_ptr_next != wr_ptr_after;
        end
        room <= used < 10'd500;
        if (rst) begin
            wr_pending  <= 1'b0;
            wr_ptr      <= 10'd0;
            rd_ptr      <= 10'd0;
            rd_ptr_next <= 10'd1;
            ahead       <= 1'b0;
            more        <= 1'b0;
            more_next   <= 1'b0;
            head_valid  <= 1'b0;
            room        <= 1'b0;
        end
    end

`ifdef SIM
    always @(posedge clk)
        if (!rst && discard && (wr_pending || wr || new_frame))
            $error("%m: discard meets a write");
        else if (!rst && new_frame && wr_pending)
            $error("%m: frame start meets a pending write");
`endif

endmodule
