--- a/rtl/xic.v
+++ b/rtl/xic.v
@@ -125,6 +125,7 @@
     wire        start_command;
     wire        running;
     wire        lag_release;
+    wire        read_issue;
     wire        read_start;
     wire        sym_valid;
     wire [5:0]  run_state;
@@ -161,6 +162,7 @@
         .start_command(start_command),
         .running(running),
         .lag_release(lag_release),
+        .read_issue(read_issue),
         .read_start(read_start),
         .sym_valid(sym_valid),
         .run_state(run_state)
@@ -405,6 +407,8 @@
     wire [31:0] tap_wdata;
     wire [5:0]  tap_done;
     wire [191:0] tap_rdata;
+    wire [107:0] erase_thresholds;
+    wire [5:0]   erasures;
 
     xic_cfg_port u_cfg_port (
         .clk(clk_cfg),
@@ -438,6 +442,7 @@
         .adapt_enable(adapt_enable),
         .step_shift(step_shift),
         .status_clear(status_clear),
+        .erase_thresholds(erase_thresholds),
         .run_state(run_state),
         .running(running),
         .read_position(read_position),
@@ -446,6 +451,7 @@
         .overflows(overflows),
         .overdue_drops(overdue_drops),
         .read_start(read_start),
+        .erasures(erasures),
         .tap_request(tap_request),
         .tap_write(tap_write),
         .tap_word(tap_word),
@@ -458,6 +464,7 @@
     // lanes, LMS and decision crossbar
     wire [53:0]  first_decisions;
     wire [53:0]  final_decisions;
+    wire [5:0]   final_erasures;
     wire [143:0] errors;
     wire [17:0]  histories;
     wire [407:0] deltas;
@@ -468,6 +475,7 @@
         .rst_n(core_rst_n),
         .sym_valid(sym_valid),
         .final_decisions(final_decisions),
+        .final_erasures(final_erasures),
         .errors(errors),
         .histories(histories),
         .step_shift(step_shift),
@@ -482,15 +490,19 @@
         .link_active(link_active[0]),
         .adapt_enable(adapt_enable[0]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[0]),
         .sym_i(sym_i[11:0]),
         .sym_q(sym_q[11:0]),
         .sym_tag(sym_tag[7:0]),
+        .erase_threshold(erase_thresholds[17:0]),
+        .erasure(erasures[0]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[8:0]),
         .final_decision(final_decisions[8:0]),
+        .final_erased(final_erasures[0]),
         .error_i(errors[23:12]),
         .error_q(errors[11:0]),
         .error_history(histories[2:0]),
@@ -517,15 +529,19 @@
         .link_active(link_active[1]),
         .adapt_enable(adapt_enable[1]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[1]),
         .sym_i(sym_i[23:12]),
         .sym_q(sym_q[23:12]),
         .sym_tag(sym_tag[15:8]),
+        .erase_threshold(erase_thresholds[35:18]),
+        .erasure(erasures[1]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[17:9]),
         .final_decision(final_decisions[17:9]),
+        .final_erased(final_erasures[1]),
         .error_i(errors[47:36]),
         .error_q(errors[35:24]),
         .error_history(histories[5:3]),
@@ -552,15 +568,19 @@
         .link_active(link_active[2]),
         .adapt_enable(adapt_enable[2]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[2]),
         .sym_i(sym_i[35:24]),
         .sym_q(sym_q[35:24]),
         .sym_tag(sym_tag[23:16]),
+        .erase_threshold(erase_thresholds[53:36]),
+        .erasure(erasures[2]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[26:18]),
         .final_decision(final_decisions[26:18]),
+        .final_erased(final_erasures[2]),
         .error_i(errors[71:60]),
         .error_q(errors[59:48]),
         .error_history(histories[8:6]),
@@ -587,15 +607,19 @@
         .link_active(link_active[3]),
         .adapt_enable(adapt_enable[3]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[3]),
         .sym_i(sym_i[47:36]),
         .sym_q(sym_q[47:36]),
         .sym_tag(sym_tag[31:24]),
+        .erase_threshold(erase_thresholds[71:54]),
+        .erasure(erasures[3]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[35:27]),
         .final_decision(final_decisions[35:27]),
+        .final_erased(final_erasures[3]),
         .error_i(errors[95:84]),
         .error_q(errors[83:72]),
         .error_history(histories[11:9]),
@@ -622,15 +646,19 @@
         .link_active(link_active[4]),
         .adapt_enable(adapt_enable[4]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[4]),
         .sym_i(sym_i[59:48]),
         .sym_q(sym_q[59:48]),
         .sym_tag(sym_tag[39:32]),
+        .erase_threshold(erase_thresholds[89:72]),
+        .erasure(erasures[4]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[44:36]),
         .final_decision(final_decisions[44:36]),
+        .final_erased(final_erasures[4]),
         .error_i(errors[119:108]),
         .error_q(errors[107:96]),
         .error_history(histories[14:12]),
@@ -657,15 +685,19 @@
         .link_active(link_active[5]),
         .adapt_enable(adapt_enable[5]),
         .read_start(read_start),
+        .read_issue(read_issue),
         .sym_d0(sym_d0),
         .sym_joined(sym_joined[5]),
         .sym_i(sym_i[71:60]),
         .sym_q(sym_q[71:60]),
         .sym_tag(sym_tag[47:40]),
+        .erase_threshold(erase_thresholds[107:90]),
+        .erasure(erasures[5]),
         .first_decisions(first_decisions),
         .final_decisions(final_decisions),
         .first_decision(first_decisions[53:45]),
         .final_decision(final_decisions[53:45]),
+        .final_erased(final_erasures[5]),
         .error_i(errors[143:132]),
         .error_q(errors[131:120]),
         .error_history(histories[17:15]),
--- a/rtl/xic_align_ctrl.v
+++ b/rtl/xic_align_ctrl.v
@@ -28,13 +28,13 @@
     output reg        running,
     output reg        lag_release,
 
+    output reg        read_issue,
     output reg        read_start,
     output reg        sym_valid,
     output reg [5:0]  run_state
 );
 
     reg [3:0]  spacing;
