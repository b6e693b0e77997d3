// Inject slots: two frames written by the host, each offered to the egress
// port it is queued on as that port's fifth source.
//
// A slot's block RAM has exactly one reader, the port the slot is queued on,
// which reads in its own slot of the four-cycle round like a ring. The word
// comes back in ring format three cycles after the read, with the last-word
// flag and byte count taken from the length given at the start. A port soft
// reset drops a queued slot whose first word has not been read.
//
// The read enables come from egress ports all over the device, so they are
// registered here, and a slot takes a read into its state one cycle after the
// port made it. The port's next read is four cycles later, and the port
// decides on it from has_frame of the cycle before it, which is by then made
// from the updated slot state.

module gw_inject (
    input              clk,
    input              rst,
    input      [1:0]   slot,

    // host side
    input              inject_write,
    input      [9:0]   inject_address,
    input      [31:0]  inject_data,
    input      [1:0]   inject_start,
    input      [2:0]   inject_port,
    input      [10:0]  inject_length,
    input      [7:0]   port_rst,
    output reg [1:0]   inject_sent,
    output reg [1:0]   inject_aborted,

    // egress ports
    output reg [7:0]   has_frame,
    input      [7:0]   rd_en,
    output reg [287:0] rd_data
);

    // host inputs, registered once because the shell is far away
    reg         write_q;
    reg  [9:0]  address_q;
    reg  [31:0] data_q;
    reg  [1:0]  start_q;
    reg  [2:0]  port_q;
    reg  [10:0] length_q;
    reg  [7:0]  port_rst_q;

    always @(posedge clk) begin
        if (rst) begin
            write_q <= 1'b0;
            start_q <= 2'b00;
            port_rst_q <= 8'd0;
        end else begin
            write_q <= inject_write;
            start_q <= inject_start;
            port_rst_q <= port_rst;
        end
        address_q <= inject_address;
        data_q <= inject_data;
        port_q <= inject_port;
        length_q <= inject_length;
    end

    // slot state
    reg  [1:0]  queued;
    reg  [1:0]  started;
    reg  [1:0]  abort_pending;
    reg  [2:0]  port [0:1];
    reg  [8:0]  last_word [0:1];
    reg  [1:0]  last_bytes [0:1];
    reg  [8:0]  read_ptr [0:1];

    wire [10:0] length_less = length_q - 11'd1;
    wire [1:0]  begin_slot = start_q & ~queued;

    // Read enables of the cycle before, and the slot they were made in. The
    // slot counter is far away, so the slot comes from kept copies of it
    // beside the slot state, which lag it by one cycle and so equal slot - 1
    // (asserted below).
    reg  [7:0]  rd_en_q;
    wire [1:0]  read_slot;

    gw_reset_copy #(.COPIES(1)) read_slot_0 (.clk(clk), .rst_in(slot[0]), .rst_out(read_slot[0]));
    gw_reset_copy #(.COPIES(1)) read_slot_1 (.clk(clk), .rst_in(slot[1]), .rst_out(read_slot[1]));

    always @(posedge clk) begin
        if (rst)
            rd_en_q <= 8'd0;
        else
            rd_en_q <= rd_en;
    end

    // both slots on one port: slot 0 goes first unless slot 1 already started
    wire        shared = queued[0] && queued[1] && port[0] == port[1];
    wire [1:0]  read;
    wire [1:0]  at_last;

    assign read[0] = queued[0] && rd_en_q[port[0]] && !(shared && started[1]);
    assign read[1] = queued[1] && rd_en_q[port[1]] && (!shared || started[1]);
    assign at_last[0] = read_ptr[0] == last_word[0];
    assign at_last[1] = read_ptr[1] == last_word[1];

    // The port_rst pulse is held until the cycle in which the read of the
    // port's own slot is taken, and that read wins. Dropping the slot in any
    // other cycle could race a read that the port has already decided on its
    // has_frame of the cycle before.
    wire [1:0]  reset_seen;
    wire [1:0]  abort;

    assign reset_seen[0] = port_rst_q[port[0]];
    assign reset_seen[1] = port_rst_q[port[1]];
    assign abort[0] = queued[0] && !started[0] && abort_pending[0] && read_slot == port[0][1:0] && !read[0];
    assign abort[1] = queued[1] && !started[1] && abort_pending[1] && read_slot == port[1][1:0] && !read[1];

    integer s, t;

    always @(posedge clk) begin
        if (rst) begin
            queued <= 2'b00;
            started <= 2'b00;
            abort_pending <= 2'b00;
        end else begin
            for (s = 0; s < 2; s = s + 1) begin
                if (begin_slot[s]) begin
                    queued[s] <= 1'b1;
                    started[s] <= 1'b0;
                    abort_pending[s] <= port_rst_q[port_q];
                end else if (read[s]) begin
                    started[s] <= !at_last[s];
                    queued[s] <= !at_last[s];
                    abort_pending[s] <= 1'b0;
                end else if (abort[s]) begin
                    queued[s] <= 1'b0;
                    abort_pending[s] <= 1'b0;
                end else if (queued[s] && !started[s] && reset_seen[s]) begin
                    abort_pending[s] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (t = 0; t < 2; t = t + 1) begin
            if (begin_slot[t]) begin
                port[t] <= port_q;
                last_word[t] <= length_less[10:2];
                last_bytes[t] <= length_less[1:0];
                read_ptr[t] <= 9'd0;
            end else if (read[t]) begin
                read_ptr[t] <= read_ptr[t] + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            inject_aborted <= 2'b00;
        else
            inject_aborted <= abort;
    end

    // offer to each port, from the slot state of the cycle before
    integer p, q;

    always @(posedge clk) begin
        if (rst)
            has_frame <= 8'd0;
        else
            for (p = 0; p < 8; p = p + 1)
                has_frame[p] <= (queued[0] && port[0] == p[2:0]) || (queued[1] && port[1] == p[2:0]);
    end

    // slot memories
    (* no_rw_check *)
    reg  [31:0] storage_0 [0:511];
    (* no_rw_check *)
    reg  [31:0] storage_1 [0:511];
    reg  [31:0] word_0, word_1;
    reg  [31:0] hold_0, hold_1;

    always @(posedge clk) begin
        if (write_q && !address_q[9] && !queued[0])
            storage_0[address_q[8:0]] <= data_q;
        if (write_q && address_q[9] && !queued[1])
            storage_1[address_q[8:0]] <= data_q;
    end

    // The block RAM output is slow, so it gets a register of its own. A read
    // can meet a write of the same word only while the slot is not queued and
    // nobody takes the word, hence no_rw_check.
    always @(posedge clk) begin
        word_0 <= storage_0[read_ptr[0]];
        word_1 <= storage_1[read_ptr[1]];
        hold_0 <= word_0;
        hold_1 <= word_1;
    end

    // Read pipeline, word back three cycles after the port's read. The read
    // is taken one cycle after it was made, and the read pointer moves only
    // then, so the block RAM has read the word at the same pointer.
    reg  [1:0]  valid_2;
    reg  [1:0]  last_2;
    reg  [2:0]  port_2 [0:1];

    always @(posedge clk) begin
        if (rst)
            valid_2 <= 2'b00;
        else
            valid_2 <= read;
        last_2 <= at_last;
        port_2[0] <= port[0];
        port_2[1] <= port[1];
    end

    wire [1:0]  word_last = valid_2 & last_2;
    wire [35:0] ring_word_0 = {word_last[0], 1'b0, last_bytes[0], hold_0};
    wire [35:0] ring_word_1 = {word_last[1], 1'b0, last_bytes[1], hold_1};

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1)
            if (valid_2[0] && port_2[0] == q[2:0])
                rd_data[36*q +: 36] <= ring_word_0;
            else if (valid_2[1] && port_2[1] == q[2:0])
                rd_data[36*q +: 36] <= ring_word_1;
            else
                rd_data[36*q +: 36] <= 36'd0;
    end

`ifdef SIM
    // The delayed read holds only if a port reads in its own slot alone, and
    // the slot copies equal slot - 1 from the second cycle on.
    integer r;
    reg     slot_checked;
    initial slot_checked = 1'b0;

    always @(posedge clk) begin
        for (r = 0; r < 8; r = r + 1)
            if (!rst && rd_en[r] && slot != r[1:0])
                $error("%m: port %0d read outside its slot", r);
        if (slot_checked && read_slot != slot - 2'd1)
            $error("%m: slot copy differs from slot - 1");
        slot_checked <= 1'b1;
    end
`endif

    // sent in the cycle the egress hands the last word to the TX MAC
    reg  [1:0]  sent_next;

    always @(posedge clk) begin
        if (rst) begin
            sent_next <= 2'b00;
            inject_sent <= 2'b00;
        end else begin
            sent_next <= word_last;
            inject_sent <= sent_next;
        end
    end

endmodule
