// Tap memory SRAM

module xic_sram_64x64 (
    input         clk,
    input         enable,
    input         write,
    input  [1:0]  write_mask,
    input  [5:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    wire read = !write;

    // A register-port write changes one tap of a word, so each half of the
    // bit mask follows its own enable bit.
    wire [63:0] bit_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};

    // BIST port unused, delay select at 1 as the macro datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(bit_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(6'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
