// Alignment buffer SRAM

module xic_sram_256x32 (
    input         clk,
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data
);

    wire read = !write;

    // BIST port unused, delay select at 1 as the macro datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist memory (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
