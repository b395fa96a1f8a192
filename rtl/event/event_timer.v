module event_timer #(
    parameter RELEASE_DELAY = 62,
    parameter FIT_WINDOW = 34,
    parameter STREAM_LEAD = 4,
    parameter CLOSE_DELAY = 4
) (
    input  wire       fit_clk,
    input  wire       fit_rst,
    input  wire [7:0] frame_gray,
    input  wire       frame_valid,

    output reg        running,
    output reg        timing_error,
    output reg  [7:0] base_frame,

    output wire       stream_start,
    output wire [7:0] stream_frame,
    output wire       release_pulse,
    output wire [1:0] release_slot,
    output wire [7:0] release_frame,
    output wire [2:0] event_phase,
    output wire       cutoff,
    output wire [1:0] cutoff_slot,
    output wire [7:0] cutoff_frame,
    output wire       close,
    output wire [7:0] close_frame
);

    // frame counter from link80, Gray coded so that one bit moves per frame
    wire [7:0] gray_sync;
    wire       valid_sync;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gray_bit
            sync_bit frame_sync (.clk(fit_clk), .d(frame_gray[b]), .q(gray_sync[b]));
        end
    endgenerate

    sync_bit valid_bit (.clk(fit_clk), .d(frame_valid), .q(valid_sync));

    reg [7:0] frame_now;
    integer   k;

    always @* begin
        frame_now[7] = gray_sync[7];
        for (k = 6; k >= 0; k = k - 1)
            frame_now[k] = frame_now[k+1] ^ gray_sync[k];
    end

    reg  [7:0] frame_last;
    reg        frame_known;
    wire       frame_moved = frame_known && (frame_now != frame_last);
    wire       frame_step = frame_moved && (frame_now == frame_last + 8'd1);

    // schedules, counted from the marker of event 0 at tau = 0
    reg  [15:0] tau;
    reg         align;

    wire [7:0] stream_count;
    wire [7:0] release_count;
    wire [7:0] cutoff_count;
    wire [7:0] close_count;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] stream_phase;
    wire [2:0] cutoff_phase;
    wire [2:0] close_phase;
    /* verilator lint_on UNUSEDSIGNAL */

    wire drained = (close_count == release_count) && (stream_count == release_count);

    event_schedule #(.OFFSET(RELEASE_DELAY - STREAM_LEAD - 1)) stream_schedule (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .start(align), .allow(running), .tau(tau),
        .base_frame(base_frame), .pulse(stream_start), .count(stream_count),
        .frame(stream_frame), .event_phase(stream_phase)
    );

    event_schedule #(.OFFSET(RELEASE_DELAY - 1)) release_schedule (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .start(align),
        .allow(stream_count != release_count), .tau(tau),
        .base_frame(base_frame), .pulse(release_pulse), .count(release_count),
        .frame(release_frame), .event_phase(event_phase)
    );

    event_schedule #(.OFFSET(RELEASE_DELAY + FIT_WINDOW - 1)) cutoff_schedule (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .start(align),
        .allow(cutoff_count != release_count), .tau(tau),
        .base_frame(base_frame), .pulse(cutoff), .count(cutoff_count),
        .frame(cutoff_frame), .event_phase(cutoff_phase)
    );

    event_schedule #(.OFFSET(RELEASE_DELAY + FIT_WINDOW + CLOSE_DELAY - 1)) close_schedule (
        .fit_clk(fit_clk), .fit_rst(fit_rst), .start(align),
        .allow(close_count != cutoff_count), .tau(tau),
        .base_frame(base_frame), .pulse(close), .count(close_count),
        .frame(close_frame), .event_phase(close_phase)
    );

    assign release_slot = release_frame[1:0];
    assign cutoff_slot = cutoff_frame[1:0];

    // every later marker must come within one cycle of its schedule
    reg [15:0] marker_time;
    reg [2:0]  marker_phase;

    // The offset is read as a signed number, because tau and the marker time
    // both wrap and an unsigned compare fails at the wrap.
    wire [15:0] marker_offset = tau - marker_time;
    wire        marker_early = marker_offset[15] && (marker_offset != 16'hffff);
    wire        marker_late = !marker_offset[15] && (marker_offset[14:1] != 14'd0);

    always @(posedge fit_clk) begin
        if (fit_rst) begin
            frame_last <= 8'd0;
            frame_known <= 1'b0;
            tau <= 16'd0;
            base_frame <= 8'd0;
            align <= 1'b0;
            running <= 1'b0;
            timing_error <= 1'b0;
            marker_time <= 16'd33;
            marker_phase <= 3'd1;
        end else begin
            align <= 1'b0;
            tau <= tau + 16'd1;
            frame_last <= frame_now;
            frame_known <= valid_sync;

            if (!running) begin
                // align on a frame of slot 0 once every event in flight is closed
                if (valid_sync && frame_step && frame_now[1:0] == 2'b00 && drained) begin
                    running <= 1'b1;
                    align <= 1'b1;
                    tau <= 16'd1;
                    base_frame <= frame_now;
                    marker_time <= 16'd33;
                    marker_phase <= 3'd1;
                end
            end else begin
                if (frame_step) begin
                    marker_time <= marker_time + ((marker_phase == 3'd0 || marker_phase == 3'd2) ? 16'd33 : 16'd32);
                    marker_phase <= (marker_phase == 3'd4) ? 3'd0 : marker_phase + 3'd1;
                end
                if (!valid_sync || (frame_moved && !frame_step) ||
                    (frame_step && (marker_early || marker_late)) ||
                    (!frame_step && tau == marker_time + 16'd2)) begin
                    running <= 1'b0;
                    timing_error <= 1'b1;
                end
            end
        end
    end

endmodule
