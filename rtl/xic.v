// Cross-link interference canceller

module xic (
    input         clk_core,
    input         clk_cfg,
    input         rst_core_n,
    input         rst_cfg_n,

    input         dmd0_valid,
    input  [11:0] dmd0_i,
    input  [11:0] dmd0_q,
    input  [7:0]  dmd0_tag,
    input         dmd1_valid,
    input  [11:0] dmd1_i,
    input  [11:0] dmd1_q,
    input  [7:0]  dmd1_tag,
    input         dmd2_valid,
    input  [11:0] dmd2_i,
    input  [11:0] dmd2_q,
    input  [7:0]  dmd2_tag,
    input         dmd3_valid,
    input  [11:0] dmd3_i,
    input  [11:0] dmd3_q,
    input  [7:0]  dmd3_tag,
    input         dmd4_valid,
    input  [11:0] dmd4_i,
    input  [11:0] dmd4_q,
    input  [7:0]  dmd4_tag,
    input         dmd5_valid,
    input  [11:0] dmd5_i,
    input  [11:0] dmd5_q,
    input  [7:0]  dmd5_tag,

    output        dcd0_valid,
    output [11:0] dcd0_i,
    output [11:0] dcd0_q,
    output [7:0]  dcd0_sym,
    output [7:0]  dcd0_tag,
    output        dcd1_valid,
    output [11:0] dcd1_i,
    output [11:0] dcd1_q,
    output [7:0]  dcd1_sym,
    output [7:0]  dcd1_tag,
    output        dcd2_valid,
    output [11:0] dcd2_i,
    output [11:0] dcd2_q,
    output [7:0]  dcd2_sym,
    output [7:0]  dcd2_tag,
    output        dcd3_valid,
    output [11:0] dcd3_i,
    output [11:0] dcd3_q,
    output [7:0]  dcd3_sym,
    output [7:0]  dcd3_tag,
    output        dcd4_valid,
    output [11:0] dcd4_i,
    output [11:0] dcd4_q,
    output [7:0]  dcd4_sym,
    output [7:0]  dcd4_tag,
    output        dcd5_valid,
    output [11:0] dcd5_i,
    output [11:0] dcd5_q,
    output [7:0]  dcd5_sym,
    output [7:0]  dcd5_tag,

    input         cfg_req,
    input         cfg_we,
    input  [7:0]  cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,

    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // synchronize the resets
    wire core_rst_n;
    wire cfg_rst_n;

    xic_reset_sync u_core_reset_sync (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    xic_reset_sync u_cfg_reset_sync (
        .clk(clk_cfg),
        .rst_in_n(rst_cfg_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_rst_n)
    );

    // Scan chains are stitched after synthesis, so the outputs stay low here.
    assign scan_out = 8'd0;

    // pack the demodulator ports
    wire [5:0]  dmd_valid = {dmd5_valid, dmd4_valid, dmd3_valid, dmd2_valid, dmd1_valid, dmd0_valid};
    wire [71:0] dmd_i = {dmd5_i, dmd4_i, dmd3_i, dmd2_i, dmd1_i, dmd0_i};
    wire [71:0] dmd_q = {dmd5_q, dmd4_q, dmd3_q, dmd2_q, dmd1_q, dmd0_q};
    wire [47:0] dmd_tag = {dmd5_tag, dmd4_tag, dmd3_tag, dmd2_tag, dmd1_tag, dmd0_tag};

    // alignment
    wire [5:0]  link_enable;
    wire [5:0]  link_active;
    wire [5:0]  status_clear;
    wire [5:0]  link_run;
    wire [5:0]  link_wait;
    wire [5:0]  link_pending;
    wire [5:0]  link_delivering;
    wire [5:0]  link_has_word;
    wire [5:0]  link_full;
    wire [5:0]  link_full_late;
    wire [47:0] link_frame;
    wire        read_go;
    wire        read_near;
    wire        read_capture;
    wire [7:0]  read_frame;
    wire [7:0]  read_position;
    wire        position_zero;
    wire        position_last;
    wire [7:0]  read_tag;
    wire        start_command;
    wire        running;
    wire        lag_release;
    wire        read_start;
    wire        sym_valid;
    wire [5:0]  run_state;
    wire [53:0] sym_d0;
    wire [5:0]  sym_joined;
    wire [71:0] sym_i;
    wire [71:0] sym_q;
    wire [47:0] sym_tag;
    wire [95:0] tag_errors;
    wire [47:0] overflows;
    wire [47:0] overdue_drops;

    xic_align_ctrl u_align_ctrl (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .link_enable(link_enable),
        .link_run(link_run),
        .link_wait(link_wait),
        .link_pending(link_pending),
        .link_delivering(link_delivering),
        .link_has_word(link_has_word),
        .link_full(link_full),
        .link_full_late(link_full_late),
        .link_frame(link_frame),
        .link_active(link_active),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .read_position(read_position),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .read_start(read_start),
        .sym_valid(sym_valid),
        .run_state(run_state)
    );

    xic_align #(.LINK(0)) u_align0 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[0]),
        .dmd_i(dmd_i[11:0]),
        .dmd_q(dmd_q[11:0]),
        .dmd_tag(dmd_tag[7:0]),
        .link_active(link_active[0]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[0]),
        .link_run(link_run[0]),
        .link_wait(link_wait[0]),
        .link_pending(link_pending[0]),
        .link_delivering(link_delivering[0]),
        .link_has_word(link_has_word[0]),
        .link_full(link_full[0]),
        .link_full_late(link_full_late[0]),
        .link_frame(link_frame[7:0]),
        .sym_d0(sym_d0[8:0]),
        .sym_joined(sym_joined[0]),
        .sym_i(sym_i[11:0]),
        .sym_q(sym_q[11:0]),
        .sym_tag(sym_tag[7:0]),
        .tag_errors(tag_errors[15:0]),
        .overflows(overflows[7:0]),
        .overdue_drops(overdue_drops[7:0])
    );

    xic_align #(.LINK(1)) u_align1 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[1]),
        .dmd_i(dmd_i[23:12]),
        .dmd_q(dmd_q[23:12]),
        .dmd_tag(dmd_tag[15:8]),
        .link_active(link_active[1]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[1]),
        .link_run(link_run[1]),
        .link_wait(link_wait[1]),
        .link_pending(link_pending[1]),
        .link_delivering(link_delivering[1]),
        .link_has_word(link_has_word[1]),
        .link_full(link_full[1]),
        .link_full_late(link_full_late[1]),
        .link_frame(link_frame[15:8]),
        .sym_d0(sym_d0[17:9]),
        .sym_joined(sym_joined[1]),
        .sym_i(sym_i[23:12]),
        .sym_q(sym_q[23:12]),
        .sym_tag(sym_tag[15:8]),
        .tag_errors(tag_errors[31:16]),
        .overflows(overflows[15:8]),
        .overdue_drops(overdue_drops[15:8])
    );

    xic_align #(.LINK(2)) u_align2 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[2]),
        .dmd_i(dmd_i[35:24]),
        .dmd_q(dmd_q[35:24]),
        .dmd_tag(dmd_tag[23:16]),
        .link_active(link_active[2]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[2]),
        .link_run(link_run[2]),
        .link_wait(link_wait[2]),
        .link_pending(link_pending[2]),
        .link_delivering(link_delivering[2]),
        .link_has_word(link_has_word[2]),
        .link_full(link_full[2]),
        .link_full_late(link_full_late[2]),
        .link_frame(link_frame[23:16]),
        .sym_d0(sym_d0[26:18]),
        .sym_joined(sym_joined[2]),
        .sym_i(sym_i[35:24]),
        .sym_q(sym_q[35:24]),
        .sym_tag(sym_tag[23:16]),
        .tag_errors(tag_errors[47:32]),
        .overflows(overflows[23:16]),
        .overdue_drops(overdue_drops[23:16])
    );

    xic_align #(.LINK(3)) u_align3 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[3]),
        .dmd_i(dmd_i[47:36]),
        .dmd_q(dmd_q[47:36]),
        .dmd_tag(dmd_tag[31:24]),
        .link_active(link_active[3]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[3]),
        .link_run(link_run[3]),
        .link_wait(link_wait[3]),
        .link_pending(link_pending[3]),
        .link_delivering(link_delivering[3]),
        .link_has_word(link_has_word[3]),
        .link_full(link_full[3]),
        .link_full_late(link_full_late[3]),
        .link_frame(link_frame[31:24]),
        .sym_d0(sym_d0[35:27]),
        .sym_joined(sym_joined[3]),
        .sym_i(sym_i[47:36]),
        .sym_q(sym_q[47:36]),
        .sym_tag(sym_tag[31:24]),
        .tag_errors(tag_errors[63:48]),
        .overflows(overflows[31:24]),
        .overdue_drops(overdue_drops[31:24])
    );

    xic_align #(.LINK(4)) u_align4 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[4]),
        .dmd_i(dmd_i[59:48]),
        .dmd_q(dmd_q[59:48]),
        .dmd_tag(dmd_tag[39:32]),
        .link_active(link_active[4]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[4]),
        .link_run(link_run[4]),
        .link_wait(link_wait[4]),
        .link_pending(link_pending[4]),
        .link_delivering(link_delivering[4]),
        .link_has_word(link_has_word[4]),
        .link_full(link_full[4]),
        .link_full_late(link_full_late[4]),
        .link_frame(link_frame[39:32]),
        .sym_d0(sym_d0[44:36]),
        .sym_joined(sym_joined[4]),
        .sym_i(sym_i[59:48]),
        .sym_q(sym_q[59:48]),
        .sym_tag(sym_tag[39:32]),
        .tag_errors(tag_errors[79:64]),
        .overflows(overflows[39:32]),
        .overdue_drops(overdue_drops[39:32])
    );

    xic_align #(.LINK(5)) u_align5 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .dmd_valid(dmd_valid[5]),
        .dmd_i(dmd_i[71:60]),
        .dmd_q(dmd_q[71:60]),
        .dmd_tag(dmd_tag[47:40]),
        .link_active(link_active[5]),
        .read_go(read_go),
        .read_near(read_near),
        .read_capture(read_capture),
        .read_frame(read_frame),
        .position_zero(position_zero),
        .position_last(position_last),
        .read_tag(read_tag),
        .start_command(start_command),
        .running(running),
        .lag_release(lag_release),
        .status_clear(status_clear[5]),
        .link_run(link_run[5]),
        .link_wait(link_wait[5]),
        .link_pending(link_pending[5]),
        .link_delivering(link_delivering[5]),
        .link_has_word(link_has_word[5]),
        .link_full(link_full[5]),
        .link_full_late(link_full_late[5]),
        .link_frame(link_frame[47:40]),
        .sym_d0(sym_d0[53:45]),
        .sym_joined(sym_joined[5]),
        .sym_i(sym_i[71:60]),
        .sym_q(sym_q[71:60]),
        .sym_tag(sym_tag[47:40]),
        .tag_errors(tag_errors[95:80]),
        .overflows(overflows[47:40]),
        .overdue_drops(overdue_drops[47:40])
    );

    // register port
    wire        cfg_req_level;
    wire        cfg_hold_we;
    wire [7:0]  cfg_hold_addr;
    wire [31:0] cfg_hold_wdata;
    wire        core_ack_level;
    wire [31:0] core_rdata;
    wire        core_ready;
    wire [5:0]  adapt_enable;
    wire [23:0] step_shift;
    wire [5:0]  tap_request;
    wire        tap_write;
    wire [3:0]  tap_word;
    wire        tap_upper;
    wire [31:0] tap_wdata;
    wire [5:0]  tap_done;
    wire [191:0] tap_rdata;

    xic_cfg_port u_cfg_port (
        .clk(clk_cfg),
        .rst_n(cfg_rst_n),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .cfg_req_level(cfg_req_level),
        .cfg_hold_we(cfg_hold_we),
        .cfg_hold_addr(cfg_hold_addr),
        .cfg_hold_wdata(cfg_hold_wdata),
        .core_ack_level(core_ack_level),
        .core_rdata(core_rdata),
        .core_ready(core_ready)
    );

    xic_regs u_regs (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .cfg_req_level(cfg_req_level),
        .cfg_hold_we(cfg_hold_we),
        .cfg_hold_addr(cfg_hold_addr),
        .cfg_hold_wdata(cfg_hold_wdata),
        .core_ack_level(core_ack_level),
        .core_rdata(core_rdata),
        .core_ready(core_ready),
        .link_enable(link_enable),
        .adapt_enable(adapt_enable),
        .step_shift(step_shift),
        .status_clear(status_clear),
        .run_state(run_state),
        .running(running),
        .read_position(read_position),
        .read_frame(read_frame),
        .tag_errors(tag_errors),
        .overflows(overflows),
        .overdue_drops(overdue_drops),
        .read_start(read_start),
        .tap_request(tap_request),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done),
        .tap_rdata(tap_rdata)
    );

    // lanes, LMS and decision crossbar
    wire [53:0]  first_decisions;
    wire [53:0]  final_decisions;
    wire [143:0] errors;
    wire [17:0]  histories;
    wire [407:0] deltas;
    wire [3:0]   update_word_next;

    xic_lms u_lms (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .sym_valid(sym_valid),
        .final_decisions(final_decisions),
        .errors(errors),
        .histories(histories),
        .step_shift(step_shift),
        .deltas(deltas),
        .update_word_next(update_word_next)
    );

    xic_lane #(.LANE(0)) u_lane0 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[0]),
        .adapt_enable(adapt_enable[0]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[0]),
        .sym_i(sym_i[11:0]),
        .sym_q(sym_q[11:0]),
        .sym_tag(sym_tag[7:0]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[8:0]),
        .final_decision(final_decisions[8:0]),
        .error_i(errors[23:12]),
        .error_q(errors[11:0]),
        .error_history(histories[2:0]),
        .delta(deltas[67:0]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[0]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[0]),
        .tap_rdata(tap_rdata[31:0]),
        .dcd_valid(dcd0_valid),
        .dcd_i(dcd0_i),
        .dcd_q(dcd0_q),
        .dcd_sym(dcd0_sym),
        .dcd_tag(dcd0_tag)
    );

    xic_lane #(.LANE(1)) u_lane1 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[1]),
        .adapt_enable(adapt_enable[1]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[1]),
        .sym_i(sym_i[23:12]),
        .sym_q(sym_q[23:12]),
        .sym_tag(sym_tag[15:8]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[17:9]),
        .final_decision(final_decisions[17:9]),
        .error_i(errors[47:36]),
        .error_q(errors[35:24]),
        .error_history(histories[5:3]),
        .delta(deltas[135:68]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[1]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[1]),
        .tap_rdata(tap_rdata[63:32]),
        .dcd_valid(dcd1_valid),
        .dcd_i(dcd1_i),
        .dcd_q(dcd1_q),
        .dcd_sym(dcd1_sym),
        .dcd_tag(dcd1_tag)
    );

    xic_lane #(.LANE(2)) u_lane2 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[2]),
        .adapt_enable(adapt_enable[2]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[2]),
        .sym_i(sym_i[35:24]),
        .sym_q(sym_q[35:24]),
        .sym_tag(sym_tag[23:16]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[26:18]),
        .final_decision(final_decisions[26:18]),
        .error_i(errors[71:60]),
        .error_q(errors[59:48]),
        .error_history(histories[8:6]),
        .delta(deltas[203:136]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[2]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[2]),
        .tap_rdata(tap_rdata[95:64]),
        .dcd_valid(dcd2_valid),
        .dcd_i(dcd2_i),
        .dcd_q(dcd2_q),
        .dcd_sym(dcd2_sym),
        .dcd_tag(dcd2_tag)
    );

    xic_lane #(.LANE(3)) u_lane3 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[3]),
        .adapt_enable(adapt_enable[3]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[3]),
        .sym_i(sym_i[47:36]),
        .sym_q(sym_q[47:36]),
        .sym_tag(sym_tag[31:24]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[35:27]),
        .final_decision(final_decisions[35:27]),
        .error_i(errors[95:84]),
        .error_q(errors[83:72]),
        .error_history(histories[11:9]),
        .delta(deltas[271:204]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[3]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[3]),
        .tap_rdata(tap_rdata[127:96]),
        .dcd_valid(dcd3_valid),
        .dcd_i(dcd3_i),
        .dcd_q(dcd3_q),
        .dcd_sym(dcd3_sym),
        .dcd_tag(dcd3_tag)
    );

    xic_lane #(.LANE(4)) u_lane4 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[4]),
        .adapt_enable(adapt_enable[4]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[4]),
        .sym_i(sym_i[59:48]),
        .sym_q(sym_q[59:48]),
        .sym_tag(sym_tag[39:32]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[44:36]),
        .final_decision(final_decisions[44:36]),
        .error_i(errors[119:108]),
        .error_q(errors[107:96]),
        .error_history(histories[14:12]),
        .delta(deltas[339:272]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[4]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[4]),
        .tap_rdata(tap_rdata[159:128]),
        .dcd_valid(dcd4_valid),
        .dcd_i(dcd4_i),
        .dcd_q(dcd4_q),
        .dcd_sym(dcd4_sym),
        .dcd_tag(dcd4_tag)
    );

    xic_lane #(.LANE(5)) u_lane5 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_active(link_active[5]),
        .adapt_enable(adapt_enable[5]),
        .read_start(read_start),
        .sym_d0(sym_d0),
        .sym_joined(sym_joined[5]),
        .sym_i(sym_i[71:60]),
        .sym_q(sym_q[71:60]),
        .sym_tag(sym_tag[47:40]),
        .first_decisions(first_decisions),
        .final_decisions(final_decisions),
        .first_decision(first_decisions[53:45]),
        .final_decision(final_decisions[53:45]),
        .error_i(errors[143:132]),
        .error_q(errors[131:120]),
        .error_history(histories[17:15]),
        .delta(deltas[407:340]),
        .update_word_next(update_word_next),
        .tap_request(tap_request[5]),
        .tap_write(tap_write),
        .tap_word(tap_word),
        .tap_upper(tap_upper),
        .tap_wdata(tap_wdata),
        .tap_done(tap_done[5]),
        .tap_rdata(tap_rdata[191:160]),
        .dcd_valid(dcd5_valid),
        .dcd_i(dcd5_i),
        .dcd_q(dcd5_q),
        .dcd_sym(dcd5_sym),
        .dcd_tag(dcd5_tag)
    );

endmodule
