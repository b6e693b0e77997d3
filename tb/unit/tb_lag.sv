// Lookup lag of one context under adversarial SRAM contention, four pipelines against the SRAM subsystem
`timescale 1ns / 1fs
`include "lag_limits.vh"

typedef class lag_lookup;

class lag_frame;
    int              port;
    int              ctx;
    int              serial;
    bit              target;
    bit              runt;
    bit              fragment;
    bit              no_lookup;
    int              expect_reason;
    int              depth;
    bit              contended;
    bit              convoy;
    int              aim_kind;
    realtime         aim_own;
    realtime         aim_target;
    bit [19:0]       top_label;
    byte unsigned    data[$];
    bit [36:0]       words[$];
    int              top_word;
    int              label_word;
    int              ready_offset;
    byte unsigned    expected[$];
    lag_frame        previous;
    int              after_runt;

    bit              missed;
    bit              cut;
    bit              reached;
    bit              queued;
    bit              has_ready;
    bit              has_parsed;
    bit              has_status;
    bit              looked_up;
    bit              has_done;
    bit              lag_done;
    bit              calibration;
    bit              finished;
    realtime         start_time;
    realtime         ready;
    realtime         parsed;
    realtime         status_time;
    realtime         request;
    realtime         done_time;
    realtime         credit_wait;
    int              lookup_index;
    realtime         hop_written;
    bit              has_hop_written;
endclass

class lag_read;
    int        pipe;
    int        ctx;
    int        kind;
    bit [20:0] address;
    bit [1:0]  epoch;
    realtime   written;
    realtime   first_edge;
    realtime   arrival;
    realtime   grant;
    realtime   popped;
    bit        has_edge;
    bit        at_empty;
    bit        has_arrival;
    bit        has_grant;
    int        words;
    int        words_popped;
    int        ahead_sibling;
    int        ahead_own;
    lag_read   ahead_reads[$];
    real       interference;
    real       host;
    real       burst;
    real       own_queue;
    real       idle;
    lag_lookup owner;
endclass

class lag_lookup;
    int       ctx;
    int       index;
    realtime  request;
    realtime  hop_last;
    realtime  done;
    bit       has_hop_last;
    bit       no_hop;
    bit       contended;
    lag_read  label;
    lag_read  hop;
    lag_frame frame;
endclass

typedef struct {
    realtime at;
    int      source;
    int      cost;
    lag_read read;
} grant_t;

typedef struct {
    realtime  at;
    int       kind;
    bit       contended;
    bit       convoy;
} aim_t;

