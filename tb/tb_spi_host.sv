// SPI master of the control processor, mode 0 at 10 MHz
`timescale 1ns / 1fs
module tb_spi_host (
    output logic sck,
    output logic cs_n,
    output logic mosi,
    input        miso
);
    import tb_pkg::*;

    bit     busy;
    longint transactions;

    initial begin
        sck  = 0;
        cs_n = 1;
        mosi = 0;
    end

    // A transaction of B bytes starting at t drops CS_N at t, changes MOSI at
    // t + 100 i, raises SCK at t + 100 i + 50 and returns at t + 800 B + 250,
    // when the next one may start. MISO is taken just before each rising edge.
    // A transaction whose follower waits for a reset end leaves out the last
    // 200 ns, so that the follower can start as soon as CS_N is high.
    task automatic transfer(input bytes_t out, output bytes_t in, input bit short_tail = 0);
        bit [7:0] shift;

        busy = 1;
        in.delete();
        cs_n = 0;
        foreach (out[n]) begin
            for (int i = 7; i >= 0; i--) begin
                mosi = out[n][i];
                #50;
                shift[i] = miso;
                sck = 1;
                #50;
                sck = 0;
            end
            in.push_back(shift);
        end
        #50;
        cs_n = 1;
        mosi = 0;
        transactions++;
        if (!short_tail) #200;
        busy = 0;
    endtask

    task automatic write_words(bit [15:0] address, input bit [31:0] words[$], input bit short_tail = 0);
        bytes_t out, in;
        out = {8'h02, address[15:8], address[7:0]};
        foreach (words[i])
            for (int k = 3; k >= 0; k--) out.push_back(words[i][8 * k +: 8]);
        transfer(out, in, short_tail);
    endtask

    task automatic read_words(bit [15:0] address, int count, output bit [31:0] words[$]);
        bytes_t out, in;
        out = {8'h03, address[15:8], address[7:0], 8'h00};
        repeat (4 * count) out.push_back(8'h00);
        transfer(out, in);
        words.delete();
        for (int i = 0; i < count; i++)
            words.push_back({in[4 + 4 * i], in[5 + 4 * i], in[6 + 4 * i], in[7 + 4 * i]});
    endtask
endmodule
