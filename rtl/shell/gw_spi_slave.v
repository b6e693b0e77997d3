// SPI host port, mode 0, oversampled in reg_clk.
// SCK, CS_N and MOSI pass a two-flop synchronizer and we act on the rising
// SCK edge only: MOSI is sampled there and the next MISO bit is shifted out
// right after it, three reg_clk cycles after the edge (four if the first flop
// goes metastable). A read word is fetched one word ahead, the first one
// during the dummy byte. After a reset the port waits for CS_N high, so a
// transaction that overlaps a reset is ignored to its end.
module gw_spi_slave (
    input             clk,
    input             rst,

    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_oe,

    output reg        bus_request,
    output reg        bus_write,
    output reg [15:2] bus_address,
    output reg [31:0] bus_write_data,
    input             bus_acknowledge,
    input      [31:0] bus_read_data
);
    // input synchronizers
    wire sck_sync, cs_n_sync, mosi_sync;

    gw_sync #(.WIDTH(3)) pins_sync (
        .clk (clk),
        .in  ({spi_sck, spi_cs_n, spi_mosi}),
        .out ({sck_sync, cs_n_sync, mosi_sync})
    );

    reg sck_seen;
    always @(posedge clk)
        sck_seen <= sck_sync;

    wire sck_rise = sck_sync & ~sck_seen;

    // transaction state
    localparam WAIT_DESELECT = 3'd0;
    localparam IDLE          = 3'd1;
    localparam COMMAND       = 3'd2;
    localparam ADDRESS       = 3'd3;
    localparam DUMMY         = 3'd4;
    localparam DATA          = 3'd5;
    localparam IGNORE        = 3'd6;

    reg  [2:0]  state;
    reg  [4:0]  bit_count;
    reg         is_read;
    reg  [30:0] shift_in;
    reg  [31:0] shift_out;
    reg  [15:2] address;
    reg  [31:0] read_buffer;

    wire [31:0] word_in = {shift_in, mosi_sync};

    // bus requests, held until acknowledged
    reg        issue;
    reg        issue_write;
    reg [15:2] issue_address;

    always @(posedge clk)
        if (rst) begin
            bus_request <= 1'b0;
        end else if (issue) begin
            bus_request <= 1'b1;
            bus_write   <= issue_write;
            bus_address <= issue_address;
            if (issue_write)
                bus_write_data <= word_in;
        end else if (bus_acknowledge) begin
            bus_request <= 1'b0;
        end

    always @(posedge clk)
        if (bus_acknowledge & ~bus_write)
            read_buffer <= bus_read_data;

    // bit engine
    wire [2:0] phase = (state == IDLE) ? COMMAND : state;
    wire [4:0] count = (state == IDLE) ? 5'd0 : bit_count;

    always @(*) begin
        issue         = 1'b0;
        issue_write   = 1'b0;
        issue_address = address;
        if (sck_rise & ~cs_n_sync) begin
            if (phase == ADDRESS && count == 5'd15 && is_read) begin
                issue         = 1'b1;
                issue_address = word_in[15:2];
            end else if (phase == DUMMY && count == 5'd7) begin
                issue         = 1'b1;
            end else if (phase == DATA && count == 5'd31) begin
                issue         = 1'b1;
                issue_write   = ~is_read;
            end
        end
    end

    always @(posedge clk)
        if (rst) begin
            state     <= WAIT_DESELECT;
            shift_out <= 32'd0;
        end else if (cs_n_sync) begin
            state     <= IDLE;
            shift_out <= 32'd0;
        end else if (state == WAIT_DESELECT) begin
            state     <= WAIT_DESELECT;
        end else if (~sck_rise) begin
            if (state == IDLE) begin
                state     <= COMMAND;
                bit_count <= 5'd0;
            end
        end else begin
            state     <= phase;
            shift_in  <= word_in[30:0];
            bit_count <= count + 5'd1;
            shift_out <= {shift_out[30:0], 1'b0};

            case (phase)
                COMMAND:
                    if (count == 5'd7) begin
                        is_read   <= (word_in[7:0] == 8'h03);
                        bit_count <= 5'd0;
                        if (word_in[7:0] == 8'h02 || word_in[7:0] == 8'h03)
                            state <= ADDRESS;
                        else
                            state <= IGNORE;
                    end
                ADDRESS:
                    if (count == 5'd15) begin
                        address   <= word_in[15:2] + {13'd0, is_read};
                        bit_count <= 5'd0;
                        state     <= is_read ? DUMMY : DATA;
                    end
                DUMMY:
                    if (count == 5'd7) begin
                        address   <= address + 14'd1;
                        shift_out <= read_buffer;
                        bit_count <= 5'd0;
                        state     <= DATA;
                    end
                DATA:
                    if (count == 5'd31) begin
                        address <= address + 14'd1;
                        if (is_read)
                            shift_out <= read_buffer;
                    end
                default: ;
            endcase
        end

    assign spi_miso    = shift_out[31];
    assign spi_miso_oe = ~spi_cs_n;
endmodule
