// Reset ends of the DUT, and the stimuli that a phase starts right at one
`timescale 1ns / 1fs
module tb_reset_watch (
    input [7:0] rxc,
    input [7:0] rx_ctl,
    input       spi_cs_n
);
    import tb_pkg::*;

    // Release times, index 0 register domain, 1 core, 2 host crossing and
    // 3 + p receive side of port p. Each is the edge at which the logic
    // behind a port leaves reset, so a stimulus is in the first cycle after
    // the reset when the first edge of its own clock after this one takes it.
    realtime released [11];
    event    release_seen;
    bit      probes;
    bit      pll_held;
    wire     reg_clk;

    initial foreach (released[i]) released[i] = -1.0;

`ifdef TB_RTL_PROBES
    wire       reg_rst  = tb_top.dut.shell.reg_rst;
    wire       core_rst = tb_top.dut.shell.core_rst_source;
    wire       host_up  = tb_top.dut.shell.host_up;
    wire [7:0] rx_rst;

    assign reg_clk = tb_top.dut.shell.reg_clk;

    initial probes = 1;

    always @(negedge reg_rst) begin
        released[0] = $realtime;
        -> release_seen;
    end

    always @(negedge core_rst) begin
        released[1] = $realtime;
        -> release_seen;
    end

    always @(posedge host_up) begin
        released[2] = $realtime;
        -> release_seen;
    end

    for (genvar p = 0; p < 8; p++) begin : port
        assign rx_rst[p] = tb_top.dut.shell.mac[p].mac_port.rx_rst;

        always @(negedge rx_rst[p]) begin
            released[3 + p] = $realtime;
            -> release_seen;
        end
    end

    // The behavioural PLL has no input that makes it lose lock, and its
    // outputs do not follow clk25 once locked, so a lock loss forces its
    // lock output low. The clocks run on, as they may in a real loss.
    task automatic pll_loss(realtime hold_ns);
        pll_held = 1;
        force tb_top.dut.shell.pll_lock = 1'b0;
        #(hold_ns);
        release tb_top.dut.shell.pll_lock;
        pll_held = 0;
    endtask
