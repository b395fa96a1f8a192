module link_calibration (
    input  wire         link_clk,
    input  wire         link_rst,
    input  wire         cal_clear,

    input  wire [23:0]  frame_start,
    input  wire [71:0]  bit_slip,
    input  wire [23:0]  slip_wrap,
    input  wire [23:0]  tap_high,
    input  wire [23:0]  tap_middle,

    input  wire         timer_aligned,
    input  wire [5:0]   word,
    input  wire [2:0]   origin_bit,
    input  wire [23:0]  confirm,

    input  wire         survey_write,
    input  wire [4:0]   survey_link,
    input  wire [9:0]   survey_cal,

    input  wire [4:0]   ref_link,
    output wire [9:0]   ref_cal,

    input  wire [23:0]  record,
    input  wire [5:0]   record_at,
    input  wire [4:0]   fetch_link,
    output wire [11:0]  scan_record,
    output wire         fetch_high,

    output reg  [23:0]  cal_valid,
    output reg  [191:0] cal_offset
);

    // Calibration has no link_rst because it must survive link and bunch-clock
    // loss. Only cal_clear, from the board reset or the host, empties it.
    initial begin
        cal_valid = 24'd0;
        cal_offset = 192'd0;
    end

    // Word and bit offsets of every link, even links in one memory and odd links in
    // the other, for the frame timer, which reads one link at a time. The judges read
    // the same offsets from the registers of cal_offset. The memories also keep the
    // rounding class of the link's centre tap at calibration, tap_middle above
    // tap_high.
    reg [9:0] cal_even [0:15];
    reg [9:0] cal_odd [0:15];
    integer k;

    initial
        for (k = 0; k < 16; k = k + 1) begin
            cal_even[k] = 10'd0;
            cal_odd[k] = 10'd0;
        end

    assign ref_cal = ref_link[0] ? cal_odd[ref_link[4:1]] : cal_even[ref_link[4:1]];

    // A link that is not calibrated keeps its word, bit slip and slip_wrap at every
    // frame start. Two converters visit the even and the odd links in turn,
    // one pair a cycle, and convert in the next cycle, so a capture is converted
    // within 13 cycles. The candidate section that confirms it is checked 23 cycles
    // after the frame start. While the timer is not aligned the same registers hold
    // the frame timer's survey records, with the survey position in place of the
    // word, and are read a cycle after fetch_link names them.
    reg  [23:0]  converting;
    reg  [23:0]  pending;
    reg  [143:0] start_word;
    reg  [71:0]  start_slip;
    reg  [23:0]  start_wrap;
    reg  [23:0]  start_high;
    reg  [23:0]  start_middle;
    reg  [3:0]   visit;
    reg  [3:0]   visit_last;
    reg          fetch_odd;
    wire [23:0]  capture = frame_start & ~cal_valid & {24{timer_aligned && !cal_clear}};

    always @(posedge link_clk) begin
        if (link_rst || visit == 4'd11)
            visit <= 4'd0;
        else
            visit <= visit + 4'd1;
        visit_last <= visit;
        fetch_odd <= fetch_link[0];
    end

    integer i;

    always @(posedge link_clk)
        for (i = 0; i < 24; i = i + 1)
            if (capture[i] || record[i]) begin
                start_word[6*i +: 6] <= timer_aligned ? word : record_at;
                start_slip[3*i +: 3] <= bit_slip[3*i +: 3];
                start_wrap[i] <= slip_wrap[i];
                start_high[i] <= tap_high[i];
                start_middle[i] <= tap_middle[i];
            end

    // offset from the origin, words 28 to 35 count as early
    wire [1:0] convert;
    wire [9:0]  converted [0:1];
    wire [1:0]  converted_ok;
    wire [11:0] lane_record [0:1];

    function [4:0] add5(input [4:0] a, input [4:0] b, input carry_in);
        integer bit_index;
        reg     carry;
        begin
            carry = carry_in;
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
                add5[bit_index] = a[bit_index] ^ b[bit_index] ^ carry;
                carry = (a[bit_index] & b[bit_index]) | (carry & (a[bit_index] ^ b[bit_index]));
            end
        end
    endfunction

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : lane
            wire [3:0] pair = timer_aligned ? visit : fetch_link[4:1];
            wire [4:0] link = {pair, p[0]};
            reg  [5:0] at_word;
            reg  [2:0] slip;
            reg        wrap;
            reg        high;
            reg        middle;
            reg        due;

            always @(posedge link_clk) begin
                at_word <= start_word[6*link +: 6];
                slip <= start_slip[3*link +: 3];
                wrap <= start_wrap[link];
                high <= start_high[link];
                middle <= start_middle[link];
                due <= timer_aligned && converting[link];
            end

            // compares and adds wider than 4 bits are written out for LUTs, see frame_timer
            wire       borrow = (slip < origin_bit);
            wire       early = at_word[5] || at_word[4:2] == 3'b111;
            wire [4:0] early_word = early ? {at_word[4:2] - 3'd1, at_word[1:0]} : at_word[4:0];
            wire       near = (at_word[5:4] == 2'b00 && (!at_word[3] || at_word[2:0] == 3'd0)) || early;
            wire [1:0] late = {borrow && wrap, borrow ^ wrap};
            wire [4:0] word_offset = add5(early_word, ~{3'd0, late}, 1'b1);
            wire [2:0] bit_offset = borrow ? slip + 3'd7 - origin_bit : slip - origin_bit;

            assign lane_record[p] = {middle, high, at_word, wrap, slip};
            assign convert[p] = due;
            assign converted[p] = {middle, high, word_offset, bit_offset};
            // keep 7 words and 6 bits either side, so that a bit carry never moves it past word 8
            assign converted_ok[p] = near &&
                                     (word_offset[4] || !word_offset[3] || (word_offset == 5'd8 && bit_offset == 3'd0)) &&
                                     (!word_offset[4] || word_offset[3]);
        end
    endgenerate

    assign scan_record = lane_record[fetch_odd];
    assign fetch_high = start_high[fetch_link];

    // survey writes and conversions never meet, because the survey ends as the timer aligns
    wire [9:0] write_even = survey_write ? survey_cal : converted[0];
    wire [9:0] write_odd = survey_write ? survey_cal : converted[1];

    always @(posedge link_clk) begin
        if (survey_write ? !survey_link[0] : convert[0])
            cal_even[survey_write ? survey_link[4:1] : visit_last] <= write_even;
        if (survey_write ? survey_link[0] : convert[1])
            cal_odd[survey_write ? survey_link[4:1] : visit_last] <= write_odd;
    end

    generate
        for (p = 0; p < 24; p = p + 1) begin : link
            localparam [4:0] LINK = p;
            wire surveyed = survey_write && survey_link == LINK;
            wire visited = convert[p % 2] && visit_last == LINK[4:1];

            // A conversion counts only if the link still waits for it, because a clear
            // can come between the visit and the conversion. A new frame start can't,
            // because a receiver's frame starts come 36 cycles apart.
            always @(posedge link_clk) begin
                if (link_rst || !timer_aligned || cal_valid[p] || cal_clear) begin
                    converting[p] <= 1'b0;
                    pending[p] <= 1'b0;
                end else if (frame_start[p]) begin
                    converting[p] <= 1'b1;
                    pending[p] <= 1'b0;
                end else if (visited && converting[p]) begin
                    converting[p] <= 1'b0;
                    pending[p] <= converted_ok[p % 2];
                end
            end

            always @(posedge link_clk) begin
                if (surveyed || visited)
                    cal_offset[8*p +: 8] <= (p % 2 == 1) ? write_odd[7:0] : write_even[7:0];

                if (cal_clear)
                    cal_valid[p] <= 1'b0;
                else if (surveyed || (pending[p] && confirm[p]))
                    cal_valid[p] <= 1'b1;
            end
        end
    endgenerate

endmodule

