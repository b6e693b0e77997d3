// Lookup queue of one context, from the handoff of a parsed frame to the output
// side. A frame that passed its early checks is handed to the lookup unit when
// the context holds a credit and a queue slot is free. It waits in the queue
// while its lookup runs, then moves with the result to the output slot, where
// it stays until the output side loads it. The context's own fields travel
// with each frame (FRAME_WIDTH bits).
module gw_lookup_queue #(
    parameter FRAME_WIDTH  = 12,
    parameter RESULT_WIDTH = 1
) (
    input                         clk,
    input                         rst,
    input                         step,

    input                         frame_parsed,
    input                         frame_passed,
    input      [79:0]             frame_stack,
    input      [2:0]              frame_depth,
    input      [FRAME_WIDTH-1:0]  frame_data,
    output reg                    handoff,

    output reg                    lk_req,
    output reg [79:0]             lk_stack,
    output reg [2:0]              lk_depth,
    /* verilator lint_off UNUSEDSIGNAL */
    input                         lk_done,
    /* verilator lint_on UNUSEDSIGNAL */
    input                         lk_ending,
    input                         lk_ready,
    output                        lk_accept,
    input      [RESULT_WIDTH-1:0] lk_result,

    input                         output_free,
    output reg                    load,
    output reg [FRAME_WIDTH-1:0]  q_data,
    output reg [RESULT_WIDTH-1:0] q_result
);

    // lookup credit
    // A credit comes every 41 steps, a little faster than minimum frames at
    // the fastest far clock, and at most one is held. Each looked-up frame
    // takes one at its handoff. The credits bound the SRAM load that a port of
    // runts can make, and with it the host's wait and the wait of the other
    // contexts' reads.
    reg [5:0] credit_steps;
    reg       credit;
    wire      credit_gain = step && credit_steps == 6'd40;
    wire      credit_use = handoff;

    always @(posedge clk) begin
        if (step)
            credit_steps <= credit_gain ? 6'd0 : credit_steps + 6'd1;
        if (credit_gain)
            credit <= 1'b1;
        else if (credit_use)
            credit <= 1'b0;
        if (rst) begin
            credit_steps <= 6'd0;
            credit       <= 1'b1;
        end
    end

    // queue slots
    // The p_ slot is the oldest frame of the queue and the s_ slot the next,
    // one for each stage of the lookup unit. A lookup ends only when its frame
    // can move to the q_ slot in that step, so the move copies the result from
    // the lookup unit, which keeps it until then. The next frame is handed over
    // in the same step.
    reg                   p_valid;
    reg [FRAME_WIDTH-1:0] p_data;
    reg                   s_valid;
    reg [FRAME_WIDTH-1:0] s_data;
    reg                   q_valid;
    reg                   move;

    // Handoff, move and load are registered in the cycle before the step. The
    // lookup's done pulse falls in a step cycle and lk_ending shows it one
    // cycle ahead.
    wire q_open = ~q_valid | output_free;
    wire move_next = p_valid & lk_ending;
    wire head_after = move_next ? s_valid : p_valid;

    assign lk_accept = p_valid & q_open;

    // lk_ending is the late input, one LUT after our own accept in the lookup
    // unit, so the handoff terms without it are cut at kept nets and it meets
    // them in the last LUT
    (* keep *) wire handoff_free = ~step & frame_parsed & frame_passed & credit & lk_ready & ~s_valid;
    (* keep *) wire handoff_move = ~step & frame_parsed & frame_passed & credit & lk_ready & p_valid;

    always @(posedge clk) begin
        move    <= ~step & move_next;
        handoff <= handoff_free | (handoff_move & lk_ending);
        load    <= ~step & output_free & q_valid;
        if (rst) begin
            move    <= 1'b0;
            handoff <= 1'b0;
            load    <= 1'b0;
        end
    end

    // the slot the next handoff fills, decided with the strobes
    reg to_second;

    always @(posedge clk)
        to_second <= head_after;

    // slot contents
    always @(posedge clk) begin
        if (handoff) begin
            lk_stack <= frame_stack;
            lk_depth <= frame_depth;
        end

        if (move)
            p_data <= s_data;
        if (handoff && !to_second)
            p_data <= frame_data;
        if (handoff && to_second)
            s_data <= frame_data;

        if (move) begin
            q_data   <= p_data;
            q_result <= lk_result;
        end
    end

    // slot flags
    always @(posedge clk) begin
        lk_req <= 1'b0;
        if (move) begin
            p_valid <= s_valid;
            s_valid <= 1'b0;
        end
        if (handoff) begin
            lk_req <= 1'b1;
            if (to_second)
                s_valid <= 1'b1;
            else
                p_valid <= 1'b1;
        end
        if (load)
            q_valid <= 1'b0;
        if (move)
            q_valid <= 1'b1;
        if (rst) begin
            p_valid <= 1'b0;
            s_valid <= 1'b0;
            q_valid <= 1'b0;
            lk_req  <= 1'b0;
        end
    end

`ifdef SIM
    // registered strobes against the step-gated terms they replace
    reg strobe_check;
    reg ready_seen;
    reg passed_seen;
    initial strobe_check = 1'b0;

    always @(posedge clk) begin
        ready_seen  <= lk_ready;
        passed_seen <= frame_passed;
    end

    always @(posedge clk) begin
        if (rst)
            strobe_check <= 1'b1;
        else if (strobe_check &&
                 (move    != (step & p_valid & lk_done) ||
                  handoff != (step & frame_parsed & passed_seen & credit & ready_seen & (~s_valid | move)) ||
                  (lk_done && !(move && q_open)) ||
                  load    != (step & output_free & q_valid)))
            $error("%m: registered step strobe differs from its step-gated term");
    end
`endif

endmodule
