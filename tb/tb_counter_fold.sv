// No short count of the counter block may wrap between two of its folds
`timescale 1ns / 1fs
module tb_counter_fold (
    input             clk,
    input             full_rst,
    input             visit,
    input [7:0]       visit_index,
    input [13:0]      visit_count,
    input [47:0]      rx_seen,
    input [7:0]       tx_frame_seen,
    input [95:0]      tx_bytes_seen,
    input [127:0]     reason_seen,
    input [7:0]       forwarded_seen,
    input [7:0]       ring_full_seen
);
    import tb_pkg::*;

    // Widths of the flop counts, index 8p+k port counter k and 128+16c+k
    // context counter k. An index of width 0 has no counter.
    function automatic int width_of(int index);
        if (index < 64) return (index % 8 < 6) ? 7 : (index % 8 == 6) ? 6 : 14;
        if (index < 128 || (index - 128) % 16 == 15) return 0;
        return 6;
    endfunction

    // events since the last fold, counted here from the block's own event flops
    longint pending   [256];
    int     last_snap [256];
    longint last_fold [256];
    longint cycle;
    longint folds;
    longint widest_gap;
    longint fullest   [4];
    int     class_width [4] = '{7, 6, 14, 6};
    string  class_name  [4] = '{"receive", "frames", "bytes", "context"};

    function automatic int class_of(int index);
        if (index >= 128) return 3;
        return (index % 8 < 6) ? 0 : (index % 8 == 6) ? 1 : 2;
    endfunction

    // +fold_burst_ns=T forces the receive-good event of port 0 for 300
    // cycles from T, far more than its 7-bit count holds between two folds.
    longint burst_ns = -1;

`ifdef TB_RTL_PROBES
    initial
        if ($value$plusargs("fold_burst_ns=%d", burst_ns)) begin
            #(real'(burst_ns));
            @(negedge clk);
            force tb_top.dut.shell.host.core_registers.rx_seen = 48'h1;
            repeat (300) @(negedge clk);
            release tb_top.dut.shell.host.core_registers.rx_seen;
        end
`endif

    int     index, width, now;
    longint moved;

    // the flops are random until the first full reset
    bit     armed;

    function automatic void add(int index, longint step);
        if (step == 0) return;
        pending[index] += step;
        if (pending[index] >= (longint'(1) << width_of(index)))
            fail($sformatf("counter index %0d: its %0d-bit count took %0d events in the %0d cycles since its fold and has wrapped",
                           index, width_of(index), pending[index], cycle - last_fold[index]));
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (full_rst) begin
            armed = 1;
            foreach (pending[i]) begin
                pending[i]   = 0;
                last_snap[i] = 0;
                last_fold[i] = cycle;
            end
        end else if (armed) begin
            if (visit && width_of(visit_index) != 0) begin
                index = visit_index;
                width = width_of(index);
                now   = int'(visit_count);
                moved = longint'((now - last_snap[index]) & ((1 << width) - 1));
                if (moved != pending[index])
                    fail($sformatf("counter index %0d: count moved by %0d since its last fold, %0d events seen",
                                   index, moved, pending[index]));
                if (pending[index] > fullest[class_of(index)]) fullest[class_of(index)] = pending[index];
                if (cycle - last_fold[index] > widest_gap && folds >= 256) widest_gap = cycle - last_fold[index];
                folds++;
                pending[index]   = 0;
                last_snap[index] = now;
                last_fold[index] = cycle;
            end

            // the increments the counts take at this edge
            if (rx_seen != 0)
                for (int p = 0; p < 8; p++)
                    for (int k = 0; k < 6; k++)
                        add(8 * p + k, longint'(rx_seen[6 * p + k]));
            if (tx_frame_seen != 0)
                for (int p = 0; p < 8; p++)
                    if (tx_frame_seen[p]) begin
                        add(8 * p + 6, 1);
                        add(8 * p + 7, longint'(tx_bytes_seen[12 * p +: 12]));
                    end
            if (reason_seen != 0 || forwarded_seen != 0 || ring_full_seen != 0)
                for (int c = 0; c < 8; c++)
                    for (int k = 0; k < 15; k++)
                        add(128 + 16 * c + k, longint'(reason_seen[16 * c + k]) +
                                              longint'(k == 0 && forwarded_seen[c]) +
                                              longint'(k == 8 && ring_full_seen[c]));
        end
    end

    final begin
        string text = "";
        foreach (fullest[i])
            text = {text, $sformatf(", %s %0d of %0d", class_name[i], fullest[i], (1 << class_width[i]) - 1)};
        $display("TBFOLD checked %0d folds, longest time between two folds of a count %0d cycles, most events in one fold%s",
                 folds, widest_gap, text);
    end
endmodule

`ifdef TB_RTL_PROBES
bind gw_core_regs tb_counter_fold fold_check (
    .clk            (clk),
    .full_rst       (full_rst),
    .visit          (valid1),
    .visit_index    (index1),
    .visit_count    (short_count[14 * index1 +: 14]),
    .rx_seen        (rx_seen),
    .tx_frame_seen  (tx_frame_seen),
    .tx_bytes_seen  (tx_bytes_seen),
    .reason_seen    (reason_seen),
    .forwarded_seen (forwarded_seen),
    .ring_full_seen (ring_full_seen)
);
`endif
