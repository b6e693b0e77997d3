// One pipeline: the encapsulating context of MPLS port INDEX, the
// decapsulating context of core port INDEX+4, and their shared lookup.
//
// The phase bit toggles every cycle. The encapsulating context steps while it
// is 0 and the decapsulating one while it is 1, so each context's outputs
// change in the cycle after its step. We take frame-buffer actions and events
// in exactly that cycle and register them, which gives one action per step
// even from a context that holds its outputs until its next step.

module gw_pipeline #(
    parameter VARIANT = 0,
    parameter INDEX = 0
) (
    input              clk,
    input              rst,

    // receive FIFOs, 0 encapsulating, 1 decapsulating
    input      [73:0]  rx_entry,
    input      [1:0]   rx_valid,
    output     [1:0]   rx_pop,
    input      [1:0]   rx_down,

    input      [383:0] cfg_port_mac,
    input              cfg_fwd_enable,
    input      [2:0]   cfg_groups,
    input      [31:0]  cfg_tunnel_src,
    input      [7:0]   cfg_tunnel_ttl,
    input      [31:0]  cfg_local_ip,
    input      [3:0]   cfg_punt_enable,
    input      [39:0]  cfg_punt_rate,
    input      [47:0]  cfg_punt_burst,
    input      [15:0]  cfg_core_mtu,

    // lookup crossing
    output             lk_req_valid,
    output     [24:0]  lk_req_data,
    input              lk_req_ready,
    input              lk_rsp_valid,
    input      [42:0]  lk_rsp_data,
    output             lk_rsp_pop,
    input              lk_up,

    // frame-buffer writers, 0 encapsulated group, 1 decapsulated group
    output reg [1:0]   fb_wr,
    output reg [1:0]   fb_start,
    output reg [3:0]   fb_ring,
    output reg [71:0]  fb_data,
    output reg [1:0]   fb_bf,
    output reg [7:0]   fb_bf_offset,
    output reg [63:0]  fb_bf_data,
    output reg [1:0]   fb_commit,
    output reg [1:0]   fb_abort,

    output reg [1:0]   ev_valid,
    output reg [7:0]   ev_reason,

    // punt rings, bit 2c+part of context c (0 encapsulating) and part
    // (0 control, 1 exception)
    output     [3:0]   punt_waits,
    output     [31:0]  punt_head,
    input              punt_read_context,
    input      [8:0]   punt_read_address,
    output     [35:0]  punt_read_data,
    input      [3:0]   punt_free,
    input      [8:0]   punt_free_words,
    output     [1:0]   punt_punted,
    output     [1:0]   punt_refused
);

    // configuration copies
    // The configuration registers sit with the host port at the bottom edge,
    // so each pipeline takes its own registered copy. Most values change only
    // while forwarding is off or the ports are idle, so the extra cycle is free.
    // The group bits can change under traffic, and the lookup samples them
    // once a frame, so a frame sees them one cycle later and still whole.
    reg [47:0]  encap_own_mac, decap_own_mac;
    reg [383:0] port_mac;
    reg         fwd_enable;
    reg [2:0]   groups;
    reg [31:0]  tunnel_src, local_ip;
    reg [7:0]   tunnel_ttl;
    reg [3:0]   punt_enable;
    reg [39:0]  punt_rate;
    reg [47:0]  punt_burst;
    reg [15:0]  core_mtu;

    // The four pipelines' copies are identical flops, and synthesis merges
    // them into one unless the flops themselves carry keep. A keep on the regs
    // only keeps the net names, so it goes on the always block.
    (* keep *)
    always @(posedge clk) begin
        encap_own_mac <= cfg_port_mac[48*INDEX +: 48];
        decap_own_mac <= cfg_port_mac[48*(INDEX+4) +: 48];
        port_mac      <= cfg_port_mac;
        fwd_enable    <= cfg_fwd_enable;
        groups        <= cfg_groups;
        tunnel_src    <= cfg_tunnel_src;
        tunnel_ttl    <= cfg_tunnel_ttl;
        local_ip      <= cfg_local_ip;
        punt_enable   <= cfg_punt_enable;
        punt_rate     <= cfg_punt_rate;
        punt_burst    <= cfg_punt_burst;
        core_mtu      <= cfg_core_mtu;
    end


    // step copies, one per group of each context: receive, delay FIFO, parse
    // and output. Each copy is its own toggle, so no single flip-flop drives a
    // whole context. A toggle reads its own output, so synthesis has no two
    // flops with the same input to merge.
    reg phase;
    reg [3:0] encap_step;
    reg [3:0] decap_step;

    always @(posedge clk)
        if (rst) begin
            phase <= 1'b0;
            encap_step <= 4'b1111;
            decap_step <= 4'b0000;
        end else begin
            phase <= ~phase;
            encap_step <= ~encap_step;
            decap_step <= ~decap_step;
        end

    // cycle after each context's step
    wire [1:0] take = {~phase, phase};

    wire [1:0]   lk_req;
    wire [159:0] lk_stack;
    wire [1:0]   lk_done;
    wire [1:0]   lk_ending;
    wire [1:0]   lk_ready;
    wire [1:0]   lk_accept;
    wire [3:0]   lk_status;
    wire [1:0]   lk_pop;
    wire [39:0]  lk_label;
    wire [5:0]   lk_port;
    wire [95:0]  lk_mac;
    wire [63:0]  lk_ip;
    wire [63:0]  lk_hash;

    // lk_depth is not needed because absent labels are already zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]   lk_depth;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0]   ctx_wr;
    wire [3:0]   ctx_ring;
    wire [71:0]  ctx_data;
    wire [7:0]   ctx_bf_offset;
    wire [63:0]  ctx_bf_data;
    wire [1:0]   ctx_start;
    wire [1:0]   ctx_bf;
    wire [1:0]   ctx_commit;
    wire [1:0]   ctx_abort;
    wire [1:0]   ctx_ev_valid;
    wire [7:0]   ctx_ev_reason;

    wire [1:0]   copy_valid;
    wire [1:0]   copy_sof;
    wire [1:0]   copy_eof;
    wire [3:0]   copy_bytes;
    wire [63:0]  copy_data;
    wire [1:0]   decide;
    wire [7:0]   decide_class;

    gw_encap #(.VARIANT(VARIANT)) encap (
        .clk          (clk),
        .rst          (rst),
        .step_receive (encap_step[0]),
        .step_fifo    (encap_step[1]),
        .step_parse   (encap_step[2]),
        .step_output  (encap_step[3]),
        .rx_entry     (rx_entry[36:0]),
        .rx_valid     (rx_valid[0]),
        .rx_pop       (rx_pop[0]),
        .rx_down      (rx_down[0]),
        .own_mac      (encap_own_mac),
        .port_mac     (port_mac),
        .fwd_enable   (fwd_enable),
        .tunnel_src   (tunnel_src),
        .tunnel_ttl   (tunnel_ttl),
        .local_ip     (local_ip),
        .core_mtu     (core_mtu),
        .lk_req       (lk_req[0]),
        .lk_stack     (lk_stack[79:0]),
        .lk_depth     (lk_depth[2:0]),
        .lk_done      (lk_done[0]),
        .lk_ending    (lk_ending[0]),
        .lk_ready     (lk_ready[0]),
        .lk_accept    (lk_accept[0]),
        .lk_status    (lk_status[1:0]),
        .lk_pop       (lk_pop[0]),
        .lk_label     (lk_label[19:0]),
        .lk_port      (lk_port[2:0]),
        .lk_mac       (lk_mac[47:0]),
        .lk_ip        (lk_ip[31:0]),
        .lk_hash      (lk_hash[31:0]),
        .fb_wr        (ctx_wr[0]),
        .fb_start     (ctx_start[0]),
        .fb_ring      (ctx_ring[1:0]),
        .fb_data      (ctx_data[35:0]),
        .fb_bf        (ctx_bf[0]),
        .fb_bf_offset (ctx_bf_offset[3:0]),
        .fb_bf_data   (ctx_bf_data[31:0]),
        .fb_commit    (ctx_commit[0]),
        .fb_abort     (ctx_abort[0]),
        .ev_valid     (ctx_ev_valid[0]),
        .ev_reason    (ctx_ev_reason[3:0]),
        .punt_copy    (copy_valid[0]),
        .punt_sof     (copy_sof[0]),
        .punt_eof     (copy_eof[0]),
        .punt_bytes   (copy_bytes[1:0]),
        .punt_data    (copy_data[31:0]),
        .punt_decide  (decide[0]),
        .punt_class   (decide_class[3:0])
    );

    gw_decap #(.VARIANT(VARIANT)) decap (
        .clk          (clk),
        .rst          (rst),
        .step_receive (decap_step[0]),
        .step_fifo    (decap_step[1]),
        .step_parse   (decap_step[2]),
        .step_output  (decap_step[3]),
        .rx_entry     (rx_entry[73:37]),
        .rx_valid     (rx_valid[1]),
        .rx_pop       (rx_pop[1]),
        .rx_down      (rx_down[1]),
        .own_mac      (decap_own_mac),
        .port_mac     (port_mac),
        .fwd_enable   (fwd_enable),
        .tunnel_src   (tunnel_src),
        .tunnel_ttl   (tunnel_ttl),
        .local_ip     (local_ip),
        .lk_req       (lk_req[1]),
        .lk_stack     (lk_stack[159:80]),
        .lk_depth     (lk_depth[5:3]),
        .lk_done      (lk_done[1]),
        .lk_ending    (lk_ending[1]),
        .lk_ready     (lk_ready[1]),
        .lk_accept    (lk_accept[1]),
        .lk_status    (lk_status[3:2]),
        .lk_pop       (lk_pop[1]),
        .lk_label     (lk_label[39:20]),
        .lk_port      (lk_port[5:3]),
        .lk_mac       (lk_mac[95:48]),
        .lk_ip        (lk_ip[63:32]),
        .lk_hash      (lk_hash[63:32]),
        .fb_wr        (ctx_wr[1]),
        .fb_start     (ctx_start[1]),
        .fb_ring      (ctx_ring[3:2]),
        .fb_data      (ctx_data[71:36]),
        .fb_bf        (ctx_bf[1]),
        .fb_bf_offset (ctx_bf_offset[7:4]),
        .fb_bf_data   (ctx_bf_data[63:32]),
        .fb_commit    (ctx_commit[1]),
        .fb_abort     (ctx_abort[1]),
        .ev_valid     (ctx_ev_valid[1]),
        .ev_reason    (ctx_ev_reason[7:4]),
        .punt_copy    (copy_valid[1]),
        .punt_sof     (copy_sof[1]),
        .punt_eof     (copy_eof[1]),
        .punt_bytes   (copy_bytes[3:2]),
        .punt_data    (copy_data[63:32]),
        .punt_decide  (decide[1]),
        .punt_class   (decide_class[7:4])
    );

    gw_lookup lookup (
        .clk          (clk),
        .rst          (rst),
        .phase        (phase),
        .req          (lk_req),
        .label_stack  (lk_stack),
        .done         (lk_done),
        .ending       (lk_ending),
        .ready        (lk_ready),
        .accept       (lk_accept),
        .status       (lk_status),
        .pop          (lk_pop),
        .label        (lk_label),
        .port         (lk_port),
        .mac          (lk_mac),
        .ip           (lk_ip),
        .hash         (lk_hash),
        .lk_req_valid (lk_req_valid),
        .lk_req_data  (lk_req_data),
        .lk_req_ready (lk_req_ready),
        .lk_rsp_valid (lk_rsp_valid),
        .lk_rsp_data  (lk_rsp_data),
        .lk_rsp_pop   (lk_rsp_pop),
        .lk_up        (lk_up),
        .groups       (groups)
    );

    // frame-buffer actions, registered on their way to the groups
    always @(posedge clk) begin
        if (rst) begin
            fb_wr <= 2'b00;
            fb_start <= 2'b00;
            fb_bf <= 2'b00;
            fb_commit <= 2'b00;
            fb_abort <= 2'b00;
        end else begin
            fb_wr <= ctx_wr & take;
            fb_start <= ctx_start & take;
            fb_bf <= ctx_bf & take;
            fb_commit <= ctx_commit & take;
            fb_abort <= ctx_abort & take;
        end
    end

    always @(posedge clk) begin
        fb_ring <= ctx_ring;
        fb_data <= ctx_data;
        fb_bf_offset <= ctx_bf_offset;
        fb_bf_data <= ctx_bf_data;
    end

    // events
    always @(posedge clk) begin
        if (rst)
            ev_valid <= 2'b00;
        else
            ev_valid <= ctx_ev_valid & take;
    end

    always @(posedge clk)
        ev_reason <= ctx_ev_reason;

    // punt rings, one per context
    wire [71:0] ring_data;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : punt
            gw_punt_ring ring (
                .clk          (clk),
                .rst          (rst),
                .copy_valid   (copy_valid[c]),
                .copy_sof     (copy_sof[c]),
                .copy_eof     (copy_eof[c]),
                .copy_bytes   (copy_bytes[2*c +: 2]),
                .copy_data    (copy_data[32*c +: 32]),
                .decide       (decide[c]),
                .decide_class (decide_class[4*c +: 4]),
                .enable       (punt_enable),
                .rate         (punt_rate),
                .burst        (punt_burst),
                .read_address (punt_read_address),
                .read_data    (ring_data[36*c +: 36]),
                .free         (punt_free[2*c +: 2]),
                .free_words   (punt_free_words),
                .waits        (punt_waits[2*c +: 2]),
                .head         (punt_head[16*c +: 16]),
                .punted       (punt_punted[c]),
                .refused      (punt_refused[c])
            );
        end
    endgenerate

    // The rings return a word three cycles after its address, and the context
    // select follows it by as many.
    reg [2:0] read_context;

    always @(posedge clk)
        read_context <= {read_context[1:0], punt_read_context};

    assign punt_read_data = read_context[2] ? ring_data[71:36] : ring_data[35:0];

endmodule