-    reg        read_issue;
     reg [5:0]  wait_seen;
     reg [5:0]  later [0:5];
 
--- a/rtl/xic_lane.v
+++ b/rtl/xic_lane.v
@@ -10,16 +10,21 @@
     input             link_active,
     input             adapt_enable,
     input             read_start,
+    input             read_issue,
     input      [53:0] sym_d0,
     input             sym_joined,
     input      [11:0] sym_i,
     input      [11:0] sym_q,
     input      [7:0]  sym_tag,
 
+    input      [17:0] erase_threshold,
+    output reg        erasure,
+
     input      [53:0] first_decisions,
     input      [53:0] final_decisions,
-    output reg [8:0]  first_decision,
+    output     [8:0]  first_decision,
     output reg [8:0]  final_decision,
+    output reg        final_erased,
 
     output reg [11:0] error_i,
     output reg [11:0] error_q,
@@ -218,6 +223,32 @@
         end
     endfunction
 
+    // select the L1 error operand U and its carry bit c from T = c1 + 1024
+    // The axis error is U + c + 64, less 2048 when T is 2048 or above.
+    function [20:0] error_operand;
+        input [17:0] value;
+        begin
+            if (value[17])
+                error_operand = {3'd0, ~value[16:0], 1'b1};
+            else if (|value[16:11])
+                error_operand = {3'd0, value[16:0], 1'b0};
+            else if (value[6])
+                error_operand = {14'h3fff, value[5:0], 1'b0};
+            else
+                error_operand = {14'h3fff, ~value[5:0], 1'b1};
+        end
+    endfunction
+
+    // generate and propagate of a 4-bit carry group
+    function [1:0] group_carry;
+        input [3:0] generates;
+        input [3:0] propagates;
+        begin
+            group_carry[1] = generates[3] | (propagates[3] & generates[2]) | (propagates[3] & propagates[2] & generates[1]) | (propagates[3] & propagates[2] & propagates[1] & generates[0]);
+            group_carry[0] = &propagates;
+        end
+    endfunction
+
     // map interferer slots to links
     wire [44:0] sample_slots;
     wire [44:0] first_slots;
