`timescale 1ps / 1ps

`include "hooks.vh"

module lane_tb;

  localparam real BIT_PS = 25000.0 / 14.0;
  localparam real BX_PS = 25000.0;
  localparam real FRAME_PS = 450000.0;
  localparam real EXIT_TOLERANCE_PS = 1063.0;
  localparam real EXIT_SPREAD_PS = 10.0;
  localparam real RELEASE_PS = 660000.0;
  localparam [13:0] SYNC = 14'b11111110000000;

  localparam MAX_INPUT_EVENTS = 512;
  localparam MAX_EVENTS = 512;
  localparam MAX_RESETS = 8;
  localparam MAX_GAPS = 8;
  localparam MAX_UNPLUGS = 8;
  localparam MAX_SETTLES = 8;
  localparam MAX_MOVES = 8;
  localparam MAX_BREAKS = MAX_RESETS + MAX_GAPS;
  localparam MAX_CALIBRATIONS = 8;
  localparam MAX_RECOVERIES = MAX_RESETS + MAX_GAPS + 1;
  localparam TAG_WINDOW = 32;
  localparam RESTART_WINDOW = 56;
  localparam FLIGHT_EVENTS = 6;

  `include "crc8.vh"

  // case settings
  reg [8*256-1:0] case_dir;
  reg [8*32-1:0] case_name;
  integer events;
  integer warmup;
  integer first_tag;
  integer word_skew[0:23];
  integer bit_skew[0:23];
  integer divider_phase;
  reg match_tag;
  integer phases;
  integer exit_bx;
  integer loop_cycles;
  integer window_cycles;
  integer resets;
  integer reset_domain[0:MAX_RESETS-1];
  integer reset_event[0:MAX_RESETS-1];
  integer reset_delay[0:MAX_RESETS-1];
  integer reset_length[0:MAX_RESETS-1];
  integer gaps;
  integer gap_event[0:MAX_GAPS-1];
  integer gap_delay[0:MAX_GAPS-1];
  integer gap_length[0:MAX_GAPS-1];
  integer unplugs;
  reg [23:0] unplug_links[0:MAX_UNPLUGS-1];
  integer unplug_first[0:MAX_UNPLUGS-1];
  integer unplug_last[0:MAX_UNPLUGS-1];
  integer moves;
  reg [23:0] move_links[0:MAX_MOVES-1];
  integer move_event[0:MAX_MOVES-1];
  integer move_bits[0:MAX_MOVES-1];
  integer settles;
  integer settle_first[0:MAX_SETTLES-1];
  integer settle_last[0:MAX_SETTLES-1];
  reg [23:0] settle_cleared[0:MAX_SETTLES-1];
  integer prewarm;
  integer trailing;
  reg recovery_check;
  real drift_ps;
  real drift_period_ps;
  real spread_ps;
  real offset_ps;

  reg [251:0] input_frame[0:MAX_INPUT_EVENTS*24-1];
  reg [251:0] expected_frame[0:5*MAX_EVENTS*4-1];
  integer chosen_phase;
  reg loaded;

  // results
  reg debug;
  integer passed;
  integer failed;
  reg [3:0] seen[0:MAX_EVENTS-1];
  real t0;
  real t_end;
  real earliest_exit_ps;
  real latest_exit_ps;
  reg calibration_cleared;
  integer timed_frames;

  task fail_setup(input [8*200-1:0] message);
    begin
      $display("error: %0s", message);
      $display("0 passed, 1 failed");
      $fatal(1, "case %0s not run", case_dir);
    end
  endtask

  // line parsing
  reg [8*240-1:0] text;
  reg [8*80-1:0] hex_text;
  reg [8*32-1:0] token[0:31];
  integer tokens;
  integer number[0:31];
  reg [31:0] numeric;

  task decimal(input [8*32-1:0] t, output integer value, output ok);
    integer c;
    integer digits;
    integer digit;
    reg negative;
    reg [7:0] ch;
    begin
      value = 0;
      digits = 0;
      negative = 0;
      ok = 1;
      /*verilator unroll_disable*/
      for (c = 31; c >= 0; c = c - 1) begin
        ch = t[8*c+:8];
        if (ch == 8'h00) begin
        end else if (ch == "-" && digits == 0 && !negative) negative = 1;
        else if (ch >= "0" && ch <= "9") begin
          digit = {24'd0, ch};
          value = value * 10 + digit - 48;
          digits = digits + 1;
        end else ok = 0;
      end
      if (digits == 0) ok = 0;
      if (negative) value = -value;
    end
  endtask

  task hexadecimal(input [8*32-1:0] t, output integer value, output ok);
    integer c;
    integer digits;
    integer digit;
    reg [7:0] ch;
    begin
      value = 0;
      digits = 0;
      ok = 1;
      /*verilator unroll_disable*/
      for (c = 31; c >= 0; c = c - 1) begin
        ch = t[8*c+:8];
        digit = {24'd0, ch};
        if (ch == 8'h00) begin
        end else if (ch >= "0" && ch <= "9") value = value * 16 + digit - 48;
        else if (ch >= "a" && ch <= "f") value = value * 16 + digit - 87;
        else if (ch >= "A" && ch <= "F") value = value * 16 + digit - 55;
        else ok = 0;
        if (ch != 8'h00) digits = digits + 1;
      end
      if (digits == 0) ok = 0;
    end
  endtask

  // split text into tokens, dropping a # comment
  task split_line;
    integer c;
    integer length;
    reg [7:0] ch;
    reg comment;
    reg ok;
    begin
      tokens = 0;
      length = 0;
      comment = 0;
      for (c = 239; c >= 0; c = c - 1) begin
        ch = text[8*c+:8];
        if (ch == "#") comment = 1;
        if (comment || ch == 8'h00 || ch == " " || ch == 8'h09 || ch == 8'h0a || ch == 8'h0d) length = 0;
        else begin
          if (length == 0) begin
            if (tokens < 32) token[tokens] = 0;
            tokens = tokens + 1;
          end
          if (tokens <= 32) token[tokens-1] = {token[tokens-1][8*31-1:0], ch};
          length = length + 1;
        end
      end
      numeric = 0;
      /*verilator unroll_disable*/
      for (c = 0; c < 32; c = c + 1)
        if (c < tokens) begin
          decimal(token[c], number[c], ok);
          numeric[c] = ok;
        end
    end
  endtask

  function all_numeric(input integer first, input integer last);
    integer c;
    begin
      all_numeric = 1;
      /*verilator unroll_disable*/
      for (c = first; c <= last; c = c + 1)
        if (!numeric[c]) all_numeric = 0;
    end
  endfunction

  function integer domain_code(input [8*32-1:0] name);
    begin
      if (name == "link") domain_code = 0;
      else if (name == "fit") domain_code = 1;
      else if (name == "sys") domain_code = 2;
      else if (name == "board") domain_code = 3;
      else domain_code = -1;
    end
  endfunction

  task read_config;
    integer fd;
    integer i;
    reg [8*32-1:0] keyword;
    reg [8*300-1:0] path;
    reg have_events, have_warmup, have_tag, have_word, have_bit, have_divider, have_match, have_phases, have_exit;
    reg mask_ok;
    begin
      have_events = 0;
      have_warmup = 0;
      have_tag = 0;
      have_word = 0;
      have_bit = 0;
      have_divider = 0;
      have_match = 0;
      have_phases = 0;
      have_exit = 0;
      resets = 0;
      gaps = 0;
      unplugs = 0;
      moves = 0;
      settles = 0;
      recovery_check = 1'b0;
      loop_cycles = 0;
      window_cycles = 0;
      case_name = "";
      $sformat(path, "%0s/case.cfg", case_dir);
      fd = $fopen(path, "r");
      if (fd == 0) fail_setup("cannot open case.cfg");
      while ($fgets(text, fd) != 0) begin
        split_line;
        keyword = token[0];
        if (tokens == 0) begin
        end else if (keyword == "word_skew" || keyword == "bit_skew") begin
          if (tokens != 25 || !all_numeric(1, 24)) fail_setup("bad skew line in case.cfg");
          /*verilator unroll_disable*/
          for (i = 0; i < 24; i = i + 1) begin
            if (keyword == "word_skew") begin
              if (number[i+1] < 0 || number[i+1] > 8) fail_setup("word_skew out of range");
              word_skew[i] = number[i+1];
            end else begin
              if (number[i+1] < 0 || number[i+1] > 6) fail_setup("bit_skew out of range");
              bit_skew[i] = number[i+1];
            end
          end
          if (keyword == "word_skew") have_word = 1;
          else have_bit = 1;
        end else if (keyword == "name") begin
          if (tokens != 2) fail_setup("bad name line in case.cfg");
          case_name = token[1];
        end else if (keyword == "match") begin
          if (tokens != 2 || (token[1] != "all" && token[1] != "tag")) fail_setup("bad match line in case.cfg");
          match_tag = token[1] == "tag";
          have_match = 1;
        end else if (keyword == "reset") begin
          if (tokens != 5 || domain_code(token[1]) < 0 || !all_numeric(2, 4) || resets == MAX_RESETS
              || number[2] < 0 || number[4] <= 0)
            fail_setup("bad reset line in case.cfg");
          reset_domain[resets] = domain_code(token[1]);
          reset_event[resets] = number[2];
          reset_delay[resets] = number[3];
          reset_length[resets] = number[4];
          resets = resets + 1;
        end else if (keyword == "bunch_gap") begin
          if (tokens != 4 || !all_numeric(1, 3) || gaps == MAX_GAPS || number[1] < 0 || number[3] <= 0)
            fail_setup("bad bunch_gap line in case.cfg");
          gap_event[gaps] = number[1];
          gap_delay[gaps] = number[2];
          gap_length[gaps] = number[3];
          gaps = gaps + 1;
        end else if (keyword == "unplug") begin
          hexadecimal(token[1], i, mask_ok);
          if (tokens != 4 || !mask_ok || i <= 0 || i >= 32'h1000000 || !all_numeric(2, 3) || unplugs == MAX_UNPLUGS
              || number[3] < number[2])
            fail_setup("bad unplug line in case.cfg");
          unplug_links[unplugs] = i[23:0];
          unplug_first[unplugs] = number[2];
          unplug_last[unplugs] = number[3];
          unplugs = unplugs + 1;
        end else if (keyword == "move") begin
          hexadecimal(token[1], i, mask_ok);
          if (tokens != 4 || !mask_ok || i <= 0 || i >= 32'h1000000 || !all_numeric(2, 3) || moves == MAX_MOVES
              || number[2] < 0 || number[3] < -112 || number[3] > 112)
            fail_setup("bad move line in case.cfg");
          move_links[moves] = i[23:0];
          move_event[moves] = number[2];
          move_bits[moves] = number[3];
          moves = moves + 1;
        end else if (keyword == "phase") begin
          if (tokens != 4 || !all_numeric(1, 3) || number[2] < 0 || number[3] < 0 || number[1] < -900
              || number[1] > 900)
            fail_setup("bad phase line in case.cfg");
          offset_ps = number[1];
          spread_ps = number[2];
          drift_ps = number[3];
        end else if (keyword == "settle") begin
          if (tokens != 3 || !all_numeric(1, 2) || settles == MAX_SETTLES || number[2] < number[1])
            fail_setup("bad settle line in case.cfg");
          settle_first[settles] = number[1];
          settle_last[settles] = number[2];
          settle_cleared[settles] = 24'd0;
          settles = settles + 1;
        end else if (keyword == "error") begin
          if (tokens != 5 || !all_numeric(1, 2) || !numeric[4] || (token[3] != "cand" && token[3] != "stub"))
            fail_setup("bad error line in case.cfg");
        end else if (keyword == "late") begin
          if (tokens != 4 || !all_numeric(1, 3)) fail_setup("bad late line in case.cfg");
        end else if (keyword == "recovery") begin
          if (tokens != 2 || token[1] != "check") fail_setup("bad recovery line in case.cfg");
          recovery_check = 1'b1;
        end else begin
          if (tokens != 2 || !numeric[1]) begin
            $display("error: bad %0s line in case.cfg", keyword);
            fail_setup("case.cfg cannot be read");
          end
          if (keyword == "events") begin
            events = number[1];
            have_events = 1;
          end else if (keyword == "warmup") begin
            warmup = number[1];
            have_warmup = 1;
          end else if (keyword == "first_tag") begin
            first_tag = number[1];
            have_tag = 1;
          end else if (keyword == "divider_phase") begin
            divider_phase = number[1];
            have_divider = 1;
          end else if (keyword == "phases") begin
            phases = number[1];
            have_phases = 1;
          end else if (keyword == "exit_bx") begin
            exit_bx = number[1];
            have_exit = 1;
          end else if (keyword == "prewarm") begin
            if (number[1] < 0 || number[1] > 64) fail_setup("prewarm out of range");
            prewarm = number[1];
          end else if (keyword == "loop") loop_cycles = number[1];
          else if (keyword == "window") window_cycles = number[1];
          else begin
            $display("error: unknown keyword %0s in case.cfg", keyword);
            fail_setup("case.cfg cannot be read");
          end
        end
      end
      $fclose(fd);

      if (!(have_events && have_warmup && have_tag && have_word && have_bit && have_divider && have_match && have_phases && have_exit))
        fail_setup("case.cfg lacks a required keyword");
      if (events < 1 || events > MAX_EVENTS || warmup < 0 || warmup + events > MAX_INPUT_EVENTS)
        fail_setup("events or warmup out of range");
      if (first_tag < 0 || first_tag > 255) fail_setup("first_tag out of range");
      if (divider_phase < 0 || divider_phase > 6) fail_setup("divider_phase out of range");
      if (phases != 1 && phases != 5) fail_setup("phases must be 1 or 5");
      if (match_tag && phases != 1) fail_setup("match tag needs phases 1");
      if (exit_bx < 1) fail_setup("exit_bx out of range");
      if (gaps != 0 && !match_tag) fail_setup("bunch_gap needs match tag");
      /*verilator unroll_disable*/
      for (i = 0; i < settles; i = i + 1)
        if (settle_first[i] < warmup || settle_last[i] >= warmup + events) fail_setup("settle outside the compared events");
      /*verilator unroll_disable*/
      for (i = 0; i < moves; i = i + 1)
        if (!idle_before_move(i)) fail_setup("a move comes neither after an unplug of its links nor in a bunch-clock gap");
    end
  endtask

  function comment_line(input [8*240-1:0] t);
    integer c;
    integer first;
    begin
      first = -1;
      for (c = 239; c >= 1; c = c - 1)
        if (first < 0 && t[8*c+:8] != 8'h00) first = c;
      comment_line = first >= 1 && t[8*first+:8] == "/" && t[8*(first-1)+:8] == "/";
    end
  endfunction

  // hex frame files, 63 digits a line after one comment line
  reg loading_input;

  task read_frames(input [8*300-1:0] path, input integer base, input integer count, output integer status);
    integer fd;
    integer lines;
    integer c;
    integer digits;
    reg bad;
    reg [251:0] value;
    reg [7:0] ch;
    begin
      status = 0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("error: cannot open %0s", path);
        status = 1;
      end else begin
        lines = 0;
        bad = 0;
        text = 0;
        c = $fgets(text, fd);
        if (!comment_line(text)) begin
          $display("error: %0s does not begin with a comment line", path);
          bad = 1;
        end
        while (!bad && $fgets(hex_text, fd) != 0) begin
          digits = 0;
          value = 0;
          for (c = 79; c >= 0; c = c - 1) begin
            ch = hex_text[8*c+:8];
            if (ch >= "0" && ch <= "9") value = {value[247:0], ch[3:0]};
            else if ((ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F")) value = {value[247:0], ch[3:0] + 4'd9};
            else if (ch != 8'h00 && ch != 8'h0a && ch != 8'h0d) bad = 1;
            if ((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F"))
              digits = digits + 1;
          end
          if (bad || digits != 63) begin
            $display("error: %0s data line %0d is not 63 hex digits", path, lines);
            bad = 1;
          end else if (lines < count) begin
            if (loading_input) input_frame[base+lines] = value;
            else expected_frame[base+lines] = value;
          end
          lines = lines + 1;
        end
        $fclose(fd);
        if (!bad && lines != count) begin
          $display("error: %0s has %0d data lines, %0d expected", path, lines, count);
          bad = 1;
        end
        status = bad ? 1 : 0;
      end
    end
  endtask

  // counters file, checked for form and tags only
  task read_counters(input [8*300-1:0] path, output integer status);
    integer fd;
    integer lines;
    integer dead_mask;
    integer cand_mask;
    integer stub_mask;
    reg ok;
    reg ok_cand;
    reg ok_stub;
    reg done;
    begin
      status = 0;
      lines = 0;
      done = 0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("error: cannot open %0s", path);
        status = 1;
      end else begin
        while (status == 0 && $fgets(text, fd) != 0) begin
          split_line;
          if (tokens == 0) begin
          end else if (token[0] == "total") begin
            if (tokens != 11 || !all_numeric(1, 10) || done) status = 1;
            done = 1;
          end else begin
            // the three link masks are hex
            hexadecimal(token[2], dead_mask, ok);
            hexadecimal(token[3], cand_mask, ok_cand);
            hexadecimal(token[4], stub_mask, ok_stub);
            if (tokens != 12 || !all_numeric(0, 1) || !ok || !ok_cand || !ok_stub || !all_numeric(5, 11) || done
                || dead_mask >= 32'h1000000 || cand_mask >= 32'h1000000 || stub_mask >= 32'h1000000
                || number[0] != lines || number[1] != tag_of(warmup + lines))
              status = 1;
            lines = lines + 1;
          end
        end
        $fclose(fd);
        if (status != 0) $display("error: %0s line %0d cannot be read", path, lines);
        else if (lines != events || !done) begin
          $display("error: %0s has %0d event lines, %0d expected", path, lines, events);
          status = 1;
        end
      end
    end
  endtask

  task load_case;
    reg [8*300-1:0] path;
    integer status;
    integer p;
    begin
      read_config;

      loading_input = 1;
      $sformat(path, "%0s/input.hex", case_dir);
      read_frames(path, 0, (warmup + events) * 24, status);
      if (status != 0) fail_setup("input.hex cannot be read");

      loading_input = 0;
      if (phases == 1) begin
        $sformat(path, "%0s/expected.hex", case_dir);
        read_frames(path, 0, events * 4, status);
        if (status != 0) fail_setup("expected.hex cannot be read");
        $sformat(path, "%0s/counters.txt", case_dir);
        read_counters(path, status);
        if (status != 0) fail_setup("counters.txt cannot be read");
      end else begin
        for (p = 0; p < 5; p = p + 1) begin
          $sformat(path, "%0s/expected_phase%0d.hex", case_dir, p);
          read_frames(path, p * MAX_EVENTS * 4, events * 4, status);
          if (status != 0) fail_setup("an expected_phase file cannot be read");
          $sformat(path, "%0s/counters_phase%0d.txt", case_dir, p);
          read_counters(path, status);
          if (status != 0) fail_setup("a counters_phase file cannot be read");
        end
      end
    end
  endtask

  // clocks and pins
  reg bx_clk;
  reg osc_clk;
  reg phy_rx_clk;
  reg board_reset;
  reg [23:0] link_line;
  wire [3:0] track_out;
  wire rgmii_txc;
  wire rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire mdc;
  wire mdio;
  wire phy_reset_n;
  wire hram_ck;
  wire hram_cs_n;
  wire hram_rwds;
  wire [7:0] hram_dq;
  wire hram_reset_n;
  wire [7:0] led;

  pullup (mdio);
  pulldown (hram_rwds);
  pulldown hram_pulls[7:0] (hram_dq);

  // half period k ends at k x 12.5 ns, so the clock comes back from a gap
  // on its old grid
  function bunch_stopped(input real when);
    integer k;
    real start;
    begin
      bunch_stopped = 1'b0;
      for (k = 0; k < gaps; k = k + 1) begin
        start = t0 + gap_event[k] * FRAME_PS + gap_delay[k] * 1000.0;
        if (when >= start && when < start + gap_length[k] * 1000.0) bunch_stopped = 1'b1;
      end
    end
  endfunction

  initial begin : bunch_clock
    integer half;
    reg stopped;
    reg returning;
    real stopped_at;
    bx_clk = 1'b0;
    stopped = 1'b0;
    returning = 1'b0;
    stopped_at = 0.0;
    half = 0;
    wait (loaded);
    forever begin
      half = half + 1;
      /* verilator lint_off ZERODLY */
      #(half * BX_PS / 2.0 - $realtime);
      /* verilator lint_on ZERODLY */
      if (bunch_stopped($realtime) != stopped) begin
        stopped = !stopped;
        if (stopped) stopped_at = $realtime;
        returning = !stopped;
        $display("%0t ps: bunch clock %0s", $time, stopped ? "stopped" : "running again");
      end
      bx_clk = !stopped && half % 2 == 1;
      if (returning && bx_clk) begin
        start_recovery(1'b0, stopped_at);
        returning = 1'b0;
      end
    end
  end

  initial begin
    osc_clk = 1'b0;
    #1370;
    forever #4000 osc_clk = ~osc_clk;
  end

  // the phy receive clock runs 50 ppm off the oscillator
  initial begin
    phy_rx_clk = 1'b0;
    #2910;
    forever #4000.2 phy_rx_clk = ~phy_rx_clk;
  end

  lane_top dut (
      .bx40(bx_clk),
      .osc125(osc_clk),
      .board_reset_n(~board_reset),
      .link_in(link_line),
      .track_out(track_out),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .rgmii_rxc(phy_rx_clk),
      .rgmii_rx_ctl(1'b0),
      .rgmii_rxd(4'd0),
      .mdc(mdc),
      .mdio(mdio),
      .phy_reset_n(phy_reset_n),
      .hram_ck(hram_ck),
      .hram_cs_n(hram_cs_n),
      .hram_rwds(hram_rwds),
      .hram_dq(hram_dq),
      .hram_reset_n(hram_reset_n),
      .led(led)
  );

  function integer tag_of(input integer e);
    begin
      tag_of = ((first_tag + e) % 256 + 256) % 256;
    end
  endfunction

  function [251:0] empty_frame(input integer e);
    reg [251:0] f;
    // only the low byte of the tag is sent
    /* verilator lint_off UNUSEDSIGNAL */
    integer tag;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      tag = tag_of(e);
      f = 252'd0;
      f[251:238] = SYNC;
      f[237:230] = tag[7:0];
      f[98:91] = candidate_crc(f);
      f[10:3] = stub_crc(f);
      empty_frame = f;
    end
  endfunction

  function unplugged(input [4:0] link, input integer e);
    integer u;
    begin
      unplugged = 1'b0;
      for (u = 0; u < unplugs; u = u + 1)
        if (unplug_links[u][link] && e >= unplug_first[u] && e <= unplug_last[u]) unplugged = 1'b1;
    end
  endfunction

  // whole-bit position of a link's frame start after the start of event e
  function integer link_bits(input [4:0] link, input integer e);
    integer m;
    begin
      link_bits = word_skew[link] * 7 + bit_skew[link];
      for (m = 0; m < moves; m = m + 1)
        if (move_links[m][link] && e >= move_event[m]) link_bits = link_bits + move_bits[m];
    end
  endfunction

  // a link's latency can change only while it sends nothing the lane uses,
  // so every moved link must be unplugged up to the move or the bunch clock
  // must be stopped at the start of the moved event
  function idle_before_move(input integer m);
    integer i;
    integer k;
    reg idle;
    begin
      idle_before_move = 1'b1;
      for (i = 0; i < 24; i = i + 1)
        if (m < moves && move_links[m][i]) begin
          idle = 1'b0;
          for (k = 0; k < unplugs; k = k + 1)
            if (unplug_links[k][i] && unplug_last[k] == move_event[m] - 1) idle = 1'b1;
          for (k = 0; k < gaps; k = k + 1)
            if (move_event[m] * FRAME_PS >= gap_event[k] * FRAME_PS + gap_delay[k] * 1000.0
                && move_event[m] * FRAME_PS <= gap_event[k] * FRAME_PS + (gap_delay[k] + gap_length[k]) * 1000.0)
              idle = 1'b1;
          if (!idle) idle_before_move = 1'b0;
        end
    end
  endfunction

  function real link_phase(input integer link, input real when);
    begin
      link_phase = offset_ps + spread_ps * ((link * 5) % 7 - 3) / 3.0
                 + drift_ps * $sin(6.283185307 * (when / drift_period_ps + link / 24.0));
    end
  endfunction

  // input links
  // every computed delay below is positive or skipped
  /* verilator lint_off ZERODLY */
  genvar g;
  generate
    for (g = 0; g < 24; g = g + 1) begin : link
      initial begin : send
        integer e;
        integer b;
        real start;
        real when;
        reg [251:0] f;
        link_line[g] = 1'b0;
        wait (loaded);
        for (e = -prewarm; e < warmup + events + trailing; e = e + 1) begin
          if (unplugged(g, e)) f = 252'd0;
          else if (e >= 0 && e < warmup + events) f = input_frame[e*24+g];
          else f = empty_frame(e);
          start = t0 + e * FRAME_PS + link_bits(g, e) * BIT_PS;
          for (b = 0; b < 252; b = b + 1) begin
            when = start + b * BIT_PS + link_phase(g, start);
            if (when > $realtime) #(when - $realtime);
            link_line[g] = f[251-b];
          end
        end
      end
    end
  endgenerate

  // board reset and domain resets through the hooks
  initial begin
    board_reset = 1'b1;
    wait (loaded);
    #(300000);
    board_reset = 1'b0;
  end

  generate
    for (g = 0; g < MAX_RESETS; g = g + 1) begin : reset_pulse
      initial begin : pulse
        real start;
        wait (loaded);
        if (g < resets) begin
          start = t0 + reset_event[g] * FRAME_PS + reset_delay[g] * 1000.0;
          if (start > $realtime) #(start - $realtime);
          hold_reset(reset_domain[g], 1'b1);
          #(reset_length[g] * 1000.0);
          hold_reset(reset_domain[g], 1'b0);
        end
      end
    end
  endgenerate

  task hold_reset(input integer domain, input value);
    begin
      case (domain)
        0: if (value) force `LANE_TB_LINK_READY = 1'b0; else release `LANE_TB_LINK_READY;
        1: if (value) force `LANE_TB_FIT_READY = 1'b0; else release `LANE_TB_FIT_READY;
        2: if (value) force `LANE_TB_SYS_RESET_STAGES = 3'b111; else release `LANE_TB_SYS_RESET_STAGES;
        default: board_reset = value;
      endcase
      if (domain >= 2 && value) calibration_cleared = 1'b1;
      $display("%0t ps: %0s reset %0s", $time, domain == 0 ? "link" : domain == 1 ? "fit" : domain == 2 ? "sys" : "board",
               value ? "asserted" : "released");
    end
  endtask

  /* verilator lint_on ZERODLY */

  // expected file for the event timer phase of the first compared event, sampled
  // mid-cycle because the simulators order a read at the clock edge differently
  initial begin : phase_choice
    real window_start;
    chosen_phase = -1;
    wait (loaded);
    if (phases == 1) chosen_phase = 0;
    else begin
      window_start = t0 + warmup * FRAME_PS + RELEASE_PS - FRAME_PS / 2.0;
      while (chosen_phase < 0) begin
        @(negedge `LANE_TB_FIT_CLOCK);
        if (`LANE_TB_RELEASE === 1'b1 && $realtime >= window_start) begin
          if ($realtime >= window_start + FRAME_PS) begin
            $display("error: no release seen for the first compared event");
            failed = failed + 1;
            chosen_phase = 5;
          end else begin
            chosen_phase = {29'd0, `LANE_TB_EVENT_PHASE};
            $display("%0t ps: first compared event released with event_phase %0d", $time, chosen_phase);
            if (chosen_phase > 4) begin
              $display("error: event_phase %0d out of range", chosen_phase);
              failed = failed + 1;
            end
          end
        end
      end
    end
  end

  // a break of link80 may cut an output frame when the lane realigns, so
  // line faults are accepted for as many frames after it as the tag cases
  // allow for missing events: 56 after a break of link80, which restarts the
  // receivers and the frame timer's survey and vote, and 32 after a fit72 reset
  integer line_faults[0:3];
  integer excused_faults[0:3];

  // resets and bunch-clock gaps, of which only fit72 resets leave link80 and
  // the output grid running
  integer breaks;
  real break_start[0:MAX_BREAKS-1];
  real break_end[0:MAX_BREAKS-1];
  reg break_link[0:MAX_BREAKS-1];
  integer break_window[0:MAX_BREAKS-1];

  // a frame that starts just before a break can be cut, so the excuse
  // reaches back one frame
  function link_reset_near(input real when);
    integer k;
    begin
      link_reset_near = 1'b0;
      for (k = 0; k < breaks; k = k + 1)
        if (break_link[k] && when >= break_start[k] - FRAME_PS && when <= break_end[k] + break_window[k] * FRAME_PS)
          link_reset_near = 1'b1;
    end
  endfunction

  // a frame still on the line when link80 stops is cut, whatever its CRC says
  function cut_by_break(input real when);
    integer k;
    begin
      cut_by_break = 1'b0;
      for (k = 0; k < breaks; k = k + 1)
        if (break_link[k] && when < break_start[k] && when + FRAME_PS > break_start[k]) cut_by_break = 1'b1;
    end
  endfunction

  // events that may be lost in flight at a break or before the lane runs again
  function may_be_missing(input integer e);
    integer k;
    real start;
    begin
      may_be_missing = 1'b0;
      start = t0 + e * FRAME_PS;
      for (k = 0; k < breaks; k = k + 1)
        if (start > break_start[k] - FLIGHT_EVENTS * FRAME_PS && start <= break_end[k] + break_window[k] * FRAME_PS)
          may_be_missing = 1'b1;
    end
  endfunction

  // output grid segment of a frame, counted in link80 breaks before it
  function integer segment_of(input real when);
    integer k;
    begin
      segment_of = 0;
      for (k = 0; k < breaks; k = k + 1)
        if (break_link[k] && when >= break_start[k]) segment_of = segment_of + 1;
    end
  endfunction

  function integer settle_of(input integer e);
    integer k;
    begin
      settle_of = -1;
      for (k = 0; k < settles; k = k + 1)
        if (e >= settle_first[k] && e <= settle_last[k]) settle_of = k;
    end
  endfunction

  real segment_earliest[0:MAX_BREAKS];
  real segment_latest[0:MAX_BREAKS];
  integer segment_frames[0:MAX_BREAKS];

  // exit origin: the leading edge of the first word of the earliest link that
  // sends when the frame timer aligns after a clear of the calibration, as it
  // stood when that link's receiver swept it
  wire [23:0] rx_aligned = `LANE_TB_ALIGNED;
  real aligned_at[0:23];
  integer calibrations;
  real calibration_at[0:MAX_CALIBRATIONS-1];
  real reference_ps[0:MAX_CALIBRATIONS-1];
  real calibration_earliest[0:MAX_CALIBRATIONS-1];
  real calibration_latest[0:MAX_CALIBRATIONS-1];
  integer calibration_frames[0:MAX_CALIBRATIONS-1];

  initial begin : alignment
    integer i;
    reg [23:0] previous;
    previous = 24'd0;
    forever begin
      @(rx_aligned);
      for (i = 0; i < 24; i = i + 1)
        if (rx_aligned[i] === 1'b1 && previous[i] !== 1'b1) begin
          aligned_at[i] = $realtime;
          if (debug) $display("%0t ps: link %0d aligned", $time, i);
        end
      previous = rx_aligned;
    end
  end

  // the sweep takes one frame per point and ends 4 frames before aligned
  function real swept_phase(input [4:0] receiver);
    integer j;
    real sum;
    real when;
    begin
      sum = 0.0;
      when = rx_aligned[receiver] === 1'b1 ? aligned_at[receiver] : $realtime;
      for (j = 4; j < 12; j = j + 1) sum = sum + link_phase({27'd0, receiver}, when - j * FRAME_PS);
      swept_phase = sum / 8.0;
    end
  endfunction

  task calibrate;
    integer i;
    integer e;
    integer origin;
    real first_word;
    begin
      e = $rtoi(($realtime - t0) / FRAME_PS + 1000.0) - 1000;
      origin = -1;
      first_word = 0.0;
      for (i = 0; i < 24; i = i + 1)
        if (!unplugged(i[4:0], e)
            && (origin < 0 || link_bits(i[4:0], e) * BIT_PS + swept_phase(i[4:0]) < first_word)) begin
          origin = i;
          first_word = link_bits(i[4:0], e) * BIT_PS + swept_phase(i[4:0]);
        end
      if (origin < 0) begin
        $display("error: the frame timer aligned in event %0d with every link unplugged", e);
        failed = failed + 1;
      end else if (calibrations == MAX_CALIBRATIONS) begin
        $display("error: more than %0d calibrations", MAX_CALIBRATIONS);
        failed = failed + 1;
      end else begin
        calibration_at[calibrations] = $realtime;
        reference_ps[calibrations] = first_word;
        calibration_frames[calibrations] = 0;
        calibrations = calibrations + 1;
        $display("%0t ps: calibration %0d in event %0d, origin link %0d, first word %0.0f ps after the event start",
                 $time, calibrations - 1, e, origin, first_word);
      end
      calibration_cleared = 1'b0;
    end
  endtask

  initial begin
    calibration_cleared = 1'b1;
    calibrations = 0;
  end

  always @(posedge led[4]) if (loaded && calibration_cleared && led[4] === 1'b1) calibrate;

  function integer calibration_of(input real when);
    integer k;
    begin
      calibration_of = -1;
      for (k = 0; k < calibrations; k = k + 1)
        if (when >= calibration_at[k]) calibration_of = k;
    end
  endfunction

  // output pairs
  task report_field(input integer c, input integer p, input [8*12-1:0] field, input integer high, input integer low,
                    input [251:0] got, input [251:0] want);
    reg [251:0] mask;
    begin
      mask = {252{1'b1}} >> (251 - high + low);
      if (((got >> low) & mask) != ((want >> low) & mask))
        $display("event %0d pair %0d field %0s: got %0h expected %0h", c, p, field, (got >> low) & mask,
                 (want >> low) & mask);
    end
  endtask

  task compare_frame(input integer c, input integer p, input [251:0] got, input [251:0] want, output reg bad);
    begin
      bad = got != want;
      report_field(c, p, "sync", 251, 238, got, want);
      report_field(c, p, "event", 237, 237, got, want);
      report_field(c, p, "tag", 236, 229, got, want);
      report_field(c, p, "pair", 228, 227, got, want);
      report_field(c, p, "truncated", 226, 221, got, want);
      report_field(c, p, "dead", 220, 215, got, want);
      report_field(c, p, "track_a", 214, 119, got, want);
      report_field(c, p, "track_b", 118, 23, got, want);
      report_field(c, p, "crc", 22, 15, got, want);
      report_field(c, p, "spare", 14, 0, got, want);
    end
  endtask

  // tags repeat every 256 events, so the one nearest to the frame's slot counts
  function integer compared_event_of_tag(input integer tag, input integer slot);
    integer c;
    begin
      compared_event_of_tag = -1;
      for (c = 0; c < events; c = c + 1)
        if (tag_of(warmup + c) == tag
            && (compared_event_of_tag < 0 || (c > slot ? c - slot : slot - c)
                < (compared_event_of_tag > slot ? compared_event_of_tag - slot : slot - compared_event_of_tag)))
          compared_event_of_tag = c;
    end
  endfunction

  task check_frame(input integer p, input [251:0] got, input [63:0] start_ps);
    integer e;
    integer c;
    integer k;
    // segment numbers stay below MAX_BREAKS + 1
    /* verilator lint_off UNUSEDSIGNAL */
    integer segment;
    /* verilator lint_on UNUSEDSIGNAL */
    integer calibration;
    real ideal;
    real error_ps;
    reg bad;
    reg late;
    reg [251:0] want;
    reg [5:0] spare_dead;
    begin
      if (debug) $display("frame pair %0d at %0d: %h", p, start_ps, got);
      calibration = calibration_of(start_ps);
      if (calibration < 0) begin
        $display("%0t ps: pair %0d sent a frame before the frame timer aligned", $time, p);
        failed = failed + 1;
        e = -1;
      end else
        e = $rtoi((start_ps - t0 - exit_bx * BX_PS + BIT_PS / 2.0 - reference_ps[calibration]) / FRAME_PS + 1000.5)
          - 1000;
      c = e - warmup;

      // a frame cut by a break is a line fault, not an event frame
      if ((output_crc(got) != got[22:15] && link_reset_near(start_ps)) || cut_by_break(start_ps)) begin
        excused_faults[p] = excused_faults[p] + 1;
        c = -1;
      end

      if (match_tag && c >= 0 && c < events) begin
        if (got[237]) begin
          c = compared_event_of_tag({24'd0, got[236:229]}, c);
          if (c < 0) begin
            $display("event slot %0d pair %0d field tag: stale frame with tag %0d", e - warmup, p, got[236:229]);
            failed = failed + 1;
          end
        end else c = -1;
      end
      if (c >= 0 && c < events && chosen_phase >= 0 && chosen_phase < 5) begin
        ideal = t0 + (warmup + c) * FRAME_PS + exit_bx * BX_PS - BIT_PS / 2.0 + reference_ps[calibration];
        error_ps = $floor(start_ps - ideal + 0.5);
        if (calibration_frames[calibration] == 0 || error_ps < calibration_earliest[calibration])
          calibration_earliest[calibration] = error_ps;
        if (calibration_frames[calibration] == 0 || error_ps > calibration_latest[calibration])
          calibration_latest[calibration] = error_ps;
        calibration_frames[calibration] = calibration_frames[calibration] + 1;
        if (timed_frames == 0 || error_ps < earliest_exit_ps) earliest_exit_ps = error_ps;
        if (timed_frames == 0 || error_ps > latest_exit_ps) latest_exit_ps = error_ps;
        timed_frames = timed_frames + 1;
        segment = segment_of(start_ps);
        if (segment_frames[segment] == 0 || error_ps < segment_earliest[segment]) segment_earliest[segment] = error_ps;
        if (segment_frames[segment] == 0 || error_ps > segment_latest[segment]) segment_latest[segment] = error_ps;
        segment_frames[segment] = segment_frames[segment] + 1;
        late = error_ps > EXIT_TOLERANCE_PS || error_ps < -EXIT_TOLERANCE_PS;
        if (late)
          $display("event %0d pair %0d field exit: %0.0f ps from the ideal exit time", c, p, error_ps);

        // while a link may still be aligning it may show dead on top of the
        // model, until its first frame without the flag
        want = expected_frame[(chosen_phase*MAX_EVENTS+c)*4+p];
        k = settle_of(warmup + c);
        if (k >= 0) begin
          spare_dead = got[220:215] & ~want[220:215] & ~settle_cleared[k][6*p+:6];
          want[220:215] = want[220:215] | spare_dead;
          want[22:15] = output_crc(want);
          settle_cleared[k][6*p+:6] = settle_cleared[k][6*p+:6] | ~got[220:215];
          if (spare_dead != 6'd0 && debug)
            $display("event %0d pair %0d: dead flags %b while aligning", c, p, spare_dead);
        end

        compare_frame(c, p, got, want, bad);
        if (seen[c][p]) begin
          $display("event %0d pair %0d field tag: frame seen twice", c, p);
          failed = failed + 1;
        end else if (bad || late) failed = failed + 1;
        else passed = passed + 1;
        seen[c][p] = 1'b1;
      end else if (c >= 0 && c < events) begin
        $display("event %0d pair %0d: no expected file chosen", c, p);
        failed = failed + 1;
      end
    end
  endtask

  wire [3:0] rx_locked;
  wire [251:0] rx_frame[0:3];
  wire [63:0] rx_time[0:3];
  wire [31:0] rx_count[0:3];
  wire [31:0] rx_sync_losses[0:3];
  wire [31:0] rx_edge_errors[0:3];

  generate
    for (g = 0; g < 4; g = g + 1) begin : pair
      frame_rx #(
          .INPUT_FRAMES(0),
          .PAIR(g)
      ) rx (
          .line(track_out[g]),
          .locked(rx_locked[g]),
          .frame(rx_frame[g]),
          .frame_time(rx_time[g]),
          .frame_count(rx_count[g]),
          .sync_losses(rx_sync_losses[g]),
          .edge_errors(rx_edge_errors[g])
      );

      always @(rx_count[g])
        if (loaded && rx_count[g] != 0) begin
          check_frame(g, rx_frame[g], rx_time[g]);
          note_recovery(g, rx_frame[g], rx_time[g]);
        end

      always @(rx_sync_losses[g] or rx_edge_errors[g])
        if (loaded && rx_sync_losses[g] + rx_edge_errors[g] != 0) begin
          if (link_reset_near($realtime)) excused_faults[g] = excused_faults[g] + 1;
          else begin
            $display("%0t ps: pair %0d lost frame sync or saw an edge off the bit grid", $time, g);
            line_faults[g] = line_faults[g] + 1;
          end
        end
    end
  endgenerate

  // recovery from a board reset or a bunch-clock gap, measured from the
  // release or the clock's first edge after the gap, and from the end of
  // link_rst, to the first bit of the first event frame on any pair

  // 21 frames from the end of link_rst to word 0 of event 0, plus 1999.1 ns and the exit band
  localparam real LINK_RECOVERY_PS = 11.45e6;
  // bunch monitor 1.04 us, bunch PLL 0.40 us, link start 0.384 us and their synchronizers, plus the above
  localparam real BUNCH_RECOVERY_PS = 13.4e6;
  // oscillator PLL 0.64 us, bunch monitor 1.04 us, link start 0.384 us and their synchronizers, plus the above
  localparam real BOARD_RECOVERY_PS = 13.6e6;

  integer recoveries;
  reg recovery_board[0:MAX_RECOVERIES-1];
  reg recovery_open[0:MAX_RECOVERIES-1];
  real recovery_break[0:MAX_RECOVERIES-1];
  real recovery_start[0:MAX_RECOVERIES-1];
  real recovery_link[0:MAX_RECOVERIES-1];
  real board_reset_rise;
  real link_reset_rise;

  initial begin
    recoveries = 0;
    board_reset_rise = 0.0;
    link_reset_rise = 0.0;
  end

  function [8*24-1:0] recovery_cause(input board);
    begin
      recovery_cause = board ? "board reset release" : "bunch clock's return";
    end
  endfunction

  // a break that starts before the last restart has shown an event frame
  // leaves that restart unmeasured
  task start_recovery(input board, input real began);
    integer k;
    begin
      for (k = 0; k < recoveries; k = k + 1)
        if (recovery_open[k]) begin
          recovery_open[k] = 1'b0;
          $display("%0srecovery %0d: no event frame before the next break", recovery_check ? "error: " : "", k);
          if (recovery_check) failed = failed + 1;
        end
      if (recoveries == MAX_RECOVERIES) begin
        $display("error: more than %0d restarts", MAX_RECOVERIES);
        failed = failed + 1;
      end else begin
        recovery_board[recoveries] = board;
        recovery_open[recoveries] = 1'b1;
        recovery_break[recoveries] = began;
        recovery_start[recoveries] = $realtime;
        recovery_link[recoveries] = -1.0;
        recoveries = recoveries + 1;
      end
    end
  endtask

  initial forever begin
    @(posedge board_reset);
    board_reset_rise = $realtime;
  end

  always @(negedge board_reset) if (loaded) start_recovery(1'b1, board_reset_rise);

  initial forever begin
    @(posedge `LANE_TB_LINK_RESET);
    link_reset_rise = $realtime;
  end

  initial begin : link_reset_end
    integer k;
    forever begin
      @(negedge `LANE_TB_LINK_RESET);
      for (k = 0; k < recoveries; k = k + 1)
        if (recovery_open[k] && recovery_link[k] < 0.0) recovery_link[k] = $realtime;
    end
  end

  task note_recovery(input integer p, input [251:0] got, input [63:0] start_ps);
    integer k;
    real at;
    real total;
    real bound;
    reg kept;
    begin
      at = start_ps;
      if (got[237] && got[251:238] == SYNC && output_crc(got) == got[22:15])
        for (k = 0; k < recoveries; k = k + 1) begin
          // link80 counts as kept running only if link_rst never rose since the break began
          kept = recovery_link[k] < 0.0 && link_reset_rise < recovery_break[k] && `LANE_TB_LINK_RESET === 1'b0;
          if (recovery_open[k] && at > recovery_start[k] && (kept || (recovery_link[k] >= 0.0 && at > recovery_link[k])))
          begin
            recovery_open[k] = 1'b0;
            total = at - recovery_start[k];
            bound = recovery_board[k] ? BOARD_RECOVERY_PS : BUNCH_RECOVERY_PS;
            if (kept)
              $display("recovery %0d: %0s at %0.0f ps, link80 kept running, first event frame on pair %0d %0.3f us later",
                       k, recovery_cause(recovery_board[k]), recovery_start[k], p, total / 1.0e6);
            else
              $display("recovery %0d: %0s at %0.0f ps, end of link_rst %0.3f us later, first event frame on pair %0d %0.3f us after the %0s and %0.3f us after link_rst",
                       k, recovery_cause(recovery_board[k]), recovery_start[k], (recovery_link[k] - recovery_start[k]) / 1.0e6, p,
                       total / 1.0e6, recovery_cause(recovery_board[k]), (at - recovery_link[k]) / 1.0e6);
            if (recovery_check && total > bound) begin
              $display("error: recovery %0d: first event frame %0.3f us after the %0s, more than %0.3f us", k,
                       total / 1.0e6, recovery_cause(recovery_board[k]), bound / 1.0e6);
              failed = failed + 1;
            end
            if (recovery_check && !kept && at - recovery_link[k] > LINK_RECOVERY_PS) begin
              $display("error: recovery %0d: first event frame %0.3f us after the end of link_rst, more than %0.3f us", k,
                       (at - recovery_link[k]) / 1.0e6, LINK_RECOVERY_PS / 1.0e6);
              failed = failed + 1;
            end
          end
        end
    end
  endtask

  // no unknown control output once every domain is out of reset
  wire [32:0] control_outputs = {track_out, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n, hram_ck,
                                 hram_cs_n, hram_rwds, hram_dq, hram_reset_n, led};
  reg resets_done;
  integer unknown_outputs;

  initial begin
    resets_done = 1'b0;
    unknown_outputs = 0;
    wait (loaded);
    wait (`LANE_TB_LINK_RESET === 1'b0 && `LANE_TB_FIT_RESET === 1'b0 && `LANE_TB_SYS_RESET === 1'b0);
    resets_done = 1'b1;
    $display("%0t ps: every domain out of reset", $time);
  end

  always @(control_outputs or resets_done)
    if (resets_done && ^control_outputs === 1'bx) begin
      if (unknown_outputs < 10) $display("%0t ps: unknown control output %b", $time, control_outputs);
      unknown_outputs = unknown_outputs + 1;
    end

  // run
  initial begin : main
    integer i;
    integer c;
    integer p;
    integer k;
    passed = 0;
    failed = 0;
    loaded = 0;
    for (i = 0; i < 4; i = i + 1) begin
      line_faults[i] = 0;
      excused_faults[i] = 0;
    end
    timed_frames = 0;
    earliest_exit_ps = 0.0;
    latest_exit_ps = 0.0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "";
      fail_setup("no +case= given");
    end
    prewarm = 32;
    debug = $test$plusargs("debug");
    trailing = 12;
    offset_ps = 0.0;
    spread_ps = 0.12 * BIT_PS;
    drift_ps = 0.08 * BIT_PS;
    drift_period_ps = 20.0e6;
    load_case;
    if ($value$plusargs("prewarm=%d", i)) prewarm = i;
    if ($value$plusargs("spread_ps=%d", i)) spread_ps = i;
    if ($value$plusargs("drift_ps=%d", i)) drift_ps = i;
    if ($value$plusargs("events=%d", i) && i > 0 && i < events) events = i;
    if ($test$plusargs("on_time"))
      for (i = 0; i < 24; i = i + 1) word_skew[i] = 0;

    for (c = 0; c < MAX_EVENTS; c = c + 1) begin
      seen[c] = 4'd0;
    end
    t0 = BX_PS / 2.0 + (prewarm + 2) * FRAME_PS;

    // breaks
    breaks = 0;
    for (i = 0; i < resets; i = i + 1) begin
      break_start[breaks] = t0 + reset_event[i] * FRAME_PS + reset_delay[i] * 1000.0;
      break_end[breaks] = break_start[breaks] + reset_length[i] * 1000.0;
      break_link[breaks] = reset_domain[i] != 1;
      break_window[breaks] = reset_domain[i] == 1 ? TAG_WINDOW : RESTART_WINDOW;
      breaks = breaks + 1;
    end
    for (i = 0; i < gaps; i = i + 1) begin
      break_start[breaks] = t0 + gap_event[i] * FRAME_PS + gap_delay[i] * 1000.0;
      break_end[breaks] = break_start[breaks] + gap_length[i] * 1000.0;
      break_link[breaks] = 1'b1;
      break_window[breaks] = RESTART_WINDOW;
      breaks = breaks + 1;
    end
    for (i = 0; i <= MAX_BREAKS; i = i + 1) begin
      segment_frames[i] = 0;
      segment_earliest[i] = 0.0;
      segment_latest[i] = 0.0;
    end
    t_end = t0 + (warmup + events + 2) * FRAME_PS + exit_bx * BX_PS;
    $display("case %0s: %0d warm-up and %0d compared events, divider phase %0d, match %0s, %0d phase file(s), L %0d, F %0d",
             case_name, warmup, events, divider_phase, match_tag ? "tag" : "all", phases, loop_cycles, window_cycles);
    loaded = 1;

    #1;
    if (window_cycles != 0 && `LANE_TB_FIT_WINDOW != window_cycles) begin
      $display("error: the lane's fit window is %0d cycles, the expected files assume %0d", `LANE_TB_FIT_WINDOW,
               window_cycles);
      failed = failed + 1;
    end
    if (`LANE_TB_DIVIDER_PHASE != divider_phase) begin
      $display("error: divider starts in phase %0d, case needs %0d (+clkdivf_phase=%0d)", `LANE_TB_DIVIDER_PHASE,
               divider_phase, divider_phase);
      failed = failed + 1;
    end
    /* verilator lint_off ZERODLY */
    #(t_end - 1);
    /* verilator lint_on ZERODLY */

    // missing frames
    for (c = 0; c < events; c = c + 1)
      for (p = 0; p < 4; p = p + 1)
        if (!seen[c][p]) begin
          if (!match_tag || !may_be_missing(warmup + c)) begin
            $display("event %0d pair %0d: no frame by the end of the run (time-out)", c, p);
            failed = failed + 1;
          end
        end
    if (phases == 5 && chosen_phase < 0) begin
      $display("error: no release seen for the first compared event");
      failed = failed + 1;
    end
    for (k = 0; k < recoveries; k = k + 1)
      if (recovery_open[k]) begin
        $display("%0srecovery %0d: no event frame after the %0s at %0.0f ps by the end of the run",
                 recovery_check ? "error: " : "", k, recovery_cause(recovery_board[k]), recovery_start[k]);
        if (recovery_check) failed = failed + 1;
      end
    if (recovery_check && recoveries == 0) begin
      $display("error: no restart to measure");
      failed = failed + 1;
    end
    if (timed_frames != 0)
      $display("exit time %0.0f to %0.0f ps from the ideal over %0d frames", earliest_exit_ps, latest_exit_ps,
               timed_frames);
    for (k = 0; k <= breaks; k = k + 1)
      if (segment_frames[k] != 0 && segment_of(t_end) != 0)
        $display("exit time after %0d breaks %0.0f to %0.0f ps over %0d frames", k, segment_earliest[k],
                 segment_latest[k], segment_frames[k]);
    for (k = 0; k < calibrations; k = k + 1) begin
      if (calibrations > 1 && calibration_frames[k] != 0)
        $display("exit time after calibration %0d %0.0f to %0.0f ps over %0d frames", k, calibration_earliest[k],
                 calibration_latest[k], calibration_frames[k]);
      if (calibration_frames[k] != 0 && calibration_latest[k] - calibration_earliest[k] > EXIT_SPREAD_PS) begin
        $display("error: the exit time moves by %0.0f ps within the case", calibration_latest[k]
                 - calibration_earliest[k]);
        failed = failed + 1;
      end
    end
    if (unknown_outputs != 0) begin
      $display("%0d unknown levels on control outputs after reset", unknown_outputs);
      failed = failed + 1;
    end
    if (!resets_done) begin
      $display("error: the domain resets never all ended");
      failed = failed + 1;
    end
    for (p = 0; p < 4; p = p + 1) begin
      if (!rx_locked[p] && rx_count[p] == 0) begin
        $display("pair %0d: no frame found", p);
        failed = failed + 1;
      end
      if (line_faults[p] != 0) begin
        $display("pair %0d: %0d sync losses or off-grid edges", p, line_faults[p]);
        failed = failed + 1;
      end
      if (excused_faults[p] != 0)
        $display("note: pair %0d: %0d sync losses or off-grid edges after a reset of link80, accepted", p,
                 excused_faults[p]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "case %0s failed", case_name);
    $finish;
  end

endmodule
