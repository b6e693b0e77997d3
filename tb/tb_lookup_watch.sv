// Lookup stage times and the read environment of the read-wait proof, one pipeline
`ifndef NETLIST_VARIANT
`ifndef TB_LOOKUP_WATCH
`define TB_LOOKUP_WATCH
`include "lag_limits.vh"

// probe paths
// PIPE is a gw_pipeline instance, SRAM the gw_sram_subsys instance and INDEX
// the pipeline's number. Every hierarchical name of the checker is here.
`define WATCH_LOOKUP(PIPE)            PIPE.lookup
`define WATCH_QUEUE(SRAM, INDEX)      SRAM.lookup[INDEX].request
`define WATCH_ANSWER(SRAM, INDEX)     SRAM.lookup[INDEX].response
`define WATCH_GRANT(SRAM, INDEX)      SRAM.arbiter.grant[INDEX]
`define WATCH_SPACE(SRAM, INDEX)      SRAM.arbiter.credit[INDEX]
`ifdef WATCH_LOOKUP_QUEUE
`define WATCH_CREDIT(PIPE, SIDE)      PIPE.SIDE.lookup_queue.credit_gain
`elsif WATCH_CONTEXT_CREDITS
`define WATCH_CREDIT(PIPE, SIDE)      PIPE.SIDE.credit_gain
`endif

