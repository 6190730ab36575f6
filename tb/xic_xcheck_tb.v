// Mokpo-XIC four-state reset check
`timescale 1ns/1ps

module xic_xcheck_tb;

    localparam CORE_PERIOD = 7.52;
    localparam CFG_PERIOD = 20.0;
    localparam RESET_LENGTH = 100.0;
    localparam SYMBOLS = 40;
    localparam SPACING = 13;
    localparam FRAME = 8'd3;
    localparam MAX_REPORTS = 10;

    reg clk_core = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_core_n;
    reg rst_cfg_n;

    reg [5:0] dmd_valid = 6'd0;
    reg [11:0] dmd_i = 12'd0;
    reg [11:0] dmd_q = 12'd0;
    reg [7:0] dmd_tag = 8'd0;
    wire [5:0] dcd_valid;
    wire [11:0] dcd_i [0:5];
    wire [11:0] dcd_q [0:5];
    wire [7:0] dcd_sym [0:5];
    wire [7:0] dcd_tag [0:5];

    reg cfg_req = 1'b0;
    reg cfg_we = 1'b0;
    reg [7:0] cfg_addr = 8'd0;
    reg [31:0] cfg_wdata = 32'd0;
    wire cfg_ack;
    wire [31:0] cfg_rdata;

    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    // Every link gets the same samples, so one set of inputs serves all six.
    xic dut (
        .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
        .dmd0_valid(dmd_valid[0]), .dmd0_i(dmd_i), .dmd0_q(dmd_q), .dmd0_tag(dmd_tag),
        .dmd1_valid(dmd_valid[1]), .dmd1_i(dmd_i), .dmd1_q(dmd_q), .dmd1_tag(dmd_tag),
        .dmd2_valid(dmd_valid[2]), .dmd2_i(dmd_i), .dmd2_q(dmd_q), .dmd2_tag(dmd_tag),
        .dmd3_valid(dmd_valid[3]), .dmd3_i(dmd_i), .dmd3_q(dmd_q), .dmd3_tag(dmd_tag),
        .dmd4_valid(dmd_valid[4]), .dmd4_i(dmd_i), .dmd4_q(dmd_q), .dmd4_tag(dmd_tag),
        .dmd5_valid(dmd_valid[5]), .dmd5_i(dmd_i), .dmd5_q(dmd_q), .dmd5_tag(dmd_tag),
        .dcd0_valid(dcd_valid[0]), .dcd0_i(dcd_i[0]), .dcd0_q(dcd_q[0]), .dcd0_sym(dcd_sym[0]), .dcd0_tag(dcd_tag[0]),
        .dcd1_valid(dcd_valid[1]), .dcd1_i(dcd_i[1]), .dcd1_q(dcd_q[1]), .dcd1_sym(dcd_sym[1]), .dcd1_tag(dcd_tag[1]),
        .dcd2_valid(dcd_valid[2]), .dcd2_i(dcd_i[2]), .dcd2_q(dcd_q[2]), .dcd2_sym(dcd_sym[2]), .dcd2_tag(dcd_tag[2]),
        .dcd3_valid(dcd_valid[3]), .dcd3_i(dcd_i[3]), .dcd3_q(dcd_q[3]), .dcd3_sym(dcd_sym[3]), .dcd3_tag(dcd_tag[3]),
        .dcd4_valid(dcd_valid[4]), .dcd4_i(dcd_i[4]), .dcd4_q(dcd_q[4]), .dcd4_sym(dcd_sym[4]), .dcd4_tag(dcd_tag[4]),
        .dcd5_valid(dcd_valid[5]), .dcd5_i(dcd_i[5]), .dcd5_q(dcd_q[5]), .dcd5_sym(dcd_sym[5]), .dcd5_tag(dcd_tag[5]),
        .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Run both clocks
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #3.3;
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
    end

    integer errors = 0;
    integer core_checks = 0;
    integer cfg_checks = 0;
    integer outputs = 0;
    reg checking = 1'b0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= MAX_REPORTS) begin
                $display("xcheck: FAIL %0s at %0.1f ns", message, $realtime);
            end
        end
    endtask

    // Check the control outputs in mid-cycle
    always @(negedge clk_core) begin
        if (checking) begin
            core_checks = core_checks + 1;
            if (^dcd_valid === 1'bx) begin
                fail("dcd valid unknown");
                if (errors <= MAX_REPORTS) begin
                    $display("xcheck:      dcd valid %b", dcd_valid);
                end
            end
            if (^scan_out === 1'bx) begin
                fail("scan_out unknown with scan_en low");
                if (errors <= MAX_REPORTS) begin
                    $display("xcheck:      scan_out %b", scan_out);
                end
            end
            if (dcd_valid !== 6'd0) begin
                outputs = outputs + 1;
            end
        end
    end

    always @(negedge clk_cfg) begin
        if (checking) begin
            cfg_checks = cfg_checks + 1;
            if (cfg_ack === 1'bx || cfg_ack === 1'bz) begin
                fail("cfg_ack unknown");
            end
        end
    end

    // Make one register-port access
    task access;
        input write;
        input [7:0] address;
        input [31:0] data;
        output [31:0] read_data;
        integer waited;
        begin
            @(negedge clk_cfg);
            cfg_we = write;
            cfg_addr = address;
            cfg_wdata = data;
            cfg_req = 1'b1;
            waited = 0;
            while (cfg_ack !== 1'b1 && waited < 100) begin
                @(negedge clk_cfg);
                waited = waited + 1;
            end
            if (cfg_ack !== 1'b1) begin
                fail("no acknowledge");
            end
            read_data = cfg_rdata;
            cfg_req = 1'b0;
            waited = 0;
            while (cfg_ack !== 1'b0 && waited < 100) begin
                @(negedge clk_cfg);
                waited = waited + 1;
            end
            if (cfg_ack !== 1'b0) begin
                fail("acknowledge stays high");
            end
        end
    endtask

    task read_expect;
        input [7:0] address;
        input [31:0] expected;
        reg [31:0] value;
        begin
            access(1'b0, address, 32'd0, value);
            $display("xcheck: read %02h gave %08h, expected %08h", address, value, expected);
            if (^value === 1'bx) begin
                fail("read data unknown");
            end else if (value !== expected) begin
                fail("read data differ");
            end
        end
    endtask

    // Deliver one sample on every link each slot
    integer symbol;
    task deliver;
        begin
            for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1) begin
                @(negedge clk_core);
                dmd_valid = 6'b111111;
                dmd_i = {symbol[3:0], 8'h40};
                dmd_q = {~symbol[3:0], 8'hc0};
                dmd_tag = (symbol % 256 == 1) ? FRAME : symbol % 256;
                @(negedge clk_core);
                dmd_valid = 6'd0;
                repeat (SPACING - 1) @(negedge clk_core);
            end
        end
    endtask

    reg [31:0] value;
    initial begin
        // Assert and release both resets
        // The resets fall from unknown before the first clock edge. Earlier
        // edges would release the synchronizers and fire the RTL assertions
        // on registers that are still unknown.
        $display("xcheck: every register starts unknown");
        #1.0;
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        $display("xcheck: both resets asserted at %0.1f ns, clocks running", $realtime);
        #(RESET_LENGTH);
        rst_cfg_n = 1'b1;
        #30.0;
        rst_core_n = 1'b1;
        $display("xcheck: both resets released at %0.1f ns", $realtime);

        // Wait for both synchronizers
        repeat (3) @(posedge clk_cfg);
        repeat (3) @(posedge clk_core);
        checking = 1'b1;
        $display("xcheck: checking dcd valid, scan_out and cfg_ack from %0.1f ns", $realtime);

        // Read a register with a known reset value
        read_expect(8'hc2, 32'h00444444);

        // Enable every link and run traffic
        access(1'b1, 8'hc0, 32'h3f, value);
        $display("xcheck: links enabled, %0d samples per link", SYMBOLS);
        fork
            deliver;
            begin
                repeat (10 * SPACING) @(negedge clk_core);
                access(1'b1, 8'h00, 32'h12345678, value);
                read_expect(8'h00, 32'h12345678);
            end
        join
        repeat (40) @(negedge clk_core);

        // Read back the enables and the symbol count
        read_expect(8'hc0, 32'h3f);
        access(1'b0, 8'hc4, 32'd0, value);
        $display("xcheck: symbol count %0d", value);
        if (^value === 1'bx) begin
            fail("symbol count unknown");
        end

        checking = 1'b0;
        $display("xcheck: %0d clk_core and %0d clk_cfg cycles checked, %0d cycles with decoder output",
                 core_checks, cfg_checks, outputs);
        if (outputs == 0) begin
            fail("no decoder output, so valid was never exercised");
        end
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20000.0;
        $display("XCHECK FAIL: watchdog expired at %0.1f ns", $realtime);
        $finish;
    end

endmodule
