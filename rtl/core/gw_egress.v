// Egress scheduler of one port, reading the port's ring in four source groups
// and the inject slots as a fifth source.
//
// The port reads one word in its own slot of every four cycles, which is the
// TX MAC's byte per cycle. It picks a source that holds a frame in round-robin
// order and stays on it until the frame's last word. A word comes back three
// cycles after its read, just before the next slot, so the port knows whether
// the frame has ended before it reads again. Source 4 is the inject slot queued
// on this port, which answers with the same timing as a ring.

module gw_egress #(
    parameter SLOT = 0
) (
    input              clk,
    input              rst,
    input      [1:0]   slot,
    input              quiesce,
    input              tx_ready,
    input      [4:0]   has_frame,
    input      [179:0] rd_data,
    output reg [4:0]   rd_en,
    output reg         tx_valid,
    output reg [35:0]  tx_word
);

    reg        active;
    reg        pending;
    reg  [2:0] source;
    reg  [2:0] last_start;

    // Decide one cycle ahead of our slot. The shared slot counter runs
    // through resets and reaches every port from afar, so we take a copy of
    // it here and register the strobe from that copy, two cycles behind the
    // counter, in kept copies: one beside each read enable, which sits by the
    // ring it reads, one for the control flops and one for the output word.
    // Each copy equals the compare slot == SLOT - 1 (asserted below).
    reg  [1:0]  slot_near;
    wire [6:0]  decide_copy;
    wire        decide = decide_copy[5];
    wire        decide_word = decide_copy[6];

    always @(posedge clk)
        slot_near <= slot;

    // Quiesce comes from the reset controller at the bottom edge, so each
    // port takes a kept copy of it, one cycle late; the controller waits one
    // cycle longer for that.
    wire        quiesce_near;

    gw_reset_copy #(.COPIES(1)) quiesce_copy (
        .clk     (clk),
        .rst_in  (quiesce),
        .rst_out (quiesce_near)
    );

    gw_reset_copy #(.COPIES(7)) decide_copies (
        .clk     (clk),
        .rst_in  (slot_near == SLOT[1:0] - 2'd3),
        .rst_out (decide_copy)
    );
    wire [35:0] word = rd_data[36*source +: 36];
    wire        frame_end = pending && word[35];

    // round-robin pick after the last source started
    //
    // Bit 5x + y of ahead is set when source y comes before source x in the
    // order after last_start, so each grant is one flat term. The matrix is
    // registered from last_start, which changes only at a frame start, four
    // cycles before the next pick, and from its reset value during a reset.
    reg  [24:0] ahead;
    wire [4:0]  grant;
    wire        found = |has_frame;
    wire [2:0]  next_source = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};

    genvar x;
    generate
        for (x = 0; x < 5; x = x + 1) begin : pick
            assign grant[x] = has_frame[x] && !(|(has_frame & ahead[5*x +: 5]));
        end
    endgenerate

    function [2:0] distance(input [2:0] from, input [2:0] to);
        distance = to > from ? to - from - 3'd1 : to + 3'd4 - from;
    endfunction

    wire [2:0] order_base = rst ? 3'd3 : last_start;
    integer    i, j;

    always @(posedge clk)
        for (i = 0; i < 5; i = i + 1)
            for (j = 0; j < 5; j = j + 1)
                ahead[5*i + j] <= distance(order_base, j[2:0]) < distance(order_base, i[2:0]);

    // at a frame end we wait one slot, because the frame count of the source
    // just finished is not updated yet
    wire        go_on = active && !frame_end && tx_ready;
    wire        go_new = !active && found && tx_ready && !quiesce_near;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            pending <= 1'b0;
            last_start <= 3'd3;
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= 1'b0;

            if (decide) begin
                tx_valid <= pending;
                pending <= go_on || go_new;
                if (active && frame_end)
                    active <= 1'b0;
                if (go_new) begin
                    active <= 1'b1;
                    last_start <= next_source;
                end
            end
        end
    end

    // each read enable on its own copy of the strobe
    genvar y;
    generate
        for (y = 0; y < 5; y = y + 1) begin : read
            always @(posedge clk)
                if (rst || !decide_copy[y])
                    rd_en[y] <= 1'b0;
                else
                    rd_en[y] <= (go_on && source == y) || (go_new && grant[y]);
        end
    endgenerate

    always @(posedge clk)
        if (decide_word)
            tx_word <= word;

    always @(posedge clk)
        if (decide_word && go_new)
            source <= next_source;

`ifdef SIM
    // from the third cycle on, when the copies have seen the counter
    reg [1:0] decide_checked;
    initial decide_checked = 2'd0;

    always @(posedge clk) begin
        if (decide_checked[1] && decide_copy != {7{slot == SLOT[1:0] - 2'd1}})
            $error("%m: registered decide strobe differs from the slot compare");
        decide_checked <= {decide_checked[0], 1'b1};
    end
`endif

endmodule
