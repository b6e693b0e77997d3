// Gateway core: four pipelines, eight frame-buffer groups, eight egress ports,
// the punt server and the inject slots.
//
// Group 2p holds what pipeline p encapsulates, one ring per core port (4 to 7),
// and group 2p+1 what it decapsulates, one ring per MPLS port (0 to 3). Egress
// port e reads ring e mod 4 of the four groups of its side, in slot e mod 4 of
// a counter shared by every port, so no group is read twice in one cycle. The
// inject slots are each port's fifth source and are read in the same slot.

module gw_core #(
    parameter VARIANT = 0
) (
    input              clk,
    input              rst,

    input      [295:0] rx_entry,
    input      [7:0]   rx_valid,
    output     [7:0]   rx_pop,
    input      [7:0]   rx_down,

    output     [7:0]   tx_valid,
    output     [287:0] tx_word,
    input      [7:0]   tx_ready,
    input              quiesce,

    output     [3:0]   lk_req_valid,
    output     [99:0]  lk_req_data,
    input      [3:0]   lk_req_ready,
    input      [3:0]   lk_rsp_valid,
    input      [171:0] lk_rsp_data,
    output     [3:0]   lk_rsp_pop,
    input      [3:0]   lk_up,

    input              cfg_fwd_enable,
    input      [2:0]   cfg_groups,
    input      [383:0] cfg_port_mac,
    input      [31:0]  cfg_tunnel_src,
    input      [7:0]   cfg_tunnel_ttl,
    input      [31:0]  cfg_local_ip,
    input      [3:0]   cfg_punt_enable,
    input      [39:0]  cfg_punt_rate,
    input      [47:0]  cfg_punt_burst,
    input      [15:0]  cfg_core_mtu,

    // punt and inject, toward the host registers
    input      [7:0]   punt_read_address,
    input              punt_pop,
    output             punt_valid,
    output     [26:0]  punt_descriptor,
    output     [31:0]  punt_read_data,
    output     [7:0]   punt_punted,
    output     [7:0]   punt_refused,
    input              inject_write,
    input      [9:0]   inject_address,
    input      [31:0]  inject_data,
    input      [1:0]   inject_start,
    input      [2:0]   inject_port,
    input      [10:0]  inject_length,
    input      [7:0]   port_rst,
    output     [1:0]   inject_sent,
    output     [1:0]   inject_aborted,

    output     [7:0]   ev_valid,
    output     [31:0]  ev_reason,
    output     [7:0]   fb_forwarded,
    output     [7:0]   fb_ring_full
);

    // reset copies, one per pipeline, frame-buffer group and egress port,
    // and one each for the punt server and the inject slots
    wire [3:0] pipeline_rst;
    wire [7:0] group_rst, egress_rst;
    wire       server_rst, inject_rst;

    gw_reset_copy #(.COPIES(22)) rst_copies (
        .clk     (clk),
        .rst_in  (rst),
        .rst_out ({inject_rst, server_rst, egress_rst, group_rst, pipeline_rst})
    );

    // The slot counter runs through every reset, so that the copies of it
    // that the egress ports register stay a fixed number of cycles behind.
    reg [1:0] slot;

    initial slot = 2'd0;

    always @(posedge clk)
        slot <= slot + 2'd1;

    // writer side of each group, c = 2p + context
    wire [7:0]   fb_wr;
    wire [7:0]   fb_start;
    wire [15:0]  fb_ring;
    wire [287:0] fb_data;
    wire [7:0]   fb_bf;
    wire [31:0]  fb_bf_offset;
    wire [255:0] fb_bf_data;
    wire [7:0]   fb_commit;
    wire [7:0]   fb_abort;

    // read side of each group
    wire [31:0]  group_rd_en;
    wire [287:0] group_rd_data;
    wire [31:0]  group_has_frame;

    // read enables of each egress port, one per source pipeline
    wire [31:0]  port_rd_en;

    // punt ring parts, numbered 4p + 2c + part
    wire [15:0]  ring_waits;
    wire [127:0] ring_head;
    wire [3:0]   ring_read_context;
    wire [8:0]   ring_read_address;
    wire [143:0] ring_read_data;
    wire [15:0]  ring_free;
    wire [8:0]   ring_free_words;

    gw_punt_server server (
        .clk               (clk),
        .rst               (server_rst),
        .ring_waits        (ring_waits),
        .ring_head         (ring_head),
        .ring_read_context (ring_read_context),
        .ring_read_address (ring_read_address),
        .ring_read_data    (ring_read_data),
        .ring_free         (ring_free),
        .ring_free_words   (ring_free_words),
        .punt_read_address (punt_read_address),
        .punt_pop          (punt_pop),
        .punt_valid        (punt_valid),
        .punt_descriptor   (punt_descriptor),
        .punt_read_data    (punt_read_data)
    );

    // inject slots, the fifth source of every egress port
    wire [7:0]   inject_has_frame;
    wire [7:0]   inject_rd_en;
    wire [287:0] inject_rd_data;

    gw_inject inject (
        .clk            (clk),
        .rst            (inject_rst),
        .slot           (slot),
        .inject_write   (inject_write),
        .inject_address (inject_address),
        .inject_data    (inject_data),
        .inject_start   (inject_start),
        .inject_port    (inject_port),
        .inject_length  (inject_length),
        .port_rst       (port_rst),
        .inject_sent    (inject_sent),
        .inject_aborted (inject_aborted),
        .has_frame      (inject_has_frame),
        .rd_en          (inject_rd_en),
        .rd_data        (inject_rd_data)
    );

    genvar p, r, e;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pipe
            gw_pipeline #(.VARIANT(VARIANT), .INDEX(p)) pipeline (
                .clk               (clk),
                .rst               (pipeline_rst[p]),
                .rx_entry          ({rx_entry[37*(p+4) +: 37], rx_entry[37*p +: 37]}),
                .rx_valid          ({rx_valid[p+4], rx_valid[p]}),
                .rx_pop            ({rx_pop[p+4], rx_pop[p]}),
                .rx_down           ({rx_down[p+4], rx_down[p]}),
                .cfg_port_mac      (cfg_port_mac),
                .cfg_fwd_enable    (cfg_fwd_enable),
                .cfg_groups        (cfg_groups),
                .cfg_tunnel_src    (cfg_tunnel_src),
                .cfg_tunnel_ttl    (cfg_tunnel_ttl),
                .cfg_local_ip      (cfg_local_ip),
                .cfg_punt_enable   (cfg_punt_enable),
                .cfg_punt_rate     (cfg_punt_rate),
                .cfg_punt_burst    (cfg_punt_burst),
                .cfg_core_mtu      (cfg_core_mtu),
                .lk_req_valid      (lk_req_valid[p]),
                .lk_req_data       (lk_req_data[25*p +: 25]),
                .lk_req_ready      (lk_req_ready[p]),
                .lk_rsp_valid      (lk_rsp_valid[p]),
                .lk_rsp_data       (lk_rsp_data[43*p +: 43]),
                .lk_rsp_pop        (lk_rsp_pop[p]),
                .lk_up             (lk_up[p]),
                .fb_wr             (fb_wr[2*p +: 2]),
                .fb_start          (fb_start[2*p +: 2]),
                .fb_ring           (fb_ring[4*p +: 4]),
                .fb_data           (fb_data[72*p +: 72]),
                .fb_bf             (fb_bf[2*p +: 2]),
                .fb_bf_offset      (fb_bf_offset[8*p +: 8]),
                .fb_bf_data        (fb_bf_data[64*p +: 64]),
                .fb_commit         (fb_commit[2*p +: 2]),
                .fb_abort          (fb_abort[2*p +: 2]),
                .ev_valid          (ev_valid[2*p +: 2]),
                .ev_reason         (ev_reason[8*p +: 8]),
                .punt_waits        (ring_waits[4*p +: 4]),
                .punt_head         (ring_head[32*p +: 32]),
                .punt_read_context (ring_read_context[p]),
                .punt_read_address (ring_read_address),
                .punt_read_data    (ring_read_data[36*p +: 36]),
                .punt_free         (ring_free[4*p +: 4]),
                .punt_free_words   (ring_free_words),
                .punt_punted       (punt_punted[2*p +: 2]),
                .punt_refused      (punt_refused[2*p +: 2])
            );
        end

        for (p = 0; p < 8; p = p + 1) begin : group
            gw_fbuf fbuf (
                .clk          (clk),
                .rst          (group_rst[p]),
                .fb_wr        (fb_wr[p]),
                .fb_start     (fb_start[p]),
                .fb_ring      (fb_ring[2*p +: 2]),
                .fb_data      (fb_data[36*p +: 36]),
                .fb_bf        (fb_bf[p]),
                .fb_bf_offset (fb_bf_offset[4*p +: 4]),
                .fb_bf_data   (fb_bf_data[32*p +: 32]),
                .fb_commit    (fb_commit[p]),
                .fb_abort     (fb_abort[p]),
                .fb_forwarded (fb_forwarded[p]),
                .fb_ring_full (fb_ring_full[p]),
                .slot         (slot),
                .rd_en        (group_rd_en[4*p +: 4]),
                .rd_data      (group_rd_data[36*p +: 36]),
                .has_frame    (group_has_frame[4*p +: 4])
            );

            // ring r of an encapsulated group is read by core port r+4
            for (r = 0; r < 4; r = r + 1) begin : ring
                assign group_rd_en[4*p+r] = port_rd_en[4*(p % 2 == 1 ? r : r + 4) + p / 2];
            end
        end

        // port e reads the groups of the opposite side, 2s+1 for an MPLS port
        for (e = 0; e < 8; e = e + 1) begin : port
            wire [3:0]   source_has_frame;
            wire [143:0] source_rd_data;

            for (r = 0; r < 4; r = r + 1) begin : source
                assign source_has_frame[r] = group_has_frame[4*(2*r + (e < 4 ? 1 : 0)) + e % 4];
                assign source_rd_data[36*r +: 36] = group_rd_data[36*(2*r + (e < 4 ? 1 : 0)) +: 36];
            end

            gw_egress #(.SLOT(e % 4)) egress (
                .clk       (clk),
                .rst       (egress_rst[e]),
                .slot      (slot),
                .quiesce   (quiesce),
                .tx_ready  (tx_ready[e]),
                .has_frame ({inject_has_frame[e], source_has_frame}),
                .rd_data   ({inject_rd_data[36*e +: 36], source_rd_data}),
                .rd_en     ({inject_rd_en[e], port_rd_en[4*e +: 4]}),
                .tx_valid  (tx_valid[e]),
                .tx_word   (tx_word[36*e +: 36])
            );
        end
    endgenerate

endmodule
