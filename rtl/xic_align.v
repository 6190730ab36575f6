// Alignment buffer of one link

module xic_align #(
    parameter LINK = 0
) (
    input             clk,
    input             rst_n,

    input             dmd_valid,
    input      [11:0] dmd_i,
    input      [11:0] dmd_q,
    input      [7:0]  dmd_tag,

    input             link_active,
    input             read_go,
    input             read_near,
    input             read_capture,
    input      [7:0]  read_frame,
    input             position_zero,
    input             position_last,
    input      [7:0]  read_tag,
    input             start_command,
    input             running,
    input             lag_release,
    input             status_clear,

    output            link_run,
    output            link_wait,
    output            link_pending,
    output            link_delivering,
    output            link_has_word,
    output            link_full,
    output            link_full_late,
    output     [7:0]  link_frame,

    output     [8:0]  sym_d0,
    output            sym_joined,
    output reg [11:0] sym_i,
    output reg [11:0] sym_q,
    output reg [7:0]  sym_tag,

    output reg [15:0] tag_errors,
    output reg [7:0]  overflows,
    output reg [7:0]  overdue_drops
);

    localparam [2:0] OFF = 3'd0;
    localparam [2:0] HUNT = 3'd1;
    localparam [2:0] LAG = 3'd2;
    localparam [2:0] OPEN = 3'd3;
    localparam [2:0] WAIT = 3'd4;
    localparam [2:0] RUN = 3'd5;

    reg        in_valid;
    reg        in_retry;
    reg [31:0] in_word;
    reg [6:0]  silence;
    reg [2:0]  state;
    reg [7:0]  frame;
    reg [8:0]  stored;
    reg [7:0]  write_pointer;
    reg [7:0]  read_pointer;
    reg        queue_valid;
    reg [31:0] queue_word;
    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_address;
    reg [31:0] ram_write_data;
    reg        flush;
    reg        zero_frame;
    reg        tag_failed;
    reg        member;
    reg [31:0] capture;
    reg        joined;
    reg [3:0]  index_i;
    reg [3:0]  index_q;

    wire [31:0] ram_read_data;

    // state decode
    wire in_off = state == OFF;
    wire in_hunt = state == HUNT;
    wire in_lag = state == LAG;
    wire in_open = state == OPEN;
    wire in_wait = state == WAIT;
    wire in_run = state == RUN;
    wire storing = in_wait | in_run;

    wire delivering = !silence[6];
    wire stored_zero = stored == 9'd0;
    wire stored_frame = stored[8] & !stored[0];
    wire stored_max = stored[8] & stored[0];
    wire [8:0] stored_up = stored + 9'd1;
    wire [8:0] stored_down = stored - 9'd1;

    // frame against the read position
    wire [7:0] frame_difference = frame - read_frame;
    wire frame_equal = frame_difference == 8'd0;
    wire frame_ahead = !frame_equal & !frame_difference[7];
    wire frame_behind = frame_difference[7] & (frame_difference[6:0] != 7'd0);
    wire frame_next = &frame_difference;

    // copy the read spacing
    // Each unit registers the spacing decode itself, so its wire along the
    // strip ends in a flip-flop. The copies are kept, because synthesis
    // would merge them. near & !read_go equals spacing == 0 in the control.
    reg near;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            near <= 1'b1;
        else
            near <= read_near;
    end

    wire read_due = near & !read_go;

    // arrival events
    wire in_present = in_valid | in_retry;
    wire tag_zero = in_word[31:24] == 8'd0;
    wire overdue = in_run & read_due & stored_zero & !in_valid & !delivering;

    // A sample that meets a read is judged in its retry cycle, when the read
    // has taken a word from the link or not, which keeps the join logic off
    // the overflow path.
    wire overflow = storing & stored_max & (in_retry | (in_valid & !read_go));

    // tag check of the captured word
    wire tag_match = capture[31:24] == read_tag;
    wire tag_error = read_capture & member & link_active & !tag_match;

    // joins and lag decisions of a waiting link
    wire join_read = read_go & in_wait & frame_equal & position_zero;
    wire start_run = start_command & in_wait & frame_equal;
    wire start_lag = start_command & in_wait & frame_behind;
    wire rule_lag = running & in_wait & !frame_ahead & !(frame_equal & position_zero);

    // A link in lag trails by one frame, so the read position gives the
    // frame of its tag 0 and the tag check at position 1 covers its frame
    // number. While a read is in flight the position has not advanced yet,
    // so the join is allowed only behind the read at position 255.
    wire join_lag = in_lag & (read_go ? position_last & frame_equal : position_zero & frame_next);

    // A tag 0 presented to a waiting link can meet a start decided at its
    // own edge. The link sees the start command one cycle later and its run
    // or lag state one cycle after that, so the tag 0 waits up to two cycles
    // in the input register. This keeps the frame compare out of the accept
    // logic.
    wire zero_wait = in_wait & tag_zero & !running;

    // re-open on a whole frame
    wire reopen = zero_frame & in_wait & !start_command;
    wire park = zero_wait & (in_valid | start_command | reopen);

    // restart and emptying
    wire restart = overflow | overdue | (tag_failed & in_run);
    wire lag_entry = link_active & !restart & in_wait & !join_read & !start_run & (start_lag | rule_lag);

    // A link that goes to lag or re-opens empties its buffer one cycle
    // later, which keeps the frame compare and the re-open decision off the
    // wide buffer-clear fanout. A tag 0 present in that cycle refills the
    // empty buffer.
    wire stop = !link_active | restart;
    wire clear = stop | flush;

    // accepted sample
    wire accept_first = (in_hunt | in_lag) & tag_zero;
    wire eligible = in_present & !stop & (!flush | tag_zero) & (accept_first | in_open | storing);

    // A sample that meets a read while the queue word is taken waits one
    // cycle in the input register. The queue word can go to the buffer in
    // the next cycle, and the next sample is at least 13 cycles away.
    wire held = eligible & ((queue_valid & read_go) | park);
    wire accept = eligible & !held;

    // sequential write and aligned read
    wire sram_full = stored[8] & (stored[0] == queue_valid);
    wire do_write = !read_go & (flush ? accept : (!stop & !sram_full & (queue_valid | accept)));
    wire read_member = read_go & link_active & !clear & (in_run | join_read);

    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        if (!link_active)
            state_next = OFF;
        else if (restart)
            state_next = HUNT;
        else
            case (state)
                OFF: state_next = HUNT;
                HUNT: state_next = accept ? OPEN : HUNT;
                LAG: begin
                    if (accept)
                        state_next = join_lag ? RUN : OPEN;
                    else if (lag_release)
                        state_next = HUNT;
                end
                OPEN: state_next = (accept & !flush) ? WAIT : OPEN;
                WAIT: begin
                    if (join_read | start_run)
                        state_next = RUN;
                    // only a tag 0 presented after the start edge joins
                    else if (start_lag & in_present & tag_zero)
                        state_next = (in_valid & frame_next) ? RUN : OPEN;
                    else if (start_lag | rule_lag)
                        state_next = LAG;
                    else if (reopen)
                        state_next = OPEN;
                end
                default: state_next = state;
            endcase
    end

    // input register, which keeps its sample for a retry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_retry <= 1'b0;
            in_word <= 32'd0;
        end else begin
            in_valid <= dmd_valid;
            in_retry <= held;
            if (dmd_valid)
                in_word <= {dmd_tag, dmd_i, dmd_q};
        end
    end

    // cycles since the last sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            silence <= 7'd64;
        else if (in_valid)
            silence <= 7'd0;
        else if (delivering)
            silence <= silence + 7'd1;
    end

    // link state and frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OFF;
            frame <= 8'd0;
            flush <= 1'b0;
            zero_frame <= 1'b0;
            tag_failed <= 1'b0;
        end else begin
            state <= state_next;
            flush <= lag_entry | reopen;
            zero_frame <= in_valid & zero_wait & stored_frame;
            tag_failed <= tag_error;
            if (in_open & accept & !flush)
                frame <= in_word[31:24];
        end
    end

    // stored count and pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
        end else begin
            if (clear)
                stored <= {8'd0, accept};
            else if (accept & !read_member)
                stored <= stored_up;
            else if (read_member & !accept)
                stored <= stored_down;
            if (do_write)
                write_pointer <= write_pointer + 8'd1;
            if (clear)
                read_pointer <= write_pointer;
            else if (read_member)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    // second queue word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 1'b0;
            queue_word <= 32'd0;
        end else begin
            if (clear)
                queue_valid <= accept & !do_write;
            else if (queue_valid)
                queue_valid <= accept | !do_write;
            else
                queue_valid <= accept & !do_write;
            if (accept)
                queue_word <= in_word;
        end
    end

    // SRAM pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 8'd0;
            ram_write_data <= 32'd0;
        end else begin
            ram_enable <= read_member | do_write;
            ram_write <= do_write;
            ram_address <= read_go ? read_pointer : write_pointer;
            ram_write_data <= (queue_valid & !flush) ? queue_word : in_word;
        end
    end

    xic_sram_256x32 buffer (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data(ram_write_data),
        .read_data(ram_read_data)
    );

    // The read data goes straight into this register, because the macro's
    // clock-to-output leaves no time for a load enable in front of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture <= 32'd0;
        else
            capture <= ram_read_data;
    end

    // membership of the read in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            member <= 1'b0;
        else if (read_go)
            member <= read_member;
    end

    // slice the aligned sample
    wire [5:0] level_i = {capture[23], capture[23:19]} + 6'd8;
    wire [5:0] level_q = {capture[11], capture[11:7]} + 6'd8;
    wire [3:0] slice_i = level_i[5] ? 4'd0 : (level_i[4] ? 4'd15 : level_i[3:0]);
    wire [3:0] slice_q = level_q[5] ? 4'd0 : (level_q[4] ? 4'd15 : level_q[3:0]);

    // aligned sample to the lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joined <= 1'b0;
            index_i <= 4'd0;
            index_q <= 4'd0;
            sym_i <= 12'd0;
            sym_q <= 12'd0;
            sym_tag <= 8'd0;
        end else if (read_capture) begin
            joined <= member & link_active & tag_match;
            if (member) begin
                index_i <= slice_i;
                index_q <= slice_q;
                sym_i <= capture[23:12];
                sym_q <= capture[11:0];
                sym_tag <= capture[31:24];
            end
        end
    end

    assign sym_joined = joined;
    assign sym_d0 = {joined, index_i, index_q};

    // saturating status counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_errors <= 16'd0;
            overflows <= 8'd0;
            overdue_drops <= 8'd0;
        end else if (status_clear) begin
            tag_errors <= 16'd0;
            overflows <= 8'd0;
            overdue_drops <= 8'd0;
        end else begin
            if (tag_failed & (tag_errors != 16'hffff))
                tag_errors <= tag_errors + 16'd1;
            if (link_active & overflow & (overflows != 8'hff))
                overflows <= overflows + 8'd1;
            if (link_active & overdue & (overdue_drops != 8'hff))
                overdue_drops <= overdue_drops + 8'd1;
        end
    end

    // status to the common control
    assign link_run = in_run;

    // A link that re-opens counts as in open for the start rule from the
    // edge after its tag 0. The mask also covers a start decided at that
    // tag 0, which is harmless because no start follows a start.
    assign link_wait = in_wait & !zero_frame;

    // A link in lag stops holding the read at its tag 0, where it either
    // joins or goes to open, so the read can be decided in that cycle.
    assign link_pending = (in_lag & !(in_valid & tag_zero)) | in_open;

    assign link_delivering = delivering;
    assign link_has_word = !stored_zero | in_valid;

    assign link_full = stored_max;
    assign link_full_late = stored_max & (silence >= 7'd11);
    assign link_frame = frame;

    // The queue word and the input register hold at most one waiting word
    // each. The input register holds a sample for one extra cycle, or two
    // for a tag 0 of a waiting link, and the next sample of the link is at
    // least 13 cycles away. A refill never meets a read, so its tag 0 goes
    // straight to the buffer.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept & queue_valid & !do_write));
            assert (!(in_retry & (in_valid | (held & !park))));
            assert (!(flush & accept & read_go));
        end
    end

endmodule