`else
    assign reg_clk = 1'b0;

    final $display("TBFOLD not built, the counter fold check needs the RTL top level");

    task automatic pll_loss(realtime hold_ns);
        fail("a PLL lock loss needs the RTL top level (TB_RTL_PROBES)");
    endtask
`endif

    // synchronized stimuli of the phase
    string   sync_kind;
    int      sync_port;
    int      sync_line;
    send_rec held [8][$];

    function automatic void clear();
        sync_kind = "";
        sync_port = 0;
        foreach (held[p]) held[p].delete();
    endfunction

    function automatic int spi_reference(string kind, int port);
        case (kind)
            "core":  return 1;
            "sram":  return 2;
            "port":  return 3 + port;
            default: return 0;
        endcase
    endfunction

    function automatic int frame_reference(string kind, int port);
        case (kind)
            "reg":   return 0;
            "sram":  return 2;
            default: return 3 + port;
        endcase
    endfunction

    function automatic string reference_name(int index);
        case (index)
            0:       return "register domain reset";
            1:       return "core reset";
            2:       return "host crossing reset";
            default: return $sformatf("port %0d receive reset", index - 3);
        endcase
    endfunction

    // first release of one reference after since, within 2 ms
    task automatic wait_release(int index, realtime since, output realtime at);
        realtime deadline = $realtime + 2.0e6;
        if (!probes) begin
            fail($sformatf("phase %s line %0d: reset ends need the RTL top level (TB_RTL_PROBES)", phase_name, sync_line));
            at = $realtime;
            return;
        end
        fork
            begin
                #2.0e6;
                -> release_seen;
            end
        join_none
        while (released[index] < since && $realtime < deadline) @(release_seen);
        if (released[index] < since)
            fail($sformatf("phase %s line %0d: %s did not end within 2 ms", phase_name, sync_line, reference_name(index)));
        at = $realtime;
    endtask

    // The SPI stream waits here and its next transaction drops CS_N at the
    // reset end. A reset that ended before the stream got here fails.
    task automatic spi_sync(realtime since);
        int      index = spi_reference(sync_kind, sync_port);
        realtime reached = $realtime, at, edge_at;
        if (released[index] >= since) begin
            fail($sformatf("phase %s line %0d: %s ended at %0.3f us, %0.1f ns before the SPI stream was free",
                           phase_name, sync_line, reference_name(index), released[index] / 1000.0,
                           reached - released[index]));
            return;
        end
        wait_release(index, since, at);
        fork
            begin
                realtime cs_at;
                if (spi_cs_n) @(negedge spi_cs_n);
                cs_at = $realtime;
                @(posedge reg_clk);
                edge_at = $realtime;
                if (cs_at > at)
                    fail($sformatf("phase %s line %0d: CS_N fell %0.1f ns after the %s ended, not at once",
                                   phase_name, sync_line, cs_at - at, reference_name(index)));
                else
                    $display("TBSYNC phase %s spi: %s ended at %0.3f us, stream waiting %0.1f ns before it, CS_N low at once, first reg_clk edge %0.1f ns after it",
                             phase_name, reference_name(index), at / 1000.0, at - reached, edge_at - at);
            end
        join_none
    endtask

    // rising RXC edges of each port, to count the cycles after a reset end
    longint rises [8];

    for (genvar p = 0; p < 8; p++) begin : edges
        always @(posedge rxc[p]) rises[p]++;
    end

    // +sync_delay=N starts held frames N RXC cycles late, to find how soon
    // after a reset a port takes a frame.
    int delay_cycles = 0;

    initial void'($value$plusargs("sync_delay=%d", delay_cycles));

    // Each held frame starts at the first RXC edge after its reset end that
    // the PHY can still launch data for, which is the first rising edge after
    // the next falling edge. The PHY takes the frame at that falling edge.
    task automatic start_frames(int port, realtime since);
        int      index = frame_reference(sync_kind, port);
        int      count = held[port].size();
        int      line = held[port][0].line;
        realtime at, fall, rise;
        longint  first;
        bit      taken;

        wait_release(index, since, at);
        first = rises[port];
        repeat (delay_cycles) @(negedge rxc[port]);
        foreach (held[port][i]) send_q[port].push_back(held[port][i]);
        @(negedge rxc[port]);
        fall = $realtime;
        @(posedge rxc[port]);
        rise = $realtime;
        taken = rx_ctl[port] && phy_in_frame[port] && send_q[port].size() == count - 1;

        // the edge counter of this very edge may not have run yet
        #1;
        if (!taken)
            fail($sformatf("phase %s port %0d: frame of line %0d did not start on the first RXC edge after the %s ended at %0.3f us",
                           phase_name, port, line, reference_name(index), at / 1000.0));
        else
            $display("TBSYNC phase %s frame line %0d port %0d: %s ended at %0.3f us, first preamble nibble taken by RXC edge %0d after it, %0.1f ns (RXC falls at +%0.1f ns, %0d cycles held back)",
                     phase_name, line, port, reference_name(index), at / 1000.0, rises[port] - first, rise - at,
                     fall - at, delay_cycles);
    endtask

    task automatic run_frames(realtime since);
        int waiting = 0;
        int done = 0;
        for (int p = 0; p < 8; p++)
            if (held[p].size() != 0) begin
                if (sync_kind == "") begin
                    fail($sformatf("phase %s: frame of line %0d is marked sync but the phase has no spi sync record",
                                   phase_name, held[p][0].line));
                    return;
                end
                waiting++;
                fork
                    automatic int port = p;
                    begin
                        start_frames(port, since);
                        done++;
                    end
                join_none
            end
        while (done < waiting) #100;
    endtask
endmodule