`ifdef WATCH_CREDIT
`define WATCH_CREDITS(PIPE)           {`WATCH_CREDIT(PIPE, decap), `WATCH_CREDIT(PIPE, encap)}
`define WATCH_HAS_CREDITS             1
`else
`define WATCH_CREDITS(PIPE)           2'b00
`define WATCH_HAS_CREDITS             0
`endif

// top selects how failures are reported (1 through tb_pkg::fail), and the
// host port is watched with pipeline 0.
`define LOOKUP_WATCH(name, pipe_path, sram_path, number, top) \
    tb_lookup_watch #(.INDEX(number), .TOP_LEVEL(top), .HOST(number == 0), .CREDITS(`WATCH_HAS_CREDITS)) name ( \
        .core_clk       (`WATCH_LOOKUP(pipe_path).clk), \
        .core_rst       (`WATCH_LOOKUP(pipe_path).rst), \
        .phase          (`WATCH_LOOKUP(pipe_path).phase), \
        .req            (`WATCH_LOOKUP(pipe_path).req), \
        .ready          (`WATCH_LOOKUP(pipe_path).ready), \
        .done           (`WATCH_LOOKUP(pipe_path).done), \
        .accept         (`WATCH_LOOKUP(pipe_path).accept), \
        .lk_req_valid   (`WATCH_LOOKUP(pipe_path).lk_req_valid), \
        .lk_req_data    (`WATCH_LOOKUP(pipe_path).lk_req_data), \
        .lk_rsp_valid   (`WATCH_LOOKUP(pipe_path).lk_rsp_valid), \
        .lk_rsp_data    (`WATCH_LOOKUP(pipe_path).lk_rsp_data), \
        .lk_rsp_pop     (`WATCH_LOOKUP(pipe_path).lk_rsp_pop), \
        .lk_up          (`WATCH_LOOKUP(pipe_path).lk_up), \
        .credit_gain    (`WATCH_CREDITS(pipe_path)), \
        .sram_clk       (sram_path.sram_clk), \
        .queue_up       (`WATCH_QUEUE(sram_path, number).rd_ready), \
        .queue_sync     (`WATCH_QUEUE(sram_path, number).wr_gray_sync), \
        .queue_head     (`WATCH_QUEUE(sram_path, number).rd_data), \
        .queue_grant    (`WATCH_GRANT(sram_path, number)), \
        .queue_valid    (`WATCH_QUEUE(sram_path, number).rd_valid), \
        .space_inflight (`WATCH_SPACE(sram_path, number).inflight), \
        .space_free     (sram_path.arbiter.free[5 * number +: 5]), \
        .answer_up      (`WATCH_ANSWER(sram_path, number).wr_ready), \
        .rsp_write      (`WATCH_ANSWER(sram_path, number).wr_en), \
        .rsp_word       (`WATCH_ANSWER(sram_path, number).wr_data), \
        .reg_clk        (sram_path.reg_clk), \
        .reg_rst        (sram_path.reg_rst), \
        .host_cmd_valid (sram_path.host_cmd_valid), \
        .host_cmd_ready (sram_path.host_cmd_ready), \
        .host_up        (sram_path.host_up), \
        .host_rsp_valid (sram_path.host_rsp_valid), \
        .host_rsp_pop   (sram_path.host_rsp_pop))

// Edge times in femtoseconds. $realtime in nanoseconds is a double whose
// resolution is a few fs after 20 ms, and the drifting clocks of the lag
// testbench bring an SRAM edge within 1 fs of a core edge.
package tb_lookup_watch_time;
    timeunit 1fs;
    timeprecision 1fs;

    function automatic longint now();
        return longint'($time);
    endfunction
endpackage

class watch_read;
    int        ctx;
    int        kind;
    bit [20:0] address;
    longint    written;
    longint    visible;
    longint    granted;
    bit        has_visible;
    bit        has_grant;
    int        extra;
    longint    shown;
    longint    shown_alone;
    longint    shown_idle;
    longint    alone_last;
    longint    idle_last;
    bit        has_shown;
endclass

module tb_lookup_watch #(
    parameter int INDEX = 0,
    parameter bit TOP_LEVEL = 0,
    parameter bit HOST = 0,
    parameter bit CREDITS = 1
) (
    input        core_clk,
    input        core_rst,
    input        phase,
    input [1:0]  req,
    input [1:0]  ready,
    input [1:0]  done,
    input [1:0]  accept,
    input        lk_req_valid,
    input [24:0] lk_req_data,
    input        lk_rsp_valid,
    input [42:0] lk_rsp_data,
    input        lk_rsp_pop,
    input        lk_up,
    input [1:0]  credit_gain,

    input        sram_clk,
    input        queue_up,
    input [4:0]  queue_sync,
    input [24:0] queue_head,
    input        queue_grant,
    input        queue_valid,
    input [4:0]  space_inflight,
    input [4:0]  space_free,
    input        answer_up,
    input        rsp_write,
    input [42:0] rsp_word,

    input        reg_clk,
    input        reg_rst,
    input        host_cmd_valid,
    input        host_cmd_ready,
    input        host_up,
    input        host_rsp_valid,
    input        host_rsp_pop
);
    /* verilator coverage_off */

    // A request waits two SRAM cycles after the synchronized write pointer
    // passes it (the FIFO's registered read side, then the arbiter's
    // registered eligible flag), and an idle arbiter grants WATCH_IDLE_WAIT
    // cycles later.
    localparam int LOAD_CYCLES = 2;
    localparam int IDLE_CYCLES = `WATCH_IDLE_WAIT;

    // A response word written at an SRAM edge is seen by the core's first
    // edge after it, synchronized at the next and shown two edges later.
    localparam int SHOW_EDGES = 3;

    // capture, member and next-address steps after the label word shows, so
    // the label stage can hand over 4 cycles after it
    localparam int LABEL_TAIL = 4;

    // core cycles between two credits of a context, 41 steps
    localparam int CREDIT_CYCLES = 82;

    // a lookup counts only with the crossing up from this many cycles before its take
    localparam int CALM_CYCLES = 8;

    // Tracking between the core and SRAM sides is only checked this long
    // after a reset or a crossing fall, which flushes the queues unevenly.
    localparam real SETTLE_NS = 10000.0;

    // rules
    localparam int R_LABEL = 0, R_HOP = 1, R_FLIGHT = 2, R_VISIBLE = 3, R_HOST = 4, R_POP = 5,
                   R_CREDIT = 6, R_GAIN = 7, R_TRACK = 8, R_WORDS = 9, R_ORDER = 10, R_SPACE = 11, RULES = 12;
    string rule_name [RULES] = '{"label stage", "next-hop stage", "A1 reads in flight", "A3 entries visible",
                                 "A5 host commands", "A6 response pops", "credit bucket", "credit period",
                                 "tracking", "A2 read lengths", "A7 stage order", "A8 response space"};

    int  fail_count [RULES];
    int  shown = 0;
    real label_max, hop_max;
    bit  trace = $test$plusargs("watch_trace");

    initial begin
        if (!$value$plusargs("label_stage_max=%f", label_max)) label_max = `LABEL_STAGE_CYCLES;
        if (!$value$plusargs("hop_stage_max=%f", hop_max)) hop_max = `HOP_STAGE_CYCLES;
    end

    function automatic void fail(int rule, string text);
        string line = $sformatf("lookup watch pipeline %0d, %s: %s", INDEX, rule_name[rule], text);
        fail_count[rule]++;
        if (TOP_LEVEL) begin
            tb_pkg::fail(line);
        end else if (shown < 20) begin
            shown++;
            $display("FAIL %s (at %0.3f us)", line, $realtime / 1000.0);
        end
    endfunction

    function automatic string kind_name(int kind);
        return kind ? "next-hop" : "label";
    endfunction

    function automatic string wait_name(int stage);
        return stage ? "output wait" : "next-stage wait";
    endfunction

    function automatic int failures();
        int total = 0;
        foreach (fail_count[r]) total += fail_count[r];
        return total;
    endfunction

    // clocks, edge times and periods in fs
    longint  core_cycle = 0, sram_cycle = 0;
    longint  core_last = 0, sram_last = 0;
    longint  core_period = 8000000, sram_period = 6666667;
    realtime disturbed_at = -1.0e12;

    // Flops are random until the first core reset, and nothing is checked before it.
    bit armed = 0, host_armed = 0;

    function automatic bit settled();
        return armed && $realtime - disturbed_at > SETTLE_NS;
    endfunction

    // Index of the first core edge strictly after time at, from the last core
    // edge and period. An SRAM edge in the same time step as a core edge is
    // seen at the core edge after it.
    function automatic longint core_edge_after(longint at);
        longint since = at - core_last;
        longint edges = since >= 0 ? since / core_period : -((core_period - 1 - since) / core_period);
        return core_cycle + edges + 1;
    endfunction

    function automatic bit [4:0] from_gray(bit [4:0] value);
        bit [4:0] binary;
        binary[4] = value[4];
        for (int i = 3; i >= 0; i--) binary[i] = binary[i + 1] ^ value[i];
        return binary;
    endfunction

    // SRAM side: reads written and not yet granted, and reads granted and not
    // yet answered, oldest first
    watch_read pending [$];
    watch_read answering [$];
    bit [4:0]  seen_count = 5'd0;
    longint    stream_last = 0;

    always @(posedge sram_clk) begin
        bit [4:0]  count;
        watch_read r;
        longint    now;
        now = tb_lookup_watch_time::now();
        if (sram_last > 0) sram_period = now - sram_last;
        sram_last = now;
        sram_cycle++;
        count = from_gray(queue_sync);

        // A3: the synchronized write pointer moves one entry at most. While
        // either crossing of the pipeline is in reset, nothing is tracked.
        if (!armed || !queue_up || !answer_up) begin
            if (armed) disturbed_at = $realtime;
            seen_count = count;
            pending.delete();
            answering.delete();
        end else if (count == seen_count + 5'd1) begin
            int n;
            for (n = 0; n < pending.size() && pending[n].has_visible; n++);
            if (n < pending.size()) begin
                pending[n].visible = sram_cycle;
                pending[n].has_visible = 1;
            end else if (settled()) begin
                fail(R_TRACK, "an entry became visible with no request written");
            end
        end else if (count == 5'd0 && seen_count != 5'd0) begin
            // request FIFO reset
            pending.delete();
            answering.delete();
        end else if (count != seen_count) begin
            fail(R_VISIBLE, $sformatf("the synchronized write pointer moved from %0d to %0d in one SRAM cycle",
                                      seen_count, count));
        end
        seen_count = count;

        if (queue_grant && armed && queue_up && answer_up) begin
            r = null;
            if (pending.size() > 0) r = pending.pop_front();
            if (r == null || !r.has_visible) begin
                if (settled()) fail(R_TRACK, "a grant with no visible request");
            end else if (queue_head[22] != r.ctx[0] || queue_head[21] != r.kind[0] || queue_head[20:0] != r.address) begin
                if (settled())
                    fail(R_TRACK, $sformatf("granted head %07x is not the oldest request written (%0d %0d %06x)",
                                            queue_head, r.ctx, r.kind, r.address));
            end else begin
                r.granted = sram_cycle;
                r.extra = int'(sram_cycle - r.visible) - LOAD_CYCLES - IDLE_CYCLES;
                if (r.extra < 0) begin
                    fail(R_TRACK, $sformatf("a read granted %0d SRAM cycles after its entry became visible",
                                            sram_cycle - r.visible));
                end else begin
                    r.has_grant = 1;
                    answering.push_back(r);
                end
            end
        end

        // A8: the arbiter's registered free count never holds back a visible
        // head while the crossing is up
        if (armed && queue_up && answer_up && queue_valid
            && int'(space_inflight) + (queue_head[21] ? 4 : 1) > int'(space_free))
            fail(R_SPACE, $sformatf("%s read at the head with %0d words in flight and %0d free",
                                    kind_name(int'(queue_head[21])), space_inflight, space_free));

        // Response words, and the core cycle each one shows in: one a cycle
        // at most, behind any words before it. Alone in the response queue a
        // read's words show behind its own words only, and on an idle arbiter
        // they would also have been granted extra cycles earlier.
        if (rsp_write && armed && queue_up && answer_up) begin
            longint at, alone, idle;
            at = core_edge_after(now) + SHOW_EDGES;
            if (at <= stream_last) at = stream_last + 1;
            stream_last = at;
            r = null;
            if (answering.size() > 0) r = answering[0];
            if (r == null || rsp_word[40] != r.ctx[0] || rsp_word[39] != r.kind[0]) begin
                if (settled()) fail(R_TRACK, "a response word for no read granted");
            end else begin
                // A2: a label read is answered by one word, a next-hop read by four
                if (rsp_word[38] != (rsp_word[37:36] == (r.kind ? 2'd3 : 2'd0)) ||
                    (r.kind == 0 && rsp_word[37:36] != 2'd0))
                    fail(R_WORDS, $sformatf("%s read answered with word %0d%s", kind_name(r.kind),
                                            rsp_word[37:36], rsp_word[38] ? " as its last" : " not last"));
                alone = core_edge_after(now) + SHOW_EDGES;
                idle = core_edge_after(now - r.extra * sram_period) + SHOW_EDGES;
                if (rsp_word[37:36] != 2'd0 && alone <= r.alone_last) alone = r.alone_last + 1;
                if (rsp_word[37:36] != 2'd0 && idle <= r.idle_last) idle = r.idle_last + 1;
                r.alone_last = alone;
                r.idle_last = idle;
                if (rsp_word[38]) begin
                    r.shown = at;
                    r.shown_alone = alone;
                    r.shown_idle = idle;
                    r.has_shown = 1;
                    void'(answering.pop_front());
                end
            end
        end
    end

    // core side, per context
    bit        label_busy [2], label_clean [2], label_word_seen [2], label_entry_ok [2];
    longint    label_take [2], label_word [2];
    watch_read label_read [2];
    bit        hop_busy [2], hop_clean [2], hop_result_seen [2], hop_wants_read [2];
    longint    hop_move [2], hop_last [2], hop_free_at [2];
    int        hop_refused [2];
    watch_read hop_read [2];

    bit        in_flight [2][2];
    bit        answer_held [2];
    longint    label_written [2];
    bit        label_written_seen [2];
    longint    label_gap = -1;
    int        tokens [2];
    bit        gain_before [2];
    longint    gain_at [2];
    bit        gain_seen [2];
    int        calm = 0;

    // results, index 0 label stage and 1 next-hop stage
    longint measured [2], excluded [2], over [2], unmodelled [2];
    longint taken [2];
    int     worst_own [2];
    string  worst_text [2];
    longint idle_lookups [2];
    int     idle_min [2], idle_max [2];
    int     worst_port [2], worst_cost [2], worst_extra [2], worst_hold [2], worst_queued [2];
    real    worst_excess [2];

    initial
        for (int s = 0; s < 2; s++) begin
            idle_min[s] = 1 << 20;
            worst_text[s] = "none";
        end

    function automatic void disturb();
        disturbed_at = $realtime;
        calm = 0;
        for (int c = 0; c < 2; c++) begin
            label_clean[c] = 0;
            hop_clean[c] = 0;
            in_flight[c][0] = 0;
            in_flight[c][1] = 0;
            answer_held[c] = 0;
            label_written_seen[c] = 0;
        end
        pending.delete();
        answering.delete();
    endfunction

    // Own time of a stage, in core cycles: its cycles less the port wait, the
    // wait for the next stage or the output side, the wait of its last word
    // behind other reads' words in the response queue, and the core cycles by
    // which the arbiter wait made that word show later than on an idle arbiter.
    function automatic void stage_result(int stage, int ctx, longint cycles, longint port, longint held,
                                         watch_read r, longint word);
        longint queued = word - r.shown_alone;
        longint cost = r.shown_alone - r.shown_idle;
        int     own = int'(cycles - port - held - queued - cost);
        real    limit = stage ? hop_max : label_max;
        real    excess = cost - r.extra * real'(sram_period) / real'(core_period);
        string  text;
        text = $sformatf("context %0d: %0d cycles, port wait %0d, %s %0d, response queue %0d, arbiter %0d SRAM cycles over idle costing %0d core cycles, own %0d cycles",
                         2 * INDEX + ctx, cycles, port, wait_name(stage), held, queued,
                         r.extra, cost, own);
        if (word != r.shown) begin
            unmodelled[stage]++;
            if (trace)
                $display("watch %0d: %s word shown in cycle %0d, modelled %0d", INDEX, kind_name(stage),
                         word, r.shown);
            return;
        end
        measured[stage]++;
        if (port == 0 && held == 0 && queued == 0 && cost == 0) begin
            idle_lookups[stage]++;
            if (cycles < idle_min[stage]) idle_min[stage] = int'(cycles);
            if (cycles > idle_max[stage]) idle_max[stage] = int'(cycles);
        end
        if (port > worst_port[stage]) worst_port[stage] = int'(port);
        if (cost > worst_cost[stage]) worst_cost[stage] = int'(cost);
        if (queued > worst_queued[stage]) worst_queued[stage] = int'(queued);
        if (r.extra > worst_extra[stage]) worst_extra[stage] = r.extra;
        if (held > worst_hold[stage]) worst_hold[stage] = int'(held);
        if (excess > worst_excess[stage]) worst_excess[stage] = excess;
        if (own > worst_own[stage] || worst_text[stage] == "none") begin
            worst_own[stage] = own;
            worst_text[stage] = text;
        end
        if (own > limit) begin
            over[stage]++;
            fail(stage ? R_HOP : R_LABEL, $sformatf("%s, over %0.0f", text, limit));
        end
    endfunction

    always @(posedge core_clk) begin
        bit [1:0] deliver;
        longint   now;
        now = tb_lookup_watch_time::now();
        if (core_last > 0) core_period = now - core_last;
        core_last = now;
        core_cycle++;
        deliver = {~phase, phase};

        if (core_rst) begin
            armed = 1;
            for (int c = 0; c < 2; c++) begin
                label_busy[c] = 0;
                hop_busy[c] = 0;
                tokens[c] = 1;
                gain_before[c] = 0;
                gain_seen[c] = 0;
            end
            disturb();
        end else if (armed) begin
            if (!lk_up) disturb();
            else if (calm < CALM_CYCLES) calm++;

            // A6: every response word is popped in the cycle it shows
            if (lk_rsp_valid != lk_rsp_pop)
                fail(R_POP, $sformatf("response valid %0d, pop %0d", lk_rsp_valid, lk_rsp_pop));

            // response words, from the cycle they show
            if (lk_rsp_valid && lk_up) begin
                int  c, kind;
                bit  last;
                c = lk_rsp_data[40];
                kind = lk_rsp_data[39];
                last = lk_rsp_data[38];
                if (last && lk_rsp_pop) in_flight[c][kind] = 0;
                if (kind == 0 && last && lk_rsp_pop) answer_held[c] = 1;
                if (kind == 0 && label_busy[c] && !label_word_seen[c]) begin
                    label_word[c] = core_cycle;
                    label_word_seen[c] = 1;
                    label_entry_ok[c] = lk_rsp_data[35];
                end
                if (kind == 1 && last && hop_busy[c] && !hop_result_seen[c]) begin
                    hop_last[c] = core_cycle;
                    hop_result_seen[c] = 1;
                end
            end

            // request writes
            if (lk_req_valid && lk_up) begin
                int        c, kind;
                watch_read r;
                c = lk_req_data[22];
                kind = lk_req_data[21];
                r = new;
                // A7: a next-hop read only while the context's label answer
                // is held, a label read only while none is
                if (kind == 1 && !answer_held[c])
                    fail(R_ORDER, $sformatf("context %0d wrote a next-hop read with no label answer held",
                                            2 * INDEX + c));
                else if (kind == 0 && answer_held[c])
                    fail(R_ORDER, $sformatf("context %0d wrote a label read with a label answer held", 2 * INDEX + c));
                if (kind == 1) answer_held[c] = 0;

                // shortest time between two label reads of a context
                if (kind == 0) begin
                    if (label_written_seen[c] && (label_gap < 0 || core_cycle - label_written[c] < label_gap))
                        label_gap = core_cycle - label_written[c];
                    label_written[c] = core_cycle;
                    label_written_seen[c] = 1;
                end

                // A1: one read in flight for each context and stage
                if (in_flight[c][kind])
                    fail(R_FLIGHT, $sformatf("context %0d wrote a %s read with one in flight", 2 * INDEX + c,
                                             kind_name(kind)));
                in_flight[c][kind] = 1;

                // A2: four-word reads from the next-hop stage only
                if (kind == 1 && label_busy[c] && label_read[c] == null && !(hop_busy[c] && hop_read[c] == null))
                    fail(R_WORDS, $sformatf("context %0d wrote a next-hop read from its label stage", 2 * INDEX + c));
                else if (kind == 0 && hop_busy[c] && hop_wants_read[c] && hop_read[c] == null && !label_busy[c])
                    fail(R_WORDS, $sformatf("context %0d wrote a label read from its next-hop stage", 2 * INDEX + c));

                r.ctx = c;
                r.kind = kind;
                r.address = lk_req_data[20:0];
                r.written = core_cycle;
                pending.push_back(r);
                if (kind == 0 && label_busy[c] && label_read[c] == null) label_read[c] = r;
                else if (kind == 1 && hop_busy[c] && hop_read[c] == null && hop_wants_read[c]) hop_read[c] = r;
                else if (settled()) fail(R_TRACK, $sformatf("context %0d %s read with no lookup in its stage",
                                                            2 * INDEX + c, kind_name(kind)));
            end

            for (int c = 0; c < 2; c++) begin
                // Credit bucket: one held at reset and at most, one more a
                // gain, one taken by each request. A request comes the cycle
                // after its handoff, so a gain counts from the next cycle.
                if (req[c]) begin
                    if (CREDITS && tokens[c] < 1) begin
                        fail(R_CREDIT, $sformatf("context %0d started a lookup without a credit", 2 * INDEX + c));
                        tokens[c] = 1;
                    end
                    tokens[c]--;
                end
                if (gain_before[c] && tokens[c] < 1) tokens[c]++;
                gain_before[c] = credit_gain[c];
                if (credit_gain[c]) begin
                    if (gain_seen[c] && core_cycle - gain_at[c] < CREDIT_CYCLES)
                        fail(R_GAIN, $sformatf("context %0d gained credits %0d cycles apart", 2 * INDEX + c,
                                               core_cycle - gain_at[c]));
                    gain_at[c] = core_cycle;
                    gain_seen[c] = 1;
                end

                // Output wait: a done refused for want of the context's
                // accept costs the two cycles to its next chance.
                if (hop_busy[c] && hop_result_seen[c] && core_cycle > hop_last[c] && deliver[c] && !accept[c])
                    hop_refused[c]++;

                // done ends the next-hop stage
                if (done[c]) begin
                    if (!hop_busy[c]) begin
                        if (settled()) fail(R_TRACK, $sformatf("context %0d done with no lookup in its next-hop stage",
                                                               2 * INDEX + c));
                    end else if (!hop_clean[c] || !hop_wants_read[c]) begin
                        excluded[1]++;
                    end else if (hop_read[c] == null || !hop_read[c].has_shown) begin
                        if (settled())
                            fail(R_TRACK, $sformatf("context %0d next-hop read not seen at the arbiter", 2 * INDEX + c));
                        else
                            excluded[1]++;
                    end else begin
                        if (trace)
                            $display("watch %0d ctx %0d hop move %0d write %0d visible %0d grant %0d last %0d (idle %0d) done %0d refused %0d",
                                     INDEX, c, hop_move[c], hop_read[c].written, hop_read[c].visible,
                                     hop_read[c].granted, hop_last[c], hop_read[c].shown_idle, core_cycle,
                                     hop_refused[c]);
                        stage_result(1, c, core_cycle - hop_move[c], hop_read[c].written - hop_move[c] - 1,
                                     2 * hop_refused[c], hop_read[c], hop_last[c]);
                    end
                    hop_busy[c] = 0;
                    hop_free_at[c] = core_cycle;
                end

                // the hand-over ends the label stage and starts the next-hop stage
                if (label_busy[c] && core_cycle > label_take[c] && ready[c]) begin
                    bit     clean;
                    longint held, could;
                    clean = label_clean[c] && label_word_seen[c];
                    if (!clean) begin
                        excluded[0]++;
                    end else if (label_read[c] == null || !label_read[c].has_shown) begin
                        if (settled())
                            fail(R_TRACK, $sformatf("context %0d label read not seen at the arbiter", 2 * INDEX + c));
                        else
                            excluded[0]++;
                        clean = 0;
                    end else begin
                        // cycles the finished stage waited for the next-hop stage
                        could = label_word[c] + LABEL_TAIL;
                        held = 0;
                        if (hop_free_at[c] > could) held = (hop_free_at[c] < core_cycle ? hop_free_at[c] : core_cycle) - could;
                        if (trace)
                            $display("watch %0d ctx %0d label take %0d write %0d visible %0d grant %0d word %0d (idle %0d) move %0d",
                                     INDEX, c, label_take[c], label_read[c].written, label_read[c].visible,
                                     label_read[c].granted, label_word[c], label_read[c].shown_idle, core_cycle);
                        stage_result(0, c, core_cycle - label_take[c], label_read[c].written - label_take[c] - 1,
                                     held, label_read[c], label_word[c]);
                    end
                    if (hop_busy[c] && settled())
                        fail(R_TRACK, $sformatf("context %0d handed over into a busy next-hop stage", 2 * INDEX + c));
                    hop_busy[c] = 1;
                    hop_clean[c] = clean;
                    hop_wants_read[c] = clean && label_entry_ok[c];
                    // a lookup that ends without a next-hop read lets its answer go
                    if (!label_entry_ok[c]) answer_held[c] = 0;
                    hop_move[c] = core_cycle;
                    hop_read[c] = null;
                    hop_refused[c] = 0;
                    hop_result_seen[c] = !hop_wants_read[c];
                    hop_last[c] = core_cycle;
                    label_busy[c] = 0;
                end

                // a request starts the label stage
                if (req[c]) begin
                    taken[c]++;
                    if (label_busy[c] && settled())
                        fail(R_TRACK, $sformatf("context %0d request with its label stage busy", 2 * INDEX + c));
                    label_busy[c] = 1;
                    label_clean[c] = calm >= CALM_CYCLES;
                    label_take[c] = core_cycle;
                    label_read[c] = null;
                    label_word_seen[c] = 0;
                    label_entry_ok[c] = 0;
                end
            end
        end
    end

    // A5: one host command from its take until its reply is popped
    bit host_open = 0;

    always @(posedge reg_clk)
        if (HOST) begin
            if (reg_rst || !host_up) begin
                host_armed = host_armed | reg_rst;
                host_open = 0;
            end else if (host_armed) begin
                if (host_rsp_valid && host_rsp_pop) host_open = 0;
                if (host_cmd_valid && host_cmd_ready) begin
                    if (host_open) fail(R_HOST, "a command taken before the reply of the one before was popped");
                    host_open = 1;
                end
            end
        end

    function automatic string summary();
        string text = $sformatf("pipeline %0d: %0d and %0d lookups started", INDEX, taken[0], taken[1]);
        for (int s = 0; s < 2; s++)
            text = {text, $sformatf("; %s stage worst own %0d of %0.0f cycles (%0d measured, %0d over, %0d excluded, %0d unmodelled, uncontended %0d to %0d cycles in %0d, worst port wait %0d, %s %0d, response queue %0d, arbiter %0d SRAM cycles over idle, cost %0d core cycles, %0.2f over its SRAM time)",
                                    kind_name(s), worst_own[s], s ? hop_max : label_max, measured[s],
                                    over[s], excluded[s], unmodelled[s], idle_lookups[s] ? idle_min[s] : 0,
                                    idle_max[s], idle_lookups[s], worst_port[s],
                                    wait_name(s), worst_hold[s], worst_queued[s],
                                    worst_extra[s], worst_cost[s], worst_excess[s])};
        if (label_gap >= 0)
            text = {text, $sformatf("; shortest time between two label reads of a context %0d cycles", label_gap)};
        return text;
    endfunction

    // End of run: a failure when lookups ran but none could be measured, when
    // a word showed off the crossing model, or when the tree has no credit probes.
    function automatic void close();
        if (!CREDITS && taken[0] + taken[1] > 0)
            fail(R_CREDIT, "this tree has no credit probes, so the credit rule was not checked");
        if (taken[0] + taken[1] > 0 && (measured[0] == 0 || measured[1] == 0))
            fail(R_TRACK, "lookups ran but no stage time could be measured");
        if (unmodelled[0] + unmodelled[1] > 0)
            fail(R_TRACK, $sformatf("%0d label and %0d next-hop words showed off the crossing model", unmodelled[0],
                                    unmodelled[1]));
    endfunction

    /* verilator coverage_on */
endmodule

`endif
`endif
