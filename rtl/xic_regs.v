// Core side of the register port

module xic_regs (
    input              clk,
    input              rst_n,

    input              cfg_req_level,
    input              cfg_hold_we,
    input      [7:0]   cfg_hold_addr,
    input      [31:0]  cfg_hold_wdata,
    output reg         core_ack_level,
    output reg [31:0]  core_rdata,
    output reg         core_ready,

    output reg [5:0]   link_enable,
    output reg [5:0]   adapt_enable,
    output reg [23:0]  step_shift,
    output reg [5:0]   status_clear,

    input      [5:0]   run_state,
    input              running,
    input      [7:0]   read_position,
    input      [7:0]   read_frame,
    input      [95:0]  tag_errors,
    input      [47:0]  overflows,
    input      [47:0]  overdue_drops,
    input              read_start,

    output reg [5:0]   tap_request,
    output             tap_write,
    output reg [3:0]   tap_word,
    output reg         tap_upper,
    output     [31:0]  tap_wdata,
    input      [5:0]   tap_done,
    input      [191:0] tap_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DECODE = 2'd1;
    localparam [1:0] TAP = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // synchronize the request level
    wire request_seen;

    xic_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(cfg_req_level),
        .q(request_seen)
    );

    // raise ready after the reset
    reg ready_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_stage <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            ready_stage <= 1'b1;
            core_ready <= ready_stage;
        end
    end

    // own copy of the request
    reg [1:0]  state;
    reg [7:0]  address;
    reg        request_write;
    reg [31:0] request_data;
    reg [31:0] symbol_count;

    assign tap_write = request_write;
    assign tap_wdata = request_data;

    // decode the tap address, lane x 32 + slot x 4 + k
    wire [2:0] tap_lane = address[7:5];
    wire [2:0] tap_slot = address[4:2];
    wire [1:0] tap_delay = address[1:0];
    wire       tap_valid = tap_lane <= 3'd5 && tap_slot <= 3'd4;

    // map h(slot, k) to word and half
    reg [3:0] map_word;
    reg       map_upper;

    always @(*) begin
        map_word = 4'd0;
        map_upper = 1'b0;
        case ({tap_slot, tap_delay})
            5'b000_00: begin
                map_word = 4'd0;
                map_upper = 1'b0;
            end
            5'b001_00: begin
                map_word = 4'd0;
                map_upper = 1'b1;
            end
            5'b001_01: begin
                map_word = 4'd1;
                map_upper = 1'b0;
            end
            5'b010_01: begin
                map_word = 4'd1;
                map_upper = 1'b1;
            end
            5'b011_01: begin
                map_word = 4'd2;
                map_upper = 1'b0;
            end
            5'b100_01: begin
                map_word = 4'd2;
                map_upper = 1'b1;
            end
            5'b100_00: begin
                map_word = 4'd3;
                map_upper = 1'b0;
            end
            5'b000_01: begin
                map_word = 4'd3;
                map_upper = 1'b1;
            end
            5'b010_00: begin
                map_word = 4'd4;
                map_upper = 1'b0;
            end
            5'b011_00: begin
                map_word = 4'd4;
                map_upper = 1'b1;
            end
            5'b000_10: begin
                map_word = 4'd5;
                map_upper = 1'b0;
            end
            5'b001_10: begin
                map_word = 4'd5;
                map_upper = 1'b1;
            end
            5'b010_10: begin
                map_word = 4'd6;
                map_upper = 1'b0;
            end
            5'b011_10: begin
                map_word = 4'd6;
                map_upper = 1'b1;
            end
            5'b100_10: begin
                map_word = 4'd7;
                map_upper = 1'b0;
            end
            5'b000_11: begin
                map_word = 4'd7;
                map_upper = 1'b1;
            end
            5'b001_11: begin
                map_word = 4'd8;
                map_upper = 1'b0;
            end
            5'b010_11: begin
                map_word = 4'd8;
                map_upper = 1'b1;
            end
            5'b011_11: begin
                map_word = 4'd9;
                map_upper = 1'b0;
            end
            5'b100_11: begin
                map_word = 4'd9;
                map_upper = 1'b1;
            end
            default: begin
                map_word = 4'd0;
                map_upper = 1'b0;
            end
        endcase
    end

    // select control and status data
    reg [31:0] register_value;
    reg [2:0]  status_link;

    always @(*) begin
        status_link = address[2:0];
        register_value = 32'd0;
        case (address)
            8'hc0: register_value = {26'd0, link_enable};
            8'hc1: register_value = {26'd0, adapt_enable};
            8'hc2: register_value = {8'd0, step_shift};
            8'hc3: register_value = {23'd0, running, 2'd0, run_state};
            8'hc4: register_value = symbol_count;
            8'hc5: register_value = {16'd0, read_frame, read_position};
            8'hc8, 8'hc9, 8'hca, 8'hcb, 8'hcc, 8'hcd: register_value = {overdue_drops[8*status_link +: 8], overflows[8*status_link +: 8], tag_errors[16*status_link +: 16]};
            default: register_value = 32'd0;
        endcase
    end

    // count the aligned reads in two parts
    // The low byte counts read_start and the high part takes its carry an
    // edge later, so that no carry chain follows read_start, which comes
    // from the alignment control across the block. A read sees the high
    // part with any carry still on its way added, which is the exact count
    // at every edge. As one 32-bit count, synthesis took read_start in as
    // the carry chain's carry in, and the final revision missed the clock by
    // 1.2 ns after routing.
    reg [7:0]  symbol_low;
    reg [23:0] symbol_high;
    reg        symbol_carry;

    always @(*)
        symbol_count = {symbol_high + {23'd0, symbol_carry}, symbol_low};

    // pick the tap read data with the one-hot request
    // The request bits are registers beside the select, while the address
    // bits would reach all six lanes' read data across the die.
    reg [31:0] tap_value;
    integer    lane;

    always @(*) begin
        tap_value = 32'd0;
        for (lane = 0; lane < 6; lane = lane + 1)
            tap_value = tap_value | ({32{tap_request[lane]}} & tap_rdata[32*lane +: 32]);
    end

    wire        tap_finished = |(tap_done & tap_request);
    wire        status_address = address >= 8'hc8 && address <= 8'hcd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_low <= 8'd0;
        else if (read_start)
            symbol_low <= symbol_low + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_carry <= 1'b0;
            symbol_high <= 24'd0;
        end else begin
            symbol_carry <= read_start && symbol_low == 8'hff;
            symbol_high <= symbol_high + {23'd0, symbol_carry};
        end
    end

    // Hold the read data without a reset. A core reset can fall while the
    // acknowledge is still crossing to clk_cfg, and the data must stay valid
    // for as long as the clk_cfg side may still take it.
    always @(posedge clk) begin
        if (state == DECODE && !tap_valid)
            core_rdata <= register_value;
        else if (state == TAP && tap_finished)
            core_rdata <= tap_value;
    end

    // An access whose request was withdrawn during it is finished without an
    // acknowledge, so that a request raised after a clk_cfg reset never takes
    // the acknowledge of the old one.
    reg withdrawn;

    wire finish_ack = request_seen & !withdrawn;
    wire [1:0] finish_state = finish_ack ? DONE : IDLE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            withdrawn <= 1'b0;
        else if (state == IDLE)
            withdrawn <= 1'b0;
        else if (!request_seen)
            withdrawn <= 1'b1;
    end

    // copy, execute and acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            address <= 8'd0;
            request_write <= 1'b0;
            request_data <= 32'd0;
            tap_word <= 4'd0;
            tap_upper <= 1'b0;
            tap_request <= 6'd0;
            core_ack_level <= 1'b0;
            link_enable <= 6'd0;
            adapt_enable <= 6'd0;
            step_shift <= 24'h444444;
            status_clear <= 6'd0;
        end else begin
            status_clear <= 6'd0;
            case (state)
                IDLE: begin
                    if (request_seen && core_ready) begin
                        address <= cfg_hold_addr;
                        request_write <= cfg_hold_we;
                        request_data <= cfg_hold_wdata;
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (tap_valid) begin
                        tap_word <= map_word;
                        tap_upper <= map_upper;
                        tap_request[tap_lane] <= 1'b1;
                        state <= TAP;
                    end else begin
                        core_ack_level <= finish_ack;
                        state <= finish_state;
                        if (request_write && address == 8'hc0)
                            link_enable <= request_data[5:0];
                        if (request_write && address == 8'hc1)
                            adapt_enable <= request_data[5:0];
                        if (request_write && address == 8'hc2)
                            step_shift <= request_data[23:0];
                        if (request_write && status_address)
                            status_clear[status_link] <= 1'b1;
                    end
                end
                TAP: begin
                    if (tap_finished) begin
                        tap_request <= 6'd0;
                        core_ack_level <= finish_ack;
                        state <= finish_state;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        core_ack_level <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
