// Lookup unit with the groups input tied off, for the group-cost measurement
module gw_lookup_tied (
    input              clk,
    input              rst,
    input              phase,
    input      [1:0]   req,
    input      [159:0] label_stack,
    output     [1:0]   done,
    output     [1:0]   ending,
    output     [1:0]   ready,
    input      [1:0]   accept,
    output     [3:0]   status,
    output     [1:0]   pop,
    output     [39:0]  label,
    output     [5:0]   port,
    output     [95:0]  mac,
    output     [63:0]  ip,
    output     [63:0]  hash,
    output             lk_req_valid,
    output     [24:0]  lk_req_data,
    input              lk_req_ready,
    input              lk_rsp_valid,
    input      [42:0]  lk_rsp_data,
    output             lk_rsp_pop,
    input              lk_up
);

    gw_lookup lookup (
        .clk(clk), .rst(rst), .phase(phase), .req(req), .label_stack(label_stack),
        .done(done), .ending(ending), .ready(ready), .accept(accept), .status(status), .pop(pop), .label(label), .port(port),
        .mac(mac), .ip(ip), .hash(hash), .lk_req_valid(lk_req_valid), .lk_req_data(lk_req_data),
        .lk_req_ready(lk_req_ready), .lk_rsp_valid(lk_rsp_valid), .lk_rsp_data(lk_rsp_data),
        .lk_rsp_pop(lk_rsp_pop), .lk_up(lk_up), .groups(3'b000));

endmodule
