// Core-domain configuration registers, status and the port and context counters.
// Each counter is a short wrapping count in flops that takes every event at
// once, plus a 32-bit total in block RAM. A scanner visits every counter in
// turn and adds what its short count gained since the last visit, taken from
// one cycle's value, so the RAM total equals the true count at that cycle. A
// host read is the same visit moved ahead of the scan, and returns the new
// total. The flop widths hold every event that can arrive between visits.
module gw_core_regs (
    input              clk,
    input              full_rst,
    input              core_rst,
    input              core_quiesce,

    // register bus, core_clk side
    input              bus_rst,
    input              bus_request,
    input              bus_write,
    input      [10:2]  bus_address,
    input      [31:0]  bus_write_data,
    output reg         bus_acknowledge,
    output reg [31:0]  bus_read_data,

    output reg         cfg_fwd_enable,
    output reg [2:0]   cfg_groups,
    output     [383:0] cfg_port_mac,
    output reg [31:0]  cfg_tunnel_src,
    output reg [7:0]   cfg_tunnel_ttl,
    output reg [31:0]  cfg_local_ip,

    input      [7:0]   ctx_ev_valid,
    input      [31:0]  ctx_ev_reason,
    input      [7:0]   fb_forwarded,
    input      [7:0]   fb_ring_full,
    input      [47:0]  port_ev_rx,
    input      [7:0]   port_ev_tx_frame,
    input      [95:0]  port_ev_tx_bytes,

    input      [7:0]   clk_present
);
    // register bus handshake
    reg  [1:0] request_sync;
    reg        host_pending;
    reg        host_in_flight;

    always @(posedge clk or posedge bus_rst)
        if (bus_rst) request_sync <= 2'b00;
        else         request_sync <= {request_sync[0], bus_request};

    wire       new_request = (request_sync[1] != bus_acknowledge) & ~host_pending & ~host_in_flight;
    wire [8:0] word = bus_address;
    wire       counter_space = word[8] & (word[7:6] != 2'b01);
    wire       config_write = new_request & bus_write & ~word[8];

    // configuration
    reg [47:0] port_mac [0:7];
    integer    p;

    always @(posedge clk)
        if (full_rst) begin
            cfg_fwd_enable <= 1'b0;
            cfg_groups     <= 3'd0;
            cfg_tunnel_src <= 32'd0;
            cfg_tunnel_ttl <= 8'd64;
            cfg_local_ip   <= 32'd0;
            for (p = 0; p < 8; p = p + 1)
                port_mac[p] <= 48'd0;
        end else if (config_write) begin
            if (word == 9'h002) {cfg_groups, cfg_fwd_enable} <= bus_write_data[3:0];
            if (word == 9'h008) cfg_tunnel_src <= bus_write_data;
            if (word == 9'h009) cfg_local_ip   <= bus_write_data;
            if (word == 9'h00A) cfg_tunnel_ttl <= bus_write_data[7:0];
            if (word[8:4] == 5'h01) begin
                if (word[0]) port_mac[word[3:1]][31:0]  <= bus_write_data;
                else         port_mac[word[3:1]][47:32] <= bus_write_data[15:0];
            end
        end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : mac_out
            assign cfg_port_mac[48*g +: 48] = port_mac[g];
        end
    endgenerate

    // status
    reg [7:0] clk_present_seen;
    reg       core_up;

    always @(posedge clk) begin
        clk_present_seen <= clk_present;
        core_up          <= ~(core_rst | core_quiesce);
    end

    reg [31:0] config_data;

    always @(*) begin
        config_data = 32'd0;
        case (word)
            9'h002:  config_data = {28'd0, cfg_groups, cfg_fwd_enable};
            9'h004:  config_data = {14'd0, core_up, 1'b0, clk_present_seen, 8'd0};
            9'h008:  config_data = cfg_tunnel_src;
            9'h009:  config_data = cfg_local_ip;
            9'h00A:  config_data = {24'd0, cfg_tunnel_ttl};
            default:
                if (word[8:4] == 5'h01)
                    config_data = word[0] ? port_mac[word[3:1]][31:0]
                                          : {16'd0, port_mac[word[3:1]][47:32]};
        endcase
    end

    // events, registered once
    reg [47:0]  rx_seen;
    reg [7:0]   tx_frame_seen;
    reg [95:0]  tx_bytes_seen;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [127:0] reason_seen;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [7:0]   forwarded_seen;
    reg [7:0]   ring_full_seen;
    integer     c, r;

    always @(posedge clk)
        if (full_rst) begin
            rx_seen        <= 48'd0;
            tx_frame_seen  <= 8'd0;
            reason_seen    <= 128'd0;
            forwarded_seen <= 8'd0;
            ring_full_seen <= 8'd0;
        end else begin
            rx_seen        <= port_ev_rx;
            tx_frame_seen  <= port_ev_tx_frame;
            forwarded_seen <= fb_forwarded;
            ring_full_seen <= fb_ring_full;
            for (c = 0; c < 8; c = c + 1)
                for (r = 0; r < 16; r = r + 1)
                    reason_seen[16*c + r] <= ctx_ev_valid[c] && ctx_ev_reason[4*c +: 4] == r[3:0] && r != 15;
        end

    always @(posedge clk)
        tx_bytes_seen <= port_ev_tx_bytes;

    // Short counts. Index 8p+k is port counter k, 128+16c+k context counter k.
    // A port counts at most one receive status per two cycles and a context
    // one event per four (a frame is at least two receive entries, popped on
    // alternate cycles), and a transmitted frame takes at least 84 cycles, so
    // 7, 6 and 14 bits cover the 200 cycles between visits.
    wire [256*14-1:0] short_count;

    generate
        for (g = 0; g < 64; g = g + 1) begin : port_counter
            localparam K = g % 8;
            localparam P = g / 8;
            if (K < 6) begin : receive
                reg [6:0] count;
                always @(posedge clk)
                    if (full_rst) count <= 7'd0;
                    else          count <= count + {6'd0, rx_seen[6*P + K]};
                assign short_count[14*g +: 14] = {7'd0, count};
            end else if (K == 6) begin : frames
                reg [5:0] count;
                always @(posedge clk)
                    if (full_rst) count <= 6'd0;
                    else          count <= count + {5'd0, tx_frame_seen[P]};
                assign short_count[14*g +: 14] = {8'd0, count};
            end else begin : bytes
                reg [13:0] count;
                always @(posedge clk)
                    if (full_rst)            count <= 14'd0;
                    else if (tx_frame_seen[P]) count <= count + {2'd0, tx_bytes_seen[12*P +: 12]};
                assign short_count[14*g +: 14] = count;
            end
        end

        for (g = 64; g < 128; g = g + 1) begin : unused_index
            assign short_count[14*g +: 14] = 14'd0;
        end

        for (g = 0; g < 128; g = g + 1) begin : context_counter
            localparam K = g % 16;
            localparam C = g / 16;
            if (K == 15) begin : none
                assign short_count[14*(128 + g) +: 14] = 14'd0;
            end else begin : events
                wire [1:0] step = {1'b0, reason_seen[g]} +
                                  {1'b0, K == 0 && forwarded_seen[C]} +
                                  {1'b0, K == 8 && ring_full_seen[C]};
                reg  [5:0] count;
                always @(posedge clk)
                    if (full_rst) count <= 6'd0;
                    else          count <= count + {4'd0, step};
                assign short_count[14*(128 + g) +: 14] = {8'd0, count};
            end
        end
    endgenerate

    // visit selection
    reg [7:0] scan_index;
    reg       init_mode;
    reg [7:0] host_index;

    reg        valid0, valid1, valid2, valid3, valid4, valid5;
    reg        host0, host1, host2, host3, host4, host5;
    reg        init0, init1, init2;
    reg [7:0]  index0, index1, index2, index3, index4, index5;

    // A RAM read takes place at the end of stage 1 and the write of the same
    // visit at the end of stage 5, so a counter may not start again while it
    // sits in stages 0 to 3.
    wire host_busy = (valid0 && index0 == host_index) || (valid1 && index1 == host_index) ||
                     (valid2 && index2 == host_index) || (valid3 && index3 == host_index);
    wire scan_busy = (valid0 && index0 == scan_index) || (valid1 && index1 == scan_index) ||
                     (valid2 && index2 == scan_index) || (valid3 && index3 == scan_index);

    wire host_go = host_pending & ~init_mode & ~host_busy;
    wire scan_go = ~host_go & ~scan_busy;

    always @(posedge clk)
        if (full_rst) begin
            scan_index <= 8'd0;
            init_mode  <= 1'b1;
            valid0     <= 1'b0;
        end else begin
            valid0 <= host_go | scan_go;
            host0  <= host_go;
            init0  <= init_mode & ~host_go;
            index0 <= host_go ? host_index : scan_index;
            if (scan_go) begin
                scan_index <= (scan_index == 8'd63) ? 8'd128 : scan_index + 8'd1;
                if (scan_index == 8'd255)
                    init_mode <= 1'b0;
            end
        end

    // stage 1: select and RAM read
    reg [255:0] select1;
    reg [31:0]  counter_ram [0:255];
    reg [31:0]  ram_data2;

    always @(posedge clk)
        if (full_rst) begin
            valid1 <= 1'b0;
        end else begin
            valid1  <= valid0;
            host1   <= host0;
            init1   <= init0;
            index1  <= index0;
            select1 <= valid0 ? (256'd1 << index0) : 256'd0;
        end

    always @(posedge clk)
        ram_data2 <= counter_ram[index1];

    // stage 2: snapshot of the short count, in sixteen partial sums
    reg [16*14-1:0] partial_next, partial2;
    integer         j, m;

    always @(*) begin
        partial_next = {16*14{1'b0}};
        for (j = 0; j < 16; j = j + 1)
            for (m = 0; m < 16; m = m + 1)
                if (select1[16*j + m])
                    partial_next[14*j +: 14] = partial_next[14*j +: 14] | short_count[14*(16*j + m) +: 14];
    end

    always @(posedge clk)
        partial2 <= partial_next;

    always @(posedge clk)
        if (full_rst) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
            host2  <= host1;
            init2  <= init1;
            index2 <= index1;
        end

    // stage 3: total and short count side by side
    reg [13:0] snapshot_next, snapshot3;
    reg [31:0] total3;

    always @(*) begin
        snapshot_next = 14'd0;
        for (j = 0; j < 16; j = j + 1)
            snapshot_next = snapshot_next | partial2[14*j +: 14];
    end

    always @(posedge clk) begin
        snapshot3 <= snapshot_next;
        total3    <= init2 ? 32'd0 : ram_data2;
    end

    always @(posedge clk)
        if (full_rst) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
            host3  <= host2;
            index3 <= index2;
        end

    // stage 4: gain since the last visit, modulo the short count width
    reg [13:0] gain4;
    reg [31:0] total4;
    wire [13:0] gain_mask = index3[7] ? 14'h003F :
                            (index3[2:0] == 3'd7) ? 14'h3FFF :
                            (index3[2:0] == 3'd6) ? 14'h003F : 14'h007F;

    always @(posedge clk) begin
        gain4  <= (snapshot3 - total3[13:0]) & gain_mask;
        total4 <= total3;
    end

    always @(posedge clk)
        if (full_rst) begin
            valid4 <= 1'b0;
        end else begin
            valid4 <= valid3;
            host4  <= host3;
            index4 <= index3;
        end

    // stage 5: new total, written back
    reg [31:0] total5;

    always @(posedge clk)
        total5 <= total4 + {18'd0, gain4};

    always @(posedge clk)
        if (full_rst) begin
            valid5 <= 1'b0;
        end else begin
            valid5 <= valid4;
            host5  <= host4;
            index5 <= index4;
        end

    always @(posedge clk)
        if (valid5)
            counter_ram[index5] <= total5;

    // bus answers
    always @(posedge clk or posedge bus_rst)
        if (bus_rst) begin
            bus_acknowledge <= 1'b0;
            host_pending    <= 1'b0;
            host_in_flight  <= 1'b0;
        end else begin
            if (new_request) begin
                if (counter_space & ~bus_write)
                    host_pending <= 1'b1;
                else
                    bus_acknowledge <= ~bus_acknowledge;
            end
            if (host_go) begin
                host_pending   <= 1'b0;
                host_in_flight <= 1'b1;
            end
            if (valid5 & host5 & host_in_flight) begin
                host_in_flight  <= 1'b0;
                bus_acknowledge <= ~bus_acknowledge;
            end
        end

    // Read data changes only with the answer toggle and holds until the next
    // request, so the register side can take it after synchronizing the toggle.
    always @(posedge clk)
        if (new_request) begin
            host_index    <= word[7] ? {1'b1, word[6:0]} : {2'b00, word[5:0]};
            bus_read_data <= (bus_write | word[8]) ? 32'd0 : config_data;
        end else if (valid5 & host5 & host_in_flight) begin
            bus_read_data <= total5;
        end
endmodule