module tb_lag;
    parameter VARIANT = 0;

    localparam bit UDP = (VARIANT != 0);
    localparam int TARGET_LABELS = 16;
    localparam int CONTEXT_LABELS = 16;
    localparam int TARGET_HOP = 90;
    localparam int CALIBRATION_FRAMES = 40;
    localparam int CREDIT_CYCLES = 82;

    localparam int PHASE_SETUP = 0, PHASE_CALIBRATE = 1, PHASE_MAIN = 2, PHASE_DRAIN = 3;

    localparam int R_RX_BAD = 12, R_NOT_LOCAL = 13;

    // run settings
    int      target_context;
    int      sibling_context;
    int      target_port;
    bit      target_decap;
    int      target_frames;
    int      required_lookups;
    string   others_mode;
    string   pattern;
    int      host_spacing_ns;
    int      victim_every;
    int      worst_room;
    string   worst_victim;
    string   aim_mode;
    bit      bad_expect;
    int      seed;
    real     latency_max, latency_runt_max, lag_max_enc, lag_max_dec, lag_max, lookup_max;
    real     read_wait_max, read_wait_min, front_ns, back_ns;
    int      weak_check;
    int      phase;

    function automatic real limit(string name, real value);
        real given;
        if ($value$plusargs({name, "=%f"}, given)) return given;
        return value;
    endfunction

    // clocks
    real core_half, sram_half, reg_half;
    real rx_half [8];
    real rx_period [8];
    int  rx_ppm [8];
    reg  core_clk = 0, sram_clk = 0, sram_fwd_clk = 0, reg_clk = 0;
    reg  [7:0] rx_clk = 8'd0;
    bit  clocks_set = 0;

    initial begin
        int core_ppm, sram_ppm, reg_ppm, target_ppm;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("core_ppm=%d", core_ppm)) core_ppm = -20;
        if (!$value$plusargs("sram_ppm=%d", sram_ppm)) sram_ppm = -30;
        if (!$value$plusargs("reg_ppm=%d", reg_ppm)) reg_ppm = 40;
        if (!$value$plusargs("target_ppm=%d", target_ppm)) target_ppm = 60;
        core_half = 4.0 / (1.0 + core_ppm * 1.0e-6);
        sram_half = (20.0 / 6.0) / (1.0 + sram_ppm * 1.0e-6);
        reg_half  = 10.0 / (1.0 + reg_ppm * 1.0e-6);
        select_target();
        for (int i = 0; i < 8; i++) begin
            rx_ppm[i] = (i == target_port) ? target_ppm : $urandom_range(160) - 80;
            rx_half[i] = 4.0 / (1.0 + rx_ppm[i] * 1.0e-6);
            rx_period[i] = 2.0 * rx_half[i];
        end
        clocks_set = 1;
    end

    initial begin
        wait (clocks_set);
        forever #(core_half) core_clk = ~core_clk;
    end

    initial begin
        wait (clocks_set);
        forever #(sram_half) sram_clk = ~sram_clk;
    end

    // forwarded SRAM clock 2.75 VCO periods behind, as the PLL sets it
    initial begin
        wait (clocks_set);
        #3.667;
        forever #(sram_half) sram_fwd_clk = ~sram_fwd_clk;
    end

    initial begin
        wait (clocks_set);
        forever #(reg_half) reg_clk = ~reg_clk;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_clock
            initial begin
                wait (clocks_set);
                #(0.37 * g + 0.11);
                forever #(rx_half[g]) rx_clk[g] = ~rx_clk[g];
            end
        end
    endgenerate

    // resets, released on their own clocks
    reg       core_rst = 1, reg_rst = 1, sram_rst = 1;
    reg [7:0] port_rst = 8'hFF;

    initial begin
        #300;
        @(posedge sram_clk) sram_rst <= 0;
        @(posedge reg_clk) reg_rst <= 0;
        @(posedge core_clk) core_rst <= 0;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_reset
            initial begin
                #300;
                @(posedge rx_clk[g]) port_rst[g] <= 0;
            end
        end
    endgenerate

    // target and sibling
    function automatic void select_target();
        string name;
        if (!$value$plusargs("target=%s", name)) name = "enc0";
        case (name)
            "enc0": target_context = 0;
            "dec0": target_context = 1;
            "enc1": target_context = 2;
            "dec1": target_context = 3;
            "enc2": target_context = 4;
            "dec2": target_context = 5;
            "enc3": target_context = 6;
            "dec3": target_context = 7;
            default: begin
                $display("FAIL unknown target %s (enc0 to enc3, dec0 to dec3)", name);
                $finish;
            end
        endcase
        sibling_context = target_context ^ 1;
        target_port = context_port(target_context);
        target_decap = target_context % 2;
    endfunction

    function automatic int context_port(int ctx);
        return (ctx % 2) ? ctx / 2 + 4 : ctx / 2;
    endfunction

    function automatic int port_context(int port);
        return (port >= 4) ? 2 * (port - 4) + 1 : 2 * port;
    endfunction

    // configuration
    function automatic bit [47:0] port_mac(int port);
        return 48'h02005E005300 | 48'(port);
    endfunction

    localparam bit [31:0] TUNNEL_SRC = 32'h0A000001;
    localparam bit [31:0] LOCAL_IP   = 32'h0A000002;
    localparam bit [7:0]  TUNNEL_TTL = 8'd64;

    wire [383:0] cfg_port_mac;
    generate
        for (g = 0; g < 8; g = g + 1) begin : mac
            assign cfg_port_mac[48*g +: 48] = port_mac(g);
        end
    endgenerate

    // tables
    function automatic bit [2:0] hop_port(int hop);
        int ctx;
        if (hop == TARGET_HOP) ctx = target_context;
        else ctx = hop - 100;
        if (hop == TARGET_HOP)
            return (ctx % 2) ? 3'd2 : 3'd5;
        return (ctx % 2) ? 3'((ctx / 2 + 1) % 4) : 3'(4 + (ctx / 2 + 1) % 4);
    endfunction

    function automatic bit [47:0] hop_mac(int hop);
        return 48'h02AABB000000 | 48'(hop);
    endfunction

    function automatic bit [31:0] hop_ip(int hop);
        return 32'hC0A80000 | 32'(hop);
    endfunction

    function automatic bit [19:0] target_label(int k);
        return 20'h01000 + 20'(k % TARGET_LABELS);
    endfunction

    function automatic bit [19:0] context_label(int ctx, int k);
        return 20'h02000 + 20'(64 * ctx) + 20'(k % CONTEXT_LABELS);
    endfunction

    function automatic bit [19:0] out_label(bit [19:0] label);
        return label + 20'h1F000;
    endfunction

    function automatic int label_hop(bit [19:0] label);
        if (label >= 20'h01000 && label < 20'h01000 + TARGET_LABELS) return TARGET_HOP;
        return 100 + (int'(label) - 'h2000) / 64;
    endfunction

    // frame building
    function automatic void put16(ref byte unsigned q[$], input bit [15:0] v);
        q.push_back(v[15:8]);
        q.push_back(v[7:0]);
    endfunction

    function automatic void put32(ref byte unsigned q[$], input bit [31:0] v);
        put16(q, v[31:16]);
        put16(q, v[15:0]);
    endfunction

    function automatic void put48(ref byte unsigned q[$], input bit [47:0] v);
        put16(q, v[47:32]);
        put32(q, v[31:0]);
    endfunction

    function automatic bit [15:0] ip_checksum(const ref byte unsigned q[$], input int first, input int count);
        bit [31:0] sum = 0;
        for (int i = 0; i < count; i += 2)
            sum += {q[first + i], q[first + i + 1]};
        while (sum[31:16] != 0)
            sum = sum[15:0] + sum[31:16];
        return ~sum[15:0];
    endfunction

    function automatic bit [31:0] stack_hash(bit [79:0] labels);
        bit [31:0] crc = 32'hFFFFFFFF;
        for (int i = 79; i >= 0; i--)
            crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ labels[i]) ? 32'h04C11DB7 : 32'h0);
        return crc;
    endfunction

    // The stack of every frame starts with a looked-up label, the rest are
    // only hashed. TTL 64 and a swap on every label.
    function automatic void put_stack(lag_frame f, int depth, bit [19:0] top);
        for (int k = 0; k < depth; k++) begin
            bit [19:0] label;
            label = (k == 0) ? top : 20'h00400 + 20'(17 * k + f.serial % 7);
            put32(f.data, {label, 3'(k), k == depth - 1, 8'd64});
        end
    endfunction

    function automatic void frame_words(lag_frame f);
        int length = f.data.size();
        f.words.delete();
        for (int w = 0; 4 * w < length; w++) begin
            bit [31:0] word;
            int count;
            word = 0;
            count = (length - 4 * w > 4) ? 4 : length - 4 * w;
            for (int b = 0; b < count; b++)
                word[8*b +: 8] = f.data[4 * w + b];
            f.words.push_back({1'b0, w == 0, 4 * w + 4 >= length, 2'(count - 1), word});
        end
        f.ready_offset = 8 + ((4 * f.label_word + 12 < length + 8) ? 4 * f.label_word + 12 : length + 8);
    endfunction

    // What the frame must come to: forwarded, or dropped with a reason
    function automatic void classify(lag_frame f);
        f.runt = f.data.size() < 60;
        if (f.runt) f.expect_reason = R_RX_BAD;
        else if (f.no_lookup) f.expect_reason = R_NOT_LOCAL;
        else f.expect_reason = 0;
    endfunction

    // MPLS frame: Ethernet, depth entries, payload up to length bytes without FCS
    function automatic lag_frame mpls_frame(int port, int serial, int depth, bit [19:0] top, int length,
                                            bit foreign = 0);
        lag_frame f = new;
        f.port = port;
        f.ctx = port_context(port);
        f.serial = serial;
        f.top_label = top;
        f.depth = depth;
        f.no_lookup = foreign;
        put48(f.data, foreign ? 48'h02005E00AA00 | 48'(port) : port_mac(port));
        put48(f.data, 48'h0200AA000000 | 48'(serial));
        put16(f.data, 16'h8847);
        put_stack(f, depth, top);
        while (f.data.size() < length)
            f.data.push_back(8'(serial * 7 + f.data.size()));
        f.top_word = 17 / 4;
        f.label_word = (14 + 4 * (depth > 4 ? 4 : depth) - 1) / 4;
        frame_words(f);
        classify(f);
        if (f.expect_reason == 0) encapsulated(f, depth);
        return f;
    endfunction

    // core frame: Ethernet, IPv4 with option words, GRE with or without key or UDP, stack, payload
    function automatic lag_frame core_frame(int port, int serial, int depth, bit [19:0] top, int options,
                                            bit key, int length, bit foreign = 0);
        lag_frame f = new;
        int header, total, tunnel;
        bit [15:0] checksum;
        f.port = port;
        f.ctx = port_context(port);
        f.serial = serial;
        f.top_label = top;
        f.depth = depth;
        f.no_lookup = foreign;
        tunnel = UDP ? 8 : (key ? 8 : 4);
        header = 14 + 20 + 4 * options + tunnel;
        total = header + 4 * depth;
        if (total < length) total = length;
        put48(f.data, foreign ? 48'h02005E00AA00 | 48'(port) : port_mac(port));
        put48(f.data, 48'h0200CC000000 | 48'(serial));
        put16(f.data, 16'h0800);
        f.data.push_back(8'h45 + 8'(options));
        f.data.push_back(8'h00);
        put16(f.data, 16'(total - 14));
        put16(f.data, 16'(serial));
        put16(f.data, 16'h4000);
        f.data.push_back(8'd64);
        f.data.push_back(UDP ? 8'd17 : 8'd47);
        put16(f.data, 16'h0000);
        put32(f.data, 32'h0A010000 | 32'(port));
        put32(f.data, LOCAL_IP);
        for (int k = 0; k < options; k++)
            put32(f.data, 32'h01010101);
        checksum = ip_checksum(f.data, 14, 20 + 4 * options);
        f.data[24] = checksum[15:8];
        f.data[25] = checksum[7:0];
        if (UDP) begin
            put16(f.data, 16'hC000 | 16'(serial));
            put16(f.data, 16'd6635);
            put16(f.data, 16'(total - 14 - 20 - 4 * options));
            put16(f.data, 16'h0000);
        end else begin
            put16(f.data, key ? 16'h2000 : 16'h0000);
            put16(f.data, 16'h8847);
            if (key) put32(f.data, 32'hA5A50000 | 32'(serial));
        end
        put_stack(f, depth, top);
        while (f.data.size() < total)
            f.data.push_back(8'(serial * 5 + f.data.size()));
        f.top_word = (header + 3) / 4;
        f.label_word = (header + 4 * (depth > 4 ? 4 : depth) - 1) / 4;
        frame_words(f);
        classify(f);
        if (f.expect_reason == 0) decapsulated(f, header);
        return f;
    endfunction

    // expected output of a forwarded MPLS frame
    function automatic void encapsulated(lag_frame f, int depth);
        int hop = label_hop(f.top_label);
        int body = f.data.size() - 14;
        bit [79:0] labels = 0;
        bit [31:0] hash;
        bit [31:0] top;
        int ip_start;
        bit [15:0] checksum;
        for (int k = 0; k < depth && k < 4; k++)
            labels[79 - 20 * k -: 20] = {f.data[14 + 4 * k], f.data[15 + 4 * k], f.data[16 + 4 * k][7:4]};
        hash = stack_hash(labels);
        top = {f.data[14], f.data[15], f.data[16], f.data[17]};
        f.expected.delete();
        put48(f.expected, hop_mac(hop));
        put48(f.expected, port_mac(hop_port(hop)));
        put16(f.expected, 16'h0800);
        ip_start = f.expected.size();
        f.expected.push_back(8'h45);
        f.expected.push_back({top[11:9], 5'd0});
        put16(f.expected, 16'(28 + body));
        put16(f.expected, 16'h0000);
        put16(f.expected, 16'h4000);
        f.expected.push_back(TUNNEL_TTL);
        f.expected.push_back(UDP ? 8'd17 : 8'd47);
        put16(f.expected, 16'h0000);
        put32(f.expected, TUNNEL_SRC);
        put32(f.expected, hop_ip(hop));
        checksum = ip_checksum(f.expected, ip_start, 20);
        f.expected[ip_start + 10] = checksum[15:8];
        f.expected[ip_start + 11] = checksum[7:0];
        if (UDP) begin
            put16(f.expected, 16'hC000 | 16'(hash[13:0]));
            put16(f.expected, 16'd6635);
            put16(f.expected, 16'(8 + body));
            put16(f.expected, 16'h0000);
        end else begin
            put16(f.expected, 16'h2000);
            put16(f.expected, 16'h8847);
            put32(f.expected, hash);
        end
        put32(f.expected, {out_label(f.top_label), top[11:9], top[8], top[7:0] - 8'd1});
        for (int i = 18; i < f.data.size(); i++)
            f.expected.push_back(f.data[i]);
    endfunction

    // expected output of a forwarded core frame
    function automatic void decapsulated(lag_frame f, int header);
        int hop = label_hop(f.top_label);
        bit [31:0] top = {f.data[header], f.data[header + 1], f.data[header + 2], f.data[header + 3]};
        f.expected.delete();
        put48(f.expected, hop_mac(hop));
        put48(f.expected, port_mac(hop_port(hop)));
        put16(f.expected, 16'h8847);
        put32(f.expected, {out_label(f.top_label), top[11:9], top[8], top[7:0] - 8'd1});
        for (int i = header + 4; i < f.data.size(); i++)
            f.expected.push_back(f.data[i]);
    endfunction

    // Good frames of the target port are the latency case of each side: 64
    // bytes with FCS, four entries unless told, and on the core side a stack
    // that ends in the last word.
    function automatic lag_frame target_frame(int serial, int depth = 4);
        lag_frame f = null;
        if (target_port < 4)
            f = mpls_frame(target_port, serial, depth, target_label(serial), 60);
        else
            f = core_frame(target_port, serial, depth, target_label(serial), 0, 1, 60);
        f.target = 1;
        f.contended = serial % victim_every == 0;
        f.convoy = victim_convoy(serial);
        // +bad_expect spoils the expected output, to see the frame check fail
        if (bad_expect && f.expected.size() > 20) f.expected[20] ^= 8'h01;
        return f;
    endfunction

    // A runt of the target port with its stack whole and length bytes in all
    function automatic lag_frame target_runt(int serial, int depth, int length);
        lag_frame f = null;
        if (target_port < 4)
            f = mpls_frame(target_port, serial, depth, target_label(serial), length);
        else
            f = core_frame(target_port, serial, depth, target_label(serial), 0, 0, length);
        f.target = 1;
        return f;
    endfunction

    // Frames that need no lookup: a fragment that ends before its top entry,
    // or a minimum frame for another MAC
    function automatic lag_frame target_stray(int serial);
        lag_frame f = null;
        bit fragment = $urandom_range(1);
        if (target_port < 4)
            f = mpls_frame(target_port, serial, 4, 20'h0F000 + 20'(serial % 16), 60, !fragment);
        else
            f = core_frame(target_port, serial, 4, 20'h0F000 + 20'(serial % 16), 0, 1, 60, !fragment);
        if (fragment) begin
            int length = (target_port < 4) ? $urandom_range(17, 12) : $urandom_range(40, 20);
            while (f.data.size() > length) void'(f.data.pop_back());
            f.fragment = 1;
            f.expected.delete();
            frame_words(f);
            classify(f);
        end
        f.target = 1;
        return f;
    endfunction

    // Runts with their stack whole and room behind it, so most are looked
    // up before their end, and minimum frames, with one to four entries.
    // Core frames also mix IPv4 options and the GRE key. Top labels step
    // with the serial number, so frames next to each other never share one.
    function automatic lag_frame other_frame(int port, int serial);
        int ctx = port_context(port);
        int depth = $urandom_range(4, 1);
        bit runt = $urandom_range(99) < 70;
        bit [19:0] top = context_label(ctx, serial);
        if (port < 4)
            return mpls_frame(port, serial, depth, top, runt ? $urandom_range(59, 14 + 4 * depth + 12) : 60);
        begin
            int options = $urandom_range(2);
            bit key = UDP ? 1'b0 : 1'($urandom_range(1));
            int header = 14 + 20 + 4 * options + (UDP || key ? 8 : 4);
            if (runt && header + 4 * depth + 8 > 59) begin
                options = 0;
                key = 0;
                depth = UDP ? 1 : 2;
                header = 14 + 20 + (UDP ? 8 : 4);
            end
            return core_frame(port, serial, depth, top, options, key,
                              runt ? $urandom_range(59, header + 4 * depth + 8) : 60);
        end
    endfunction

    // receive FIFOs of the RTL tree under test, written by the MAC models below
    wire [36:0] rx_entry [8];
    wire [7:0]  rx_shown;
    wire [7:0]  rx_valid;
    wire [7:0]  rx_pop;
    wire [7:0]  fifo_full;
    wire [7:0]  fifo_ready;
    reg  [7:0]  stall_gate = 8'd0;

    // DUT
    wire [3:0]   lk_req_valid, lk_req_ready, lk_rsp_valid, lk_rsp_pop, lk_up;
    wire [99:0]  lk_req_data;
    wire [171:0] lk_rsp_data;
    wire [7:0]   fb_wr, fb_start, fb_bf, fb_commit, fb_abort, ev_valid;
    wire [15:0]  fb_ring;
    wire [287:0] fb_data;
    wire [31:0]  fb_bf_offset;
    wire [255:0] fb_bf_data;
    wire [31:0]  ev_reason;

    wire [7:0] probe_request, probe_done, probe_parsed, probe_credit;

    generate
        for (g = 0; g < 4; g = g + 1) begin : pipe
            wire [1:0] pops;
            assign rx_pop[g] = pops[0];
            assign rx_pop[g + 4] = pops[1];

            gw_pipeline #(.VARIANT(VARIANT), .INDEX(g)) pipeline (
                .clk            (core_clk),
                .rst            (core_rst),
                .rx_entry       ({rx_entry[g + 4], rx_entry[g]}),
                .rx_valid       ({rx_valid[g + 4], rx_valid[g]}),
                .rx_pop         (pops),
                .rx_down        (2'b00),
                .cfg_port_mac   (cfg_port_mac),
                .cfg_fwd_enable (1'b1),
                .cfg_groups     (3'b000),
                .cfg_tunnel_src (TUNNEL_SRC),
                .cfg_tunnel_ttl (TUNNEL_TTL),
                .cfg_local_ip   (LOCAL_IP),
                .lk_req_valid   (lk_req_valid[g]),
                .lk_req_data    (lk_req_data[25*g +: 25]),
                .lk_req_ready   (lk_req_ready[g]),
                .lk_rsp_valid   (lk_rsp_valid[g]),
                .lk_rsp_data    (lk_rsp_data[43*g +: 43]),
                .lk_rsp_pop     (lk_rsp_pop[g]),
                .lk_up          (lk_up[g]),
                .fb_wr          (fb_wr[2*g +: 2]),
                .fb_start       (fb_start[2*g +: 2]),
                .fb_ring        (fb_ring[4*g +: 4]),
                .fb_data        (fb_data[72*g +: 72]),
                .fb_bf          (fb_bf[2*g +: 2]),
                .fb_bf_offset   (fb_bf_offset[8*g +: 8]),
                .fb_bf_data     (fb_bf_data[64*g +: 64]),
                .fb_commit      (fb_commit[2*g +: 2]),
                .fb_abort       (fb_abort[2*g +: 2]),
                .ev_valid       (ev_valid[2*g +: 2]),
                .ev_reason      (ev_reason[8*g +: 8])
            );

            assign probe_request[2*g]     = pipeline.encap.lk_req;
            assign probe_request[2*g + 1] = pipeline.decap.lk_req;
            assign probe_done[2*g]        = pipeline.encap.lk_done;
            assign probe_done[2*g + 1]    = pipeline.decap.lk_done;
            assign probe_parsed[2*g]      = pipeline.encap.f_done;
            assign probe_parsed[2*g + 1]  = pipeline.decap.f_done;
            assign probe_credit[2*g +: 2] = `WATCH_CREDITS(pipeline);
        end
    endgenerate

    localparam bit CREDITS = `WATCH_HAS_CREDITS;

    reg          host_cmd_valid = 0;
    reg  [188:0] host_cmd = 0;
    wire         host_cmd_ready, host_up, host_rsp_valid, sram_busy;
    wire [144:0] host_rsp;
    wire [20:0]  sram_a;
    wire [35:0]  sram_dq;
    wire         sram_clk_pin, sram_we_n, sram_adv_n, sram_ce_n;

    gw_sram_subsys subsys (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .lk_req_valid   (lk_req_valid),
        .lk_req_data    (lk_req_data),
        .lk_req_ready   (lk_req_ready),
        .lk_rsp_valid   (lk_rsp_valid),
        .lk_rsp_data    (lk_rsp_data),
        .lk_rsp_pop     (lk_rsp_pop),
        .lk_up          (lk_up),
        .reg_clk        (reg_clk),
        .reg_rst        (reg_rst),
        .host_cmd_valid (host_cmd_valid),
        .host_cmd       (host_cmd),
        .host_cmd_ready (host_cmd_ready),
        .host_up        (host_up),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp       (host_rsp),
        .host_rsp_pop   (host_rsp_valid),
        .sram_clk       (sram_clk),
        .sram_fwd_clk   (sram_fwd_clk),
        .sram_full_rst  (sram_rst),
        .sram_soft_rst  (1'b0),
        .sram_busy      (sram_busy),
        .sram_a         (sram_a),
        .sram_dq        (sram_dq),
        .sram_clk_pin   (sram_clk_pin),
        .sram_we_n      (sram_we_n),
        .sram_adv_n     (sram_adv_n),
        .sram_ce_n      (sram_ce_n)
    );

    wire [35:0] sram_float = subsys.pins.dq_tristate;

    tb_sram sram (
        .clk        (sram_clk_pin),
        .a          (sram_a),
        .dq         (sram_dq),
        .we_n       (sram_we_n),
        .adv_n      (sram_adv_n),
        .ce_n       (sram_ce_n),
        .fpga_float (sram_float)
    );

    // stage times and the read environment of the proof, one checker a pipeline
    generate
        for (g = 0; g < 4; g = g + 1) begin : lookup_watch
            `LOOKUP_WATCH(check, pipe[g].pipeline, subsys, g, 0);
        end
    endgenerate

    wire [4:0] arbiter_grant    = subsys.arbiter.grant;
    wire [4:0] arbiter_eligible = subsys.arbiter.eligible;

    // failures
    int  failures = 0;
    bit  trace_aim = $test$plusargs("trace_aim");
    bit  trace_lookups = $test$plusargs("trace_lookups");
    real trace_from = 0, trace_to = 0;
    initial begin
        if ($value$plusargs("trace_from_us=%f", trace_from)) trace_from *= 1000.0;
        if ($value$plusargs("trace_to_us=%f", trace_to)) trace_to *= 1000.0;
    end
    bit  stopping = 0;

    // Failures seen during the run show the first 20; those of the final
    // checks always show.
    int events = 0;

    function automatic void fail(string text);
        failures++;
        events++;
        if (events <= 20)
            $display("FAIL %s (at %0.3f us)", text, $realtime / 1000.0);
    endfunction

    function automatic void check_fail(string text);
        failures++;
        $display("FAIL %s", text);
    endfunction

    // host commands
    typedef struct {
        bit [188:0] command;
        int         cost;
    } host_t;

    host_t   host_queue[$];
    int      host_state = 0;
    realtime host_started = -1.0e6;
    realtime host_aim_at = 0;
    bit      host_aimed = 0;
    real     host_spacing = 0;
    int      host_cost = 4;
    longint  host_done = 0;
    longint  host_clears = 0, host_writes = 0, host_writes_aimed = 0;
    int      clear_base = 0;
    int      write_index = 0;
    real     host_delay = 80.0;

    function automatic host_t host_write(bit [20:0] address, bit four, bit [35:0] w0, bit [35:0] w1,
                                         bit [35:0] w2, bit [35:0] w3);
        host_t h;
        h.command = {2'd1, four, address, 21'd0, w3, w2, w1, w0};
        h.cost = 7;
        return h;
    endfunction

    function automatic host_t hop_write(int hop, int port, bit [47:0] mac, bit [31:0] ip);
        return host_write(21'h100000 + 21'(4 * hop), 1'b1, {4'd1, 29'd0, 3'(port)}, {4'd0, mac[47:16]},
                          {20'd0, mac[15:0]}, {4'd0, ip});
    endfunction

    function automatic host_t label_write(bit [19:0] label);
        return host_write({1'b0, label}, 1'b0, {1'b1, 1'b0, out_label(label), 14'(label_hop(label))},
                          36'd0, 36'd0, 36'd0);
    endfunction

    // A clear of 64 unused labels and a four-word write of an unused next
    // hop take turns all through the main phase. Command starts are at least
    // one TBL_CMD write on the SPI port at 10 MHz apart (5.6 us), faster than
    // a control processor can go at the rated 9 MHz. Each write is held back until it can be
    // granted just before the reads that meet a victim become eligible.
    function automatic void host_next();
        host_t h;
        if (host_clears <= host_writes) begin
            h.command = {2'd3, 1'b0, 21'h0C0000 + 21'(clear_base), 21'd64, 144'd0};
            h.cost = 4;
            clear_base = (clear_base + 64) % 'h30000;
            host_clears++;
        end else begin
            h = hop_write(6000 + write_index % 512, 4 + write_index % 4, 48'h02DDEE000000 | 48'(write_index),
                          32'hC6336400 | 32'(write_index % 256));
            write_index++;
            host_writes++;
        end
        host_queue.push_back(h);
        host_aimed = 0;
    endfunction

    function automatic bit host_may_start();
        realtime now = $realtime;
        if (now < host_started + host_spacing) return 0;
        if (host_queue[0].cost != 7 || phase != PHASE_MAIN || stopping || others_mode == "off") return 1;
        if (!host_aimed) begin
            aim_t aims[$];
            predict_target(aims, 3);
            foreach (aims[n])
                if (!host_aimed && aims[n].contended && aims[n].kind == (aims[n].convoy ? 1 : 0)) begin
                    realtime at;
                    at = aims[n].at + crossing_estimate - host_delay - (aims[n].convoy ? 16.0 : 0.0) -
                         (1.5 + $urandom_range(3)) * sram_period;
                    if (at >= now + 2.0 * reg_half) begin
                        host_aim_at = at;
                        host_aimed = 1;
                    end
                end
            if (!host_aimed) return 0;
        end
        if (now + 2.0 * reg_half <= host_aim_at) return 0;
        // a prediction that moved on by more than a cycle is taken again
        if (now > host_aim_at + 2.0 * reg_half) begin
            host_aimed = 0;
            return 0;
        end
        host_writes_aimed++;
        return 1;
    endfunction

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            host_state <= 0;
        end else case (host_state)
            0: if (host_queue.size() > 0 && host_up && host_may_start()) begin
                   host_started <= $realtime;
                   host_cmd <= host_queue[0].command;
                   host_cost <= host_queue[0].cost;
                   host_cmd_valid <= 1;
                   void'(host_queue.pop_front());
                   host_state <= 1;
               end else if (host_queue.size() == 0 && phase == PHASE_MAIN && !stopping) begin
                   host_next();
               end
            1: if (host_cmd_valid && host_cmd_ready) begin
                   host_cmd_valid <= 0;
                   host_state <= 2;
               end
            default: if (host_rsp_valid) begin
                   host_done <= host_done + 1;
                   host_state <= 0;
               end
        endcase
    end

    // stall of the target port's receive FIFO read side, once in the main
    // phase (+stall_ns), to see the overflow check fail
    real     stall_ns = 0;
    realtime stall_from = 1.0e12;

    always @(posedge core_clk)
        stall_gate[target_port] <= $realtime >= stall_from && $realtime < stall_from + stall_ns;

    // receive MAC models on each rx_clk: the word strobes, the status entry
    // and the overflow rules of gw_rgmii_rx. The model runs one edge ahead
    // and presents its entry in registers, as the MAC does, so the FIFO takes
    // it on the next edge and the model learns there whether it fitted.
    lag_frame  current [8];
    lag_frame  planned [8];
    lag_frame  last_frame [8];
    int        plan_cycle [8];
    int        frame_cycle [8];
    int        next_word [8];
    int        cycle [8];
    int        next_free [8];
    int        retry [8];
    bit [36:0] status_queue [8][$];
    lag_frame  status_frames [8][$];
    int        present_kind [8];
    lag_frame  present_frame [8];
    int        present_word [8];
    bit [36:0] present_data [8];
    int        serial [8];
    longint    frames_sent [8];
    longint    overflows [8];
    longint    missed_frames [8];
    realtime   cycle_zero [8];

    lag_frame  context_frames [8][$];
    lag_frame  lookup_frames [8][$];
    lag_frame  parse_frames [8][$];

    localparam bit [36:0] MISSED_ENTRY = {1'b1, 30'd0, 6'b001000};

    function automatic bit [36:0] status_entry(lag_frame f, bit overflow);
        bit [13:0] count = 14'(f.data.size());
        bit good = !f.runt && !overflow;
        return {1'b1, 6'd0, count, 10'd0, 1'b0, f.runt, overflow, 1'b0, 1'b0, good};
    endfunction

    function automatic void word_written(lag_frame f, int w, realtime now);
        if (w == 0) begin
            f.reached = 1;
            context_frames[f.ctx].push_back(f);
            parse_frames[f.ctx].push_back(f);
        end
        if (w == f.top_word) begin
            lookup_frames[f.ctx].push_back(f);
            f.queued = 1;
        end
        if (w == f.label_word) begin
            f.ready = now;
            f.has_ready = 1;
        end
    endfunction

    function automatic void status_written(lag_frame f, realtime now);
        f.status_time = now;
        f.has_status = 1;
        if (!f.has_ready) begin
            f.ready = now;
            f.has_ready = 1;
        end
        if (f.has_done) frame_lag(f);
    endfunction

    function automatic void port_edge(int port);
        lag_frame f = null;
        bit strobe = 0;
        realtime now = $realtime;
        realtime next_edge = now + rx_period[port];

        // the entry presented at this edge
        if (present_kind[port] == 1) begin
            f = present_frame[port];
            if (!fifo_ready[port] || fifo_full[port]) begin
                if (!f.cut) begin
                    f.cut = 1;
                    if (f.expect_reason == 0) f.expect_reason = R_RX_BAD;
                    overflows[port]++;
                end
            end else begin
                word_written(f, present_word[port], now);
            end
        end else if (present_kind[port] == 2 && fifo_ready[port] && !fifo_full[port]) begin
            f = status_frames[port].pop_front();
            void'(status_queue[port].pop_front());
            if (f != null) status_written(f, now);
        end
        present_kind[port] = 0;

        // the wire at the next edge
        if (cycle[port] == 0) cycle_zero[port] = next_edge;
        cycle[port]++;
        f = current[port];
        if (f != null) begin
            int k;
            int length;
            k = cycle[port] - frame_cycle[port];
            length = f.data.size();
            if (!f.missed && next_word[port] < f.words.size()) begin
                int w;
                int due;
                w = next_word[port];
                due = 8 + ((4 * w + 12 < length + 8) ? 4 * w + 12 : length + 8);
                if (k == due) begin
                    strobe = 1;
                    if (!f.cut) begin
                        present_kind[port] = 1;
                        present_frame[port] = f;
                        present_word[port] = w;
                    end
                    next_word[port]++;
                end
            end
            if (k == length + 17) begin
                status_queue[port].push_back(f.missed ? MISSED_ENTRY : status_entry(f, f.cut));
                status_frames[port].push_back(f.missed ? null : f);
                current[port] = null;
            end
        end

        if (!strobe && status_queue[port].size() > 0) begin
            present_kind[port] = 2;
            present_data[port] = status_queue[port][0];
        end else if (present_kind[port] == 1) begin
            present_data[port] = f.words[present_word[port]];
        end

        if (current[port] == null && cycle[port] >= next_free[port]) begin
            if (planned[port] == null && cycle[port] >= retry[port])
                decide(port, next_edge);
            if (planned[port] != null && cycle[port] >= plan_cycle[port]) begin
                lag_frame back = null;
                f = planned[port];
                planned[port] = null;
                current[port] = f;
                frame_cycle[port] = cycle[port];
                next_word[port] = 0;
                next_free[port] = cycle[port] + f.data.size() + 24;
                f.start_time = next_edge;
                f.previous = last_frame[port];
                last_frame[port] = f;
                back = f;
                for (int depth = 0; depth < 16 && back != null; depth++) back = back.previous;
                if (back != null) back.previous = null;
                f.missed = status_queue[port].size() > 0;
                if (f.missed) begin
                    missed_frames[port]++;
                    overflows[port]++;
                end
                frames_sent[port]++;
            end
        end
    endfunction

    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_port
            reg        wr_en = 1'b0;
            reg [36:0] wr_data = 37'd0;

            always @(posedge rx_clk[g])
                if (!port_rst[g] && clocks_set) begin
                    port_edge(g);
                    wr_en <= present_kind[g] != 0;
                    wr_data <= present_data[g];
                end

            /* verilator lint_off PINCONNECTEMPTY */
            gw_async_fifo #(.WIDTH(37), .ADDR_BITS(5)) fifo (
                .wr_clk   (rx_clk[g]),
                .wr_rst   (port_rst[g]),
                .wr_en    (wr_en),
                .wr_data  (wr_data),
                .wr_ready (fifo_ready[g]),
                .wr_full  (fifo_full[g]),
                .wr_free  (),
                .rd_clk   (core_clk),
                .rd_rst   (core_rst),
                .rd_pop   (rx_pop[g]),
                .rd_data  (rx_entry[g]),
                .rd_valid (rx_shown[g]),
                .rd_ready ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
            assign rx_valid[g] = rx_shown[g] & ~stall_gate[g];
        end
    endgenerate

    // lookup tracking
    lag_read   request_queue [4][$];
    lag_read   response_queue [4][$];
    lag_lookup open_lookups [8][$];
    longint    lookups [8];
    bit        parsed_before [8];
    bit        word_shown [4];
    realtime   shown_at [4];

    // running estimates per context: label word in the FIFO to the parse,
    // parse to the label read write when nothing holds the request, and
    // label read write to next-hop read write
    real est_parse [8];
    real est_label [8];
    real est_hop [8];
    real crossing_estimate = 35.0;
    int  crossing_cycles = -1;
    real sram_period = 20.0 / 3.0;

    function automatic void update(ref real value, input real sample);
        value = value + (sample - value) / 8.0;
    endfunction

    // Credits come on a fixed grid of 41 steps per context. The grid is
    // taken from the credit probes of trees that have credits.
    realtime credit_last [8];
    bit      credit_seen [8];
    bit      credit_has [8];
    real     credit_period = CREDIT_CYCLES * 8.0;

    function automatic realtime credit_time(int ctx, realtime at);
        longint n;
        if (!CREDITS || !credit_seen[ctx]) return at;
        if (credit_has[ctx] && lookup_frames[ctx].size() == 0) return at;
        n = longint'((at - credit_last[ctx]) / credit_period);
        if (credit_last[ctx] + n * credit_period < at) n++;
        if (n < 1) n = 1;
        return credit_last[ctx] + n * credit_period;
    endfunction

    function automatic realtime next_credit(int ctx, realtime after);
        longint n;
        n = longint'((after - credit_last[ctx]) / credit_period) + 1;
        if (n < 1) n = 1;
        return credit_last[ctx] + n * credit_period;
    endfunction

    // time at which a frame's label word reaches the FIFO, from its start
    function automatic realtime frame_ready(lag_frame f, realtime start);
        if (f.has_ready) return f.ready;
        return start + f.ready_offset * rx_period[f.port];
    endfunction

    // earliest label read of a context's next lookup: after the lookup now in
    // its label stage has written its next-hop read
    function automatic realtime label_free(int ctx);
        realtime free = $realtime;
        foreach (open_lookups[ctx][n]) begin
            lag_lookup lk = null;
            lk = open_lookups[ctx][n];
            if (lk.hop == null) begin
                realtime at;
                at = (lk.label != null ? lk.label.written : lk.request) + est_hop[ctx] + 2 * 2.0 * core_half;
                if (at > free) free = at;
            end
        end
        return free;
    endfunction

    // frame sequences of the directed patterns
    int       sequence_step = 0;
    lag_frame sequence_next;

    // Upcoming target reads: next-hop reads of lookups in flight, then label
    // and next-hop reads of the frames behind them, from the queue, the wire,
    // the plan and, at line rate, the schedule.
    function automatic void predict_target(ref aim_t aims[$], input int count);
        aim_t a;
        realtime free;
        realtime next_start;
        lag_frame frames[$];
        bit pair_waiting;
        int c = target_context;
        int port = target_port;
        int made = 0;
        aims.delete();
        free = $realtime;
        foreach (open_lookups[c][n]) begin
            lag_lookup lk = null;
            lk = open_lookups[c][n];
            if (lk.label != null && lk.hop == null) begin
                a.at = lk.label.written + est_hop[c];
                a.kind = 1;
                a.contended = lk.contended;
                a.convoy = lk.frame != null ? lk.frame.convoy : 0;
                aims.push_back(a);
                free = a.at + 2 * 2.0 * core_half;
            end
        end
        foreach (lookup_frames[c][n])
            if (!lookup_frames[c][n].no_lookup) frames.push_back(lookup_frames[c][n]);
        if (current[port] != null)
            if (!current[port].queued && !current[port].no_lookup && !current[port].fragment)
                frames.push_back(current[port]);
        if (planned[port] != null)
            if (!planned[port].no_lookup && !planned[port].fragment) frames.push_back(planned[port]);
        // the second frame of a pair starts as soon as the first one ends
        pair_waiting = pattern == "worst" && sequence_step == 1 && sequence_next != null;
        if (pair_waiting) frames.push_back(sequence_next);
        next_start = cycle_zero[port] + (next_free[port] - 1) * rx_period[port];
        if (current[port] != null)
            next_start = current[port].start_time + (current[port].data.size() + 24) * rx_period[port];
        if (planned[port] != null)
            next_start = plan_start(port) + (planned[port].data.size() + 24) * rx_period[port];
        foreach (frames[n]) begin
            realtime start;
            realtime label;
            lag_frame f = null;
            f = frames[n];
            if (made >= count) break;
            start = (f == planned[port]) ? plan_start(port) : f.start_time;
            if (pair_waiting && f == sequence_next) start = next_start;
            label = credit_time(c, frame_ready(f, start) + est_parse[c]) + est_label[c];
            if (label < free) label = free;
            a.at = label;
            a.kind = 0;
            a.contended = f.contended;
            a.convoy = f.convoy;
            aims.push_back(a);
            a.at = label + est_hop[c];
            a.kind = 1;
            aims.push_back(a);
            free = a.at + 2 * 2.0 * core_half;
            made++;
        end
        if (pattern == "line") begin
            lag_frame sample = null;
            int future = serial[port];
            sample = target_sample;
            while (made < count) begin
                realtime label;
                label = next_start + sample.ready_offset * rx_period[port] + est_parse[c] + est_label[c];
                if (label < free) label = free;
                a.at = label;
                a.kind = 0;
                a.contended = future % victim_every == 0;
                a.convoy = victim_convoy(future);
                aims.push_back(a);
                a.at = label + est_hop[c];
                a.kind = 1;
                aims.push_back(a);
                free = a.at + 2 * 2.0 * core_half;
                next_start += 84 * rx_period[port];
                future++;
                made++;
            end
        end
    endfunction

    // The victims take turns between the two ways of meeting them, unless
    // +aim names one.
    function automatic bit victim_convoy(int serial);
        if (aim_mode == "convoy") return 1;
        if (aim_mode == "hop") return 0;
        return (serial / victim_every) % 2;
    endfunction

    function automatic realtime plan_start(int port);
        return cycle_zero[port] + (plan_cycle[port] - 1) * rx_period[port];
    endfunction

    // traffic decisions
    int       target_sent = 0;
    int       calibration_sent = 0;
    lag_frame target_sample;
    int       stray_left = 0;
    longint   strays_sent = 0, stray_runs = 0, runts_sent = 0, pairs_aligned = 0;
    longint   aimed [8];
    longint   unaimed [8];
    realtime  last_launch [8];

    function automatic void plan(int port, lag_frame f, realtime start_min, realtime start);
        int delay = 0;
        if (start > start_min) delay = int'((start - start_min) / rx_period[port] + 0.5);
        planned[port] = f;
        plan_cycle[port] = cycle[port] + delay;
    endfunction

    function automatic void decide(int port, realtime start_min);
        if (port_context(port) == target_context)
            decide_target(port, start_min);
        else if (phase == PHASE_MAIN && !stopping && others_mode != "off")
            decide_other(port, start_min);
    endfunction

    // Start of a frame pair so that the second frame's stack is parsed
    // delta before the first credit after the first frame's handoff, which
    // must come within a credit period. Without credits the pair starts at
    // once.
    function automatic realtime align_pair(lag_frame first, lag_frame second, realtime start_min, real delta);
        int port = target_port;
        real lead, span;
        realtime grid;
        if (!CREDITS || !credit_seen[target_context]) return start_min;
        lead = first.ready_offset * rx_period[port] + est_parse[target_context];
        span = (first.data.size() + 24 + second.ready_offset - first.ready_offset) * rx_period[port];
        if (span + delta > credit_period - 8.0) delta = credit_period - 8.0 - span;
        if (delta < 0) return start_min;
        grid = next_credit(target_context, start_min + lead + span + delta);
        pairs_aligned++;
        return grid - delta - span - lead;
    endfunction

    function automatic void decide_target(int port, realtime start_min);
        lag_frame f = null;
        if (phase == PHASE_CALIBRATE && calibration_sent < CALIBRATION_FRAMES) begin
            plan(port, target_frame(serial[port]++), start_min, start_min);
            calibration_sent++;
            return;
        end
        if (phase != PHASE_MAIN || target_sent >= target_frames) return;
        target_sent++;

        case (pattern)
            // single strays and streams of them between good frames
            "gap": begin
                if (stray_left > 0) begin
                    f = target_stray(serial[port]++);
                    stray_left--;
                    strays_sent++;
                end else begin
                    f = target_frame(serial[port]++);
                    if ($urandom_range(99) < 35) begin
                        stray_left = ($urandom_range(99) < 60) ? 1 : $urandom_range(6, 2);
                        if (stray_left > 1) stray_runs++;
                    end
                end
                plan(port, f, start_min, start_min);
            end

            // A short runt, a runt whose credit comes after its stack is parsed
            // and before its bad end is seen, so it takes its lookup as late as
            // it can, then two good frames. The first runt takes the credit
            // before, so the second one waits for the grid.
            "runt": begin
                if (sequence_step == 0) begin
                    lag_frame second = null;
                    int depth, stack_end, length;
                    if (port < 4) begin
                        depth = 4;
                        stack_end = 30;
                    end else begin
                        depth = 1;
                        stack_end = (UDP ? 42 : 38) + 4;
                    end
                    length = $urandom_range(59, stack_end + 4);
                    f = target_runt(serial[port]++, depth, stack_end + (port < 4 ? 12 : 8));
                    second = target_runt(serial[port]++, depth, length);
                    plan(port, f, start_min,
                         align_pair(f, second, start_min, $urandom_range((length - stack_end) * 8 + 40)));
                    runts_sent++;
                    sequence_next = second;
                    sequence_step = 1;
                end else if (sequence_step == 1) begin
                    plan(port, sequence_next, start_min, start_min);
                    runts_sent++;
                    sequence_step = 2;
                end else begin
                    plan(port, target_frame(serial[port]++), start_min, start_min);
                    sequence_step = (sequence_step + 1) % 4;
                end
            end

            // a contended four-entry frame, then an uncontended one-entry
            // frame whose credit comes just after it is parsed
            "credit": begin
                if (sequence_step == 0) begin
                    lag_frame second = null;
                    f = target_frame(serial[port]++);
                    f.contended = 1;
                    second = target_frame(serial[port]++, 1);
                    second.contended = 0;
                    plan(port, f, start_min, align_pair(f, second, start_min, $urandom_range(32)));
                    sequence_next = second;
                    sequence_step = 1;
                end else begin
                    plan(port, sequence_next, start_min, start_min);
                    sequence_step = 0;
                end
            end

            // A looked-up runt and a one-entry frame right behind it, whose
            // credit comes just after it is parsed. The second lookup can only
            // queue its label read behind the first one's next-hop read when the
            // first label stage lasts until the second frame is parsed.
            "worst": begin
                if (sequence_step == 0) begin
                    lag_frame second = null;
                    int length;
                    length = (port < 4) ? 14 + 4 + (worst_room < 0 ? 4 : worst_room)
                                        : (UDP ? 42 : 38) + 4 + (worst_room < 0 ? 8 : worst_room);
                    f = target_runt(serial[port]++, 1, length);
                    second = target_frame(serial[port]++, 1);
                    f.contended = worst_victim != "second";
                    // pairs take turns between the two ways of meeting them
                    f.convoy = victim_convoy(f.serial / 2);
                    second.contended = worst_victim != "first";
                    second.convoy = f.convoy;
                    plan(port, f, start_min, align_pair(f, second, start_min, $urandom_range(16)));
                    runts_sent++;
                    sequence_next = second;
                    sequence_step = 1;
                end else begin
                    plan(port, sequence_next, start_min, start_min);
                    sequence_step = 0;
                end
            end

            default: begin
                f = target_frame(serial[port]++);
                plan(port, f, start_min, start_min);
            end
        endcase
    endfunction

    // Each other context starts a frame when its previous one is parsed and
    // it has fewer than two lookups in flight, timed so that one of its reads
    // meets a read of the next victim (every victim_every-th target lookup).
    // There are two ways to meet a victim, and victims take turns between
    // them. In the convoy, the label reads go just ahead of the target's
    // label read, so the next-hop reads meet again in the order of the label
    // grants, the target's pipeline last. Otherwise the sibling's next-hop
    // read goes just ahead of the target's label read in the shared queue,
    // and other pipelines' next-hop reads, the longest bursts, land on the
    // target's label read, or on its next-hop read. A context that finds no
    // victim for 3 us sends a frame untimed.
    function automatic void decide_other(int port, realtime start_min);
        int ctx = port_context(port);
        aim_t aims[$];
        lag_frame f = null;
        realtime start;
        bit found = 0;
        int own_kind;
        real margin, hop_margin, convoy_margin;
        bit on_label;
        bit sibling = ctx == sibling_context;

        if (others_mode == "flood") begin
            plan(port, other_frame(port, serial[port]++), start_min, start_min);
            return;
        end
        if (open_lookups[ctx].size() >= 2 || lookup_frames[ctx].size() > 0 || parse_frames[ctx].size() > 0) begin
            retry[port] = cycle[port] + 1;
            return;
        end

        on_label = sibling || pattern == "worst" || $urandom_range(99) < 75;
        hop_margin = sibling ? 6.0 + $urandom_range(10) : (on_label ? -real'($urandom_range(24))
                                                                   : real'($urandom_range(16)) - 8.0);
        convoy_margin = sibling ? 8.0 + $urandom_range(4) : real'($urandom_range(8));
        predict_target(aims, 6);

        // Of a few random frames, the one that reaches the earliest victim
        // goes out, so that long headers do not skip a round.
        for (int tries = 0; tries < 4; tries++) begin
            lag_frame candidate = null;
            realtime candidate_start;
            bit candidate_found = 0;
            int candidate_kind;
            real candidate_margin;
            candidate = other_frame(port, serial[port]);
            foreach (aims[n]) begin
                int victim_kind, kind;
                real aim_margin, lead;
                victim_kind = (aims[n].convoy || on_label) ? 0 : 1;
                kind = aims[n].convoy ? 0 : 1;
                aim_margin = aims[n].convoy ? convoy_margin : hop_margin;
                lead = candidate.ready_offset * rx_period[port] + est_parse[ctx] + est_label[ctx] +
                       (kind ? est_hop[ctx] : 0.0);
                if (!candidate_found && aims[n].contended && aims[n].kind == victim_kind) begin
                    realtime at, label, earliest;
                    at = aims[n].at - aim_margin - lead;
                    label = at + candidate.ready_offset * rx_period[port] + est_parse[ctx] + est_label[ctx];
                    earliest = credit_time(ctx, label - est_label[ctx]) + est_label[ctx];
                    if (label_free(ctx) > earliest) earliest = label_free(ctx);
                    if (at >= start_min && earliest <= label + 8.0) begin
                        candidate_start = at;
                        candidate_found = 1;
                        candidate_kind = kind;
                        candidate_margin = aim_margin;
                    end
                end
            end
            if (candidate_found && (!found || candidate_start < start)) begin
                f = candidate;
                start = candidate_start;
                own_kind = candidate_kind;
                margin = candidate_margin;
                found = 1;
            end
            if (f == null) f = candidate;
        end
        serial[port]++;

        if (found && start - start_min < 3000.0) begin
            plan(port, f, start_min, start);
            aimed[ctx]++;
            f.aim_kind = own_kind;
            f.aim_own = start + f.ready_offset * rx_period[port] + est_parse[ctx] + est_label[ctx] +
                        (own_kind ? est_hop[ctx] : 0.0);
            f.aim_target = f.aim_own + margin;
        end else if ($realtime - last_launch[ctx] < 3000.0) begin
            retry[port] = cycle[port] + 8;
            return;
        end else begin
            plan(port, f, start_min, start_min);
            unaimed[ctx]++;
        end
        last_launch[ctx] = $realtime;
    endfunction

    // SRAM side: first edge after each request write, eligibility of the
    // queue heads, grants and the split of every wait
    grant_t  grants[$];
    bit [4:0] grant_before = 0;
    realtime sram_last_edge = 0;
    longint  anomalies = 0;
    longint  phantom_bursts = 0;
    longint  crossing_spread = 0;
    bit      host_eligible_before = 0;
    realtime host_measured = -1.0;

    // worst arrangement figures
    // The longest wait of each kind of target read keeps the grants from a
    // little before its write to its grant. Each target read notes what its
    // queue held at its write, and each pair of the worst pattern how close
    // the second lookup came to the first one's move.
    real     kind_worst_ns [2];
    real     kind_worst_cycles [2];
    string   kind_worst_read [2];
    string   kind_worst_order [2][$];
    longint  shape_count [2][4];
    longint  shape_own_hop = 0, shape_own_label = 0, shape_sibling_both = 0, shape_three = 0;
    int      other_hops_most = 0;
    longint  pair_count = 0, pair_adjacent = 0, pair_parsed_before = 0;
    real     pair_parse_best = 1.0e9, pair_parse_sum = 0, pair_handoff_best = 1.0e9, pair_stage_worst = 0;

    function automatic string read_name(lag_read r);
        string kind;
        if (r.kind) kind = "next hop";
        else kind = "label";
        return $sformatf("context %0d %s", 2 * r.pipe + r.ctx, kind);
    endfunction

    function automatic void queue_shape(lag_read r);
        bit own_hop = 0, own_label = 0, sibling_hop = 0, sibling_label = 0;
        shape_count[r.kind][r.ahead_reads.size() > 3 ? 3 : r.ahead_reads.size()]++;
        foreach (r.ahead_reads[n]) begin
            if (r.ahead_reads[n].ctx == r.ctx && r.ahead_reads[n].kind == 1) own_hop = 1;
            if (r.ahead_reads[n].ctx == r.ctx && r.ahead_reads[n].kind == 0) own_label = 1;
            if (r.ahead_reads[n].ctx != r.ctx && r.ahead_reads[n].kind == 1) sibling_hop = 1;
            if (r.ahead_reads[n].ctx != r.ctx && r.ahead_reads[n].kind == 0) sibling_label = 1;
        end
        if (own_hop) shape_own_hop++;
        if (own_label) shape_own_label++;
        if (sibling_hop && sibling_label) shape_sibling_both++;
        if (r.kind == 0 && own_hop && sibling_hop && sibling_label) shape_three++;
    endfunction

    function automatic void pair_shape(lag_frame second, lag_lookup lk);
        lag_frame first = second.previous;
        real stage, handoff, parse;
        if (first == null || second.runt || !first.looked_up || !first.has_hop_written) return;
        pair_count++;
        stage = first.hop_written - first.request;
        handoff = lk.request - first.hop_written;
        if (stage > pair_stage_worst) pair_stage_worst = stage;
        if (handoff < pair_handoff_best) pair_handoff_best = handoff;
        if (handoff <= 4 * 2.0 * core_half) pair_adjacent++;
        if (second.has_parsed) begin
            parse = second.parsed - first.hop_written;
            pair_parse_sum += parse;
            if (parse < pair_parse_best) pair_parse_best = parse;
            if (parse <= 0) pair_parsed_before++;
        end
    endfunction

    function automatic void target_granted(lag_read r);
        real wait_time = r.grant - r.written;
        int hops [4];
        if ((phase != PHASE_MAIN && phase != PHASE_DRAIN) || 2 * r.pipe + r.ctx != target_context) return;
        foreach (grants[n])
            if (grants[n].at >= r.arrival && grants[n].at < r.grant && grants[n].read != null)
                if (grants[n].source != r.pipe && grants[n].read.kind == 1) hops[grants[n].source]++;
        foreach (hops[p])
            if (hops[p] > other_hops_most) other_hops_most = hops[p];
        if (wait_time <= kind_worst_ns[r.kind]) return;
        kind_worst_ns[r.kind] = wait_time;
        kind_worst_cycles[r.kind] = (r.grant - r.arrival) / sram_period;
        kind_worst_read[r.kind] = $sformatf("written %0.1f ns, eligible %0.1f ns, granted %0.1f ns, %0d reads ahead",
                                            r.written, r.arrival, r.grant, r.ahead_reads.size());
        foreach (r.ahead_reads[n]) begin
            string separator;
            if (n == 0) separator = ": ";
            else separator = ", ";
            kind_worst_read[r.kind] = {kind_worst_read[r.kind], separator, read_name(r.ahead_reads[n])};
        end
        kind_worst_order[r.kind].delete();
        foreach (grants[n])
            if (grants[n].at >= r.written - 16.0 * sram_period && grants[n].at <= r.grant) begin
                string note, winner, what;
                int words;
                note = "";
                if (grants[n].read == r) note = "  tracked read";
                foreach (r.ahead_reads[k])
                    if (grants[n].read == r.ahead_reads[k]) note = "  ahead in its queue";
                if (grants[n].source == 4) begin
                    winner = "host";
                    what = "table command";
                    words = grants[n].cost == 7 ? 4 : 1;
                end else begin
                    winner = $sformatf("queue %0d", grants[n].source);
                    what = read_name(grants[n].read);
                    words = grants[n].cost;
                end
                kind_worst_order[r.kind].push_back(
                    $sformatf("%5d  %-8s %-20s %0d words%s", int'($floor((grants[n].at - r.arrival) / sram_period + 0.5)),
                              winner, what, words, note));
            end
    endfunction

    function automatic void split_wait(lag_read r);
        realtime from = r.arrival;
        foreach (grants[n]) begin
            realtime begin_at, end_at, busy_until, seg_from, seg_to;
            int cost;
            begin_at = grants[n].at;
            end_at = (n + 1 < grants.size()) ? grants[n + 1].at : r.grant;
            if (end_at > r.grant) end_at = r.grant;
            cost = grants[n].cost + 2;
            busy_until = begin_at + cost * sram_period;
            seg_from = begin_at > from ? begin_at : from;
            seg_to = end_at;
            if (seg_to > seg_from) begin
                real busy, rest;
                busy = ((busy_until < seg_to) ? busy_until : seg_to) - seg_from;
                if (busy < 0) busy = 0;
                rest = seg_to - seg_from - busy;
                if (begin_at < from) r.burst += busy;
                else if (grants[n].source == 4) r.host += busy;
                else if (grants[n].source == r.pipe) r.own_queue += busy;
                else r.interference += busy;
                r.idle += rest;
            end
        end
        if (grants.size() == 0 || grants[0].at > from)
            r.idle += ((grants.size() > 0 && grants[0].at < r.grant) ? grants[0].at : r.grant) - from;
    endfunction

    always @(posedge sram_clk) begin
        realtime now;
        now = $realtime;
        if (sram_last_edge > 0) sram_period = now - sram_last_edge;
        sram_last_edge = now;

        for (int p = 0; p < 4; p++) begin
            foreach (request_queue[p][i])
                if (!request_queue[p][i].has_edge && now > request_queue[p][i].written) begin
                    request_queue[p][i].first_edge = now;
                    request_queue[p][i].has_edge = 1;
                end
            if (request_queue[p].size() > 0) begin
                lag_read head = null;
                head = request_queue[p][0];
                if (!head.has_arrival && arbiter_eligible[p] && !arbiter_grant[p] && !grant_before[p]) begin
                    head.arrival = now;
                    head.has_arrival = 1;
                    if (head.at_empty && head.has_edge) begin
                        int cycles;
                        cycles = int'((now - head.first_edge) / sram_period + 0.5);
                        if (crossing_cycles < 0 || cycles < crossing_cycles) begin
                            if (crossing_cycles >= 0) crossing_spread++;
                            crossing_cycles = cycles;
                        end else if (cycles > crossing_cycles) begin
                            crossing_spread++;
                        end
                        update(crossing_estimate, now - head.written);
                    end
                end
            end
        end

        // every burst must belong to a grant
        if (subsys.arbiter.burst_start && arbiter_grant == 5'd0) begin
            phantom_bursts++;
            fail($sformatf("arbiter started a burst with no grant (address %06x, %0d words)",
                           subsys.arbiter.burst_addr, subsys.arbiter.burst_len));
        end

        if (arbiter_eligible[4] && !host_eligible_before && host_started > host_measured) begin
            update(host_delay, now - host_started);
            host_measured = host_started;
        end
        host_eligible_before = arbiter_eligible[4];

        for (int p = 0; p < 5; p++) begin
            if (arbiter_grant[p]) begin
                grant_t entry;
                entry.at = now;
                entry.source = p;
                entry.cost = host_cost;
                entry.read = null;
                if (p < 4) begin
                    lag_read r = null;
                    if (request_queue[p].size() == 0) begin
                        fail($sformatf("grant of pipeline %0d with no request outstanding", p));
                    end else begin
                        r = request_queue[p].pop_front();
                        r.grant = now;
                        r.has_grant = 1;
                        entry.cost = r.words;
                        entry.read = r;
                        if (!(r.at_empty && r.has_arrival)) begin
                            if (r.has_edge && crossing_cycles >= 0)
                                r.arrival = r.first_edge + crossing_cycles * sram_period;
                            else
                                r.arrival = now - sram_period;
                        end
                        if (r.arrival >= now) begin
                            r.arrival = now - sram_period;
                            anomalies++;
                        end
                        split_wait(r);
                        response_queue[p].push_back(r);
                    end
                end
                grants.push_back(entry);
                if (grants.size() > 64) void'(grants.pop_front());
                if (entry.read != null) target_granted(entry.read);
                if (now >= trace_from && now < trace_to)
                    $display("grant %0.1f source %0d cost %0d", now, p, entry.cost);
            end
        end
        grant_before <= arbiter_grant;
    end

    // results
    longint forwarded [8];
    longint dropped [8];
    longint skipped_lookups [8];
    longint corrupted = 0;
    longint lookup_over = 0, wait_over = 0, latency_over = 0, lag_over = 0;
    bit [35:0] out_words [8][$];

    real    worst_lag = 0, worst_lag_runt = 0, worst_lag_chain = 0;
    int     worst_lag_serial = -1;
    real    lag_blocks[$];
    real    worst_lookup = 0, worst_lookup_all = 0;
    int     worst_lookup_index = -1;
    real    worst_wait = 0, worst_wait_all = 0, worst_wait_cycles = 0, worst_wait_cycles_all = 0;
    int     worst_wait_index = -1;
    longint near_target [3], near_all [3];
    longint waits_over_min = 0;
    real    idle_wait_min = 1.0e9, idle_wait_max = 0;
    real    worst_latency = 0, worst_latency_runt = 0, worst_latency_chain = 0, worst_latency_others = 0;
    int     worst_latency_serial = -1;
    longint count_latency = 0, count_latency_runt = 0, count_latency_chain = 0, count_latency_others = 0;
    longint count_lookups = 0, count_reads = 0, count_lag = 0;
    longint runts_looked_up = 0, strays_dropped = 0, credit_bound = 0, credit_bound_near = 0;
    real    sum_label_stage = 0, sum_hop_stage = 0, worst_label_stage = 0, worst_hop_stage = 0;
    real    sum_c = 0, sum_i = 0, sum_h = 0, sum_b = 0, sum_q = 0, sum_idle = 0;
    real    worst_c = 0, worst_i = 0, worst_h = 0, worst_b = 0, worst_q = 0;
    real    sum_ahead_sibling = 0, sum_ahead_own = 0;
    int     worst_ahead_sibling = 0, worst_ahead_own = 0, worst_ahead = 0;
    real    sum_wait_contended = 0, sum_wait_quiet = 0;
    longint count_contended = 0, count_quiet = 0;
    real    worst_read_c = 0, worst_read_i = 0, worst_read_h = 0, worst_read_b = 0, worst_read_q = 0;
    int     worst_read_sibling = 0, worst_read_own = 0, worst_read_kind = 0;

    // frames since the last looked-up runt on the same port, 0 if none within 16
    function automatic int runt_distance(lag_frame f);
        lag_frame back = f.previous;
        int n = 1;
        while (back != null && n <= 16) begin
            if (back.runt) return back.looked_up ? n : 0;
            back = back.previous;
            n++;
        end
        return 0;
    endfunction

    function automatic void frame_lag(lag_frame f);
        real lag;
        int distance;
        if (f.lag_done || !f.target || f.expect_reason != 0 || !f.looked_up || f.calibration) return;
        f.lag_done = 1;
        lag = f.done_time - (f.status_time - front_ns);
        distance = runt_distance(f);
        count_lag++;
        if (distance == 1) begin
            if (lag > worst_lag_runt) worst_lag_runt = lag;
            return;
        end
        if (distance > 1 && lag > worst_lag_chain) worst_lag_chain = lag;
        if (lag > worst_lag) begin
            worst_lag = lag;
            worst_lag_serial = f.serial;
        end
        while (lag_blocks.size() <= f.lookup_index / 1000) lag_blocks.push_back(0);
        if (lag > lag_blocks[f.lookup_index / 1000]) lag_blocks[f.lookup_index / 1000] = lag;
        if (lag > lag_max) begin
            lag_over++;
            fail($sformatf("context %0d frame %0d lag %0.1f ns over %0.1f ns (lookup %0d)", f.ctx, f.serial, lag,
                           lag_max, f.lookup_index));
        end
    endfunction

    function automatic void read_figures(lag_read r, bit target, bit contended);
        real wait_time = r.grant - r.written;
        real cycles = (r.grant - r.arrival) / sram_period;
        real derived = read_wait_min;
        count_reads++;
        if (wait_time > worst_wait_all) worst_wait_all = wait_time;
        if (cycles > worst_wait_cycles_all) worst_wait_cycles_all = cycles;
        for (int k = 0; k < 3; k++)
            if (wait_time >= derived * (1.0 - 0.05 * (1 << k))) near_all[k]++;
        if (wait_time > read_wait_max) begin
            wait_over++;
            fail($sformatf("context %0d read of %06x waited %0.1f ns, over %0.1f ns", 2 * r.pipe + r.ctx,
                           r.address, wait_time, read_wait_max));
        end
        if (r.interference == 0 && r.host == 0 && r.burst == 0 && r.own_queue == 0) begin
            if (wait_time < idle_wait_min) idle_wait_min = wait_time;
            if (wait_time > idle_wait_max) idle_wait_max = wait_time;
        end
        if (!target) return;
        for (int k = 0; k < 3; k++)
            if (wait_time >= derived * (1.0 - 0.05 * (1 << k))) near_target[k]++;
        if (wait_time >= read_wait_min) waits_over_min++;
        if (contended) sum_wait_contended += wait_time;
        else sum_wait_quiet += wait_time;
        sum_c += r.arrival - r.written;
        sum_i += r.interference;
        sum_h += r.host;
        sum_b += r.burst;
        sum_q += r.own_queue;
        sum_idle += r.idle;
        sum_ahead_sibling += r.ahead_sibling;
        sum_ahead_own += r.ahead_own;
        if (r.arrival - r.written > worst_c) worst_c = r.arrival - r.written;
        if (r.interference > worst_i) worst_i = r.interference;
        if (r.host > worst_h) worst_h = r.host;
        if (r.burst > worst_b) worst_b = r.burst;
        if (r.own_queue > worst_q) worst_q = r.own_queue;
        if (r.ahead_sibling > worst_ahead_sibling) worst_ahead_sibling = r.ahead_sibling;
        if (r.ahead_own > worst_ahead_own) worst_ahead_own = r.ahead_own;
        if (r.ahead_sibling + r.ahead_own > worst_ahead) worst_ahead = r.ahead_sibling + r.ahead_own;
        if (cycles > worst_wait_cycles) worst_wait_cycles = cycles;
        if (wait_time > worst_wait) begin
            worst_wait = wait_time;
            worst_wait_index = r.owner != null ? r.owner.index : -1;
            worst_read_c = r.arrival - r.written;
            worst_read_i = r.interference;
            worst_read_h = r.host;
            worst_read_b = r.burst;
            worst_read_q = r.own_queue;
            worst_read_sibling = r.ahead_sibling;
            worst_read_own = r.ahead_own;
            worst_read_kind = r.kind;
        end
    endfunction

    real    calibration_lookup = 0, calibration_label = 0, calibration_hop = 0;
    int     calibration_count = 0;

    function automatic void lookup_finished(lag_lookup lk);
        bit target = lk.ctx == target_context;
        lag_read reads [2];
        reads[0] = lk.label;
        reads[1] = lk.hop;
        if (phase == PHASE_CALIBRATE) begin
            if (lk.has_hop_last && lk.hop != null) begin
                calibration_count++;
                calibration_lookup += lk.hop_last - lk.request;
                calibration_label += lk.hop.written - lk.request;
                calibration_hop += lk.hop_last - lk.hop.written;
            end
            if (lk.frame != null) lk.frame.calibration = 1;
            return;
        end
        if (lk.has_hop_last) begin
            real total;
            total = lk.hop_last - lk.request;
            if (total > worst_lookup_all) worst_lookup_all = total;
            if (total > lookup_max) begin
                lookup_over++;
                fail($sformatf("context %0d lookup %0d took %0.1f ns, over %0.1f ns", lk.ctx, lk.index, total,
                               lookup_max));
            end
            if (target) begin
                real label_stage, hop_stage;
                count_lookups++;
                if (lk.contended) count_contended++;
                else count_quiet++;
                if (total > worst_lookup) begin
                    worst_lookup = total;
                    worst_lookup_index = lk.index;
                end
                label_stage = lk.hop.written - lk.request;
                hop_stage = lk.hop_last - lk.hop.written;
                sum_label_stage += label_stage;
                sum_hop_stage += hop_stage;
                if (label_stage > worst_label_stage) worst_label_stage = label_stage;
                if (hop_stage > worst_hop_stage) worst_hop_stage = hop_stage;
            end
        end
        foreach (reads[n])
            if (reads[n] != null)
                if (reads[n].has_grant) read_figures(reads[n], target, lk.contended);
        if (trace_lookups && target) begin
            $display("lookup %0d request %0.1f last word %0.1f done %0.1f frame %0d", lk.index, lk.request,
                     lk.hop_last, lk.done, lk.frame != null ? lk.frame.serial : -1);
            foreach (reads[n])
                if (reads[n] != null)
                    $display("  read %0d written %0.1f eligible %0.1f grant %0.1f wait %0.1f c %0.1f I %0.1f h %0.1f b %0.1f q %0.1f idle %0.1f ahead %0d/%0d",
                             n, reads[n].written, reads[n].arrival, reads[n].grant, reads[n].grant - reads[n].written,
                             reads[n].arrival - reads[n].written, reads[n].interference, reads[n].host,
                             reads[n].burst, reads[n].own_queue, reads[n].idle, reads[n].ahead_sibling,
                             reads[n].ahead_own);
        end
        if (lk.frame != null) begin
            lk.frame.done_time = lk.done;
            lk.frame.has_done = 1;
            if (lk.frame.has_status) frame_lag(lk.frame);
        end
    endfunction

    function automatic void compare_frame(int ctx, lag_frame f, realtime now);
        byte unsigned got[$];
        real latency, allowed;
        int distance;
        foreach (out_words[ctx][n]) begin
            bit [35:0] word;
            int count;
            word = out_words[ctx][n];
            count = word[35] ? word[33:32] + 1 : 4;
            for (int b = 0; b < count; b++)
                got.push_back(word[8*b +: 8]);
        end
        if (got.size() != f.expected.size()) begin
            corrupted++;
            fail($sformatf("context %0d frame %0d has %0d bytes, %0d expected", ctx, f.serial, got.size(),
                           f.expected.size()));
            return;
        end
        foreach (got[n])
            if (got[n] != f.expected[n]) begin
                corrupted++;
                fail($sformatf("context %0d frame %0d byte %0d is %02x, %02x expected", ctx, f.serial, n,
                               got[n], f.expected[n]));
                return;
            end

        if (f.calibration) return;
        latency = now - f.status_time + front_ns + back_ns;
        distance = runt_distance(f);
        // a frame further behind the runt has come closer by RUNT_DECAY_NS a frame
        if (distance == 0)
            allowed = latency_max;
        else if (distance == 1)
            allowed = latency_runt_max;
        else if (latency_runt_max - `RUNT_DECAY_NS * (distance - 1) > latency_max)
            allowed = latency_runt_max - `RUNT_DECAY_NS * (distance - 1);
        else
            allowed = latency_max;
        if (!f.target) begin
            count_latency_others++;
            if (latency > worst_latency_others) worst_latency_others = latency;
        end else if (distance == 1) begin
            count_latency_runt++;
            if (latency > worst_latency_runt) worst_latency_runt = latency;
        end else begin
            count_latency++;
            if (distance > 1) count_latency_chain++;
            if (distance > 1 && latency > worst_latency_chain) worst_latency_chain = latency;
            if (latency > worst_latency) begin
                worst_latency = latency;
                worst_latency_serial = f.serial;
            end
        end
        if (latency > allowed) begin
            latency_over++;
            fail($sformatf("context %0d frame %0d implied latency %0.1f ns over %0.1f ns%s", ctx, f.serial, latency,
                           allowed, distance > 0 ? $sformatf(", %0d behind a looked-up runt", distance) : ""));
        end
    endfunction

    // Outcomes of the output side come in frame order, but a frame that
    // needs no lookup is dropped by the parser and can report before frames
    // ahead of it. A drop therefore goes to the oldest frame whose status is
    // in and whose expected reason it is.
    function automatic void frame_outcome(int c, bit commit, int reason, realtime now);
        lag_frame f = null;
        int pick = -1;
        foreach (context_frames[c][n])
            if (pick < 0 && context_frames[c][n].has_status &&
                context_frames[c][n].expect_reason == (commit ? 0 : reason))
                pick = n;
        if (commit && pick > 0) begin
            fail($sformatf("context %0d frame %0d committed with frame %0d still open", c,
                           context_frames[c][pick].serial, context_frames[c][0].serial));
        end
        if (pick < 0) begin
            if (context_frames[c].size() == 0) begin
                fail($sformatf("context %0d %s with no frame open", c, commit ? "commit" : "drop"));
                return;
            end
            pick = 0;
            f = context_frames[c][0];
            corrupted++;
            if (commit)
                fail($sformatf("context %0d frame %0d committed, drop %0d expected", c, f.serial, f.expect_reason));
            else if (f.expect_reason == 0)
                fail($sformatf("context %0d frame %0d dropped with reason %0d, forwarding expected", c, f.serial,
                               reason));
            else
                fail($sformatf("context %0d frame %0d dropped with reason %0d, %0d expected", c, f.serial, reason,
                               f.expect_reason));
        end
        f = context_frames[c][pick];
        context_frames[c].delete(pick);
        f.finished = 1;
        if (commit) begin
            forwarded[c]++;
            if (f.expect_reason == 0) compare_frame(c, f, now);
        end else begin
            dropped[c]++;
            if (f.target && (f.no_lookup || f.fragment) && reason == f.expect_reason) strays_dropped++;
        end
        // a frame that ended without its lookup is no longer waiting for one
        foreach (lookup_frames[c][n])
            if (lookup_frames[c][n] == f) begin
                lookup_frames[c].delete(n);
                skipped_lookups[c]++;
                if (f.expect_reason == 0)
                    fail($sformatf("context %0d frame %0d ended without its lookup", c, f.serial));
                break;
            end
    endfunction

    // core side: requests, read writes, response words, dones and outcomes
    function automatic void lookup_requested(int c, realtime now);
        lag_lookup lk = new;
        lk.ctx = c;
        lk.index = int'(lookups[c]);
        lk.request = now;
        lookups[c]++;
        open_lookups[c].push_back(lk);
        if (open_lookups[c].size() > 2)
            fail($sformatf("context %0d has %0d lookups in flight", c, open_lookups[c].size()));
        if (!(credit_seen[c] && credit_last[c] >= now - 3.0 * 2.0 * core_half)) credit_has[c] = 0;
    endfunction

    function automatic void match_frame(int c, lag_lookup lk, lag_read r);
        forever begin
            lag_frame head = null;
            if (lookup_frames[c].size() == 0) begin
                fail($sformatf("context %0d label read of %05x with no frame waiting", c, r.address));
                break;
            end
            head = lookup_frames[c][0];
            if (r.address == {1'b0, head.top_label}) begin
                void'(lookup_frames[c].pop_front());
                if (head.no_lookup)
                    fail($sformatf("context %0d frame %0d needs no lookup and was looked up", c, head.serial));
                lk.frame = head;
                lk.contended = head.contended;
                head.looked_up = 1;
                head.request = lk.request;
                head.lookup_index = lk.index;
                if (head.runt && head.target) runts_looked_up++;
                if (head.has_parsed && c == target_context) begin
                    // a handoff that waited for a credit which came after the parse
                    if (CREDITS && credit_seen[c] && credit_last[c] > head.parsed &&
                        credit_last[c] <= lk.request) begin
                        credit_bound++;
                        if (credit_last[c] - head.parsed <= 48.0) credit_bound_near++;
                    end
                end
                if (head.has_parsed && lk.request - head.parsed < 40.0)
                    update(est_label[c], r.written - head.parsed);
                if (c == target_context && pattern == "worst" && phase == PHASE_MAIN) pair_shape(head, lk);
                break;
            end
            void'(lookup_frames[c].pop_front());
            skipped_lookups[c]++;
            if (!(head.runt || head.cut || head.no_lookup || head.fragment))
                fail($sformatf("context %0d frame %0d skipped its lookup", c, head.serial));
        end
    endfunction

    function automatic void read_written(int p, realtime now);
        bit [24:0] data = lk_req_data[25*p +: 25];
        int c = 2 * p + data[22];
        lag_read r = new;
        lag_lookup lk = null;
        r.pipe = p;
        r.ctx = data[22];
        r.kind = data[21];
        r.address = data[20:0];
        r.epoch = data[24:23];
        r.written = now;
        r.words = data[21] ? 4 : 1;
        r.at_empty = request_queue[p].size() == 0;
        foreach (request_queue[p][n]) begin
            if (request_queue[p][n].ctx == r.ctx) r.ahead_own++;
            else r.ahead_sibling++;
            r.ahead_reads.push_back(request_queue[p][n]);
        end
        if (c == target_context && phase == PHASE_MAIN) queue_shape(r);
        foreach (open_lookups[c][n])
            if (lk == null) begin
                if (r.kind == 0 && open_lookups[c][n].label == null) lk = open_lookups[c][n];
                if (r.kind == 1 && open_lookups[c][n].hop == null) lk = open_lookups[c][n];
            end
        if (lk == null) begin
            fail($sformatf("context %0d %s read with no lookup waiting for one", c, r.kind ? "next-hop" : "label"));
        end else if (r.kind == 0) begin
            lk.label = r;
            match_frame(c, lk, r);
        end else begin
            if (lk.label == null || lk.label.words_popped != 1 || lk.no_hop)
                fail($sformatf("context %0d next-hop read of lookup %0d before its label entry", c, lk.index));
            lk.hop = r;
            if (lk.label != null) update(est_hop[c], now - lk.label.written);
            if (lk.frame != null) begin
                lk.frame.hop_written = now;
                lk.frame.has_hop_written = 1;
            end
        end
        r.owner = lk;
        if (now >= trace_from && now < trace_to)
            $display("write %0.1f context %0d kind %0d address %06x lookup %0d queue %0d", now, c, r.kind, r.address,
                     lk != null ? lk.index : -1, request_queue[p].size());
        if (trace_aim && lk != null) begin
            if (c == target_context)
                $display("aim target kind %0d at %0.1f", r.kind, now);
            else if (lk.frame != null)
                if (lk.frame.aim_own != 0 && lk.frame.aim_kind == r.kind)
                    $display("aim ctx %0d kind %0d at %0.1f own error %0.1f target predicted %0.1f", c, r.kind,
                             now, now - lk.frame.aim_own, lk.frame.aim_target);
        end
        request_queue[p].push_back(r);
    endfunction

    // A word counts from the first cycle it shows, and is used at its pop.
    function automatic void response_word(int p, realtime now);
        bit [42:0] data = lk_rsp_data[43*p +: 43];
        lag_read r = null;
        if (!word_shown[p]) begin
            word_shown[p] = 1;
            shown_at[p] = now;
        end
        if (!lk_rsp_pop[p]) return;
        word_shown[p] = 0;
        if (response_queue[p].size() == 0) begin
            fail($sformatf("pipeline %0d response word with no read granted", p));
            return;
        end
        r = response_queue[p][0];
        if (data[40] != r.ctx || data[39] != r.kind || data[37:36] != 2'(r.words_popped) ||
            data[38] != (r.words_popped == r.words - 1) || data[42:41] != r.epoch)
            fail($sformatf("pipeline %0d response word %011x out of order", p, data));
        if (r.kind == 0 && !data[35] && r.owner != null) begin
            r.owner.no_hop = 1;
            fail($sformatf("pipeline %0d label entry %05x is not valid", p, r.address));
        end
        if (data[39] && data[38]) begin
            int c = 2 * p + data[40];
            lag_lookup first = null;
            foreach (open_lookups[c][n])
                if (first == null && !open_lookups[c][n].has_hop_last && open_lookups[c][n].hop != null)
                    first = open_lookups[c][n];
            if (first == null || first != r.owner) begin
                fail($sformatf("context %0d last next-hop word out of order", c));
            end else begin
                first.hop_last = shown_at[p];
                first.has_hop_last = 1;
            end
        end
        r.words_popped++;
        if (r.words_popped == r.words) begin
            r.popped = now;
            void'(response_queue[p].pop_front());
        end
    endfunction

    function automatic void lookup_done(int c, realtime now);
        lag_lookup lk = null;
        if (open_lookups[c].size() == 0) begin
            fail($sformatf("context %0d lookup done with none in flight", c));
            return;
        end
        lk = open_lookups[c].pop_front();
        lk.done = now;
        if (!lk.has_hop_last && !lk.no_hop)
            fail($sformatf("context %0d lookup %0d done before its last next-hop word", c, lk.index));
        lookup_finished(lk);
    endfunction

    function automatic void frame_parsed(int c, realtime now);
        lag_frame f = null;
        while (parse_frames[c].size() > 1 && parse_frames[c][0].has_status &&
               now - parse_frames[c][0].status_time > 3000.0)
            void'(parse_frames[c].pop_front());
        if (parse_frames[c].size() == 0) return;
        f = parse_frames[c].pop_front();
        f.parsed = now;
        f.has_parsed = 1;
        if (f.has_ready && !f.runt && !f.no_lookup) update(est_parse[c], now - f.ready);
    endfunction

    always @(posedge core_clk) begin
        realtime now;
        now = $realtime;
        if (!core_rst) begin
            for (int c = 0; c < 8; c++) begin
                if (probe_credit[c]) begin
                    if (credit_seen[c] && now - credit_last[c] > 600.0 && now - credit_last[c] < 700.0)
                        credit_period = now - credit_last[c];
                    credit_last[c] = now;
                    credit_seen[c] = 1;
                    credit_has[c] = 1;
                end
                if (probe_parsed[c] && !parsed_before[c]) frame_parsed(c, now);
                parsed_before[c] = probe_parsed[c];
                if (probe_request[c]) lookup_requested(c, now);
            end

            for (int p = 0; p < 4; p++)
                if (lk_req_valid[p]) read_written(p, now);

            for (int p = 0; p < 4; p++)
                if (lk_rsp_valid[p]) response_word(p, now);
                else word_shown[p] = 0;

            for (int c = 0; c < 8; c++)
                if (probe_done[c]) lookup_done(c, now);

            for (int c = 0; c < 8; c++) begin
                if (fb_wr[c]) begin
                    if (fb_start[c]) out_words[c].delete();
                    out_words[c].push_back(fb_data[36*c +: 36]);
                end
                if (fb_bf[c]) begin
                    int offset;
                    offset = fb_bf_offset[4*c +: 4];
                    if (offset < out_words[c].size())
                        out_words[c][offset][31:0] = fb_bf_data[32*c +: 32];
                    else
                        fail($sformatf("context %0d back-fill beyond the open frame", c));
                end
                if (ev_valid[c]) frame_outcome(c, 0, ev_reason[4*c +: 4], now);
                if (fb_commit[c]) frame_outcome(c, 1, 0, now);
            end
        end
    end

    // run
    int host_setup = 0;
    int  watch_failures = 0;
    real watch_worst [2];

    initial begin
        int timeout_us;
        phase = PHASE_SETUP;
        if (!$value$plusargs("frames=%d", target_frames)) target_frames = 600;
        if (!$value$plusargs("lookups=%d", required_lookups)) required_lookups = 500;
        if (!$value$plusargs("others=%s", others_mode)) others_mode = "aim";
        if (!$value$plusargs("pattern=%s", pattern)) pattern = "line";
        if (!$value$plusargs("host_spacing_ns=%d", host_spacing_ns)) host_spacing_ns = 5600;
        if (!$value$plusargs("victim_every=%d", victim_every)) victim_every = (pattern == "worst") ? 1 : 2;
        if (!$value$plusargs("aim=%s", aim_mode)) aim_mode = "mix";
        if (!$value$plusargs("worst_room=%d", worst_room)) worst_room = -1;
        if (!$value$plusargs("worst_victim=%s", worst_victim)) worst_victim = "both";
        void'($value$plusargs("stall_ns=%f", stall_ns));
        bad_expect = $test$plusargs("bad_expect");
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20 * target_frames + 2000;
        latency_max      = limit("latency_max_ns", `LATENCY_MAX_NS);
        latency_runt_max = limit("latency_runt_max_ns", `LATENCY_RUNT_MAX_NS);
        lag_max_enc      = limit("lag_max_enc_ns", `LAG_MAX_ENC_NS);
        lag_max_dec      = limit("lag_max_dec_ns", `LAG_MAX_DEC_NS);
        lookup_max       = limit("lookup_max_ns", `LOOKUP_MAX_NS);
        read_wait_max    = limit("read_wait_max_ns", `READ_WAIT_MAX_NS);
        read_wait_min    = limit("read_wait_min_ns", `READ_WAIT_MIN_NS);
        if (!$value$plusargs("weak_check=%d", weak_check)) weak_check = 1;
        front_ns         = limit("front_ns", `FRONT_NS);
        back_ns          = limit("back_ns", `BACK_NS);
        wait (clocks_set);
        lag_max = target_decap ? lag_max_dec : lag_max_enc;
        for (int c = 0; c < 8; c++) begin
            est_parse[c] = 40.0;
            est_label[c] = 30.0;
            est_hop[c] = 170.0;
            credit_has[c] = 1;
        end
        target_sample = target_frame(0);
        if (others_mode != "aim" && others_mode != "flood" && others_mode != "off") begin
            $display("FAIL unknown +others=%s (aim, flood or off)", others_mode);
            $finish;
        end
        if (pattern != "line" && pattern != "gap" && pattern != "runt" && pattern != "credit" &&
            pattern != "worst") begin
            $display("FAIL unknown +pattern=%s (line, gap, runt, credit or worst)", pattern);
            $finish;
        end
        if (worst_victim != "both" && worst_victim != "first" && worst_victim != "second") begin
            $display("FAIL unknown +worst_victim=%s (both, first or second)", worst_victim);
            $finish;
        end
        $display("lag: image %s, target context %0d (%s of pipeline %0d), sibling context %0d, pattern %s, others %s, seed %0d",
                 UDP ? "UDP" : "GRE", target_context, target_decap ? "decapsulating" : "encapsulating",
                 target_context / 2, sibling_context, pattern, others_mode, seed);
        $display("lag: clocks core %0.6f ns, sram %0.6f ns, reg %0.6f ns, target port %0d at %0d ppm, credit probes %s",
                 2 * core_half, 2 * sram_half, 2 * reg_half, target_port, rx_ppm[target_port], CREDITS ? "on" : "off");
        $display("lag: limits lag %0.0f ns, lookup %0.0f ns, read wait %0.0f ns (at least %0.0f ns required), latency %0.0f ns, behind a looked-up runt %0.0f ns, front %0.0f ns, back %0.0f ns",
                 lag_max, lookup_max, read_wait_max, read_wait_min, latency_max, latency_runt_max, front_ns, back_ns);
        $display("lag: frame end e = status entry write - front; lag = lk_done - e; lookup = lk_req to the last next-hop word shown at the pipeline, in order per context");
        $display("lag: read wait = grant - request write; latency = commit - status write + front + back; label stage = lk_req to the next-hop read write, next-hop stage = to the last word");

        fork
            begin
                #(timeout_us * 1000.0);
                $display("FAIL time-out after %0d us of simulated time", timeout_us);
                $finish;
            end
        join_none

        // tables through the host crossing, next hops before the labels that name them
        wait (!core_rst && !reg_rst && !sram_rst);
        wait (lk_up == 4'hF && host_up);
        host_queue.push_back(hop_write(TARGET_HOP, hop_port(TARGET_HOP), hop_mac(TARGET_HOP), hop_ip(TARGET_HOP)));
        for (int c = 0; c < 8; c++)
            host_queue.push_back(hop_write(100 + c, hop_port(100 + c), hop_mac(100 + c), hop_ip(100 + c)));
        for (int k = 0; k < TARGET_LABELS; k++)
            host_queue.push_back(label_write(target_label(k)));
        for (int c = 0; c < 8; c++)
            for (int k = 0; k < CONTEXT_LABELS; k++)
                host_queue.push_back(label_write(context_label(c, k)));
        host_setup = host_queue.size();
        while (host_done != host_setup) #100;
        #1000;

        // the target alone gives the uncontended figures
        phase = PHASE_CALIBRATE;
        while (calibration_sent != CALIBRATION_FRAMES || current[target_port] != null ||
               lookups[target_context] != CALIBRATION_FRAMES || open_lookups[target_context].size() != 0) #100;
        #2000;
        $display("lag: calibration mean lookup %0.1f ns, label stage %0.1f ns, next-hop stage %0.1f ns (%0d lookups), parse %0.1f ns, label write %0.1f ns, crossing %0.1f ns (%0d SRAM cycles after the first edge)",
                 calibration_lookup / (calibration_count > 0 ? calibration_count : 1),
                 calibration_label / (calibration_count > 0 ? calibration_count : 1),
                 calibration_hop / (calibration_count > 0 ? calibration_count : 1), calibration_count,
                 est_parse[target_context],
                 est_label[target_context], crossing_estimate, crossing_cycles);

        host_spacing = host_spacing_ns;
        stall_from = $realtime + 50000.0;
        phase = PHASE_MAIN;
        while (target_sent != target_frames || current[target_port] != null || planned[target_port] != null) #100;
        stopping = 1;
        #40000;
        phase = PHASE_DRAIN;
        #20000;
        report();
        $finish;
    end

    function automatic void report();
        int  checks = 0;
        longint lost = 0;
        longint other_lookups = 0;
        longint all_overflows = 0;
        longint all_forwarded = 0, all_dropped = 0;
        real n = count_reads > 0 ? count_lookups * 2 : 1;
        real m = count_lookups > 0 ? count_lookups : 1;
        string summary;

        for (int c = 0; c < 8; c++) begin
            lost += context_frames[c].size() + open_lookups[c].size();
            if (context_frames[c].size() + open_lookups[c].size() > 0)
                $display("context %0d: %0d frames without an outcome (first serial %0d), %0d lookups not done", c,
                         context_frames[c].size(), context_frames[c].size() > 0 ? context_frames[c][0].serial : -1,
                         open_lookups[c].size());
            if (c != target_context) other_lookups += lookups[c];
            all_forwarded += forwarded[c];
            all_dropped += dropped[c];
        end
        foreach (overflows[i]) all_overflows += overflows[i];

        $display("frames sent per port %0d %0d %0d %0d %0d %0d %0d %0d", frames_sent[0], frames_sent[1],
                 frames_sent[2], frames_sent[3], frames_sent[4], frames_sent[5], frames_sent[6], frames_sent[7]);
        $display("lookups per context %0d %0d %0d %0d %0d %0d %0d %0d", lookups[0], lookups[1], lookups[2],
                 lookups[3], lookups[4], lookups[5], lookups[6], lookups[7]);
        $display("frames ended without a lookup per context %0d %0d %0d %0d %0d %0d %0d %0d", skipped_lookups[0],
                 skipped_lookups[1], skipped_lookups[2], skipped_lookups[3], skipped_lookups[4], skipped_lookups[5],
                 skipped_lookups[6], skipped_lookups[7]);
        $display("aimed launches per context %0d %0d %0d %0d %0d %0d %0d %0d, unaimed %0d %0d %0d %0d %0d %0d %0d %0d",
                 aimed[0], aimed[1], aimed[2], aimed[3], aimed[4], aimed[5], aimed[6], aimed[7], unaimed[0],
                 unaimed[1], unaimed[2], unaimed[3], unaimed[4], unaimed[5], unaimed[6], unaimed[7]);
        $display("host commands %0d (clears %0d, writes %0d, %0d of them aimed), host path %0.1f ns to eligible",
                 host_done, host_clears, host_writes, host_writes_aimed, host_delay);
        $display("crossing %0d SRAM cycles after the first edge, %0d heads off that, %0d arrivals past their grant, %0d bursts without a grant",
                 crossing_cycles, crossing_spread, anomalies, phantom_bursts);
        $display("counts: target lookups %0d, other lookups %0d, forwarded %0d, dropped %0d, target forwarded %0d, overflows %0d, missed %0d, lost %0d, corrupted %0d",
                 count_lookups, other_lookups, all_forwarded, all_dropped, forwarded[target_context], all_overflows,
                 missed_frames[target_port], lost, corrupted);
        $display("pattern %s: strays sent %0d (runs of two or more %0d), dropped %0d; runts sent %0d, looked up %0d; pairs aligned to the credit grid %0d; handoffs after a credit %0d, within 48 ns of the parse %0d",
                 pattern, strays_sent, stray_runs, strays_dropped, runts_sent, runts_looked_up, pairs_aligned,
                 credit_bound, credit_bound_near);
        foreach (lag_blocks[b])
            $display("lag block %0d (lookups %0d to %0d): worst lag %0.1f ns", b, 1000 * b, 1000 * b + 999,
                     lag_blocks[b]);
        $display("worst lag %0.1f ns (frame %0d), limit %0.0f ns; directly behind a looked-up runt %0.1f ns, further behind %0.1f ns",
                 worst_lag, worst_lag_serial, lag_max, worst_lag_runt, worst_lag_chain);
        $display("worst lookup %0.1f ns (lookup %0d), all contexts %0.1f ns, limit %0.0f ns",
                 worst_lookup, worst_lookup_index, worst_lookup_all, lookup_max);
        $display("worst read wait %0.1f ns (lookup %0d, %s read), %0.1f SRAM cycles eligible to grant against the proven %0d; all contexts %0.1f ns, %0.1f cycles; limit %0.0f ns",
                 worst_wait, worst_wait_index, worst_read_kind ? "next-hop" : "label", worst_wait_cycles,
                 worst_read_kind ? `HOP_WAIT_CYCLES : `LABEL_WAIT_CYCLES, worst_wait_all, worst_wait_cycles_all, read_wait_max);
        $display("worst read wait is %0.1f%% of the proven %0.0f ns; target reads within 5%%, 10%%, 20%%: %0d %0d %0d; all reads %0d %0d %0d",
                 100.0 * worst_wait / read_wait_min, read_wait_min, near_target[0], near_target[1], near_target[2],
                 near_all[0], near_all[1], near_all[2]);
        $display("worst read split ns: crossing %0.1f, I %0.1f, h %0.1f, b %0.1f, q %0.1f, reads ahead %0d sibling %0d own; reads that met nothing waited %0.1f to %0.1f ns",
                 worst_read_c, worst_read_i, worst_read_h, worst_read_b, worst_read_q, worst_read_sibling,
                 worst_read_own, idle_wait_min, idle_wait_max);
        $display("worst implied latency %0.1f ns (frame %0d, %0d frames), limit %0.0f ns; behind a looked-up runt %0.1f ns (%0d frames), limit %0.0f ns; further behind %0.1f ns (%0d frames); other ports %0.1f ns (%0d frames)",
                 worst_latency, worst_latency_serial, count_latency, latency_max, worst_latency_runt,
                 count_latency_runt, latency_runt_max, worst_latency_chain, count_latency_chain,
                 worst_latency_others, count_latency_others);
        $display("stages worst/mean ns: label %0.1f/%0.1f, next hop %0.1f/%0.1f",
                 worst_label_stage, sum_label_stage / m, worst_hop_stage, sum_hop_stage / m);
        $display("reads worst/mean ns: crossing %0.1f/%0.1f, I %0.1f/%0.1f, h %0.1f/%0.1f, b %0.1f/%0.1f, q %0.1f/%0.1f, idle -/%0.1f; ahead sibling %0d/%0.2f, own %0d/%0.2f, both %0d",
                 worst_c, sum_c / n, worst_i, sum_i / n, worst_h, sum_h / n, worst_b, sum_b / n, worst_q, sum_q / n,
                 sum_idle / n, worst_ahead_sibling, sum_ahead_sibling / n, worst_ahead_own, sum_ahead_own / n,
                 worst_ahead);
        if (pattern == "credit")
            $display("mean read wait ns: contended lookups %0.1f (%0d), uncontended %0.1f (%0d)",
                     sum_wait_contended / (count_contended > 0 ? 2 * count_contended : 1), count_contended,
                     sum_wait_quiet / (count_quiet > 0 ? 2 * count_quiet : 1), count_quiet);

        if (pattern == "worst") begin
            $display("worst label read %0.1f ns, %0.1f SRAM cycles eligible to grant, %0.1f%% of the proven %0d ns (%0d cycles)",
                     kind_worst_ns[0], kind_worst_cycles[0], 100.0 * kind_worst_ns[0] / `LABEL_WAIT_MIN_NS,
                     `LABEL_WAIT_MIN_NS, `LABEL_WAIT_CYCLES);
            $display("worst next-hop read %0.1f ns, %0.1f SRAM cycles eligible to grant, %0.1f%% of the proven %0d ns (%0d cycles)",
                     kind_worst_ns[1], kind_worst_cycles[1], 100.0 * kind_worst_ns[1] / `HOP_WAIT_MIN_NS,
                     `HOP_WAIT_MIN_NS, `HOP_WAIT_CYCLES);
            $display("worst pattern queue at the target reads' writes, reads ahead 0/1/2/3 or more: label %0d %0d %0d %0d, next hop %0d %0d %0d %0d; own next-hop read ahead %0d, own label read ahead %0d, both sibling reads ahead %0d, three ahead as in the proof %0d",
                     shape_count[0][0], shape_count[0][1], shape_count[0][2], shape_count[0][3], shape_count[1][0],
                     shape_count[1][1], shape_count[1][2], shape_count[1][3], shape_own_hop, shape_own_label,
                     shape_sibling_both, shape_three);
            $display("worst pattern pairs %0d: second handoff within 4 cycles of the first one's next-hop write %0d, at best %0.1f ns after it; second frame parsed before that write %0d, at best %0.1f ns after it (mean %0.1f ns); first label stage worst %0.1f ns; most next-hop grants of one other pipeline in one target read's wait %0d",
                     pair_count, pair_adjacent, pair_handoff_best, pair_parsed_before, pair_parse_best,
                     pair_parse_sum / (pair_count > 0 ? pair_count : 1), pair_stage_worst, other_hops_most);
            for (int k = 0; k < 2; k++) begin
                string kind;
                if (k) kind = "next-hop";
                else kind = "label";
                $display("grant order around the worst %s read (%s), SRAM cycles from its eligible cycle:", kind,
                         kind_worst_read[k]);
                foreach (kind_worst_order[k][n])
                    $display("  %s", kind_worst_order[k][n]);
            end
        end

        // checks
        checks++;
        if (events != 0) check_fail($sformatf("events: %0d failures during the run, the first ones above", events));
        checks++;
        if (count_lag == 0) check_fail("lag: none measured");
        else if (lag_over != 0)
            check_fail($sformatf("lag: %0d frames over %0.1f ns, worst %0.1f ns", lag_over, lag_max, worst_lag));
        checks++;
        if (count_lookups == 0) check_fail("lookup: no target lookup measured");
        else if (lookup_over != 0)
            check_fail($sformatf("lookup: %0d lookups over %0.1f ns, worst %0.1f ns", lookup_over, lookup_max,
                                 worst_lookup_all));
        checks++;
        if (count_reads == 0) check_fail("read wait: no read measured");
        else if (wait_over != 0)
            check_fail($sformatf("read wait: %0d reads over %0.1f ns, worst %0.1f ns", wait_over, read_wait_max,
                                 worst_wait_all));
        checks++;
        if (count_latency + count_latency_runt == 0) check_fail("latency: no target frame forwarded");
        else if (latency_over != 0)
            check_fail($sformatf("latency: %0d frames over their limit (%0.1f ns, %0.1f ns directly behind a looked-up runt)",
                                 latency_over, latency_max, latency_runt_max));
        checks++;
        if (lost != 0) check_fail($sformatf("outcome: %0d frames or lookups without an outcome", lost));
        checks++;
        if (corrupted != 0) check_fail($sformatf("frames: %0d frames corrupted or wrongly dropped", corrupted));
        checks++;
        if (all_overflows != 0) check_fail($sformatf("overflow: %0d receive FIFO overflows", all_overflows));
        checks++;
        if (count_lookups < required_lookups)
            check_fail($sformatf("lookups: %0d target lookups, %0d required", count_lookups, required_lookups));
        checks++;
        if (host_done <= host_setup) check_fail("host: no table command ran during the traffic");
        checks++;
        case (pattern)
            "gap":
                if (strays_dropped < target_frames / 10 || stray_runs < target_frames / 100)
                    check_fail($sformatf("weak pattern: %0d strays dropped, %0d runs of two or more", strays_dropped,
                                         stray_runs));
            "runt":
                if (count_latency_runt < target_frames / 20)
                    check_fail($sformatf("weak pattern: %0d good frames directly behind a looked-up runt",
                                         count_latency_runt));
            "credit":
                if (!CREDITS) check_fail("weak pattern: this RTL tree has no lookup credits");
                else if (credit_bound_near < target_frames / 10 || count_contended == 0 || count_quiet == 0)
                    check_fail($sformatf("weak pattern: %0d handoffs with their credit within 48 ns of the parse",
                                         credit_bound_near));
            // +weak_check=0 reports the proven figures' miss without failing on it
            "worst":
                if (kind_worst_ns[0] < `LABEL_WAIT_MIN_NS && kind_worst_ns[1] < `HOP_WAIT_MIN_NS) begin
                    if (weak_check)
                        check_fail($sformatf("weak run: worst pattern label read %0.1f ns under %0d ns, next-hop read %0.1f ns under %0d ns",
                                             kind_worst_ns[0], `LABEL_WAIT_MIN_NS, kind_worst_ns[1],
                                             `HOP_WAIT_MIN_NS));
                    else
                        $display("note: weak-run check not applied, worst pattern label read %0.1f ns under %0d ns, next-hop read %0.1f ns under %0d ns",
                                 kind_worst_ns[0], `LABEL_WAIT_MIN_NS, kind_worst_ns[1], `HOP_WAIT_MIN_NS);
                end
            default:
                // +weak_check=0 reports the worst wait against the derived one without failing on it
                if (worst_wait < read_wait_min && weak_check)
                    check_fail($sformatf("weak run: worst target read wait %0.1f ns under %0.1f ns", worst_wait,
                                         read_wait_min));
                else if (worst_wait < read_wait_min)
                    $display("note: weak-run check not applied, worst target read wait %0.1f ns under %0.1f ns",
                             worst_wait, read_wait_min);
        endcase

        // stage times and the proof's read environment, all four pipelines
        checks++;
        lookup_watch[0].check.close();
        lookup_watch[1].check.close();
        lookup_watch[2].check.close();
        lookup_watch[3].check.close();
        $display("watch %s", lookup_watch[0].check.summary());
        $display("watch %s", lookup_watch[1].check.summary());
        $display("watch %s", lookup_watch[2].check.summary());
        $display("watch %s", lookup_watch[3].check.summary());
        watch_failures = lookup_watch[0].check.failures() + lookup_watch[1].check.failures() +
                         lookup_watch[2].check.failures() + lookup_watch[3].check.failures();
        for (int s = 0; s < 2; s++) begin
            real worst [4];
            worst[0] = lookup_watch[0].check.worst_own[s];
            worst[1] = lookup_watch[1].check.worst_own[s];
            worst[2] = lookup_watch[2].check.worst_own[s];
            worst[3] = lookup_watch[3].check.worst_own[s];
            watch_worst[s] = 0;
            foreach (worst[p])
                if (worst[p] > watch_worst[s]) watch_worst[s] = worst[p];
        end
        $display("stages own worst: label %0.2f, next hop %0.2f core cycles, limits %0.0f and %0.0f",
                 watch_worst[0], watch_worst[1], lookup_watch[0].check.label_max, lookup_watch[0].check.hop_max);
        if (watch_failures != 0)
            check_fail($sformatf("lookup watch: %0d failures, the first ones above", watch_failures));
        $display("checks %0d, failures %0d", checks, failures);
        if (failures == 0 && checks == 12) $display("PASS");
    endfunction
endmodule
