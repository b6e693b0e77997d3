// Punt server: presents the frames kept in the sixteen punt ring parts to the
// host registers, one whole frame at a time.
//
// Parts are numbered 4p + 2c + part for context c of pipeline p, so the shell's
// context 2p + c is the part number shifted right by one. We pick the next part
// with a kept frame after the one served last, read its head descriptor, and
// present it once the copy word the host addresses has had time to arrive.
// A pop frees the descriptor and the copy in that part and the round goes on.

module gw_punt_server (
    input              clk,
    input              rst,

    // punt rings of the four pipelines
    input      [15:0]  ring_waits,
    input      [127:0] ring_head,
    output reg [3:0]   ring_read_context,
    output reg [8:0]   ring_read_address,
    input      [143:0] ring_read_data,
    output reg [15:0]  ring_free,
    output reg [8:0]   ring_free_words,

    // host registers
    input      [7:0]   punt_read_address,
    input              punt_pop,
    output reg         punt_valid,
    output reg [26:0]  punt_descriptor,
    output reg [31:0]  punt_read_data
);

    // Cycles from a change of the address register to the data register,
    // three of them in the ring's own read port.
    localparam LATENCY = 3'd4;

    // The ring shows a free in ring_waits and ring_head within four cycles,
    // and we wait two more before the next pick.
    localparam FREE_WAIT = 3'd6;

    localparam PICK     = 3'd0;
    localparam HEAD     = 3'd1;
    localparam FETCH    = 3'd2;
    localparam PREPARE  = 3'd3;
    localparam PRESENT  = 3'd4;
    localparam RELEASE  = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  count;
    reg  [3:0]  part;
    reg  [7:0]  head;
    reg  [9:0]  copied;
    reg  [7:0]  address_in;

    // round-robin pick after the part served last, whose mask has every
    // higher part set
    reg  [15:0] waits;
    reg  [15:0] waits_above;
    reg  [15:0] above_last;

    function [4:0] lowest(input [15:0] request);
        integer i;
        begin
            lowest = 5'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (request[i])
                    lowest = {1'b1, i[3:0]};
        end
    endfunction

    wire [4:0]  pick_above = lowest(waits_above);
    wire [4:0]  pick_any = lowest(waits);
    wire [4:0]  pick = pick_above[4] ? pick_above : pick_any;

    always @(posedge clk) begin
        waits <= ring_waits;
        waits_above <= ring_waits & above_last;
        address_in <= punt_read_address;
    end

    // lanes of copy word k that hold copied bytes
    wire [7:0]  full_words = copied[9:2];
    wire [3:0]  tail_lanes = copied[1:0] == 2'd3 ? 4'b0111 : copied[1:0] == 2'd2 ? 4'b0011 :
                             copied[1:0] == 2'd1 ? 4'b0001 : 4'b0000;
    wire [3:0]  copy_lanes = address_in < full_words ? 4'b1111 :
                             address_in == full_words ? tail_lanes : 4'b0000;

    // lane masks travel beside the ring's read port
    reg  [3:0]  lanes [0:3];
    reg  [1:0]  pipeline;

    always @(posedge clk) begin
        if (rst) begin
            state <= PICK;
            count <= 3'd0;
            above_last <= 16'd0;
            punt_valid <= 1'b0;
            ring_free <= 16'd0;
        end else begin
            ring_free <= 16'd0;
            if (count != 3'd0)
                count <= count - 3'd1;

            case (state)
                PICK:
                    if (pick[4]) begin
                        part <= pick[3:0];
                        state <= HEAD;
                    end

                HEAD: begin
                    above_last <= ~((16'd2 << part) - 16'd1);
                    head <= ring_head[8*part +: 8];
                    count <= LATENCY;
                    state <= FETCH;
                end

                FETCH:
                    if (count == 3'd0) begin
                        copied <= punt_read_data[21:12];
                        punt_descriptor <= {part[3:1], punt_read_data[23:0]};
                        count <= LATENCY + 3'd1;
                        state <= PREPARE;
                    end

                // the data register follows the host's address before the
                // frame is shown, so a read right after punt_valid is good
                PREPARE:
                    if (count == 3'd0) begin
                        punt_valid <= 1'b1;
                        state <= PRESENT;
                    end

                PRESENT:
                    if (punt_pop) begin
                        punt_valid <= 1'b0;
                        ring_free[part] <= 1'b1;
                        ring_free_words <= {1'b0, full_words} + {8'd0, copied[1:0] != 2'd0} + 9'd1;
                        count <= FREE_WAIT;
                        state <= RELEASE;
                    end

                default:
                    if (count == 3'd0)
                        state <= PICK;
            endcase
        end
    end

    // ring read port, the descriptor while fetching and copy word k after it
    always @(posedge clk) begin
        pipeline <= part[3:2];
        ring_read_context <= {4{part[1]}};
        if (state == HEAD) begin
            ring_read_address <= {part[0], ring_head[8*part +: 8]};
            lanes[0] <= 4'b1111;
        end else if (state == PREPARE || state == PRESENT) begin
            ring_read_address <= {part[0], head + address_in + 8'd1};
            lanes[0] <= copy_lanes;
        end
        lanes[1] <= lanes[0];
        lanes[2] <= lanes[1];
        lanes[3] <= lanes[2];
    end

    // registered mux over the four pipelines
    wire [31:0] ring_word = ring_read_data[36*pipeline +: 32];

    always @(posedge clk)
        punt_read_data <= ring_word & {{8{lanes[3][3]}}, {8{lanes[3][2]}}, {8{lanes[3][1]}}, {8{lanes[3][0]}}};

`ifdef SIM
    // Model of the read path: the ring address behind each data register,
    // with the ring's own three cycles.
    reg  [12:0] path [0:3];
    reg  [3:0]  address_age;
    reg  [7:0]  address_seen;

    always @(posedge clk) begin
        path[0] <= {pipeline == part[3:2], ring_read_context[0] == part[1], pipeline, ring_read_address};
        path[1] <= path[0];
        path[2] <= path[1];
        path[3] <= path[2];
        address_seen <= punt_read_address;
        if (punt_read_address != address_seen)
            address_age <= 4'd0;
        else if (address_age != 4'd15)
            address_age <= address_age + 4'd1;
    end

    always @(posedge clk)
        if (!rst) begin
            if (punt_pop && !(state == PRESENT && punt_valid))
                $error("%m: punt_pop while no frame is presented");
            // age 7 is the eighth cycle after the address changed
            if (punt_valid && address_age >= 4'd7 && punt_read_address == address_seen &&
                path[3] != {2'b11, part[3:2], part[0], head + punt_read_address + 8'd1})
                $error("%m: punt_read_data is not copy word %0d 8 cycles after the address settled",
                       punt_read_address);
        end
`endif

endmodule
