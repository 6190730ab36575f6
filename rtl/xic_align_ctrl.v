// Common alignment control

module xic_align_ctrl (
    input             clk,
    input             rst_n,

    input      [5:0]  link_enable,

    input      [5:0]  link_run,
    input      [5:0]  link_wait,
    input      [5:0]  link_pending,
    input      [5:0]  link_delivering,
    input      [5:0]  link_has_word,
    input      [5:0]  link_full,
    input      [5:0]  link_full_late,
    input      [47:0] link_frame,

    output reg [5:0]  link_active,
    output reg        read_go,
    output            read_near,
    output reg        read_capture,
    output reg [7:0]  read_frame,
    output reg [7:0]  read_position,
    output            position_zero,
    output            position_last,
    output reg [7:0]  read_tag,
    output reg        start_command,
    output reg        running,
    output reg        lag_release,

    output reg        read_start,
    output reg        sym_valid,
    output reg [5:0]  run_state
);

    reg [3:0]  spacing;
    reg        read_issue;
    reg [5:0]  wait_seen;
    reg [5:0]  later [0:5];

    integer l;
    integer m;

    wire any_run = |link_run;

    // A full link in run takes its next sample 13 cycles after its last at
    // the earliest. The read at position 0 waits for a link in lag until 12
    // cycles after that last sample, so the next one meets the read and
    // waits one cycle in the link's input register.
    wire any_late = |(link_run & link_full_late);

    wire read_due = spacing == 4'd0;
    assign read_near = spacing <= 4'd1;
    assign position_zero = read_position == 8'd0;
    assign position_last = read_position == 8'hff;

    // A link spends one cycle in wait before a frame that is behind sends it
    // to lag, so count it as pending in that cycle to keep the read waiting.
    wire [5:0] holding = link_pending | (link_wait & ~wait_seen);

    // read decision
    wire every_word = &(~link_run | link_has_word);
    wire hold = position_zero & |(holding & link_delivering) & !any_late;
    wire read_now = read_due & any_run & every_word & !hold;

    // start condition
    wire fresh_wait = |(link_wait & ~wait_seen);
    wire blocking = |(link_active & link_delivering & ~link_wait);
    wire wait_full = |(link_wait & link_full);
    wire start_now = !any_run & !start_command & !read_go & |link_wait & !fresh_wait & (!blocking | wait_full);

    // pick the latest frame among the waiting links
    reg [5:0] beaten;
    reg [5:0] chosen;
    reg [5:0] candidates;
    reg [7:0] start_frame;
    reg       found;

    always @(*) begin
        for (l = 0; l < 6; l = l + 1) begin
            beaten[l] = 1'b0;
            for (m = 0; m < 6; m = m + 1)
                beaten[l] = beaten[l] | (link_wait[m] & later[m][l]);
        end
        candidates = link_wait & ~beaten;
        if (candidates == 6'd0)
            candidates = link_wait;
        chosen = 6'd0;
        found = 1'b0;
        for (l = 0; l < 6; l = l + 1) begin
            chosen[l] = candidates[l] & !found;
            found = found | candidates[l];
        end
        start_frame = 8'd0;
        for (l = 0; l < 6; l = l + 1)
            start_frame = start_frame | ({8{chosen[l]}} & link_frame[8*l +: 8]);
    end

    // pairwise frame order, one cycle behind the frames
    reg [7:0] difference;
    reg [5:0] order [0:5];

    always @(*) begin
        for (l = 0; l < 6; l = l + 1)
            order[l] = 6'd0;
        for (l = 0; l < 6; l = l + 1)
            for (m = l + 1; m < 6; m = m + 1) begin
                difference = link_frame[8*l +: 8] - link_frame[8*m +: 8];
                order[l][m] = (difference != 8'd0) & !difference[7];
                order[m][l] = difference[7] & (difference[6:0] != 7'd0);
            end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (l = 0; l < 6; l = l + 1)
                later[l] <= 6'd0;
            wait_seen <= 6'd0;
        end else begin
            for (l = 0; l < 6; l = l + 1)
                later[l] <= order[l];
            wait_seen <= link_wait;
        end
    end

    // read spacing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            spacing <= 4'd0;
        else if (read_now)
            spacing <= 4'd12;
        else if (!read_due)
            spacing <= spacing - 4'd1;
    end

    // read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_go <= 1'b0;
            read_issue <= 1'b0;
            read_start <= 1'b0;
            read_capture <= 1'b0;
            sym_valid <= 1'b0;
        end else begin
            read_go <= read_now;
            read_issue <= read_go;
            read_start <= read_issue;
            read_capture <= read_start;
            sym_valid <= read_capture;
        end
    end

    // read position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_frame <= 8'd0;
            read_position <= 8'd0;
            read_tag <= 8'd0;
            start_command <= 1'b0;
        end else begin
            start_command <= start_now;
            if (start_now) begin
                read_frame <= start_frame;
                read_position <= 8'd0;
            end else if (read_go) begin
                read_position <= read_position + 8'd1;
                if (read_position == 8'hff)
                    read_frame <= read_frame + 8'd1;
                read_tag <= (read_position == 8'd1) ? read_frame : read_position;
            end
        end
    end

    // link enables as applied
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            link_active <= 6'd0;
        else if (read_issue | (!any_run & !start_command & !read_go))
            link_active <= link_enable;
    end

    // run status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            run_state <= 6'd0;
            lag_release <= 1'b0;
        end else begin
            running <= any_run;
            run_state <= link_run;
            lag_release <= position_zero & any_late;
        end
    end

endmodule
