// RGMII receive MAC. RXD and RX_CTL are captured in the I/O cells, the
// preamble is stripped and the FCS is checked and held back by a four-byte
// delay line, so only frame bytes reach the 32-bit packer. Words go to the
// receive FIFO as they fill, and each frame ends with one status entry.
// A frame that starts while the status entry before it still waits for room
// writes no data, and only an overflow status entry of its own follows later.
// After a reset nothing is written until RX_DV has been low and a new frame
// starts, and a frame is taken only if the crossing is ready, or still coming
// up after the release, at its SFD.
module gw_rgmii_rx #(
    parameter MAX_BYTES = 2000
) (
    input             clk,
    input             rst,

    input             rx_ctl,
    input      [3:0]  rxd,

    output            wr_en,
    output     [36:0] wr_data,
    input             wr_ready,
    input             wr_full
);
    // pin capture
    // RGMII-ID puts RXC in the middle of the data eye at the pins. The clock
    // reaches the IDDR through the PCLK pin and the primary clock tree, so
    // the data gets SCLK_CENTERED, which matches that insertion delay and
    // keeps the centering at the capture register.
    wire [4:0] pin_in = {rx_ctl, rxd};
    wire [4:0] pin_delayed, rise, fall;

    genvar n;
    generate
        for (n = 0; n < 5; n = n + 1) begin : capture
            gw_delay #(.MODE("SCLK_CENTERED")) delay (
                .a(pin_in[n]),
                .z(pin_delayed[n])
            );
            gw_iddr iddr (
                .clk(clk),
                .d  (pin_delayed[n]),
                .q0 (rise[n]),
                .q1 (fall[n])
            );
        end
    endgenerate

    reg [7:0] rx_byte;
    reg       rx_dv, rx_er, is_preamble, is_sfd;

    always @(posedge clk) begin
        rx_byte     <= {fall[3:0], rise[3:0]};
        rx_dv       <= rise[4];
        rx_er       <= rise[4] ^ fall[4];
        is_preamble <= {fall[3:0], rise[3:0]} == 8'h55;
        is_sfd      <= {fall[3:0], rise[3:0]} == 8'hD5;
    end

    // frame state
    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA     = 2'd2;
    localparam DROP     = 2'd3;

    localparam [13:0] LIMIT = MAX_BYTES;

    reg  [1:0]  state;
    reg         blocked;
    reg         pre_error, rx_error, overflow;
    reg  [31:0] crc;
    reg  [31:0] delay_line;
    reg  [2:0]  delay_fill;
    reg  [31:0] word;
    reg  [1:0]  lane;
    reg         word_full, first_word;
    reg  [13:0] byte_count;

    reg         word_strobe;
    reg  [36:0] word_entry;
    reg         end_pending, status_pending;
    reg  [36:0] status_entry;
    reg  [32:0] missed_less;
    reg         joining;

    wire [31:0] crc_next;
    gw_crc32 crc32 (.crc(crc), .data(rx_byte), .next(crc_next));

    wire       can_write   = wr_ready & ~wr_full;
    wire       crossing_up = wr_ready | joining;
    wire       missed_any  = ~missed_less[32];
    wire       word_write  = word_strobe & ~overflow;
    wire       slot_busy   = end_pending | status_pending | missed_any;
    wire       start_ok    = ~blocked & crossing_up & ~slot_busy;
    wire [7:0] out_byte    = delay_line[7:0];
    wire       out_valid   = delay_fill[2];

    // crossing guard
    // RX_DV is followed through the reset, because RXC runs during it, so a
    // frame that starts on the first edge after the release is taken. A frame
    // already under way at the release stays blocked until RX_DV falls, so its
    // tail is never taken for a new frame. If we see preamble and then its SFD
    // after the release, it is counted like a frame missed behind a waiting
    // status. Otherwise we cannot tell it from the tail of a frame that the
    // reset cut, and it is counted nowhere.
    always @(posedge clk)
        if (rst)         blocked <= rx_dv;
        else if (~rx_dv) blocked <= 1'b0;

    // The write side becomes ready about five edges after the release, and a
    // shortened preamble can bring the SFD sooner. Until the crossing has been
    // seen ready once, we start the frame and hold its status anyway, because
    // no word can be due until seven edges after the SFD. A write that still
    // found the crossing down would end the frame as an overflow.
    always @(posedge clk)
        if (rst)           joining <= 1'b1;
        else if (wr_ready) joining <= 1'b0;

    always @(posedge clk)
        if (rst) begin
            state       <= IDLE;
            word_strobe <= 1'b0;
        end else begin
            word_strobe <= 1'b0;

            case (state)
                IDLE:
                    if (rx_dv) begin
                        pre_error <= rx_er;
                        state     <= is_preamble ? PREAMBLE : DROP;
                    end

                PREAMBLE:
                    if (~rx_dv) begin
                        state <= IDLE;
                    end else if (is_sfd) begin
                        state      <= start_ok ? DATA : DROP;
                        rx_error   <= pre_error | rx_er;
                        crc        <= 32'hFFFFFFFF;
                        delay_fill <= 3'd0;
                        lane       <= 2'd0;
                        word_full  <= 1'b0;
                        first_word <= 1'b1;
                        byte_count <= 14'd0;
                    end else begin
                        pre_error <= pre_error | rx_er;
                        if (~is_preamble) state <= DROP;
                    end

                DATA:
                    if (~crossing_up) begin
                        state <= rx_dv ? DROP : IDLE;
                    end else if (~rx_dv) begin
                        // frame end, flush the partial word
                        state       <= IDLE;
                        word_strobe <= word_full | (lane != 2'd0);
                        word_entry  <= {1'b0, first_word, 1'b1,
                                        word_full ? 2'd3 : lane - 2'd1, word};
                    end else begin
                        crc        <= crc_next;
                        rx_error   <= rx_error | rx_er;
                        delay_line <= {rx_byte, delay_line[31:8]};
                        if (~out_valid) delay_fill <= delay_fill + 3'd1;

                        if (out_valid) begin
                            if (byte_count != 14'h3FFF) byte_count <= byte_count + 14'd1;
                            if (word_full) begin
                                word_strobe <= 1'b1;
                                word_entry  <= {1'b0, first_word, 1'b0, 2'd3, word};
                                first_word  <= 1'b0;
                                word[7:0]   <= out_byte;
                                lane        <= 2'd1;
                                word_full   <= 1'b0;
                            end else begin
                                word[8*lane +: 8] <= out_byte;
                                lane              <= lane + 2'd1;
                                word_full         <= (lane == 2'd3);
                            end
                        end
                    end

                default:
                    if (~rx_dv) state <= IDLE;
            endcase
        end

    // overflow and status
    wire runt     = byte_count < 14'd60;
    wire oversize = byte_count > LIMIT;
    wire fcs_bad  = crc != 32'hDEBB20E3;
    wire ovf_end  = overflow | (word_write & ~can_write);

    always @(posedge clk)
        if (state == PREAMBLE && rx_dv && is_sfd)
            overflow <= 1'b0;
        else if (word_write & ~can_write)
            overflow <= 1'b1;

    always @(posedge clk)
        if (end_pending)
            status_entry <= {1'b1, 6'd0, byte_count, 10'd0, oversize, runt, ovf_end, rx_error,
                             fcs_bad, ~(oversize | runt | ovf_end | rx_error | fcs_bad)};

    always @(posedge clk)
        if (rst | ~crossing_up) begin
            end_pending    <= 1'b0;
            status_pending <= 1'b0;
        end else begin
            end_pending <= state == DATA && ~rx_dv;
            if (end_pending)
                status_pending <= 1'b1;
            else if (~word_strobe & can_write)
                status_pending <= 1'b0;
        end

    // frames missed behind a waiting status, or blocked after a reset
    // They keep their order behind that status, and each gets an overflow
    // status entry with a byte count of zero. missed_less is their number less
    // one in 33 bits, so its top bit is set exactly when none waits and no
    // compare is needed. An increment keeps the top bit clear and wraps the
    // low 32 bits, which drops exactly 2^32 waiting entries and leaves the
    // 32-bit wrapping overflow counter of the port at the same value.
    localparam [36:0] MISSED_ENTRY = {1'b1, 30'd0, 6'b001000};

    wire start_missed = state == PREAMBLE && rx_dv && is_sfd && crossing_up && (blocked | slot_busy);
    wire missed_write = missed_any & ~end_pending & ~status_pending & ~word_strobe;
    wire missed_done  = missed_write & can_write;

    always @(posedge clk)
        if (rst | ~crossing_up)
            missed_less <= {33{1'b1}};
        else if (start_missed & ~missed_done)
            missed_less <= {1'b0, missed_less[31:0] + 32'd1};
        else if (missed_done & ~start_missed)
            missed_less <= missed_less - 33'd1;

    assign wr_en   = word_write | (status_pending & ~word_strobe) | missed_write;
    assign wr_data = word_strobe ? word_entry : missed_write ? MISSED_ENTRY : status_entry;
endmodule
