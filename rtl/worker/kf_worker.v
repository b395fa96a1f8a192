module kf_worker #(
    parameter F      = 84,
    parameter TABLES = "rtl/worker/tables/"
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         release_pulse,
    input  wire [1:0]   release_slot,

    input  wire         disp_valid,
    input  wire [1:0]   disp_slot,
    input  wire [4:0]   disp_cand,
    input  wire [2:0]   disp_seed_type,
    input  wire [13:0]  disp_rho,
    input  wire [13:0]  disp_tanl,
    input  wire [107:0] disp_walk,

    input  wire         seed_valid,
    input  wire [6:0]   seed_cid,
    input  wire [178:0] seed_state,

    output wire         issue,
    output wire [1:0]   issue_slot,

    output reg  [1:0]   rd_slot,
    output reg  [5:0]   rd_stub,
    input  wire [40:0]  rd_data,

    output reg          res_valid,
    output reg  [1:0]   res_slot,
    output reg  [4:0]   res_cand,
    output reg  [23:0]  res_chi2,
    output reg  [95:0]  res_track,

    output wire         trunc_valid,
    output wire [1:0]   trunc_slot,
    output wire [4:0]   trunc_count
);

    localparam JOB_DEPTH = (F - 1) / 16 * 16 > 128 ? 128 : (F - 1) / 16 * 16;
    localparam JOB_BITS = $clog2(JOB_DEPTH);

    localparam BYPASS = 2'd0;
    localparam FRESH  = 2'd1;
    localparam QUEUE  = 2'd2;
    localparam SEED   = 2'd3;

    // the control runs 3 cycles ahead of the schedule's cycle numbers and the
    // state mux 2 cycles behind them, which leaves 5 cycles to read and prepare
    // every stub outside the loop while seeds stay selectable from dispatch + 4.
    // The cut-off is taken from the release and F, because the control must
    // act on it 3 cycles before the event timer's pulse.

    // event slots and cut-off timers
    // A timer steps through a 7-bit LFSR sequence instead of counting down,
    // which needs no carry chain. CUT_START lies F - 4 steps before CUT_END,
    // the state that a binary timer calls zero, and CUT_ONE and CUT_TWO one
    // and two steps before it.
    function [6:0] cut_before(input integer steps);
        integer i;
        begin
            cut_before = 7'h01;
            for (i = 0; i < steps; i = i + 1)
                cut_before = {cut_before[0] ^ cut_before[6], cut_before[6:1]};
        end
    endfunction

    localparam [6:0] CUT_END   = cut_before(0);
    localparam [6:0] CUT_ONE   = cut_before(1);
    localparam [6:0] CUT_TWO   = cut_before(2);
    localparam [6:0] CUT_START = cut_before(F - 4);

    reg [3:0] active;
    reg [1:0] oldest;
    reg [6:0] cut_timer [0:3];
    reg [3:0] cut_armed;

    // cut-off flags, registered from the timers one cycle early
    reg [3:0] cut_now_hot, cut_next_hot;
    always @(posedge clk) begin : cut_flags
        integer q;
        for (q = 0; q < 4; q = q + 1) begin
            cut_now_hot[q]  <= !rst && cut_armed[q] && cut_timer[q] == CUT_ONE;
            cut_next_hot[q] <= !rst && cut_armed[q] && cut_timer[q] == CUT_TWO;
        end
    end

    wire       cut_now  = |cut_now_hot;
    wire [1:0] cut_slot = cut_now_hot[1] ? 2'd1 : cut_now_hot[2] ? 2'd2 : cut_now_hot[3] ? 2'd3 : 2'd0;

    always @(posedge clk) begin : event_slots
        integer q;
        if (rst) begin
            active    <= 4'd0;
            oldest    <= 2'd0;
            cut_armed <= 4'd0;
            for (q = 0; q < 4; q = q + 1)
                cut_timer[q] <= CUT_END;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                if (cut_armed[q] && cut_timer[q] != CUT_END)
                    cut_timer[q] <= {cut_timer[q][5:0], cut_timer[q][6] ^ cut_timer[q][5]};
                if (cut_now_hot[q]) begin
                    cut_armed[q] <= 1'b0;
                    active[q]    <= 1'b0;
                end
            end
            if (release_pulse) begin
                cut_armed[release_slot] <= 1'b1;
                cut_timer[release_slot] <= CUT_START;
                active[release_slot]    <= 1'b1;
            end
            if (cut_now)
                oldest <= {cut_slot[1] ^ cut_slot[0], !cut_slot[0]};
            else if (release_pulse && active == 4'd0)
                oldest <= release_slot;
        end
    end

    // dispatch intake
    wire [6:0]  disp_cid = {disp_slot, disp_cand};
    wire [2:0]  disp_k   = disp_walk[2:0];
    wire [5:0]  disp_stub0 = disp_walk[8:3];
    wire [17:0] disp_list = disp_walk[26:9];

    // a read that meets a write to the same word in these memories is either
    // impossible or bypassed, so no collision logic is built for them.
    (* no_rw_check *) reg [17:0] walk0 [0:127];
    (* no_rw_check *) reg [29:0] walk1 [0:127];
    (* no_rw_check *) reg [26:0] walk2 [0:127];
    (* no_rw_check *) reg [26:0] walk3 [0:127];
    (* no_rw_check *) reg [21:0] constants [0:127];

    wire [13:0] rho_magnitude  = disp_rho[13] ? -disp_rho : disp_rho;
    // only the bits of |tanl| from 6 up are used, and the negation reaches
    // them through a carry that is set when the bits below are zero
    wire [7:0]  tanl_magnitude = disp_tanl[13] ? ~disp_tanl[13:6] + {7'd0, ~|disp_tanl[5:0]} : disp_tanl[13:6];
    wire [6:0]  disk_index     = tanl_magnitude[7] ? 7'd127 : tanl_magnitude[6:0];

    always @(posedge clk)
        if (disp_valid) begin
            walk0[disp_cid]      <= disp_walk[26:9];
            walk1[disp_cid]      <= {disp_seed_type, disp_walk[53:27]};
            walk2[disp_cid]      <= disp_walk[80:54];
            walk3[disp_cid]      <= disp_walk[107:81];
            constants[disp_cid]  <= {disp_rho[13], rho_magnitude, disk_index};
        end

    // seed queues, one per slot, in dispatch order
    // The pointers step through a 5-bit LFSR sequence of 31 words, which holds
    // the 24 candidates an event can have.
    function [4:0] seed_step(input [4:0] index);
        seed_step = {index[3:0], index[4] ^ index[2]};
    endfunction

    localparam [4:0] SEED_FIRST  = 5'h01;
    localparam [4:0] SEED_SECOND = 5'h02;

    reg [4:0]  seed_wr [0:3];
    reg [4:0]  seed_rd [0:3];
    reg [3:0]  seed_filled;

    // return queues, one per slot, in the order the jobs were made
    (* no_rw_check *) reg [19:0] job_list [0:511];
    reg [6:0]  job_rd [0:3];
    reg [6:0]  job_wr [0:3];
    reg [3:0]  job_filled;

    // in-flight side band, in control cycles
    reg        band_valid [1:12];
    reg        band_first [1:11];
    reg [1:0]  band_slot  [1:12];
    reg [4:0]  band_cand  [1:12];
    reg [2:0]  band_k     [1:12];
    reg [2:0]  band_depth [2:12];
    reg [2:0]  band_count;
    reg [2:0]  band_seed;
    reg [23:0] band_list;

    // job made from the return of this control cycle
    reg        made;
    reg [1:0]  made_slot;
    reg [4:0]  made_cand;
    reg [2:0]  made_k;
    reg [1:0]  made_walk;
    reg [23:0] made_list;
    reg        made_final, made_finish, made_return, made_seen;
    reg [2:0]  made_seed;
    reg [3:0]  made_hot;

    // issue stage
    reg [2:0]  job_index;
    reg [1:0]  current_slot;
    reg [4:0]  current_cand;
    reg [2:0]  current_k;
    reg [1:0]  current_walk;
    reg [17:0] current_list;
    reg        started;
    reg [1:0]  started_source;
    reg [17:0] bypass_list;
    reg [1:0]  bypass_walk;

    reg        pushed_last;
    reg [1:0]  pushed_slot;
    reg [6:0]  pushed_index;

    // k, first stub and candidate of every queued job, one memory per slot
    wire [13:0] job_head  [0:3];
    wire [13:0] seed_head [0:3];
    wire        push_job;

    reg [3:0] job_push, job_pop, seed_pop;
    reg [3:0] job_ready, seed_ready, job_made_here, seed_here, fresh_here;

    // the head of every queue is held in a register, refilled from the entry
    // behind it, so the selection reads no memory.
    reg  [6:0] job_rd_next [0:3];
    reg  [4:0] seed_rd_next [0:3];
    wire [3:0] job_many, seed_many;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : slot
            // An event pushes at most F - 16 jobs before its cut-off clears
            // the queue, so whole LUTRAM banks of 16 words up to that count hold
            // every index used (80 words for F = 84).
            (* ram_style = "distributed" *)
            reg [13:0] job_meta [0:JOB_DEPTH-1];
            (* ram_style = "distributed" *)
            reg [13:0] seed_meta [0:31];
            reg [13:0] job_first, seed_first;

            wire [13:0] job_made  = {made_k, made_list[5:0], made_cand};
            wire [13:0] seed_made = {disp_k, disp_stub0, disp_cand};

            always @(posedge clk) begin
                if (push_job && made_slot == e)
                    job_meta[job_wr[e][JOB_BITS-1:0]] <= job_made;
                if (disp_valid && disp_slot == e)
                    seed_meta[seed_wr[e]] <= seed_made;

                if (job_pop[e] && job_many[e])
                    job_first <= job_meta[job_rd_next[e][JOB_BITS-1:0]];
                else if (job_push[e] && (!job_filled[e] || job_pop[e]))
                    job_first <= job_made;

                if (seed_pop[e] && seed_many[e])
                    seed_first <= seed_meta[seed_rd_next[e]];
                else if (seed_here[e] && (!seed_filled[e] || seed_pop[e]))
                    seed_first <= seed_made;
            end

            // a queue holds more than its head when its write index is past
            // both the head and the entry behind it
            assign job_many[e]  = job_wr[e] != job_rd[e] && job_wr[e] != job_rd_next[e];
            assign seed_many[e] = seed_wr[e] != seed_rd[e] && seed_wr[e] != seed_rd_next[e];
            assign job_head[e]  = job_first;
            assign seed_head[e] = seed_first;
        end
    endgenerate

    // selection, oldest event first
    // the candidate and pick flags are kept as nets of their own, which holds
    // the selection to about six LUT levels ahead of the EBR addresses
    (* keep *) reg [3:0] candidate;
    (* keep *) reg [3:0] pick_hot;
    reg [13:0] meta_here [0:3];
    reg [1:0]  source_here [0:3];

    // bit 4c + q is set when slot q is older than slot c, counted from the
    // oldest slot, so each pick flag is a gate of the candidates and oldest
    function [15:0] older_slots(input [1:0] first);
        integer c, q;
        reg [1:0] age_c, age_q;
        begin
            for (c = 0; c < 4; c = c + 1)
                for (q = 0; q < 4; q = q + 1) begin
                    age_c = c[1:0] - first;
                    age_q = q[1:0] - first;
                    older_slots[4*c + q] = age_q < age_c;
                end
        end
    endfunction

    reg [15:0] older;
    always @(*)
        case (oldest)
            2'd0:    older = older_slots(2'd0);
            2'd1:    older = older_slots(2'd1);
            2'd2:    older = older_slots(2'd2);
            default: older = older_slots(2'd3);
        endcase

    always @(*) begin : selection
        integer c;
        for (c = 0; c < 4; c = c + 1) begin
            job_made_here[c] = made_hot[c];
            seed_here[c]     = disp_valid && disp_slot == c[1:0];
            job_ready[c]     = job_filled[c] || job_made_here[c];
            seed_ready[c]    = seed_filled[c] || seed_here[c];
            candidate[c]     = active[c] && !cut_now_hot[c] && (job_ready[c] || seed_ready[c]);
            fresh_here[c]    = pushed_last && pushed_slot == c[1:0] && pushed_index == job_rd[c];
            if (job_filled[c]) begin
                meta_here[c]   = job_head[c];
                source_here[c] = fresh_here[c] ? FRESH : QUEUE;
            end else if (job_made_here[c]) begin
                meta_here[c]   = {made_k, made_list[5:0], made_cand};
                source_here[c] = BYPASS;
            end else begin
                meta_here[c]   = seed_filled[c] ? seed_head[c] : {disp_k, disp_stub0, disp_cand};
                source_here[c] = SEED;
            end
        end
        for (c = 0; c < 4; c = c + 1)
            pick_hot[c] = candidate[c] && ~|(candidate & older[4*c +: 4]);
    end

    // pick_hot is one-hot, so the picked fields are and-or selected
    reg        pick_valid;
    reg [1:0]  pick_slot, pick_state_source;
    reg [13:0] pick_meta;
    reg        seed_direct, seed_at_once;
    always @(*) begin : pick
        integer c;
        pick_valid        = |candidate;
        pick_slot         = 2'd0;
        pick_state_source = 2'd0;
        pick_meta         = 14'd0;
        seed_direct       = 1'b0;
        seed_at_once      = 1'b0;
        for (c = 0; c < 4; c = c + 1) begin
            pick_slot         = pick_slot | ({2{pick_hot[c]}} & c[1:0]);
            pick_state_source = pick_state_source | ({2{pick_hot[c]}} & source_here[c]);
            pick_meta         = pick_meta | ({14{pick_hot[c]}} & meta_here[c]);
            seed_direct       = seed_direct | (pick_hot[c] && !seed_filled[c]);
            seed_at_once      = seed_at_once | (pick_hot[c] && !job_ready[c] && !seed_filled[c]);
        end
    end

    wire [2:0] pick_k      = pick_meta[13:11];
    wire [5:0] pick_stub0  = pick_meta[10:5];
    wire [4:0] pick_cand   = pick_meta[4:0];

    wire busy = job_index != current_k && !cut_now_hot[current_slot];
    wire take = !busy && pick_valid;

    wire [6:0] pick_job_index = job_rd[pick_slot];

    // list of the job started in the previous cycle
    reg        started_direct;
    reg [17:0] direct_list;
    reg [19:0] job_list_data;
    reg [17:0] walk0_data;

    always @(posedge clk) begin
        job_list_data <= job_list[{pick_slot, pick_job_index}];
        walk0_data    <= walk0[{pick_slot, pick_cand}];
    end

    reg [17:0] list_now;
    reg [1:0]  walk_now;
    always @(*) begin
        list_now = current_list;
        walk_now = current_walk;
        if (started)
            case (started_source)
                QUEUE, FRESH: begin
                    list_now = job_list_data[17:0];
                    walk_now = job_list_data[19:18];
                end
                BYPASS: begin
                    list_now = bypass_list;
                    walk_now = bypass_walk;
                end
                default: begin
                    list_now = started_direct ? direct_list : walk0_data;
                    walk_now = 2'd0;
                end
            endcase
    end

    // a job started in the previous cycle issues its first update now, with
    // the job index at 1, so its stub is taken from bits 5:0 of its new list,
    // which keeps the index mux off the path from the table outputs
    reg [5:0] started_stub;
    always @(*)
        case (started_source)
            QUEUE, FRESH: started_stub = job_list_data[5:0];
            BYPASS:       started_stub = bypass_list[5:0];
            default:      started_stub = started_direct ? direct_list[5:0] : walk0_data[5:0];
        endcase

    reg [5:0] next_stub;
    always @(*)
        if (started)
            next_stub = started_stub;
        else
            case (job_index)
                3'd1:    next_stub = current_list[5:0];
                3'd2:    next_stub = current_list[11:6];
                default: next_stub = current_list[17:12];
            endcase

    // issue and stub read address
    wire issue_now = take || busy;

    reg [2:0] issue_pipe [1:3];

    always @(posedge clk) begin
        issue_pipe[1] <= {!rst && issue_now, take ? pick_slot : current_slot};
        issue_pipe[2] <= rst ? 3'd0 : issue_pipe[1];
        issue_pipe[3] <= rst ? 3'd0 : issue_pipe[2];
    end

    assign issue      = issue_pipe[3][2];
    assign issue_slot = issue_pipe[3][1:0];

    always @(posedge clk) begin
        if (rst) begin
            job_index <= 3'd0;
            current_k <= 3'd0;
            started   <= 1'b0;
        end else begin
            started <= take;
            if (take) begin
                job_index     <= 3'd1;
                current_slot  <= pick_slot;
                current_cand  <= pick_cand;
                current_k     <= pick_k;
            end else if (busy) begin
                job_index <= job_index + 3'd1;
            end else begin
                job_index <= current_k;
            end
        end
        started_source <= pick_state_source;
        started_direct <= seed_direct;
        direct_list    <= disp_list;
        bypass_list    <= made_list[23:6];
        bypass_walk    <= made_walk;
        current_list   <= list_now;
        current_walk   <= walk_now;
        rd_slot        <= take ? pick_slot : current_slot;
        rd_stub        <= take ? pick_stub0 : next_stub;
    end

    // queue bookkeeping
    // a made job is always written to its queue. When it is taken at once, the
    // same cycle pops it again, which keeps the push off the selection path.
    assign push_job = made;

    always @(posedge clk)
        if (push_job)
            job_list[{made_slot, job_wr[made_slot]}] <= {made_walk, made_list[23:6]};

    always @(*) begin : queue_steps
        integer c;
        for (c = 0; c < 4; c = c + 1) begin
            job_push[c] = push_job && made_slot == c[1:0];
            job_pop[c]  = !busy && pick_hot[c] && job_ready[c];
            seed_pop[c] = !busy && pick_hot[c] && !job_ready[c];
        end
    end

    // one slot pushes in a cycle, so its write index is stepped once for all
    wire [6:0] push_next = job_wr[made_slot] + 7'd1;

    always @(posedge clk) begin : queue_pointers
        integer q;
        if (rst) begin
            pushed_last <= 1'b0;
            job_filled  <= 4'd0;
            seed_filled <= 4'd0;
            for (q = 0; q < 4; q = q + 1) begin
                job_rd_next[q]  <= 7'd1;
                seed_rd_next[q] <= SEED_SECOND;
                job_rd[q]       <= 7'd0;
                job_wr[q]       <= 7'd0;
                seed_rd[q]      <= SEED_FIRST;
                seed_wr[q]      <= SEED_FIRST;
            end
        end else begin
            pushed_last  <= push_job;
            pushed_slot  <= made_slot;
            pushed_index <= job_wr[made_slot];
            for (q = 0; q < 4; q = q + 1) begin
                if (cut_now_hot[q]) begin
                    job_filled[q]  <= 1'b0;
                    seed_filled[q] <= 1'b0;
                    job_rd_next[q]  <= 7'd1;
                    seed_rd_next[q] <= SEED_SECOND;
                    job_rd[q]       <= 7'd0;
                    job_wr[q]       <= 7'd0;
                    seed_rd[q]      <= SEED_FIRST;
                    seed_wr[q]      <= SEED_FIRST;
                end else begin
                    if (job_push[q])
                        job_wr[q] <= push_next;
                    if (job_pop[q]) begin
                        job_rd[q]      <= job_rd_next[q];
                        job_rd_next[q] <= job_rd_next[q] + 7'd1;
                    end
                    job_filled[q] <= job_many[q] || (job_push[q] && !job_pop[q])
                                     || (job_filled[q] && (job_push[q] || !job_pop[q]));

                    if (seed_here[q])
                        seed_wr[q] <= seed_step(seed_wr[q]);
                    if (seed_pop[q]) begin
                        seed_rd[q]      <= seed_rd_next[q];
                        seed_rd_next[q] <= seed_step(seed_rd_next[q]);
                    end
                    seed_filled[q] <= seed_many[q] || (seed_here[q] && !seed_pop[q])
                                      || (seed_filled[q] && (seed_here[q] || !seed_pop[q]));
                end
            end
        end
    end

    // side band: walk lookup for the next layer of every update in flight,
    // and the seed type that the track word of its return needs
    // The tables are read two cycles before the return rather than at the
    // issue, which spares the side band carrying the list. Their entry for a
    // candidate is written only at its dispatch, so both reads give the same
    // word for every update that returns before its cut-off.
    reg [29:0] walk1_data;
    reg [26:0] walk2_data, walk3_data;
    always @(posedge clk) begin
        walk1_data <= walk1[{band_slot[9], band_cand[9]}];
        walk2_data <= walk2[{band_slot[9], band_cand[9]}];
        walk3_data <= walk3[{band_slot[9], band_cand[9]}];
    end

    wire [2:0] depth_now = {1'b0, walk_now} + 3'd1;

    reg [26:0] next_layer;
    always @(*)
        case (band_depth[10])
            3'd1:    next_layer = walk1_data[26:0];
            3'd2:    next_layer = walk2_data;
            3'd3:    next_layer = walk3_data;
            default: next_layer = 27'd0;
        endcase

    integer s;
    always @(posedge clk) begin
        band_valid[1] <= !rst && issue_now;
        band_first[1] <= take && pick_state_source == SEED;
        band_slot[1]  <= take ? pick_slot : current_slot;
        band_cand[1]  <= take ? pick_cand : current_cand;
        band_k[1]     <= take ? pick_k : current_k;
        band_depth[2] <= depth_now;
        band_count    <= next_layer[2:0];
        band_list     <= {next_layer[26:9], next_layer[8:3]};
        band_seed     <= walk1_data[29:27];
        for (s = 2; s <= 11; s = s + 1)
            band_first[s] <= band_first[s-1];
        for (s = 2; s <= 12; s = s + 1) begin
            band_valid[s] <= !rst && band_valid[s-1];
            band_slot[s]  <= band_slot[s-1];
            band_cand[s]  <= band_cand[s-1];
            band_k[s]     <= band_k[s-1];
        end
        for (s = 3; s <= 12; s = s + 1)
            band_depth[s] <= band_depth[s-1];
    end

    // reservations for the return of the next control cycle
    (* no_rw_check *) reg [10:0] ledger [0:127];

    // the entry is read a cycle ahead. When the return before it belongs to
    // the same candidate, the value it wrote is taken instead. The EBR itself
    // is read one more cycle ahead and its output registered, so its
    // clock-to-output time stays off the reservation, and the write it cannot
    // see yet is forwarded there.
    wire [6:0] return_cid = {band_slot[11], band_cand[11]};
    wire [6:0] ahead_cid  = {band_slot[10], band_cand[10]};
    wire [6:0] early_cid  = {band_slot[9], band_cand[9]};
    reg  [10:0] ledger_read, ledger_written, ledger_early;
    reg         same_candidate, written_early;

    // The first return of a candidate is always that of the first update of
    // its seed job, so no per-candidate flag is needed to find it. The entry
    // also records whether a final state of the candidate has returned, which
    // tells the result selector whether its best entry is valid.
    wire [10:0] ledger_entry = same_candidate ? ledger_written : ledger_read;
    wire        ledger_known = same_candidate || !band_first[11];
    wire        final_seen   = ledger_known && ledger_entry[10];
    wire [4:0] budget = ledger_known ? ledger_entry[9:5] : 5'd16 - {2'd0, band_k[11]};
    wire [4:0] open   = ledger_known ? ledger_entry[4:0] : {2'd0, band_k[11]};

    wire       return_live = band_valid[11] && active[band_slot[11]] && !cut_now_hot[band_slot[11]]
                             && !cut_next_hot[band_slot[11]];
    wire       has_next    = band_depth[11] != 3'd4 && band_count != 3'd0;

    // both outcomes of min(n, budget) are summed beside the comparison, so one
    // carry chain deep
    wire [4:0] count       = {2'd0, band_count};
    wire       count_fits  = count < budget;
    wire [4:0] open_count  = open - 5'd1 + count;
    wire [4:0] open_budget = open - 5'd1 + budget;
    wire [4:0] budget_left = budget - count;

    wire [2:0] reserve     = !has_next ? 3'd0 : count_fits ? count[2:0] : budget[2:0];
    wire       job_follows = has_next && budget != 5'd0;
    wire [4:0] open_next = !has_next ? open - 5'd1 : count_fits ? open_count : open_budget;
    wire [4:0] remaining = !has_next ? budget : count_fits ? budget_left : 5'd0;

    always @(posedge clk) begin
        if (return_live)
            ledger[return_cid] <= {final_seen || !job_follows, remaining, open_next};
        ledger_early <= ledger[early_cid];
    end

    always @(posedge clk) begin
        written_early  <= return_live && early_cid == return_cid;
        ledger_read    <= written_early ? ledger_written : ledger_early;
        same_candidate <= return_live && ahead_cid == return_cid;
        ledger_written <= {final_seen || !job_follows, remaining, open_next};
    end

    always @(posedge clk) begin
        made        <= !rst && return_live && job_follows;
        made_hot    <= (!rst && return_live && job_follows) ? 4'd1 << band_slot[11] : 4'd0;
        made_return <= !rst && return_live;
        made_final  <= !job_follows;
        made_finish <= open_next == 5'd0;
        made_seen   <= final_seen;
        made_seed   <= band_seed;
        made_slot   <= band_slot[11];
        made_cand   <= band_cand[11];
        made_k      <= reserve;
        made_walk   <= band_depth[11][1:0];
        made_list   <= band_list;
    end

    // truncation count at the cut-off
    // one counter per slot of the candidates dispatched and not finished,
    // modulo 32 like the difference of two tallies
    reg [4:0] unfinished [0:3];
    reg [7:0] trunc_pipe [1:7];

    always @(posedge clk) begin : finish_counts
        integer q;
        reg     dispatch, finish;
        for (q = 0; q < 4; q = q + 1) begin
            dispatch = disp_valid && disp_slot == q[1:0];
            finish   = made_return && made_finish && made_slot == q[1:0];
            if (rst || cut_now_hot[q])
                unfinished[q] <= 5'd0;
            else if (dispatch != finish)
                unfinished[q] <= unfinished[q] + {{4{finish}}, 1'b1};
        end
    end

    always @(posedge clk) begin : truncation
        integer q;
        trunc_pipe[1] <= {!rst && cut_now, cut_slot, unfinished[cut_slot]};
        for (q = 2; q <= 7; q = q + 1)
            trunc_pipe[q] <= rst ? 8'd0 : trunc_pipe[q-1];
    end

    assign trunc_valid = trunc_pipe[7][7];
    assign trunc_slot  = trunc_pipe[7][6:5];
    assign trunc_count = trunc_pipe[7][4:0];

    // control to data path, 5 cycles to the state mux
    localparam CW = 2 + 1 + 9 + 7 + 1 + 9 + 1 + 1 + 1 + 1 + 3 + 7;

    wire [CW-1:0] control_word = {
        pick_state_source, take, {pick_slot, pick_job_index}, {pick_slot, pick_cand},
        push_job, {made_slot, job_wr[made_slot]},
        made_return, made_final, made_finish, made_seen, made_seed, {made_slot, made_cand}
    };

    reg [CW-1:0] control_pipe [1:5];
    always @(posedge clk) begin : control_delay
        integer q;
        control_pipe[1] <= rst ? {CW{1'b0}} : control_word;
        for (q = 2; q <= 5; q = q + 1)
            control_pipe[q] <= rst ? {CW{1'b0}} : control_pipe[q-1];
    end

    wire [1:0] mux_source  = control_pipe[5][CW-1 -: 2];
    wire       mux_take    = control_pipe[5][CW-3];
    wire [1:0] next_source = control_pipe[4][CW-1 -: 2];
    wire       next_take   = control_pipe[4][CW-3];
    wire [8:0] job_addr    = control_pipe[4][CW-4 -: 9];
    wire [6:0] seed_addr   = control_pipe[3][CW-13 -: 7];
    wire       push_data   = control_pipe[5][CW-20];
    wire [8:0] push_addr   = control_pipe[5][CW-21 -: 9];
    wire       ret_valid   = control_pipe[5][CW-30];
    wire       ret_final   = control_pipe[5][CW-31];
    wire       ret_finish  = control_pipe[5][CW-32];
    wire       ret_seen    = control_pipe[5][10];
    wire [2:0] ret_seed    = control_pipe[5][9:7];
    wire [6:0] ret_cid     = control_pipe[5][6:0];

    // state memories
    // the job state read is zero unless a queued state is taken, so that it
    // can be ORed with the other sources instead of muxed
    (* no_rw_check *) reg [229:0] job_state  [0:511];
    (* no_rw_check *) reg [178:0] seed_store [0:127];
    reg [229:0] job_state_data;
    reg [178:0] seed_packed;
    wire [229:0] loop_state;

    always @(posedge clk) begin
        if (push_data)
            job_state[push_addr] <= loop_state;
        if (next_take && next_source == QUEUE)
            job_state_data <= job_state[job_addr];
        else
            job_state_data <= 230'd0;
    end

    always @(posedge clk) begin
        if (seed_valid)
            seed_store[seed_cid] <= seed_state;
        seed_packed <= seed_store[seed_addr];
    end

    reg [10:0] seed_hits;
    always @(*)
        case (seed_packed[178:176])
            3'd0:    seed_hits = 11'b00000000011;
            3'd1:    seed_hits = 11'b00000001100;
            3'd2:    seed_hits = 11'b00000110000;
            3'd3:    seed_hits = 11'b00001000001;
            3'd4:    seed_hits = 11'b00001000010;
            3'd5:    seed_hits = 11'b00011000000;
            3'd6:    seed_hits = 11'b01100000000;
            default: seed_hits = 11'b00000000000;
        endcase

    wire [13:0]  seed_z0  = seed_packed[115:102];
    wire [229:0] seed_state_data = {seed_hits, 3'd0, 24'd0, seed_packed[175:116],
                                    {3{seed_z0[13]}}, seed_z0, 1'b0, seed_packed[101:88], 4'd0,
                                    seed_packed[87:28], seed_packed[27:15], {5{seed_packed[14]}},
                                    seed_packed[13:0], 4'd0};

    // a state written in the cycle before the mux and the seed are set up a
    // cycle early in one register, zero when neither is taken
    reg [229:0] early_state;
    always @(posedge clk)
        if (next_take && next_source == FRESH)
            early_state <= loop_state;
        else if (next_take && next_source == SEED)
            early_state <= seed_state_data;
        else
            early_state <= 230'd0;

    // state mux, a stage of its own
    reg [229:0] mux_state;
    always @(posedge clk)
        if (mux_take)
            mux_state <= mux_source == BYPASS ? loop_state : job_state_data | early_state;

    // stub preparation
    // the constants leave their EBR a cycle early and are registered again, so
    // the EBR's clock-to-output time stays out of the preparation's first stage.
    // A seed taken in its dispatch cycle gets them from the write bypass.
    // They are read only when a job may start and held while it issues, since
    // every update of a job belongs to one candidate, which keeps the issue
    // counter off the EBR address.
    reg  [21:0] constants_early, constants_written, constants_data;
    reg         constants_bypass;
    always @(posedge clk) begin
        if (!busy) begin
            constants_early   <= constants[{pick_slot, pick_cand}];
            constants_written <= {disp_rho[13], rho_magnitude, disk_index};
            constants_bypass  <= take && seed_at_once;
        end
        constants_data <= constants_bypass ? constants_written : constants_early;
    end

    wire [172:0] measurement;

    kf_prep #(.TABLES(TABLES)) prep (
        .clk      (clk),
        .stub     (rd_data),
        .rho_abs    (constants_data[20:7]),
        .rho_neg    (constants_data[21]),
        .disk_index (constants_data[6:0]),
        .meas     (measurement)
    );

    kf_updater #(.TABLES(TABLES)) updater (
        .clk       (clk),
        .state_in  (mux_state),
        .meas_in   (measurement),
        .state_out (loop_state)
    );

    // result selector
    // the best entry of a candidate is read a cycle before its return and
    // written a cycle after it, to keep the compare's fanout small. The two
    // returns whose writes the read cannot see yet are forwarded.
    (* no_rw_check *) reg [26:0] best_rank  [0:127];
    (* no_rw_check *) reg [95:0] best_track [0:127];

    wire [6:0]  ahead_ret_cid = control_pipe[4][6:0];
    wire [6:0]  early_ret_cid = control_pipe[3][6:0];
    reg  [26:0] rank_read, rank_before, rank_early;
    reg  [95:0] track_read, track_before;
    reg         same_last, same_before, rank_written_early;

    // The return of the previous cycle is written a cycle later, and when it
    // was better its chi-square and track word are already in res_chi2 and
    // res_track, so those registers stand in for the words to be written.
    reg         update_valid;
    reg  [6:0]  update_cid;
    reg  [2:0]  update_depth;

    wire [95:0] track_now;
    wire [23:0] chi2_now;
    wire [2:0]  depth_now_state = loop_state[218:216];
    // kept as one net, so that its compare is not copied into every bit of
    // the result muxes
    (* keep *) wire better;

    kf_track convert (
        .state     (loop_state),
        .seed_type (ret_seed),
        .track     (track_now),
        .chi2      (chi2_now)
    );

    // the rank EBR is read one cycle earlier still, as the ledger is
    always @(posedge clk) begin
        rank_early         <= best_rank[early_ret_cid];
        rank_written_early <= update_valid && update_cid == early_ret_cid;
        rank_read          <= rank_written_early ? rank_before : rank_early;
        track_read     <= best_track[ahead_ret_cid];
        same_last      <= better && ahead_ret_cid == ret_cid;
        same_before    <= update_valid && ahead_ret_cid == update_cid;
        rank_before    <= {update_depth, res_chi2};
        track_before   <= res_track;
    end

    wire [26:0] rank_stored = same_last ? {update_depth, res_chi2} : same_before ? rank_before : rank_read;

    assign better = ret_valid && ret_final &&
                    (!ret_seen || depth_now_state > rank_stored[26:24] ||
                     (depth_now_state == rank_stored[26:24] && chi2_now < rank_stored[23:0]));

    always @(posedge clk) begin
        update_valid <= !rst && better;
        update_cid   <= ret_cid;
        update_depth <= depth_now_state;
        if (update_valid) begin
            best_rank[update_cid]  <= {update_depth, res_chi2};
            best_track[update_cid] <= res_track;
        end
    end

    always @(posedge clk) begin
        res_valid <= !rst && ret_valid && ret_finish;
        res_slot  <= ret_cid[6:5];
        res_cand  <= ret_cid[4:0];
        res_chi2  <= better ? chi2_now : rank_stored[23:0];
        // after a better return of the same candidate the register holds
        if (better || !same_last)
            res_track <= better ? track_now : same_before ? track_before : track_read;
    end

endmodule
