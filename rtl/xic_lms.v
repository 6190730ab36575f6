// Shared LMS increment unit

module xic_lms (
    input              clk,
    input              rst_n,
    input              sym_valid,
    input      [53:0]  final_decisions,
    input      [143:0] errors,
    input      [17:0]  histories,
    input      [23:0]  step_shift,
    output     [407:0] deltas,
    output     [3:0]   update_word_next
);

    localparam [3:0] IDLE = 4'd15;

    // The lane served last for words 5 to 7 has no spare cycle before its
    // lane uses the increment, so it is the lane beside the engine and takes
    // the increment straight. The others take it one cycle later through
    // carried_delta, which gives their long wire a cycle of its own.
    localparam integer DIRECT_LANE = 3;

    // Two radix-4 row triples with inverted sign bits add 2 (2^11 + 2^14 + 2^15).
    localparam [16:0] ROW_OFFSET = 17'd102400;

    // map an index to its level, zero unless joined
    function [4:0] level;
        input       joined;
        input [3:0] index;
        begin
            level = joined ? {~index[3], index[2:0], 1'b1} : 5'd0;
        end
    endfunction

    // form radix-4 rows of E x L for L odd or zero
    // The rows are {row 2 carry, row 2 [42:27], row 1 [26:12], row 0 [11:0]}.
    // Their inverted sign bits add 2^11 + 2^14 + 2^15, and the carries of
    // rows 0 and 1 sit in free low bits of the rows above them.
    function [43:0] error_rows;
        input [11:0] error;
        input [4:0]  level_bits;
        reg   [11:0] row0;
        reg   [12:0] row1;
        reg   [11:0] row2;
        begin
            row0 = level_bits[0] ? error : 12'd0;
            if (level_bits[1])
                row0 = ~row0;
            case (level_bits[3:1])
                3'b001, 3'b010, 3'b101, 3'b110: row1 = {error[11], error};
                3'b011, 3'b100: row1 = {error, 1'b0};
                default: row1 = 13'd0;
            endcase
            if (level_bits[3])
                row1 = ~row1;
            row2 = (level_bits[4] ^ level_bits[3]) ? error : 12'd0;
            if (level_bits[4])
                row2 = ~row2;
            error_rows = {level_bits[4], ~row2[11], row2[10:0], 1'b0, level_bits[3], 2'b00, ~row1[12], row1[11:0], 1'b0, level_bits[1], ~row0[11], row0[10:0]};
        end
    endfunction

    // order the lanes with the direct lane last
    function [2:0] served_lane;
        input [2:0] step;
        begin
            case (step)
                3'd3: served_lane = 3'd4;
                3'd4: served_lane = 3'd5;
                3'd5: served_lane = DIRECT_LANE;
                default: served_lane = step;
            endcase
        end
    endfunction

    function [35:0] carry_save;
        input [17:0] a;
        input [17:0] b;
        input [17:0] c;
        reg   [16:0] majority;
        begin
            majority = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
            carry_save = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // multiply two pairs into {row 2 carry count, carry, sum}
    // The carry-save pair keeps 18 bits, so that the rounding constant can
    // be added before the shift without overflow.
    function [37:0] product_pair;
        input [11:0] first;
        input [4:0]  second;
        input [11:0] third;
        input [4:0]  fourth;
        reg   [43:0] rows_a;
        reg   [43:0] rows_b;
        reg   [35:0] level1a;
        reg   [35:0] level1b;
        reg   [35:0] level2;
        reg   [35:0] level3;
        begin
            rows_a = error_rows(first, second);
            rows_b = error_rows(third, fourth);
            level1a = carry_save({6'd0, rows_a[11:0]}, {3'd0, rows_a[26:12]}, {2'd0, rows_a[42:27]});
            level1b = carry_save({6'd0, rows_b[11:0]}, {3'd0, rows_b[26:12]}, {2'd0, rows_b[42:27]});
            level2 = carry_save(level1a[17:0], level1a[35:18], level1b[17:0]);
            level3 = carry_save(level2[17:0], level2[35:18], level1b[35:18]);
            product_pair = {rows_a[43] & rows_b[43], rows_a[43] ^ rows_b[43], level3};
        end
    endfunction

    // add two words with a Kogge-Stone carry tree
    // The rounding cycle also carries the wire to the direct lane, so its
    // adder is written out as a log-depth carry tree.
    function [17:0] prefix_add;
        input [17:0] a;
        input [17:0] b;
        reg   [17:0] carry_generate;
        reg   [17:0] carry_propagate;
        reg   [17:0] next_generate;
        reg   [17:0] next_propagate;
        integer      span;
        integer      position;
        begin
            carry_generate = a & b;
            carry_propagate = a ^ b;
            for (span = 1; span < 18; span = span * 2) begin
                next_generate = carry_generate;
                next_propagate = carry_propagate;
                for (position = span; position < 18; position = position + 1) begin
                    next_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
                    next_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
                end
                carry_generate = next_generate;
                carry_propagate = next_propagate;
            end
            prefix_add = a ^ b ^ {carry_generate[16:0], 1'b0};
        end
    endfunction

    // add the bias to a carry-save pair and shift out the step
    // The bias is 2^(mu-1) - ROW_OFFSET, so the sum is P + 2^(mu-1).
    function [16:0] round_step;
        input [37:0] pair;
        input [17:0] bias;
        input [3:0]  shift;
        reg          [35:0] level1;
        reg          [35:0] level2;
        reg          [17:0] total;
        reg   signed [16:0] halved;
        begin
            level1 = carry_save(pair[17:0], pair[35:18], bias);
            level2 = carry_save(level1[17:0], level1[35:18], {12'd0, pair[37:36], 4'd0});
            total = prefix_add(level2[17:0], level2[35:18]);
            halved = total[17:1];
            if (shift == 4'd0)
                round_step = total[16:0];
            else
                round_step = halved >>> (shift - 4'd1);
        end
    endfunction

    // count the slot cycles from sym_valid
    reg [3:0] cycle;

    wire active = cycle != IDLE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= IDLE;
        end else begin
            if (sym_valid)
                cycle <= 4'd0;
            else if (cycle == 4'd12 || !active)
                cycle <= IDLE;
            else
                cycle <= cycle + 4'd1;
        end
    end

    // keep four symbols of final decisions
    reg [53:0] decisions0;
    reg [53:0] decisions1;
    reg [53:0] decisions2;
    reg [53:0] decisions3;
    reg [23:0] shift_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decisions0 <= 54'd0;
            decisions1 <= 54'd0;
            decisions2 <= 54'd0;
            decisions3 <= 54'd0;
            shift_held <= 24'd0;
        end else begin
            if (cycle == 4'd0) begin
                decisions0 <= final_decisions;
                decisions1 <= decisions0;
                decisions2 <= decisions1;
                decisions3 <= decisions2;
            end
            if (cycle == 4'd12)
                shift_held <= step_shift;
        end
    end

    // advance the update word at the end of each slot
    // The lanes keep copies of this register, which synthesis would merge
    // into one, so it is kept.
    reg [3:0] update_word;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_word <= 4'd9;
        else if (cycle == 4'd12)
            update_word <= update_word == 4'd9 ? 4'd0 : update_word + 4'd1;
    end

    // look up the taps of the next slot's word
    // When slots are back to back, the next slot's first lane is fetched in
    // cycle 12, before update_word has advanced. The last fetch of a slot is
    // in cycle 8, so the lookup of the word after update_word is registered
    // there and serves every fetch of the next slot.
    wire [3:0] next_word = update_word == 4'd9 ? 4'd0 : update_word + 4'd1;

    // send each lane the word of the next cycle
    // The lanes sit across the die, so each keeps its own copy of the word.
    assign update_word_next = cycle == 4'd12 ? next_word : update_word;

    reg       early;
    reg [2:0] slot_a;
    reg [1:0] delay_a;
    reg [2:0] slot_b;
    reg [1:0] delay_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early <= 1'b0;
            slot_a <= 3'd3;
            delay_a <= 2'd3;
            slot_b <= 3'd4;
            delay_b <= 2'd3;
        end else if (cycle == 4'd8) begin
            early <= next_word >= 4'd5 && next_word <= 4'd7;
            case (next_word)
                4'd0: begin
                    slot_a <= 3'd0;
                    delay_a <= 2'd0;
                    slot_b <= 3'd1;
                    delay_b <= 2'd0;
                end
                4'd1: begin
                    slot_a <= 3'd1;
                    delay_a <= 2'd1;
                    slot_b <= 3'd2;
                    delay_b <= 2'd1;
                end
                4'd2: begin
                    slot_a <= 3'd3;
                    delay_a <= 2'd1;
                    slot_b <= 3'd4;
                    delay_b <= 2'd1;
                end
                4'd3: begin
                    slot_a <= 3'd4;
                    delay_a <= 2'd0;
                    slot_b <= 3'd0;
                    delay_b <= 2'd1;
                end
                4'd4: begin
                    slot_a <= 3'd2;
                    delay_a <= 2'd0;
                    slot_b <= 3'd3;
                    delay_b <= 2'd0;
                end
                4'd5: begin
                    slot_a <= 3'd0;
                    delay_a <= 2'd2;
                    slot_b <= 3'd1;
                    delay_b <= 2'd2;
                end
                4'd6: begin
                    slot_a <= 3'd2;
                    delay_a <= 2'd2;
                    slot_b <= 3'd3;
                    delay_b <= 2'd2;
                end
                4'd7: begin
                    slot_a <= 3'd4;
                    delay_a <= 2'd2;
                    slot_b <= 3'd0;
                    delay_b <= 2'd3;
                end
                4'd8: begin
                    slot_a <= 3'd1;
                    delay_a <= 2'd3;
                    slot_b <= 3'd2;
                    delay_b <= 2'd3;
                end
                default: begin
                    slot_a <= 3'd3;
                    delay_a <= 2'd3;
                    slot_b <= 3'd4;
                    delay_b <= 2'd3;
                end
            endcase
        end
    end

    // Words 5 to 7 are written in port cycle 9, so their lanes are fetched
    // from cycle -1; the rest from cycle 3, which keeps the previous
    // symbol's increments of words 0 to 3 until the lanes have used them.
    wire [2:0] fetch_step = sym_valid ? 3'd0 : (early ? cycle[2:0] + 3'd1 : cycle[2:0] - 3'd3);
    wire [2:0] lane = served_lane(fetch_step);
    wire fetch_go = early ? (sym_valid || (active && cycle <= 4'd4)) : (active && cycle >= 4'd3 && cycle <= 4'd8);

    // Before the capture at the end of cycle 0 the history has not shifted,
    // so delay k sits one row lower.
    wire before_shift = sym_valid || cycle == 4'd0;

    // find the interferer link of each tap
    wire [2:0] link_a = slot_a + {2'd0, slot_a >= lane};
    wire [2:0] link_b = slot_b + {2'd0, slot_b >= lane};
    wire [1:0] row_a = delay_a - {1'b0, before_shift};
    wire [1:0] row_b = delay_b - {1'b0, before_shift};

    reg [53:0] row_bits_a;
    reg [53:0] row_bits_b;

    always @(*) begin
        case (row_a)
            2'd0: row_bits_a = decisions0;
            2'd1: row_bits_a = decisions1;
            2'd2: row_bits_a = decisions2;
            default: row_bits_a = decisions3;
        endcase
        case (row_b)
            2'd0: row_bits_b = decisions0;
            2'd1: row_bits_b = decisions1;
            2'd2: row_bits_b = decisions2;
            default: row_bits_b = decisions3;
        endcase
    end

    // take the step shifts sampled in cycle 12
    wire [23:0] fetch_shifts = (sym_valid && cycle == 4'd12) ? step_shift : shift_held;

    // fetch the operands of the next lane
    wire [5:0] lane_select = 6'd1 << lane;
    reg        fetch_valid;
    reg [5:0]  fetch_select;
    reg [3:0]  fetch_shift;
    reg [1:0]  fetch_delay_a;
    reg [1:0]  fetch_delay_b;
    reg [8:0]  decision_a;
    reg [8:0]  decision_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_select <= 6'd0;
            fetch_shift <= 4'd0;
            fetch_delay_a <= 2'd0;
            fetch_delay_b <= 2'd0;
            decision_a <= 9'd0;
            decision_b <= 9'd0;
        end else begin
            fetch_valid <= fetch_go;
            fetch_select <= lane_select;
            fetch_shift <= fetch_shifts[4*lane +: 4];
            fetch_delay_a <= delay_a;
            fetch_delay_b <= delay_b;
            decision_a <= row_bits_a[9*link_a +: 9];
            decision_b <= row_bits_b[9*link_b +: 9];
        end
    end

    // pick the lane's error and history in the fetch
    // The errors come from registers across the die, so they are picked a
    // cycle ahead of the multiply. The fetch at sym_valid is the exception:
    // lane 0 loads E(n) in that cycle, so its error is taken straight from
    // the lane in the product cycle.
    reg [23:0] error_pick;
    reg [2:0]  history_pick;
    integer    index;

    always @(*) begin
        error_pick = 24'd0;
        history_pick = 3'd0;
        for (index = 0; index < 6; index = index + 1) begin
            error_pick = error_pick | ({24{lane_select[index]}} & errors[24*index +: 24]);
            history_pick = history_pick | ({3{lane_select[index]}} & histories[3*index +: 3]);
        end
    end

    reg        fetch_first;
    reg [23:0] fetch_error;
    reg [2:0]  fetch_history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_first <= 1'b0;
            fetch_error <= 24'd0;
            fetch_history <= 3'd0;
        end else begin
            fetch_first <= sym_valid;
            fetch_error <= error_pick;
            fetch_history <= history_pick;
        end
    end

    wire [23:0] error_bits = fetch_first ? errors[23:0] : fetch_error;
    wire [2:0]  lane_history = fetch_first ? histories[2:0] : fetch_history;

    // The LMS uses the lane's own history, which starts at zero when the
    // lane is enabled, so the lane marks which delays of its symbol count.
    wire       joined_a = decision_a[8] && (fetch_delay_a == 2'd0 || lane_history[fetch_delay_a - 2'd1]);
    wire       joined_b = decision_b[8] && (fetch_delay_b == 2'd0 || lane_history[fetch_delay_b - 2'd1]);

    // multiply E conj(D) for both taps, -Li being the level of the inverted index
    wire [11:0] error_re = error_bits[23:12];
    wire [11:0] error_im = error_bits[11:0];
    wire [4:0]  level_a_re = level(joined_a, decision_a[7:4]);
    wire [4:0]  level_a_im = level(joined_a, decision_a[3:0]);
    wire [4:0]  minus_a_im = level(joined_a, ~decision_a[3:0]);
    wire [4:0]  level_b_re = level(joined_b, decision_b[7:4]);
    wire [4:0]  level_b_im = level(joined_b, decision_b[3:0]);
    wire [4:0]  minus_b_im = level(joined_b, ~decision_b[3:0]);

    wire [37:0] product_a_re = product_pair(error_re, level_a_re, error_im, level_a_im);
    wire [37:0] product_a_im = product_pair(error_im, level_a_re, error_re, minus_a_im);
    wire [37:0] product_b_re = product_pair(error_re, level_b_re, error_im, level_b_im);
    wire [37:0] product_b_im = product_pair(error_im, level_b_re, error_re, minus_b_im);

    // form the rounding bias of the step shift
    wire [17:0] round_bit = fetch_shift == 4'd0 ? 18'd0 : 18'd1 << (fetch_shift - 4'd1);
    wire [17:0] bias = round_bit - {1'b0, ROW_OFFSET};

    reg        held_valid;
    reg [5:0]  held_select;
    reg [3:0]  held_shift;
    reg [17:0] held_bias;
    reg [37:0] held_a_re;
    reg [37:0] held_a_im;
    reg [37:0] held_b_re;
    reg [37:0] held_b_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_select <= 6'd0;
            held_shift <= 4'd0;
            held_bias <= 18'd0;
            held_a_re <= 38'd0;
            held_a_im <= 38'd0;
            held_b_re <= 38'd0;
            held_b_im <= 38'd0;
        end else begin
            held_valid <= fetch_valid;
            held_select <= fetch_select;
            held_shift <= fetch_shift;
            held_bias <= bias;
            held_a_re <= product_a_re;
            held_a_im <= product_a_im;
            held_b_re <= product_b_re;
            held_b_im <= product_b_im;
        end
    end

    // round the increments, one lane per cycle
    wire [67:0] increment = {
        round_step(held_b_re, held_bias, held_shift),
        round_step(held_b_im, held_bias, held_shift),
        round_step(held_a_re, held_bias, held_shift),
        round_step(held_a_im, held_bias, held_shift)
    };

    // carry the other lanes' increments a cycle toward their lanes
    reg [5:0]  carried_select;
    reg [67:0] carried_delta;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried_select <= 6'd0;
            carried_delta <= 68'd0;
        end else begin
            carried_select <= held_valid ? held_select : 6'd0;
            carried_delta <= increment;
        end
    end

    genvar l;
    generate
        for (l = 0; l < 6; l = l + 1) begin : g_lane
            reg [67:0] lane_delta;

            if (l == DIRECT_LANE) begin : g_direct
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        lane_delta <= 68'd0;
                    else if (held_valid && held_select[l])
                        lane_delta <= increment;
                end
            end else begin : g_carried
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        lane_delta <= 68'd0;
                    else if (carried_select[l])
                        lane_delta <= carried_delta;
                end
            end

            assign deltas[68*l+67:68*l] = lane_delta;
        end
    endgenerate

endmodule
