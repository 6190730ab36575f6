// Clock gate model

// The Liberty view describes this cell only as an integrated clock gate, so
// its model is written here: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