@@ -824,18 +855,103 @@
         end
     end
 
-    // send the iteration 1 decision
+    // copy the threshold at the address edge of the aligned read
+    // read_issue is high in the cycle before that edge. The copy keeps the
+    // register block, which can sit across the die, out of cycles 6 and 7.
+    // A lane enabled at this read has its gate closed at the edge and misses
+    // the copy, which is harmless, because its link is not joined yet.
+    reg [17:0] threshold_copy;
+
     always @(posedge datapath_clock or negedge rst_n) begin
         if (!rst_n)
-            first_decision <= 9'd0;
-        else if (cycle6)
-            first_decision <= {own_joined, first_index_i, first_index_q};
+            threshold_copy <= 18'h3ffff;
+        else if (read_issue)
+            threshold_copy <= erase_threshold;
+    end
+
+    // form W = 127 - threshold - 2048 h for h axes at 2048 or above
+    wire [19:0] threshold_term0 = 20'd127 - {2'd0, threshold_copy};
+    wire [19:0] threshold_term1 = 20'd127 - 20'd2048 - {2'd0, threshold_copy};
+    wire [19:0] threshold_term2 = 20'd127 - 20'd4096 - {2'd0, threshold_copy};
+
+    // select U, c and W with the slicer's range decode of T
+    wire        above_i = !sum_b_i[25] && (|sum_b_i[24:19]);
+    wire        above_q = !sum_b_q[25] && (|sum_b_q[24:19]);
+    wire [20:0] operand_i = error_operand(sum_b_i[25:8]);
+    wire [20:0] operand_q = error_operand(sum_b_q[25:8]);
+    wire [19:0] threshold_term = (above_i && above_q) ? threshold_term2 : ((above_i || above_q) ? threshold_term1 : threshold_term0);
+
+    // reduce UI + UQ + W + cI + cQ to a sum and a carry vector
+    // cI takes the free low bit of the carry vector and cQ the carry input.
+    wire [19:0] row_sum = operand_i[20:1] ^ operand_q[20:1] ^ threshold_term;
+    wire [18:0] row_majority = (operand_i[19:1] & operand_q[19:1]) | (operand_i[19:1] & threshold_term[18:0]) | (operand_q[19:1] & threshold_term[18:0]);
+    wire [19:0] row_carry = {row_majority, operand_i[0]};
+
+    // carry groups of bits 0 to 18
+    wire [18:0] bit_generate = row_sum[18:0] & row_carry[18:0];
+    wire [18:0] bit_propagate = row_sum[18:0] | row_carry[18:0];
+    wire [1:0]  group0 = group_carry(bit_generate[3:0], bit_propagate[3:0]);
+    wire [1:0]  group1 = group_carry(bit_generate[7:4], bit_propagate[7:4]);
+    wire [1:0]  group2 = group_carry(bit_generate[11:8], bit_propagate[11:8]);
+    wire [1:0]  group3 = group_carry(bit_generate[15:12], bit_propagate[15:12]);
+    wire [1:0]  group4 = group_carry({1'b0, bit_generate[18:16]}, {1'b1, bit_propagate[18:16]});
+    wire        group0_carry = group0[1] | (group0[0] & operand_q[0]);
+
+    // Bit 19 of the sum is its sign. The decision is kept when the sum is
+    // negative, so the joined bit is registered for both carries into bit 19.
+    wire        top_bit = row_sum[19] ^ row_carry[19];
+
+    // register the iteration 1 decision and its compare
+    // The names keep the prefix of the base's decision register, so the
+    // placement report and the slot cycle check find them as before.
+    reg [7:0]  first_decision_index;
+    reg [4:0]  first_decision_generate;
+    reg [4:1]  first_decision_propagate;
+    reg        first_decision_joined_clear;
+    reg        first_decision_joined_set;
+
+    always @(posedge datapath_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            first_decision_index <= 8'd0;
+            first_decision_generate <= 5'd0;
+            first_decision_propagate <= 4'd0;
+            first_decision_joined_clear <= 1'b0;
+            first_decision_joined_set <= 1'b0;
+        end else if (cycle6) begin
+            first_decision_index <= {first_index_i, first_index_q};
+            first_decision_generate <= {group4[1], group3[1], group2[1], group1[1], group0_carry};
+            first_decision_propagate <= {group4[0], group3[0], group2[0], group1[0]};
+            first_decision_joined_clear <= own_joined && top_bit;
+            first_decision_joined_set <= own_joined && !top_bit;
+        end
+    end
+
+    // complete the compare on the way to the crossbar
+    wire carry19 = first_decision_generate[4] | (first_decision_propagate[4] & (first_decision_generate[3] | (first_decision_propagate[3] & (first_decision_generate[2] | (first_decision_propagate[2] & (first_decision_generate[1] | (first_decision_propagate[1] & first_decision_generate[0])))))));
+    wire first_joined = carry19 ? first_decision_joined_set : first_decision_joined_clear;
+    wire erase = own_joined && !first_joined;
+
+    assign first_decision = {first_joined, first_decision_index};
+
+    // flag the erasure for the LMS and pulse it to the count
+    reg erased;
+
+    always @(posedge datapath_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            erased <= 1'b0;
+            erasure <= 1'b0;
+        end else begin
+            erasure <= cycle7 && erase;
+            if (cycle7)
+                erased <= erase;
+        end
     end
 
     // load the final decision, output and error
     always @(posedge datapath_clock or negedge rst_n) begin
         if (!rst_n) begin
             final_decision <= 9'd0;
+            final_erased <= 1'b0;
             dcd_valid <= 1'b0;
             dcd_i <= 12'd0;
             dcd_q <= 12'd0;
@@ -848,6 +964,7 @@
             dcd_valid <= cycle12 && own_joined;
             if (cycle12) begin
                 final_decision <= {own_joined, final_index_i, final_index_q};
+                final_erased <= erased;
                 error_i <= residual(shifted_i);
                 error_q <= residual(shifted_q);
                 error_history <= {d_oldest_valid, d_older_valid, d_valid};
@@ -907,7 +1024,7 @@
 
             if (cycle12) begin
                 flag_old <= flag_new && !(cancel && access_word == update_word);
-                flag_new <= own_joined && adapt_enable && !cancel_current && !(cancel && access_word == current_word);
+                flag_new <= own_joined && adapt_enable && !erased && !cancel_current && !(cancel && access_word == current_word);
                 cancel_current <= 1'b0;
             end else begin
                 if (cycle11 && cancel && access_word == current_word)
--- a/rtl/xic_lms.v
+++ b/rtl/xic_lms.v
@@ -5,6 +5,7 @@
     input              rst_n,
     input              sym_valid,
     input      [53:0]  final_decisions,
+    input      [5:0]   final_erasures,
     input      [143:0] errors,
     input      [17:0]  histories,
     input      [23:0]  step_shift,
@@ -178,6 +179,19 @@
         end
     end
 
+    // clear the joined bit of every decision whose iteration 1 was erased
+    // The lanes' own histories keep the final decision of an erased symbol,
+    // but the updates of the other lanes take it as zero.
+    wire [53:0] adapted_decisions;
+
+    genvar link;
+    generate
+        for (link = 0; link < 6; link = link + 1) begin : g_adapted
+            assign adapted_decisions[9*link+8] = final_decisions[9*link+8] && !final_erasures[link];
+            assign adapted_decisions[9*link+7:9*link] = final_decisions[9*link+7:9*link];
+        end
+    endgenerate
+
     // keep four symbols of final decisions
     reg [53:0] decisions0;
     reg [53:0] decisions1;
@@ -194,7 +208,7 @@
             shift_held <= 24'd0;
         end else begin
             if (cycle == 4'd0) begin
-                decisions0 <= final_decisions;
+                decisions0 <= adapted_decisions;
                 decisions1 <= decisions0;
                 decisions2 <= decisions1;
                 decisions3 <= decisions2;
--- a/rtl/xic_regs.v
+++ b/rtl/xic_regs.v
@@ -16,6 +16,7 @@
     output reg [5:0]   adapt_enable,
     output reg [23:0]  step_shift,
     output reg [5:0]   status_clear,
+    output     [107:0] erase_thresholds,
 
     input      [5:0]   run_state,
     input              running,
@@ -25,6 +26,7 @@
     input      [47:0]  overflows,
     input      [47:0]  overdue_drops,
     input              read_start,
+    input      [5:0]   erasures,
 
     output reg [5:0]   tap_request,
     output             tap_write,
@@ -69,6 +71,7 @@
     reg        request_write;
     reg [31:0] request_data;
     reg [31:0] symbol_count;
+    wire [143:0] erase_counts;
 
     assign tap_write = request_write;
     assign tap_wdata = request_data;
@@ -189,6 +192,8 @@
             8'hc4: register_value = symbol_count;
             8'hc5: register_value = {16'd0, read_frame, read_position};
             8'hc8, 8'hc9, 8'hca, 8'hcb, 8'hcc, 8'hcd: register_value = {overdue_drops[8*status_link +: 8], overflows[8*status_link +: 8], tag_errors[16*status_link +: 16]};
+            8'hd0, 8'hd1, 8'hd2, 8'hd3, 8'hd4, 8'hd5: register_value = {14'd0, erase_thresholds[18*status_link +: 18]};
+            8'hd8, 8'hd9, 8'hda, 8'hdb, 8'hdc, 8'hdd: register_value = {8'd0, erase_counts[24*status_link +: 24]};
             default: register_value = 32'd0;
         endcase
     end
@@ -222,6 +227,13 @@
 
     wire        tap_finished = |(tap_done & tap_request);
     wire        status_address = address >= 8'hc8 && address <= 8'hcd;
+    wire        threshold_address = address >= 8'hd0 && address <= 8'hd5;
+    wire        count_address = address >= 8'hd8 && address <= 8'hdd;
+
+    // A threshold write and a count clear take effect at the access edge,
+    // like every other write.
+    wire        threshold_write = state == DECODE && !tap_valid && request_write && threshold_address;
+    wire        count_clear = state == DECODE && !tap_valid && request_write && count_address;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
@@ -329,4 +341,59 @@
         end
     end
 
+    // hold the threshold of each link
+    // Keep one register per link with its own write enable. Yosys turns an
+    // indexed part-select write into the 108-bit bus into a select at a
+    // negative offset, which Verilator reads as unknown.
+    genvar link;
+    generate
+        for (link = 0; link < 6; link = link + 1) begin : g_threshold
+            reg [17:0] threshold;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    threshold <= 18'h3ffff;
+                else if (threshold_write && status_link == link)
+                    threshold <= request_data[17:0];
+            end
+
+            assign erase_thresholds[18*link +: 18] = threshold;
+        end
+    endgenerate
+
+    // count the erasures of each link
+    // The clear wins over an erasure at its access edge, and the count
+    // saturates at 0xFFFFFF. The clear is decoded into a register of its
+    // own at the access edge, like the status clears, and reaches the count
+    // at the next edge, where the count takes that edge's erasure alone.
+    // That leaves the count after the next edge as it is with the clear
+    // applied at the access edge. No read sees the count in between: the
+    // state leaves DECODE at the access edge, so the next access edge comes
+    // two edges after it at the earliest.
+    reg [5:0] count_clears;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            count_clears <= 6'd0;
+        else
+            count_clears <= {5'd0, count_clear} << status_link;
+    end
+
+    generate
+        for (link = 0; link < 6; link = link + 1) begin : g_erase_count
+            reg [23:0] count;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    count <= 24'd0;
+                else if (count_clears[link])
+                    count <= {23'd0, erasures[link]};
+                else if (erasures[link] && !(&count))
+                    count <= count + 24'd1;
+            end
+
+            assign erase_counts[24*link +: 24] = count;
+        end
+    endgenerate
+
 endmodule
