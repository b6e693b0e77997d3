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

    // decide one cycle ahead of our slot
    wire        decide = slot == SLOT[1:0] - 2'd1;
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

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            pending <= 1'b0;
            last_start <= 3'd3;
            rd_en <= 5'd0;
            tx_valid <= 1'b0;
        end else begin
            rd_en <= 5'd0;
            tx_valid <= 1'b0;

            if (decide) begin
                tx_valid <= pending;
                pending <= 1'b0;

                // at a frame end we wait one slot, because the frame count
                // of the source just finished is not updated yet
                if (active && !frame_end) begin
                    if (tx_ready) begin
                        rd_en[source] <= 1'b1;
                        pending <= 1'b1;
                    end
                end else if (active) begin
                    active <= 1'b0;
                end else if (found && tx_ready && !quiesce) begin
                    active <= 1'b1;
                    last_start <= next_source;
                    rd_en <= grant;
                    pending <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk)
        if (decide)
            tx_word <= word;

    always @(posedge clk)
        if (decide && !active && found && tx_ready && !quiesce)
            source <= next_source;

endmodule
