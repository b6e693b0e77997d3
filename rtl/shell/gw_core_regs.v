// Core-domain configuration registers, status, the punt and inject windows and
// the port, punt and context counters.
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
    input      [7:0]   port_rst,

    // register bus, core_clk side
    input              bus_rst,
    input              bus_request,
    input              bus_write,
    input      [13:2]  bus_address,
    input      [31:0]  bus_write_data,
    output reg         bus_acknowledge,
    output reg [31:0]  bus_read_data,

    output reg         cfg_fwd_enable,
    output reg [2:0]   cfg_groups,
    output     [383:0] cfg_port_mac,
    output reg [31:0]  cfg_tunnel_src,
    output reg [7:0]   cfg_tunnel_ttl,
    output reg [31:0]  cfg_local_ip,
    output reg [3:0]   cfg_punt_enable,
    output     [39:0]  cfg_punt_rate,
    output     [47:0]  cfg_punt_burst,
    output reg [15:0]  cfg_core_mtu,

    // punt and inject
    input              punt_valid,
    input      [26:0]  punt_descriptor,
    input      [31:0]  punt_read_data,
    output reg [7:0]   punt_read_address,
    output reg         punt_pop,
    output reg         punt_irq,
    output reg         inject_write,
    output reg [9:0]   inject_address,
    output reg [31:0]  inject_data,
    output reg [1:0]   inject_start,
    output reg [2:0]   inject_port,
    output reg [10:0]  inject_length,
    input      [1:0]   inject_sent,
    input      [1:0]   inject_aborted,

    input      [7:0]   ctx_ev_valid,
    input      [31:0]  ctx_ev_reason,
    input      [7:0]   fb_forwarded,
    input      [7:0]   fb_ring_full,
    input      [7:0]   punt_punted,
    input      [7:0]   punt_refused,
    input      [47:0]  port_ev_rx,
    input      [7:0]   port_ev_tx_frame,
    input      [95:0]  port_ev_tx_bytes,

    input      [7:0]   clk_present
);
    // register bus handshake
    reg  [1:0] request_sync;
    reg        host_pending;
    reg        host_in_flight;
    reg        data_in_flight;
    // keep holds the flop's own name, by which the crossing check finds it;
    // without it synthesis names the flop after its reset net
    (* keep *)
    reg        write_go;

    always @(posedge clk or posedge bus_rst)
        if (bus_rst) request_sync <= 2'b00;
        else         request_sync <= {request_sync[0], bus_request};

    wire new_request = (request_sync[1] != bus_acknowledge) & ~host_pending & ~host_in_flight &
                       ~data_in_flight;

    // A write is answered at once and takes effect in the next cycle, off the
    // request decode. Address and data hold until the register side has seen
    // the answer and launched again, which takes several core cycles.
    always @(posedge clk or posedge bus_rst)
        if (bus_rst) write_go <= 1'b0;
        else         write_go <= new_request & bus_write;

    // address decode
    wire [11:0] word          = bus_address;
    wire        config_space  = (word[11:8] == 4'h0);
    wire        counter_space = (word[11:8] == 4'h1) && (word[7:6] != 2'b01 || word[2:0] < 3'd3);
    wire        punt_space    = (word[11:8] == 4'h2) && (word[7:3] == 5'd0);
    wire        data_space    = (word[11:8] == 4'h4);
    wire        inject_space  = (word[11:10] == 2'b10);
    wire        config_write  = write_go & config_space;

    // configuration
    reg [47:0] port_mac [0:7];
    reg        punt_irq_enable;
    reg [9:0]  punt_rate [0:3];
    reg [11:0] punt_burst [0:3];
    integer    p;

    always @(posedge clk)
        if (full_rst) begin
            cfg_fwd_enable  <= 1'b0;
            cfg_groups      <= 3'd0;
            cfg_tunnel_src  <= 32'd0;
            cfg_tunnel_ttl  <= 8'd64;
            cfg_local_ip    <= 32'd0;
            cfg_punt_enable <= 4'd0;
            punt_irq_enable <= 1'b0;
            cfg_core_mtu    <= 16'd0;
            for (p = 0; p < 8; p = p + 1)
                port_mac[p] <= 48'd0;
            for (p = 0; p < 4; p = p + 1) begin
                punt_rate[p]  <= 10'd8;
                punt_burst[p] <= 12'd256;
            end
        end else if (config_write) begin
            if (word[7:0] == 8'h02) {cfg_groups, cfg_fwd_enable} <= bus_write_data[3:0];
            if (word[7:0] == 8'h08) cfg_tunnel_src <= bus_write_data;
            if (word[7:0] == 8'h09) cfg_local_ip   <= bus_write_data;
            if (word[7:0] == 8'h0A) cfg_tunnel_ttl <= bus_write_data[7:0];
            if (word[7:0] == 8'h0C) {punt_irq_enable, cfg_punt_enable} <= {bus_write_data[8], bus_write_data[3:0]};
            if (word[7:0] == 8'h0D) cfg_core_mtu   <= bus_write_data[15:0];
            if (word[7:4] == 4'h1) begin
                if (word[0]) port_mac[word[3:1]][31:0]  <= bus_write_data;
                else         port_mac[word[3:1]][47:32] <= bus_write_data[15:0];
            end
            if (word[7:2] == 6'h08) begin
                punt_rate[word[1:0]]  <= bus_write_data[25:16];
                punt_burst[word[1:0]] <= bus_write_data[11:0];
            end
        end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : mac_out
            assign cfg_port_mac[48*g +: 48] = port_mac[g];
        end
        for (g = 0; g < 4; g = g + 1) begin : bucket_out
            assign cfg_punt_rate[10*g +: 10]  = punt_rate[g];
            assign cfg_punt_burst[12*g +: 12] = punt_burst[g];
        end
    endgenerate

    // status
    reg [7:0] clk_present_seen;
    reg       core_up;
    reg       core_rst_seen;

    always @(posedge clk) begin
        clk_present_seen <= clk_present;
        core_up          <= ~(core_rst | core_quiesce);
        core_rst_seen    <= core_rst;
    end

    // A core soft reset holds quiesce until the cycle after core_rst falls.
    // The core reset that ends a RESET_N has no quiesce and is not counted.
    wire soft_reset_end = core_rst_seen & ~core_rst & core_quiesce;

    reg [31:0] config_data;

    always @(*) begin
        config_data = 32'd0;
        case (word[7:0])
            8'h02:   config_data = {28'd0, cfg_groups, cfg_fwd_enable};
            8'h04:   config_data = {14'd0, core_up, 1'b0, clk_present_seen, 8'd0};
            8'h08:   config_data = cfg_tunnel_src;
            8'h09:   config_data = cfg_local_ip;
            8'h0A:   config_data = {24'd0, cfg_tunnel_ttl};
            8'h0C:   config_data = {23'd0, punt_irq_enable, 4'd0, cfg_punt_enable};
            8'h0D:   config_data = {16'd0, cfg_core_mtu};
            default:
                if (word[7:4] == 4'h1)
                    config_data = word[0] ? port_mac[word[3:1]][31:0]
                                          : {16'd0, port_mac[word[3:1]][47:32]};
                else if (word[7:2] == 6'h08)
                    config_data = {6'd0, punt_rate[word[1:0]], 4'd0, punt_burst[word[1:0]]};
        endcase
    end

    // The read multiplexer is registered every cycle. The address holds for
    // cycles before the request is seen, so at the request this flop holds
    // the addressed register as it stood one cycle earlier.
    reg [31:0] config_read;

    always @(posedge clk)
        config_read <= config_data;

    // punt presentation
    // A pop holds frame_waits low until punt_valid has been seen low. The core
    // lowers punt_valid in the cycle after the pop for at least two cycles, so
    // the new sequence number never shows beside the popped descriptor, and
    // the next descriptor is taken with the punt_valid that rises for it.
    reg        punt_valid_seen;
    reg [26:0] descriptor_seen;
    reg        pop_wait;
    reg [15:0] sequence_number;
    reg [7:0]  popped;

    always @(posedge clk) begin
        punt_valid_seen <= punt_valid;
        descriptor_seen <= punt_descriptor;
    end

    // The sequence compare is registered. The number changes only at a pop
    // or at the end of a core reset, and neither can fall in the cycle before
    // a pop write, because one bus request runs at a time and core_up stays
    // low for that cycle after a reset.
    reg  sequence_match;

    always @(posedge clk)
        sequence_match <= (bus_write_data[15:0] == sequence_number);

    wire frame_waits = punt_valid_seen & ~pop_wait;
    wire pop_go      = write_go & punt_space & (word[2:0] == 3'd2) & core_up & frame_waits &
                       sequence_match;

    always @(posedge clk)
        if (full_rst) begin
            sequence_number <= 16'd0;
            pop_wait        <= 1'b0;
            punt_pop        <= 1'b0;
            popped          <= 8'd0;
        end else begin
            punt_pop <= pop_go;
            popped   <= pop_go ? (8'd1 << descriptor_seen[26:24]) : 8'd0;
            if (pop_go)
                pop_wait <= 1'b1;
            else if (~punt_valid_seen)
                pop_wait <= 1'b0;
            if (pop_go | soft_reset_end)
                sequence_number <= sequence_number + 16'd1;
        end

`ifdef SIM
    reg [1:0] pop_age;
    reg       pop_armed;

    initial pop_armed = 1'b0;

    always @(posedge clk) begin
        pop_age <= full_rst ? 2'b00 : {pop_age[0], punt_pop};
        if (full_rst)
            pop_armed <= 1'b1;
        if (pop_armed && !full_rst && pop_go && bus_write_data[15:0] != sequence_number)
            $error("%m: registered sequence compare differs from the live one at a pop");
        if (pop_armed && !full_rst && pop_age != 2'b00 && punt_valid)
            $error("%m: punt_valid high within two cycles after punt_pop");
    end
`endif

    // interrupt level, synchronized in the register domain
    always @(posedge clk or posedge bus_rst)
        if (bus_rst) punt_irq <= 1'b0;
        else         punt_irq <= punt_valid & punt_irq_enable;

    // punt data window
    // The core answers 8 cycles after the read address changes, so the data
    // flop samples after 9 and the answer leaves after 10. The copy bounds
    // follow the address through two free-running stages, well inside that.
    reg [3:0]  data_wait;
    reg [7:0]  last_word;
    reg        copy_empty;
    reg        data_inside;
    reg [3:0]  data_keep;
    reg [31:0] punt_data_seen;

    wire [9:0] copied     = descriptor_seen[21:12];
    wire       data_read  = new_request & ~bus_write & data_space & core_up & frame_waits;
    wire       data_ready = data_in_flight & (data_wait == 4'd1);

    always @(posedge clk) begin
        punt_data_seen <= punt_read_data;
        last_word      <= copied[9:2] - {7'd0, copied[1:0] == 2'd0};
        copy_empty     <= (copied == 10'd0);
        data_inside    <= ~copy_empty & (punt_read_address <= last_word);
        if (punt_read_address != last_word)
            data_keep <= 4'b1111;
        else
            case (copied[1:0])
                2'd1:    data_keep <= 4'b1000;
                2'd2:    data_keep <= 4'b1100;
                2'd3:    data_keep <= 4'b1110;
                default: data_keep <= 4'b1111;
            endcase
    end

    always @(posedge clk)
        if (full_rst) begin
            punt_read_address <= 8'd0;
            data_wait         <= 4'd0;
        end else if (data_read) begin
            punt_read_address <= word[7:0];
            data_wait         <= 4'd10;
        end else if (data_wait != 4'd0) begin
            data_wait <= data_wait - 4'd1;
        end

    // copy words are lane order, the window is network order
    wire [31:0] data_network = {punt_data_seen[7:0], punt_data_seen[15:8],
                                punt_data_seen[23:16], punt_data_seen[31:24]};
    wire [31:0] data_masked  = data_network & {{8{data_keep[3]}}, {8{data_keep[2]}},
                                               {8{data_keep[1]}}, {8{data_keep[0]}}};

    // inject slots
    localparam IDLE    = 2'd0;
    localparam QUEUED  = 2'd1;
    localparam SENT    = 2'd2;
    localparam ABORTED = 2'd3;

    reg  [3:0]  slot_state;
    reg  [1:0]  sent_seen, aborted_seen;

    wire        command_slot   = bus_write_data[0];
    wire [2:0]  command_port   = bus_write_data[6:4];
    wire [10:0] command_length = bus_write_data[26:16];

    // The decodes of a slot write are taken with the request, while address
    // and data already hold, so that write_go meets only the slot state. The
    // port reset is thus sampled one cycle before the write takes effect.
    reg         command_space;
    reg         inject_space_seen;
    reg         length_bad;
    reg         port_down;

    always @(posedge clk)
        if (new_request) begin
            command_space     <= punt_space & (word[2:0] == 3'd3);
            inject_space_seen <= inject_space;
            length_bad        <= command_length < 11'd60 || command_length > 11'd2000;
            port_down         <= port_rst[command_port];
        end

    wire        command_bad    = length_bad | port_down;

    wire        command_go     = write_go & command_space & core_up & (slot_state[2*command_slot +: 2] != QUEUED);
    wire        data_write     = write_go & inject_space_seen & core_up & (slot_state[2*word[9] +: 2] != QUEUED);

`ifdef SIM
    // checked from the first reset on, since flops start random
    reg decode_check;
    initial decode_check = 1'b0;

    always @(posedge clk or posedge bus_rst)
        if (bus_rst) decode_check <= 1'b1;

    always @(posedge clk)
        if (decode_check && !bus_rst && write_go &&
            (command_space != (punt_space & (word[2:0] == 3'd3)) || inject_space_seen != inject_space ||
             length_bad != (command_length < 11'd60 || command_length > 11'd2000)))
            $error("%m: slot write decode differs from the held address and data");

    // STATUS follows the core and the clocks in any cycle, the rest only
    // writes, and no write falls in the cycle before a request
    always @(posedge clk)
        if (decode_check && !bus_rst && new_request && config_space && word[7:0] != 8'h04 &&
            config_read != config_data)
            $error("%m: registered read data differs from the held address");
`endif

    always @(posedge clk)
        if (full_rst) begin
            sent_seen    <= 2'b00;
            aborted_seen <= 2'b00;
        end else begin
            sent_seen    <= inject_sent;
            aborted_seen <= inject_aborted;
        end

    always @(posedge clk)
        if (full_rst) begin
            inject_write <= 1'b0;
            inject_start <= 2'b00;
        end else begin
            inject_write <= data_write;
            inject_start <= (command_go & ~command_bad) ? (2'b01 << command_slot) : 2'b00;
        end

    always @(posedge clk) begin
        if (data_write) begin
            inject_address <= word[9:0];
            inject_data    <= {bus_write_data[7:0], bus_write_data[15:8],
                               bus_write_data[23:16], bus_write_data[31:24]};
        end
        if (command_go & ~command_bad) begin
            inject_port   <= command_port;
            inject_length <= command_length;
        end
    end

    // A sent or aborted strobe only arrives for a queued slot, and a core
    // reset aborts what is still queued.
    integer s;

    always @(posedge clk)
        if (full_rst)
            slot_state <= {IDLE, IDLE};
        else
            for (s = 0; s < 2; s = s + 1)
                if (command_go && command_slot == s[0])
                    slot_state[2*s +: 2] <= command_bad ? ABORTED : QUEUED;
                else if (slot_state[2*s +: 2] == QUEUED) begin
                    if (sent_seen[s])
                        slot_state[2*s +: 2] <= SENT;
                    else if (aborted_seen[s] | core_rst)
                        slot_state[2*s +: 2] <= ABORTED;
                end

    // punt registers
    // The answer is taken from one register stage. The address is held for
    // the whole handshake and every field comes from the same cycle, so a read
    // sees the frame, its sequence number and the slots as they stood one
    // cycle before the request was taken.
    reg [31:0] punt_register_next, punt_register_data;

    always @(posedge clk)
        punt_register_data <= punt_register_next;

    always @(*) begin
        punt_register_next = 32'd0;
        case (word[2:0])
            3'd0:
                if (core_up)
                    punt_register_next = {frame_waits, 4'd0, frame_waits ? descriptor_seen[26:24] : 3'd0,
                                          2'd0, frame_waits ? descriptor_seen[23:22] : 2'd0, 4'd0,
                                          sequence_number};
            3'd1:
                if (core_up & frame_waits)
                    punt_register_next = {6'd0, copied, 4'd0, descriptor_seen[11:0]};
            3'd4:
                punt_register_next = {28'd0, slot_state};
            default: ;
        endcase
    end

    // events, registered once
    reg [47:0]  rx_seen;
    reg [7:0]   tx_frame_seen;
    reg [95:0]  tx_bytes_seen;
    reg [127:0] reason_seen;
    reg [7:0]   forwarded_seen;
    reg [7:0]   ring_full_seen;
    reg [7:0]   punted_seen;
    reg [7:0]   refused_seen;
    integer     c, r;

    always @(posedge clk)
        if (full_rst) begin
            rx_seen        <= 48'd0;
            tx_frame_seen  <= 8'd0;
            reason_seen    <= 128'd0;
            forwarded_seen <= 8'd0;
            ring_full_seen <= 8'd0;
            punted_seen    <= 8'd0;
            refused_seen   <= 8'd0;
        end else begin
            rx_seen        <= port_ev_rx;
            tx_frame_seen  <= port_ev_tx_frame;
            forwarded_seen <= fb_forwarded;
            ring_full_seen <= fb_ring_full;
            punted_seen    <= punt_punted;
            refused_seen   <= punt_refused;
            for (c = 0; c < 8; c = c + 1)
                for (r = 0; r < 16; r = r + 1)
                    reason_seen[16*c + r] <= ctx_ev_valid[c] && ctx_ev_reason[4*c +: 4] == r[3:0];
        end

    always @(posedge clk)
        tx_bytes_seen <= port_ev_tx_bytes;

    // Short counts. Index 8p+k is port counter k, 64+8c+k punt counter k
    // (k below 3) and 128+16c+k context counter k. The scan skips the other
    // punt indices, so it takes 216 cycles a round. Two host reads at most
    // fall in one round (8 SCK apart, 800 ns even at 10 MHz), and each can stall the scan
    // four cycles, so every counter is visited within 226 cycles. A port
    // counts at most one receive status per two cycles and a context one
    // event per four (a frame is at least two receive entries, popped on
    // alternate cycles), a transmitted frame takes at least 84 cycles and a
    // core reset flushes at most 256 frames of a context (two words each), so
    // 7, 6, 14 and 10 bits hold every gain.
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

        for (g = 0; g < 64; g = g + 1) begin : punt_counter
            localparam K = g % 8;
            localparam C = g / 8;
            if (K < 2) begin : events
                wire      event_now = (K == 0) ? punted_seen[C] : refused_seen[C];
                reg [5:0] count;
                always @(posedge clk)
                    if (full_rst) count <= 6'd0;
                    else          count <= count + {5'd0, event_now};
                assign short_count[14*(64 + g) +: 14] = {8'd0, count};
            end else if (K == 2) begin : flushed
                // Admitted frames not yet popped move to the count while the
                // core reset lasts, so a strobe still on its way from the
                // last cycles before the reset is flushed with them.
                reg [8:0] held;
                reg [9:0] count;
                always @(posedge clk)
                    if (full_rst) begin
                        held  <= 9'd0;
                        count <= 10'd0;
                    end else if (core_rst) begin
                        held  <= 9'd0;
                        count <= count + {1'b0, held} + {9'd0, punted_seen[C]};
                    end else if (punted_seen[C] & ~popped[C]) begin
                        held <= held + 9'd1;
                    end else if (popped[C] & ~punted_seen[C] & (held != 9'd0)) begin
                        held <= held - 9'd1;
                    end
                assign short_count[14*(64 + g) +: 14] = {4'd0, count};
            end else begin : none
                assign short_count[14*(64 + g) +: 14] = 14'd0;
            end
        end

        for (g = 0; g < 128; g = g + 1) begin : context_counter
            localparam K = g % 16;
            localparam C = g / 16;
            wire [1:0] step = {1'b0, reason_seen[g]} +
                              {1'b0, K == 0 && forwarded_seen[C]} +
                              {1'b0, K == 8 && ring_full_seen[C]};
            reg  [5:0] count;
            always @(posedge clk)
                if (full_rst) count <= 6'd0;
                else          count <= count + {4'd0, step};
            assign short_count[14*(128 + g) +: 14] = {8'd0, count};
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
    // sits in stages 0 to 3. The host test is registered for timing, so it
    // looks one stage ahead, counts the scan index as started, and gives a
    // new host index one cycle before it can pass.
    reg  host_clear;

    always @(posedge clk)
        host_clear <= ~new_request && scan_index != host_index &&
                      !(valid0 && index0 == host_index) && !(valid1 && index1 == host_index) &&
                      !(valid2 && index2 == host_index);

    wire scan_busy = (valid0 && index0 == scan_index) || (valid1 && index1 == scan_index) ||
                     (valid2 && index2 == scan_index) || (valid3 && index3 == scan_index);

    wire host_go = host_pending & ~init_mode & host_clear;
    wire scan_go = ~host_go & ~scan_busy;

    // punt indices 64+8c+3 to 64+8c+7 hold nothing
    wire [7:0] scan_step = (scan_index[7:6] == 2'b01 && scan_index[2:0] == 3'd2) ? 8'd6 : 8'd1;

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
                scan_index <= scan_index + scan_step;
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
    wire [13:0] gain_mask = index3[7]               ? 14'h003F :
                            index3[6]               ? ((index3[2:0] == 3'd2) ? 14'h03FF : 14'h003F) :
                            (index3[2:0] == 3'd7)   ? 14'h3FFF :
                            (index3[2:0] == 3'd6)   ? 14'h003F : 14'h007F;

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
            data_in_flight  <= 1'b0;
        end else begin
            if (new_request) begin
                if (counter_space & ~bus_write)
                    host_pending <= 1'b1;
                else if (data_read)
                    data_in_flight <= 1'b1;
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
            if (data_ready) begin
                data_in_flight  <= 1'b0;
                bus_acknowledge <= ~bus_acknowledge;
            end
        end

    // Read data changes only with the answer toggle and holds until the next
    // request, so the register side can take it after synchronizing the toggle.
    // A punt data read answers zero if the core went down while it waited.
    always @(posedge clk)
        if (new_request) begin
            host_index    <= word[7:0];
            bus_read_data <= bus_write    ? 32'd0 :
                             config_space ? config_read :
                             punt_space   ? punt_register_data : 32'd0;
        end else if (valid5 & host5 & host_in_flight) begin
            bus_read_data <= total5;
        end else if (data_ready) begin
            bus_read_data <= (core_up & frame_waits & data_inside) ? data_masked : 32'd0;
        end
endmodule
