// Receive side of one port: no frame lost uncounted behind a full FIFO or across a receive reset
`timescale 1ps/1ps

module tb_rx_overflow;

    localparam RX_QUARTER = 2000;
    localparam CORE_HALF  = 4000;
    localparam CORE_PHASE = 1300;

    localparam int FRAME_BYTES = 60;

    // status bits of the receive FIFO entry
    localparam int GOOD     = 0;
    localparam int OVERFLOW = 3;

    // clocks and resets
    reg core_clk = 0;

    initial begin
        #(CORE_PHASE);
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    reg rxc = 0, rx_ctl = 0;
    reg [3:0] rxd = 0;
    reg full_rst = 1, core_rst = 0, port_rst = 0;

    // core side
    reg         pop_enable = 0;
    wire [36:0] rx_entry;
    wire        rx_valid, rx_down, clk_present;
    wire [5:0]  ev_rx;
    wire        rx_pop = pop_enable & rx_valid;

    /* verilator lint_off PINMISSING */
    gw_mac_port dut (
        .rxc        (rxc),
        .rx_ctl     (rx_ctl),
        .rxd        (rxd),
        .core_clk   (core_clk),
        .full_rst   (full_rst),
        .core_rst   (core_rst),
        .port_rst   (port_rst),
        .rx_entry   (rx_entry),
        .rx_valid   (rx_valid),
        .rx_pop     (rx_pop),
        .rx_down    (rx_down),
        .tx_valid   (1'b0),
        .tx_word    (36'd0),
        .clk_present(clk_present),
        .ev_rx      (ev_rx)
    );
    /* verilator lint_on PINMISSING */

    // +flip=NAME plants one wrong expectation, and the check that covers it
    // must then fail
    string  flip = "";
    integer failures = 0;

    task automatic fail(input string what);
        failures = failures + 1;
        $display("FAIL %s (%0t ps)", what, $time);
    endtask

    // frame contents
    typedef bit [7:0] bytes_t [$];

    function automatic bytes_t frame_of(input int seq);
        bytes_t frame;
        frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                  8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
                  8'h88, 8'hB5,
                  seq[31:24], seq[23:16], seq[15:8], seq[7:0]};
        while (frame.size() < FRAME_BYTES)
            frame.push_back(8'(seq * 7 + frame.size()));
        return frame;
    endfunction

    function automatic bit [31:0] fcs_of(const ref bytes_t data);
        bit [31:0] crc = 32'hFFFFFFFF;
        foreach (data[i])
            for (int b = 0; b < 8; b++)
                crc = {1'b0, crc[31:1]} ^ (32'hEDB88320 & {32{crc[0] ^ data[i][b]}});
        return ~crc;
    endfunction

    // PHY, RGMII-ID timing with data centered on both RXC edges
    // A frame waits in the queue until its start cycle and a 12-byte gap
    // have passed. A malformed frame has 0x55 in place of its SFD.
    int     send_seq [$];
    longint send_at [$];
    bit     send_malformed [$];
    bit     send_bad_fcs [$];
    int     send_preamble [$];

    longint rx_cycle = 0;
    longint sfd_cycle [int];
    longint start_cycle [int];
    longint release_cycle = -1;
    bit     phy_busy = 0;

    bytes_t wire_bytes;
    int     wire_pos = 0;
    int     idle_count = 12;

    task automatic queue_frame(input int seq, input longint at, input bit malformed = 0,
                               input bit bad_fcs = 0, input int preamble = 7);
        send_seq.push_back(seq);
        send_at.push_back(at);
        send_malformed.push_back(malformed);
        send_bad_fcs.push_back(bad_fcs);
        send_preamble.push_back(preamble);
    endtask

    task automatic next_symbol(output bit [7:0] data, output bit dv);
        data = 8'h00;
        dv   = 0;

        if (wire_pos == wire_bytes.size() && send_seq.size() != 0 &&
            idle_count >= 12 && rx_cycle >= send_at[0]) begin
            bytes_t    frame = frame_of(send_seq[0]);
            bit [31:0] fcs = fcs_of(frame) ^ (send_bad_fcs[0] ? 32'h1 : 32'h0);

            wire_bytes.delete();
            repeat (send_preamble[0]) wire_bytes.push_back(8'h55);
            wire_bytes.push_back(send_malformed[0] ? 8'h55 : 8'hD5);
            foreach (frame[i]) wire_bytes.push_back(frame[i]);
            for (int k = 0; k < 4; k++) wire_bytes.push_back(fcs[8 * k +: 8]);
            wire_pos  = 0;
            start_cycle[send_seq[0]] = rx_cycle;
            sfd_cycle[send_seq[0]]   = rx_cycle + send_preamble[0];
            void'(send_seq.pop_front());
            void'(send_at.pop_front());
            void'(send_malformed.pop_front());
            void'(send_bad_fcs.pop_front());
            void'(send_preamble.pop_front());
        end

        if (wire_pos < wire_bytes.size()) begin
            data = wire_bytes[wire_pos];
            dv   = 1;
            wire_pos++;
            idle_count = 0;
        end else begin
            idle_count++;
        end
        phy_busy = dv || send_seq.size() != 0;
    endtask

    // rx_cycle numbers the RXC rising edge that samples the byte. The
    // release edge is the one whose flop update drops the MAC's reset.
    bit rst_seen = 1;

    initial begin
        bit [7:0] data;
        bit       dv;

        forever begin
            next_symbol(data, dv);
            #(RX_QUARTER);
            rxd    = data[3:0];
            rx_ctl = dv;
            #(RX_QUARTER);
            rxc = 1;
            #(RX_QUARTER);
            rxd    = data[7:4];
            rx_ctl = dv;
            if (rst_seen && !dut.rx_rst) release_cycle = rx_cycle;
            rst_seen = dut.rx_rst;
            #(RX_QUARTER);
            rxc = 0;
            rx_cycle++;
        end
    end

    // FIFO read side
    // Each status entry closes the frame of the data entries before it. The
    // frame is kept as its sequence number (-1 without data), whether its
    // bytes match that frame exactly, and its status bits.
    bytes_t    open_bytes;
    bit        open_data = 0;
    int        sof_reopened = 0;
    bit [29:0] popped_status [$];
    int        popped_seq [$];
    bit        popped_whole [$];

    always @(posedge core_clk)
        if (rx_pop) begin
            if (!rx_entry[36]) begin
                int count;
                count = rx_entry[34] ? int'(rx_entry[33:32]) + 1 : 4;
                if (rx_entry[35] && open_data) begin
                    sof_reopened++;
                    open_bytes.delete();
                end
                for (int b = 0; b < count; b++) open_bytes.push_back(rx_entry[8 * b +: 8]);
                open_data = 1;
            end else begin
                int seq;
                bit whole;
                seq   = -1;
                whole = 0;
                if (open_data && open_bytes.size() >= 18) begin
                    seq   = {open_bytes[14], open_bytes[15], open_bytes[16], open_bytes[17]};
                    whole = open_bytes == frame_of(flip == "data" ? seq + 1 : seq);
                end
                popped_status.push_back(rx_entry[29:0]);
                popped_seq.push_back(seq);
                popped_whole.push_back(whole);
                open_bytes.delete();
                open_data = 0;
            end
        end

    // port counters 0 (good) and 5 (receive FIFO overflows)
    longint counted_good = 0, counted_overflow = 0;

    always @(posedge core_clk) begin
        if (ev_rx[0]) counted_good++;
        if (ev_rx[flip == "counter" ? 4 : 5]) counted_overflow++;
    end

    task automatic clear_popped();
        popped_status.delete();
        popped_seq.delete();
        popped_whole.delete();
        counted_good     = 0;
        counted_overflow = 0;
        sof_reopened     = 0;
    endtask

    task automatic wait_drained();
        int quiet = 0;
        while (phy_busy || quiet < 200) begin
            @(posedge core_clk);
            quiet = (rx_valid || phy_busy) ? 0 : quiet + 1;
        end
    endtask

    // Phase 1, line rate into a FIFO that is never popped
    // +frames sets the number sent, +malformed_frame=K sends frame K
    // without its SFD so that the count must come out one short, and
    // +bad_fcs_frame=K sends frame K with a wrong FCS.
    task automatic overflow_phase();
        int frames = 16500;
        int malformed = 0;
        int bad_fcs = 0;
        int good = 0, overflow = 0, other = 0, bad_missed = 0, bad_good = 0;
        int last_seq = 0;

        void'($value$plusargs("frames=%d", frames));
        void'($value$plusargs("malformed_frame=%d", malformed));
        void'($value$plusargs("bad_fcs_frame=%d", bad_fcs));
        clear_popped();
        pop_enable = 0;

        for (int n = 1; n <= frames; n++)
            queue_frame(n, 0, n == malformed, n == bad_fcs);
        while (phy_busy || send_seq.size() != 0) @(posedge core_clk);
        repeat (100) @(posedge core_clk);

        pop_enable = 1;
        wait_drained();

        foreach (popped_status[i]) begin
            bit [29:0] status = popped_status[i];
            if (status[GOOD]) begin
                good++;
                if (!popped_whole[i] || popped_seq[i] <= last_seq) bad_good++;
                else last_seq = popped_seq[i];
            end else if (status[OVERFLOW]) begin
                overflow++;
                if (popped_seq[i] < 0 && status[29:16] == 0 && status != (flip == "missed" ? 30'h9 : 30'h8)) bad_missed++;
            end else begin
                other++;
            end
        end

        $display("overflow: %0d frames sent, %0d good, %0d overflow, %0d other, port counters %0d good and %0d overflow",
                 frames, good, overflow, other, counted_good, counted_overflow);
        if (good + overflow != frames)
            fail($sformatf("overflow: %0d frames sent but %0d good plus %0d overflow, %0d lost without a status entry",
                           frames, good, overflow, frames - good - overflow));
        if (counted_good != good || counted_overflow != overflow)
            fail($sformatf("overflow: port counters show %0d good and %0d overflow, status entries %0d and %0d",
                           counted_good, counted_overflow, good, overflow));
        if (bad_good != 0)
            fail($sformatf("overflow: %0d good frames with wrong data or out of order", bad_good));
        if (bad_missed != 0)
            fail($sformatf("overflow: %0d status entries with no data and a count of zero have more than bit 3 set",
                           bad_missed));
        if (other != 0 || sof_reopened != 0)
            fail($sformatf("overflow: %0d other status entries, %0d frames reopened by sof", other, sof_reopened));
    endtask

    // Phase 2, receive reset released in the preamble
    // The test frame starts a swept number of RXC cycles after the reset is
    // raised. The offset is the number of preamble bytes sampled after the
    // release edge, so 7 means RX_DV rises on the first edge after it.
    // +malformed_trials sends every test frame without its SFD.
    int outcome_seen [string];

    task automatic preamble_trial(input string source, input int lead, input int seq,
                                  input bit malformed);
        longint raised;
        int     offset;
        string  outcome, key;

        wait_drained();
        clear_popped();
        release_cycle = -1;

        @(posedge core_clk);
        raised = rx_cycle;
        if (source == "port") port_rst <= 1;
        else                  core_rst <= 1;
        queue_frame(seq, raised + lead, malformed);
        queue_frame(seq + 1, 0);

        repeat (8) @(posedge core_clk);
        port_rst <= 0;
        core_rst <= 0;
        wait_drained();

        offset = int'(sfd_cycle[seq] - 1 - release_cycle) + (flip == "offset" ? 30 : 0);
        if (popped_status.size() == 2 && popped_status[0][GOOD] && popped_whole[0] &&
            popped_seq[0] == seq)
            outcome = "delivered";
        else if (popped_status.size() == 2 && popped_status[0][5:1] != 0)
            outcome = "counted";
        else if (popped_status.size() == 1)
            outcome = "lost";
        else
            outcome = $sformatf("%0d status entries", popped_status.size());

        if (popped_status.size() == 0 || !popped_status[popped_status.size() - 1][GOOD] ||
            popped_seq[popped_seq.size() - 1] != seq + (flip == "next" ? 2 : 1) || !popped_whole[popped_whole.size() - 1])
            outcome = {outcome, ", next frame not delivered"};

        key = $sformatf("%s reset, offset %0d: %s", source, offset, outcome);
        if (!outcome_seen.exists(key)) begin
            outcome_seen[key] = 1;
            if (offset >= 0 && outcome != "delivered" && outcome != "counted")
                fail($sformatf("preamble %s", key));
            else if (offset < 0)
                $display("preamble %s (frame under way at the release, not checked)", key);
            else
                $display("preamble %s", key);
        end

        if (offset >= 0 && offset <= 7)
            outcome_seen[$sformatf("%s %0d", source, offset)] = 1;
    endtask

    task automatic preamble_phase();
        bit malformed = $test$plusargs("malformed_trials");
        int seq = 100000;

        pop_enable = 1;
        for (int s = 0; s < 2; s++) begin
            string source = s == 0 ? "port" : "core";
            for (int lead = 0; lead <= 24; lead++) begin
                preamble_trial(source, lead, seq, malformed);
                seq += 2;
            end
            for (int offset = 0; offset <= 7; offset++)
                if (!outcome_seen.exists($sformatf("%s %0d", source, offset)))
                    fail($sformatf("preamble %s reset: offset %0d never reached", source, offset));
        end
    endtask

    // Phase 3, short preamble right after the release
    // Edges are counted as the frame logic sees them. It acts on an RXD
    // sample three edges later (IDDR, gearbox output, capture register), so
    // edge 1 is the first edge after the release edge at which the frame
    // logic runs, and the frame's first byte is on the pins two edges before
    // the release edge. Edges 1 to 11 reach eight edges past the release at
    // the pins as well. Edge 0 pins the numbering down: that frame is under
    // way at the release, so it counts as an overflow when its preamble
    // still shows afterwards and is ignored otherwise. A frame without a
    // preamble byte is malformed and is ignored on every edge.
    localparam int        CAPTURE_EDGES = 3;
    localparam int        JOIN_EDGES    = 11;
    localparam bit [29:0] GOOD_STATUS   = {14'(FRAME_BYTES), 16'h0001};

    longint release_lead [string];

    task automatic join_trial(input string source, input int preamble, input int edge_number,
                              input int seq, output string outcome);
        longint raised;
        longint pin_edge = edge_number - CAPTURE_EDGES;

        wait_drained();
        clear_popped();
        release_cycle = -1;

        @(posedge core_clk);
        raised = rx_cycle;
        if (source == "port") port_rst <= 1;
        else                  core_rst <= 1;
        if (release_lead.exists(source)) begin
            queue_frame(seq, raised + release_lead[source] + pin_edge, 0, 0, preamble);
            queue_frame(seq + 1, 0);
        end

        repeat (8) @(posedge core_clk);
        port_rst <= 0;
        core_rst <= 0;
        wait_drained();

        // the first trial of a source only times its release
        if (!release_lead.exists(source)) begin
            release_lead[source] = release_cycle - raised;
            outcome = "";
            return;
        end

        if (popped_status.size() == 2 && popped_status[0] == GOOD_STATUS && popped_whole[0] &&
            popped_seq[0] == seq && counted_good == 2 && counted_overflow == 0)
            outcome = "delivered";
        else if (popped_status.size() == 1 && counted_good == 1 && counted_overflow == 0)
            outcome = "ignored";
        else if (popped_status.size() == 2 && popped_status[0] == 30'h8 && counted_good == 1 &&
                 counted_overflow == 1)
            outcome = "counted";
        else
            outcome = $sformatf("%0d status entries, first 0x%h, port counters %0d good and %0d overflow",
                                popped_status.size(), popped_status.size() ? popped_status[0] : 30'h0,
                                counted_good, counted_overflow);

        if (popped_status.size() == 0 || popped_status[popped_status.size() - 1] != GOOD_STATUS ||
            popped_seq[popped_seq.size() - 1] != seq + 1 || !popped_whole[popped_whole.size() - 1])
            outcome = {outcome, ", next frame not delivered"};

        if (start_cycle[seq] - release_cycle != pin_edge)
            outcome = {outcome, $sformatf(", started %0d edges from the release edge at the pins",
                                          start_cycle[seq] - release_cycle)};
    endtask

    function automatic string edge_run(input string outcome, input int first, input int last);
        if (first == last) return $sformatf("%s on edge %0d", outcome, first);
        return $sformatf("%s on edges %0d to %0d", outcome, first, last);
    endfunction

    task automatic join_phase();
        int preambles [] = '{0, 1, 2, 3, 7};
        int seq = 200000;

        pop_enable = 1;
        for (int s = 0; s < 2; s++) begin
            string source = s == 0 ? "port" : "core";
            string outcome;

            join_trial(source, 0, 0, 0, outcome);
            foreach (preambles[p]) begin
                string summary = "", last = "";
                int    first = 0;

                for (int edge_number = 0; edge_number <= JOIN_EDGES; edge_number++) begin
                    string expected;

                    join_trial(source, preambles[p], edge_number, seq, outcome);
                    seq += 2;

                    if (edge_number == 0)
                        expected = preambles[p] >= 2 ? "counted" : "ignored";
                    else
                        expected = preambles[p] == (flip == "join" ? 1 : 0) ? "ignored" : "delivered";
                    if (outcome != expected)
                        fail($sformatf("join %s reset, preamble %0d, edge %0d: %s, expected %s",
                                       source, preambles[p], edge_number, outcome, expected));

                    // runs of equal outcomes for the summary line
                    if (edge_number > 0 && outcome != last) begin
                        summary = {summary, summary == "" ? "" : ", ", edge_run(last, first, edge_number - 1)};
                        first = edge_number;
                    end
                    last = outcome;
                end
                summary = {summary, summary == "" ? "" : ", ", edge_run(last, first, JOIN_EDGES)};
                $display("join %s reset, preamble %0d: %s", source, preambles[p], summary);
            end
        end
    endtask

    // sequence
    initial begin
        int phase = 0;
        void'($value$plusargs("phase=%d", phase));
        void'($value$plusargs("flip=%s", flip));

        repeat (8) @(posedge core_clk);
        full_rst <= 0;
        while (!clk_present || rx_down) @(posedge core_clk);
        repeat (50) @(posedge core_clk);

        if (phase == 0 || phase == 1) overflow_phase();
        if (phase == 0 || phase == 2) preamble_phase();
        if (phase == 0 || phase == 3) join_phase();

        if (failures == 0) $display("PASS");
        else               $display("FAIL %0d checks failed", failures);
        $finish;
    end

    initial begin
        #(64'd100_000_000_000);
        $display("FAIL time-out");
        $finish;
    end
endmodule
