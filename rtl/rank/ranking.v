module ranking (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire         running,

    input  wire         release_pulse,
    input  wire [7:0]   release_frame,
    input  wire         close,
    input  wire [7:0]   close_frame,

    input  wire [4:0]   res_valid,
    input  wire [9:0]   res_slot,
    input  wire [24:0]  res_cand,
    input  wire [119:0] res_chi2,
    input  wire [479:0] res_track,

    input  wire [4:0]   trunc_valid,
    input  wire [9:0]   trunc_slot,
    input  wire [24:0]  trunc_count,

    output wire         ob_track_write,
    output wire [2:0]   ob_rank,
    output wire [95:0]  ob_track,
    output wire         ob_write,
    output wire [1:0]   ob_slot,
    output wire [7:0]   ob_frame,
    output wire [5:0]   ob_truncated,

    output reg  [15:0]  dropped_count,
    output reg          result_error
);

    // truncation counts of the workers for the event that closes now
    reg  [7:0] trunc_sum;
    integer    worker;

    always @* begin
        trunc_sum = 8'd0;
        for (worker = 0; worker < 5; worker = worker + 1)
            if (trunc_valid[worker] && trunc_slot[2*worker +: 2] == close_frame[1:0])
                trunc_sum = trunc_sum + {3'd0, trunc_count[5*worker +: 5]};
    end

    wire [5:0] trunc_saturated = (trunc_sum > 8'd63) ? 6'd63 : trunc_sum[5:0];

    // two banks, event n in bank n mod 2
    reg  [1:0]  open;
    reg  [1:0]  waiting;
    reg  [7:0]  frame [0:1];
    reg  [7:0]  next_frame [0:1];
    reg  [4:0]  results [0:1];

    reg         merging;
    reg         merge_bank;
    reg  [5:0]  merge_truncated;
    reg  [2:0]  merge_rank;
    wire        merge_last = merging && merge_rank == 3'd7;

    // Results of an open event go to their port's list in the cycle they arrive. An open
    // bank's frame is always of its own parity, so only the upper slot bit is compared.
    (* keep *) reg [4:0] accept;
    integer    w;

    always @*
        for (w = 0; w < 5; w = w + 1)
            accept[w] = res_valid[w] && (res_slot[2*w] ? open[1] && res_slot[2*w+1] == frame[1][1] :
                                                         open[0] && res_slot[2*w+1] == frame[0][1]);

    wire [1:0] closing;

    wire [4:0]   head_valid;
    wire [144:0] head_key;
    wire [479:0] head_track;
    wire [4:0]   win;

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : port
            rank_port lists (
                .fit_clk(fit_clk),
                .clear({2{fit_rst || !running}} | {merge_last && merge_bank, merge_last && !merge_bank}),
                .insert(accept[p]),
                .insert_bank(res_slot[2*p]),
                .insert_key({res_chi2[24*p +: 24], res_cand[5*p +: 5]}),
                .insert_track(res_track[96*p +: 96]),
                .load_head(close),
                .load_bank(close_frame[0]),
                .pop({merging && merge_bank && win[p], merging && !merge_bank && win[p]}),
                .merge_bank(merge_bank),
                .head_valid(head_valid[p]),
                .head_key(head_key[29*p +: 29]),
                .head_track(head_track[96*p +: 96])
            );
        end
    endgenerate

    // Smallest of the five heads. Keys are unique because they hold the candidate
    // number, and a tie between two invalid heads does not matter. The compares use the
    // list comparator with the bank select tied off, so each result leaves its carry
    // chain with no LUT after it. Both tables below are indexed by 5 times one head plus
    // the other, and half of each is unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] lower;

    genvar q, r;
    generate
        for (q = 0; q < 5; q = q + 1) begin : above
            for (r = 0; r < 5; r = r + 1) begin : below
                if (q < r) begin : pair
                    /* verilator lint_off PINCONNECTEMPTY */
                    rank_compare compare (
                        .carry_in(1'b0),
                        .key(head_key[29*q +: 29]),
                        .even_key(head_key[29*r +: 29]),
                        .odd_key(29'd0),
                        .odd(1'b0),
                        .less(lower[5*q+r]),
                        .carry_out()
                    );
                    /* verilator lint_on PINCONNECTEMPTY */
                end else begin : none
                    assign lower[5*q+r] = 1'b0;
                end
            end
        end
    endgenerate

    // A head is clear of another when that one is invalid or above it. The four terms
    // of a head are taken two to a LUT and kept, so a win is two LUTs after the compares.
    wire [24:0] clear;
    /* verilator lint_on UNUSEDSIGNAL */
    (* keep *) wire [9:0] clear_pair;

    genvar self, other;
    generate
        for (self = 0; self < 5; self = self + 1) begin : head
            for (other = 0; other < 5; other = other + 1) begin : against
                if (other < self) begin : lower_other
                    assign clear[5*self+other] = !head_valid[other] || !lower[5*other+self];
                end else if (other > self) begin : upper_other
                    assign clear[5*self+other] = !head_valid[other] || lower[5*self+other];
                end else begin : itself
                    assign clear[5*self+other] = 1'b1;
                end
            end

            assign clear_pair[2*self] = clear[5*self+(self+1)%5] && clear[5*self+(self+2)%5];
            assign clear_pair[2*self+1] = clear[5*self+(self+3)%5] && clear[5*self+(self+4)%5];
            assign win[self] = merging && head_valid[self] && clear_pair[2*self] && clear_pair[2*self+1];
        end
    endgenerate

    // Each pick goes straight into the output slot memory at the end of its cycle. The
    // pick is not registered first because that would cost a cycle of the fit window.
    reg [95:0] picked;
    integer    m;

    always @* begin
        picked = 96'd0;
        for (m = 0; m < 5; m = m + 1)
            if (win[m])
                picked = picked | head_track[96*m +: 96];
    end

    assign ob_track_write = merging;
    assign ob_rank = merge_rank;
    assign ob_track = picked;
    assign ob_write = merge_last;
    assign ob_slot = frame[merge_bank][1:0];
    assign ob_frame = frame[merge_bank];
    assign ob_truncated = merge_truncated;

    function [2:0] ones5(input [4:0] bits);
        ones5 = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]}) + {2'd0, bits[4]};
    endfunction

    // results of each bank are counted a cycle late, they are needed only at the merge end
    reg  [4:0] counted;
    reg  [4:0] counted_odd;
    wire [2:0] arriving [0:1];

    always @(posedge fit_clk) begin
        counted <= accept;
        counted_odd <= {res_slot[8], res_slot[6], res_slot[4], res_slot[2], res_slot[0]};
    end

    assign closing[0] = close && open[0] && close_frame == frame[0];
    assign closing[1] = close && open[1] && close_frame == frame[1];

    assign arriving[0] = ones5(counted & ~counted_odd);
    assign arriving[1] = ones5(counted & counted_odd);

    // bank states, an event released while its bank is still being merged waits for it
    wire [4:0]  extra = results[merge_bank] - 5'd8;
    wire [16:0] dropped_sum = {1'b0, dropped_count} + {12'd0, extra};
    integer    k;

    always @(posedge fit_clk) begin
        if (fit_rst || !running) begin
            open <= 2'b00;
            waiting <= 2'b00;
            merging <= 1'b0;
            merge_bank <= 1'b0;
            merge_rank <= 3'd0;
            merge_truncated <= 6'd0;
            for (k = 0; k < 2; k = k + 1) begin
                frame[k] <= 8'd0;
                next_frame[k] <= 8'd0;
                results[k] <= 5'd0;
            end
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                results[k] <= results[k] + {2'd0, arriving[k]};

                if (release_pulse && release_frame[0] == k[0]) begin
                    if (open[k] || (merging && merge_bank == k[0] && !merge_last)) begin
                        waiting[k] <= 1'b1;
                        next_frame[k] <= release_frame;
                    end else begin
                        open[k] <= 1'b1;
                        frame[k] <= release_frame;
                        results[k] <= 5'd0;
                    end
                end
            end

            if (merging)
                merge_rank <= merge_rank + 3'd1;

            if (merge_last) begin
                merging <= 1'b0;
                if (waiting[merge_bank]) begin
                    open[merge_bank] <= 1'b1;
                    frame[merge_bank] <= next_frame[merge_bank];
                    results[merge_bank] <= 5'd0;
                    waiting[merge_bank] <= 1'b0;
                end
            end

            // closes come a frame period apart, so a merge has always ended by the next one
            for (k = 0; k < 2; k = k + 1)
                if (closing[k]) begin
                    open[k] <= 1'b0;
                    merge_truncated <= trunc_saturated;
                    merging <= 1'b1;
                    merge_bank <= k[0];
                    merge_rank <= 3'd0;
                end
        end
    end

    always @(posedge fit_clk) begin
        if (fit_rst) begin
            dropped_count <= 16'd0;
            result_error <= 1'b0;
        end else begin
            // results still coming after the event timer stopped belong to dropped events
            if (running && |(res_valid & ~accept))
                result_error <= 1'b1;
            if (merge_last && results[merge_bank] > 5'd8)
                dropped_count <= dropped_sum[15:0] | {16{dropped_sum[16]}};
        end
    end

endmodule
