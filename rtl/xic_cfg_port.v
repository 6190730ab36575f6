// Register port, clk_cfg side

module xic_cfg_port (
    input             clk,
    input             rst_n,

    input             cfg_req,
    input             cfg_we,
    input      [7:0]  cfg_addr,
    input      [31:0] cfg_wdata,
    output reg        cfg_ack,
    output reg [31:0] cfg_rdata,

    output reg        cfg_req_level,
    output reg        cfg_hold_we,
    output reg [7:0]  cfg_hold_addr,
    output reg [31:0] cfg_hold_wdata,

    input             core_ack_level,
    input      [31:0] core_rdata,
    input             core_ready
);

    reg pending;

    wire ack_seen;
    wire ready_seen;

    xic_sync ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(core_ack_level),
        .q(ack_seen)
    );

    xic_sync ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(core_ready),
        .q(ready_seen)
    );

    // Both synchronizers leave reset at the same edge, so ready_seen high
    // also means that ack_seen holds a real sample of the core's level.
    wire idle = !pending & !cfg_ack;
    wire take = idle & cfg_req & ready_seen & !ack_seen;
    wire present = pending & !cfg_req_level & ready_seen & !ack_seen;
    wire acknowledge = cfg_req_level & ack_seen;
    wire withdraw = cfg_req_level & !ack_seen & !ready_seen;
    wire release_ack = cfg_ack & !cfg_req & !ack_seen;

    // handshake state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            cfg_req_level <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            if (take)
                pending <= 1'b1;
            else if (acknowledge)
                pending <= 1'b0;

            if (take | present)
                cfg_req_level <= 1'b1;
            else if (acknowledge | withdraw)
                cfg_req_level <= 1'b0;

            if (acknowledge)
                cfg_ack <= 1'b1;
            else if (release_ack)
                cfg_ack <= 1'b0;
        end
    end

    // read data under the acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rdata <= 32'd0;
        else if (acknowledge)
            cfg_rdata <= core_rdata;
    end

    // The held request has no reset. The core can still be copying it when
    // rst_cfg_n is asserted, and it must finish that access unchanged.
    always @(posedge clk) begin
        if (take) begin
            cfg_hold_we <= cfg_we;
            cfg_hold_addr <= cfg_addr;
            cfg_hold_wdata <= cfg_wdata;
        end
    end

endmodule
