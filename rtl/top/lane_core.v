module lane_core #(
    parameter EXIT_WORDS = 154,
    parameter RELEASE_DELAY = 49,
    parameter FIT_WINDOW = 67
) (
    input  wire        link_eclk_left,
    input  wire        link_eclk_right,
    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        fit_clk,
    input  wire        fit_rst,
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire [23:0] link_in,
    output wire [3:0]  track_out,

    output wire [15:0] status
);

    // input links, 0 to 11 on the left edge clock and 12 to 23 on the right
    wire [23:0]   aligned;
    wire [23:0]   frame_start;
    wire [71:0]   bit_slip;
    wire [23:0]   slip_wrap;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [167:0]  delay_tap;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0]   tap_high;
    wire [23:0]   tap_middle;
    wire [23:0]   cand_strobe;
    wire [23:0]   cand_ok;
    wire [23:0]   cand_crc_ok;
    wire [191:0]  tag;
    wire [3071:0] candidate;
    wire [23:0]   stub_strobe;
    wire [23:0]   stub_crc_ok;
    wire [47:0]   stub_valid;
    wire [1919:0] stubs;
    wire [191:0]  stub_tag;
    wire [23:0]   realign;

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : rx
            link_rx receiver (
                .link_eclk(i < 12 ? link_eclk_left : link_eclk_right),
                .link_clk(link_clk),
                .link_rst(link_rst),
                .link_pad(link_in[i]),
                .realign(realign[i]),
                .aligned(aligned[i]),
                .frame_start(frame_start[i]),
                .bit_slip(bit_slip[3*i +: 3]),
                .slip_wrap(slip_wrap[i]),
                .delay_tap(delay_tap[7*i +: 7]),
                .cand_strobe(cand_strobe[i]),
                .cand_ok(cand_ok[i]),
                .cand_crc_ok(cand_crc_ok[i]),
                .tag(tag[8*i +: 8]),
                .candidate(candidate[128*i +: 128]),
                .stub_strobe(stub_strobe[i]),
                .stub_crc_ok(stub_crc_ok[i]),
                .stub_valid(stub_valid[2*i +: 2]),
                .stub0(stubs[80*i +: 40]),
                .stub1(stubs[80*i+40 +: 40]),
                .stub_tag(stub_tag[8*i +: 8])
            );

            // A centre tap is a multiple of 6, so tap 32 or more is tap 36 or more,
            // the receiver's rounding threshold. The middle band is taps 24 to 55.
            assign tap_high[i] = delay_tap[7*i+6] | delay_tap[7*i+5];
            assign tap_middle[i] = !delay_tap[7*i+6] & (delay_tap[7*i+5] ^ (delay_tap[7*i+4] & delay_tap[7*i+3]));
        end
    endgenerate

    // calibration clear, requested by the board reset and held until link80 has seen it
    reg  clear_request;
    reg  clear_seen;
    wire clear_sync;
    wire clear_done;

    sync_bit clear_to_link (.clk(link_clk), .d(clear_request), .q(clear_sync));
    sync_bit clear_to_sys (.clk(sys_clk), .d(clear_seen), .q(clear_done));

    always @(posedge link_clk)
        clear_seen <= clear_sync;

    always @(posedge sys_clk)
        if (sys_rst)
            clear_request <= 1'b1;
        else if (clear_done)
            clear_request <= 1'b0;

    // event builder and frame timer
    wire [23:0]   st_wr_en;
    wire [47:0]   st_wr_slot;
    wire [47:0]   st_wr_valid;
    wire [1919:0] st_wr_stub;
    wire [23:0]   hold_present;
    wire [95:0]   hold_frame;
    wire [23:0]   hold_toggle;
    wire          timer_aligned;
    wire [5:0]    word;
    wire [7:0]    frame;
    wire [2:0]    bit_delay;
    wire [7:0]    frame_gray;
    wire          frame_valid;
    wire [131:0]  dead_table;
    wire          tag_known;
    wire [7:0]    tag_offset;
    wire          origin_error;
    wire          link_lost;

    event_builder builder (
        .link_clk(link_clk),
        .link_rst(link_rst),
        .cal_clear(clear_sync),
        .aligned(aligned),
        .frame_start(frame_start),
        .bit_slip(bit_slip),
        .slip_wrap(slip_wrap),
        .cand_strobe(cand_strobe),
        .cand_ok(cand_ok),
        .cand_crc_ok(cand_crc_ok),
        .tag(tag),
        .tap_high(tap_high),
        .tap_middle(tap_middle),
        .candidate(candidate),
        .stub_strobe(stub_strobe),
        .stub_crc_ok(stub_crc_ok),
        .stub_valid(stub_valid),
        .stubs(stubs),
        .stub_tag(stub_tag),
        .realign(realign),
        .st_wr_en(st_wr_en),
        .st_wr_slot(st_wr_slot),
        .st_wr_valid(st_wr_valid),
        .st_wr_stub(st_wr_stub),
        .hold_present(hold_present),
        .hold_frame(hold_frame),
        .hold_toggle(hold_toggle),
        .timer_aligned(timer_aligned),
        .word(word),
        .frame(frame),
        .tx_bit_delay(bit_delay),
        .frame_gray(frame_gray),
        .frame_valid(frame_valid),
        .dead_table(dead_table),
        .tag_known(tag_known),
        .tag_offset(tag_offset),
        .origin_error(origin_error),
        .link_lost(link_lost)
    );

    // event timer
    wire       running;
    wire       timing_error;
    wire [7:0] base_frame;
    wire       stream_start;
    wire [7:0] stream_frame;
    wire       release_pulse;
    wire [1:0] release_slot;
    wire [7:0] release_frame;
    wire [2:0] event_phase;
    wire       cutoff;
    wire [1:0] cutoff_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] cutoff_frame;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       close;
    wire [7:0] close_frame;

    event_timer #(
        .RELEASE_DELAY(RELEASE_DELAY),
        .FIT_WINDOW(FIT_WINDOW)
    ) timer (
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .frame_gray(frame_gray),
        .frame_valid(frame_valid),
        .running(running),
        .timing_error(timing_error),
        .base_frame(base_frame),
        .stream_start(stream_start),
        .stream_frame(stream_frame),
        .release_pulse(release_pulse),
        .release_slot(release_slot),
        .release_frame(release_frame),
        .event_phase(event_phase),
        .cutoff(cutoff),
        .cutoff_slot(cutoff_slot),
        .cutoff_frame(cutoff_frame),
        .close(close),
        .close_frame(close_frame)
    );

    // merger
    wire         mc_valid;
    wire [367:0] mc_data;
    wire [15:0]  overflow_count;
    wire         late_error;

    merger merger (
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .running(running),
        .base_frame(base_frame),
        .stream_start(stream_start),
        .stream_frame(stream_frame),
        .hold_present(hold_present),
        .candidate(candidate),
        .hold_frame(hold_frame),
        .hold_toggle(hold_toggle),
        .mc_valid(mc_valid),
        .mc_data(mc_data),
        .overflow_count(overflow_count),
        .late_error(late_error)
    );

    // dispatcher, workers and stub stores
    wire [4:0]   res_valid;
    wire [9:0]   res_slot;
    wire [24:0]  res_cand;
    wire [119:0] res_chi2;
    wire [479:0] res_track;
    wire [4:0]   trunc_valid;
    wire [9:0]   trunc_slot;
    wire [24:0]  trunc_count;

    fitter #(
        .F(FIT_WINDOW)
    ) fitter (
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .link_clk(link_clk),
        .link_rst(link_rst),
        .st_wr_en(st_wr_en),
        .st_wr_slot(st_wr_slot),
        .st_wr_valid(st_wr_valid),
        .st_wr_stub(st_wr_stub),
        .release_pulse(release_pulse),
        .release_slot(release_slot),
        .event_phase(event_phase),
        .cutoff(cutoff),
        .cutoff_slot(cutoff_slot),
        .mc_valid(mc_valid),
        .mc_data(mc_data),
        .res_valid(res_valid),
        .res_slot(res_slot),
        .res_cand(res_cand),
        .res_chi2(res_chi2),
        .res_track(res_track),
        .trunc_valid(trunc_valid),
        .trunc_slot(trunc_slot),
        .trunc_count(trunc_count)
    );

    // ranking and output buffer
    wire         ob_track_write;
    wire [2:0]   ob_rank;
    wire [95:0]  ob_track;
    wire         ob_write;
    wire [1:0]   ob_slot;
    wire [7:0]   ob_frame;
    wire [5:0]   ob_truncated;
    wire [15:0]  dropped_count;
    wire         result_error;

    ranking ranking (
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .running(running),
        .release_pulse(release_pulse),
        .release_frame(release_frame),
        .close(close),
        .close_frame(close_frame),
        .res_valid(res_valid),
        .res_slot(res_slot),
        .res_cand(res_cand),
        .res_chi2(res_chi2),
        .res_track(res_track),
        .trunc_valid(trunc_valid),
        .trunc_slot(trunc_slot),
        .trunc_count(trunc_count),
        .ob_track_write(ob_track_write),
        .ob_rank(ob_rank),
        .ob_track(ob_track),
        .ob_write(ob_write),
        .ob_slot(ob_slot),
        .ob_frame(ob_frame),
        .ob_truncated(ob_truncated),
        .dropped_count(dropped_count),
        .result_error(result_error)
    );

    wire [3:0]   tx_frame_start;
    wire [3:0]   tx_event;
    wire [31:0]  tx_tag;
    wire [23:0]  tx_truncated;
    wire [23:0]  tx_dead;
    wire [383:0] tx_track_a;
    wire [383:0] tx_track_b;
    wire [11:0]  tx_bit_delay;
    wire         frame_missed;

    output_frames #(
        .EXIT_WORDS(EXIT_WORDS)
    ) frames (
        .fit_clk(fit_clk),
        .fit_rst(fit_rst),
        .running(running),
        .ob_track_write(ob_track_write),
        .ob_rank(ob_rank),
        .ob_track(ob_track),
        .ob_write(ob_write),
        .ob_slot(ob_slot),
        .ob_frame(ob_frame),
        .ob_truncated(ob_truncated),
        .link_clk(link_clk),
        .link_rst(link_rst),
        .timer_aligned(timer_aligned),
        .word(word),
        .frame(frame),
        .bit_delay(bit_delay),
        .dead_table(dead_table),
        .tag_known(tag_known),
        .tag_offset(tag_offset),
        .tx_frame_start(tx_frame_start),
        .tx_event(tx_event),
        .tx_tag(tx_tag),
        .tx_truncated(tx_truncated),
        .tx_dead(tx_dead),
        .tx_track_a(tx_track_a),
        .tx_track_b(tx_track_b),
        .tx_bit_delay(tx_bit_delay),
        .frame_missed(frame_missed)
    );

    // output links on the right side
    generate
        for (i = 0; i < 4; i = i + 1) begin : tx
            link_tx #(
                .PAIR(i)
            ) transmitter (
                .link_eclk(link_eclk_right),
                .link_clk(link_clk),
                .link_rst(link_rst),
                .tx_frame_start(tx_frame_start[i]),
                .tx_event(tx_event[i]),
                .tx_tag(tx_tag[8*i +: 8]),
                .tx_truncated(tx_truncated[6*i +: 6]),
                .tx_dead(tx_dead[6*i +: 6]),
                .tx_track_a(tx_track_a[96*i +: 96]),
                .tx_track_b(tx_track_b[96*i +: 96]),
                .tx_bit_delay(tx_bit_delay[3*i +: 3]),
                .link_pad(track_out[i])
            );
        end
    endgenerate

    // status, levels in bits 0, 1 and 10 and the rest sticky in sys125 until the board reset
    wire [10:0] status_now = {
        clear_request,
        |overflow_count,
        |dropped_count,
        result_error,
        origin_error,
        late_error,
        timing_error,
        frame_missed,
        link_lost,
        running,
        timer_aligned
    };
    wire [10:0] status_sync;
    reg  [10:0] status_held;

    generate
        for (i = 0; i < 11; i = i + 1) begin : status_bit
            sync_bit status_to_sys (.clk(sys_clk), .d(status_now[i]), .q(status_sync[i]));
        end
    endgenerate

    // sticky bits collect only while link80 and fit72 run, because their sources
    // hold no defined level before the first clock edge under reset
    wire link_up;
    wire fit_up;
    sync_bit link_up_to_sys (.clk(sys_clk), .d(~link_rst), .q(link_up));
    sync_bit fit_up_to_sys (.clk(sys_clk), .d(~fit_rst), .q(fit_up));

    always @(posedge sys_clk)
        if (sys_rst)
            status_held <= 11'd0;
        else if (link_up && fit_up)
            status_held <= status_held | status_sync;

    assign status = {5'd0, clear_request, status_held[9:2], status_sync[1:0]};

endmodule
