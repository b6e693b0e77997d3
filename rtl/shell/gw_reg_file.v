// Register-domain registers, table staging and the reg_clk side of the register bus.
// Every register group (these registers and the MDIO status) registers its
// own read data from the held bus address, and the answer ORs the groups one
// cycle later, so registers of the register domain answer in two cycles.
// Signals of the SRAM unit, which sits at the far edge of the die, enter
// through flops, behind one gate at most. Core-domain addresses go to
// gw_core_regs over a toggle handshake whose address and data stay still
// until the answer toggle comes back, and the bus refuses (reads give zero,
// writes are dropped) while either side is in reset. Everything from 0x800 to
// 0x3FFF belongs to the core domain, and addresses above it read zero here.
// One table command runs
// at a time. A response that arrives with no command outstanding belongs to
// a command cut off by a register reset and is dropped.
module gw_reg_file (
    input              clk,
    input              rst,

    input              bus_request,
    input              bus_write,
    input      [15:2]  bus_address,
    input      [31:0]  bus_write_data,
    output reg         bus_acknowledge,
    output reg [31:0]  bus_read_data,

    // register bus toward core_clk
    input              core_bus_rst,
    input              core_side_down,
    output reg         core_request,
    output reg         core_write,
    output reg [13:2]  core_address,
    output reg [31:0]  core_write_data,
    input              core_acknowledge,
    input      [31:0]  core_read_data,

    output reg [10:0]  soft_reset,

    // table commands
    output reg         host_cmd_valid,
    output     [188:0] host_cmd,
    input              host_cmd_ready,
    input              host_up,
    input              host_rsp_valid,
    input      [144:0] host_rsp,
    output             host_rsp_pop,
    output reg         irq_n,
    input              punt_irq,

    // MDIO
    output reg [1:0]   mdio_start,
    output reg         mdio_read,
    output reg [4:0]   mdio_phy,
    output reg [4:0]   mdio_register,
    output reg [15:0]  mdio_write_data,
    input      [1:0]   mdio_busy,
    output reg [1:0]   phy_reset,

    // MDIO_STATUS, registered next to the masters
    input      [31:0]  mdio_status,

    input              variant
);
    // address decode
    localparam ID              = 9'h000;
    localparam VARIANT         = 9'h001;
    localparam SOFT_RESET      = 9'h003;
    localparam STATUS          = 9'h004;
    localparam TBL_ADDR        = 9'h040;
    localparam TBL_WDATA_HI    = 9'h045;
    localparam TBL_CMD         = 9'h046;
    localparam TBL_STATUS      = 9'h047;
    localparam TBL_CLEAR_COUNT = 9'h048;
    localparam TBL_RDATA_HI    = 9'h050;
    localparam MDIO_CMD        = 9'h060;
    localparam PHY_RESET       = 9'h062;

    wire [8:0] word = bus_address[10:2];
    wire       in_map = (bus_address[15:11] == 5'd0);
    wire       windows = (bus_address[15:14] == 2'd0) & ~in_map;
    wire       to_core = windows | (in_map & (word[8] | (word[7:6] == 2'b00 &&
                         word != ID && word != VARIANT && word != SOFT_RESET)));

    reg  core_waiting;
    reg  core_launch;
    reg  answer_ready;
    wire start = bus_request & ~bus_acknowledge & ~core_waiting & ~answer_ready;

    // register bus, reg_clk side
    reg [1:0] peer_up;
    reg [1:0] answer_sync;

    always @(posedge clk or posedge core_bus_rst)
        if (core_bus_rst) begin
            peer_up      <= 2'b00;
            answer_sync  <= 2'b00;
            core_request <= 1'b0;
        end else begin
            peer_up      <= {peer_up[0], ~core_side_down};
            answer_sync  <= {answer_sync[0], core_acknowledge};
            core_request <= core_request ^ core_launch;
        end

    wire core_ready  = ~core_bus_rst & peer_up[1];
    wire core_answer = core_waiting & (answer_sync[1] == core_request);

    always @(*)
        core_launch = start & to_core & core_ready;

    always @(posedge clk)
        if (core_launch) begin
            core_write      <= bus_write;
            core_address    <= bus_address[13:2];
            core_write_data <= bus_write_data;
        end

    // table staging
    reg [20:0]  table_address;
    reg [31:0]  write_low [0:3];
    reg [15:0]  write_high;
    reg [20:0]  clear_count;
    reg [31:0]  read_low [0:3];
    reg [15:0]  read_high;
    reg [1:0]   command_op;
    reg         command_four;
    reg         command_outstanding;
    reg         table_done;
    reg         table_aborted;
    reg         read_capture;
    reg         response_seen;
    reg         response_done;
    reg         host_up_seen;
    reg         valid_seen;
    reg         ready_seen;

    wire table_busy = host_cmd_valid | command_outstanding;
    assign host_rsp_pop = host_rsp_valid;
    assign host_cmd     = {command_op, command_four, table_address, clear_count,
                           write_high[15:12], write_low[3], write_high[11:8], write_low[2],
                           write_high[7:4], write_low[1], write_high[3:0], write_low[0]};

    wire write_strobe = start & ~to_core & bus_write & in_map;
    wire command_go   = write_strobe & (word == TBL_CMD) & ~table_busy &
                        (bus_write_data[1:0] != 2'd0);

    integer k;

    always @(posedge clk)
        if (rst) begin
            table_address <= 21'd0;
            for (k = 0; k < 4; k = k + 1) begin
                write_low[k] <= 32'd0;
                read_low[k]  <= 32'd0;
            end
            write_high      <= 16'd0;
            read_high       <= 16'd0;
            clear_count     <= 21'd0;
            command_op      <= 2'd0;
            command_four    <= 1'b0;
            phy_reset       <= 2'b00;
            mdio_read       <= 1'b0;
            mdio_phy        <= 5'd0;
            mdio_register   <= 5'd0;
            mdio_write_data <= 16'd0;
        end else begin
            if (write_strobe) begin
                if (word == TBL_ADDR)        table_address <= bus_write_data[20:0];
                if (word[8:2] == 7'h10 && word[1:0] != 2'd0)
                    write_low[word[1:0] - 2'd1] <= bus_write_data;
                if (word == 9'h044)          write_low[3]  <= bus_write_data;
                if (word == TBL_WDATA_HI)    write_high    <= bus_write_data[15:0];
                if (word == TBL_CLEAR_COUNT) clear_count   <= bus_write_data[20:0];
                if (word == PHY_RESET)       phy_reset     <= bus_write_data[1:0];
                if (word == MDIO_CMD && mdio_busy == 2'b00) begin
                    mdio_read       <= bus_write_data[28];
                    mdio_phy        <= bus_write_data[25:21];
                    mdio_register   <= bus_write_data[20:16];
                    mdio_write_data <= bus_write_data[15:0];
                end
            end
            if (command_go) begin
                command_op   <= bus_write_data[1:0];
                command_four <= bus_write_data[2];
            end
            if (host_rsp_valid & read_capture) begin
                for (k = 0; k < 4; k = k + 1)
                    read_low[k] <= host_rsp[36*k +: 32];
                read_high <= {host_rsp[143:140], host_rsp[107:104], host_rsp[71:68], host_rsp[35:32]};
            end
        end

    // SRAM unit signals, taken into flops first. The take is rebuilt from
    // the two flops here, so its gate stays with the command state.
    always @(posedge clk)
        if (rst) begin
            read_capture  <= 1'b0;
            response_seen <= 1'b0;
            valid_seen    <= 1'b0;
            ready_seen    <= 1'b0;
        end else begin
            read_capture  <= command_outstanding & (command_op == 2'd2);
            response_seen <= host_rsp_valid & command_outstanding;
            valid_seen    <= host_cmd_valid;
            ready_seen    <= host_cmd_ready;
        end

    always @(posedge clk) begin
        response_done <= host_rsp[144];
        host_up_seen  <= host_up;
    end

    // punt interrupt level from core_clk, masked while the bus is down
    wire punt_irq_sync_out;

    gw_sync punt_irq_sync (
        .clk (clk),
        .in  (punt_irq),
        .out (punt_irq_sync_out)
    );

    wire punt_irq_seen = punt_irq_sync_out & core_ready;

    // command progress
    always @(posedge clk)
        if (rst) begin
            host_cmd_valid      <= 1'b0;
            command_outstanding <= 1'b0;
            table_done          <= 1'b0;
            table_aborted       <= 1'b0;
            irq_n               <= 1'b1;
        end else begin
            if (write_strobe & (word == TBL_STATUS)) begin
                if (bus_write_data[1]) table_done    <= 1'b0;
                if (bus_write_data[2]) table_aborted <= 1'b0;
            end

            // A command written while the crossing shows down is not offered
            // at all. If the crossing came back on the next edge, the abort
            // below would miss it and the command would run.
            if (command_go) begin
                host_cmd_valid <= host_up_seen;
                table_done     <= 1'b0;
                table_aborted  <= ~host_up_seen;
            end else if (response_seen) begin
                command_outstanding <= 1'b0;
                table_done          <= response_done;
                table_aborted       <= ~response_done;
            end else if (table_busy & ~host_up_seen) begin
                host_cmd_valid      <= 1'b0;
                command_outstanding <= 1'b0;
                table_aborted       <= 1'b1;
            end else if (valid_seen & ready_seen & host_cmd_valid) begin
                host_cmd_valid      <= 1'b0;
                command_outstanding <= 1'b1;
            end

            irq_n <= ~(table_done | table_aborted | punt_irq_seen);
        end

    // MDIO start
    always @(posedge clk)
        if (rst)
            mdio_start <= 2'b00;
        else if (write_strobe & (word == MDIO_CMD) & (mdio_busy == 2'b00))
            mdio_start <= {bus_write_data[31], ~bus_write_data[31]};
        else
            mdio_start <= 2'b00;

    // soft reset pulses
    always @(posedge clk)
        if (rst)
            soft_reset <= 11'd0;
        else if (write_strobe & (word == SOFT_RESET))
            soft_reset <= {bus_write_data[15:8], bus_write_data[2:0]};
        else
            soft_reset <= 11'd0;

    // register-domain reads
    reg        variant_seen;
    reg [31:0] local_data;
    reg [31:0] local_read;

    always @(posedge clk)
        variant_seen <= variant;

    always @(*) begin
        local_data = 32'd0;
        if (in_map)
            case (word)
                ID:              local_data = 32'h4D504C53;
                VARIANT:         local_data = {31'd0, variant_seen};
                STATUS:          local_data = {13'd0, table_busy, 1'b0, host_up_seen, 16'd0};
                TBL_ADDR:        local_data = {11'd0, table_address};
                9'h041:          local_data = write_low[0];
                9'h042:          local_data = write_low[1];
                9'h043:          local_data = write_low[2];
                9'h044:          local_data = write_low[3];
                TBL_WDATA_HI:    local_data = {16'd0, write_high};
                TBL_STATUS:      local_data = {29'd0, table_aborted, table_done, table_busy};
                TBL_CLEAR_COUNT: local_data = {11'd0, clear_count};
                9'h04C:          local_data = read_low[0];
                9'h04D:          local_data = read_low[1];
                9'h04E:          local_data = read_low[2];
                9'h04F:          local_data = read_low[3];
                TBL_RDATA_HI:    local_data = {16'd0, read_high};
                PHY_RESET:       local_data = {30'd0, phy_reset};
                default:         local_data = 32'd0;
            endcase
    end

    always @(posedge clk)
        local_read <= local_data;

    // The core answer is taken when its toggle has been synchronized, and
    // the data has stood still since the toggle left core_clk.
    reg [31:0] core_read_held;

    always @(posedge clk)
        if (start)
            core_read_held <= 32'd0;
        else if (core_waiting & core_answer)
            core_read_held <= core_read_data;

    // answer to the SPI slave, one cycle after the data is known
    reg refused;

    always @(posedge clk)
        if (rst) begin
            bus_acknowledge <= 1'b0;
            core_waiting    <= 1'b0;
            answer_ready    <= 1'b0;
        end else begin
            bus_acknowledge <= answer_ready;
            answer_ready    <= 1'b0;
            if (core_waiting) begin
                if (core_answer | ~core_ready) begin
                    core_waiting <= 1'b0;
                    answer_ready <= 1'b1;
                    refused      <= ~core_ready;
                end
            end else if (start) begin
                if (core_launch) begin
                    core_waiting <= 1'b1;
                end else begin
                    answer_ready <= 1'b1;
                    refused      <= to_core;
                end
            end
        end

    always @(posedge clk)
        if (answer_ready)
            bus_read_data <= refused ? 32'd0 : core_read_held | local_read | mdio_status;
endmodule
