// Slice testbench

`timescale 1ns/1ps

module ldpc_slice_tb;

  // bench sizes
  localparam int LINE_LIMIT = 1 << 17;
  localparam int WORD_LIMIT = 1 << 17;
  localparam int UNIT_LIMIT = LINE_LIMIT / 64 + 64;
  localparam int SETUP_LIMIT = 64;
  localparam int WRITE_LIMIT = 8;
  localparam int MISMATCH_PRINTS = 8;
  localparam int RULE_PRINTS = 4;
  localparam int ERROR_PRINTS = 400;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_LEVELS = 16'h0008;
  localparam logic [15:0] ADDRESS_FRAME = 16'h000C;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST = 16'h0014;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h001C;
  localparam logic [15:0] ADDRESS_LOST = 16'h0020;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_001F;
  localparam logic [31:0] LEVELS_RESET = 32'h0000_0408;
  localparam logic [31:0] FRAME_RESET = 32'd295;
  localparam logic [31:0] TIMEOUT_RESET = 32'd512;

  // frame alignment word, header word 0 in the top byte
  localparam logic [31:0] FAW = 32'hF6F6_2828;

  localparam real REG_PERIOD_NS = 8.0;
  localparam real REG_PHASE_NS = 1.7;
  localparam int GRID = 64;
  localparam int WINDOW = 8;
  localparam int FULL_RATE_LATENCY = 720;
  localparam int SKEW_BOUND = 64;
  localparam int LANES = 64;

  // frame and output layout
  localparam int HEADER_WORDS = 64;
  localparam int POSITION_WORDS = 62;
  localparam int OUT_WORDS = 56;
  localparam int PAYLOAD_BYTES = 16320;
  localparam int PAYLOAD_BITS = 8 * PAYLOAD_BYTES;
  localparam int FRAME_STARTS = 64;

  // demapper bound: at most floor(62n/64) + 16 words in any n cycles
  localparam int BOUND_WORDS = 62;
  localparam int BOUND_BUCKET = 16;

  // design ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [3:0] dm_valid = '0;
  logic [63:0] dm_data = '0;
  wire [3:0] od_valid;
  wire [3:0] od_start;
  wire [63:0] od_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  ldpc_slice dut (
    .clk_core (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg (clk_reg),
    .rst_reg_n (rst_reg_n),
    .dm_valid (dm_valid),
    .dm_data (dm_data),
    .od_valid (od_valid),
    .od_start (od_start),
    .od_data (od_data),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name;
  string case_name;
  string case_dir;
  string case_list;
  string case_queue [$];
  real watchdog_override_ns = 0.0;
  int errors = 0;
  longint core_cycle = 0;
  longint release_cycle = 0;
  real core_period_ns = 0.941;
  real watchdog_ns = 200000.0;

  // case data
  logic [31:0] meta [0:15];
  logic [51:0] setup [0:SETUP_LIMIT-1];
  logic [131:0] timed_write [0:WRITE_LIMIT-1];
  logic [71:0] stimulus [0:LINE_LIMIT-1];
  logic [23:0] expect_l0 [0:WORD_LIMIT-1];
  logic [23:0] expect_l1 [0:WORD_LIMIT-1];
  logic [23:0] expect_l2 [0:WORD_LIMIT-1];
  logic [23:0] expect_l3 [0:WORD_LIMIT-1];
  int stimulus_lines = 0;
  int expected_count [4];
  int setup_count = 0;
  int timed_write_count = 0;
  int event_line = 0;
  int event_length = 0;
  int latency_limit = 0;
  logic [3:0] cut_lanes = '0;
  logic [3:0] restart_lanes = '0;
  logic [3:0] payload_lanes = '0;
  logic [3:0] bound_lanes = '0;
  int sync_line = 0;
  logic [3:0] sync_lanes = '0;
  logic [3:0] latency_lanes = '0;
  logic [8:0] payload [0:PAYLOAD_BYTES-1];

  // configuration as programmed by the setup
  int frame_length = 295;
  int timeout_cycles = 512;
  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] levels_value = LEVELS_RESET;
  bit frame_in_setup = 1'b0;
  logic [31:0] frame_setup_data = '0;

  // stimulus framing as the bench sees it, in units of 64 words (headers and positions)
  int unit_count [4];
  int position_count [4];
  int position_line [4][0:UNIT_LIMIT-1];
  int position_unit [4][0:UNIT_LIMIT-1];
  int frame_count [4];
  int last_frame_line [4];
  int lost_expected [4];
  int stop_words [4];
  int hunt_start [4];
  int hunt_end [4];
  bit lane_synced [4];
  int first_valid_line [4];
  int last_valid_line [4];
  int frame_line [4][0:FRAME_STARTS-1];
  int bound_excess [4];
  int second_frame_excess [4];

  // stimulus progress
  int stimulus_line = -1;
  longint stimulus_base_cycle = 0;
  longint stimulus_end_cycle = 0;
  real last_input_ns [4];
  bit core_reset_active = 1'b0;
  bit reg_reset_active = 1'b0;
  int reset_end_line = 0;

  // outputs
  bit monitor_on = 1'b0;
  bit outputs_compared = 1'b1;
  bit x_check_on = 1'b0;
  int x_reports = 0;
  int received [4];
  int extra_words [4];
  int ignored_words [4];
  int mismatches [4];
  longint last_word_cycle [4];
  real first_word_ns [4];
  longint position_first_cycle [4][0:UNIT_LIMIT-1];
  longint position_last_cycle [4][0:UNIT_LIMIT-1];

  // lanes whose first frame a full deskew buffer may cut are compared once the cut is known
  logic [16:0] held_words [4][0:WORD_LIMIT-1];
  int expected_second_start [4];
  int received_second_start [4];

  // lanes of restart rounds, each a frame A that a timeout ends and new frames B and C
  int restart_rounds [4];

  // payload and fill of the output frames
  int output_frames [4];
  int payload_checked [4];
  int payload_errors [4];
  int fill_checked [4];

  // output frames, for the rules that need no model
  int frame_position [4];
  bit position_marked [4];
  bit zero_marks_full [4];
  bit previous_marked [4];
  bit last_marked [4];
  int short_frames [4];

  // register port
  bit register_lock = 1'b0;
  bit register_port_idle = 1'b1;
  int reg_reset_cycles = 0;
  longint last_ack_cycle = 0;

  // errors and end of run
  int printed = 0;
  int rule_errors [4];

  function automatic void report_error(string text);
    errors++;
    printed++;
    if (printed <= ERROR_PRINTS) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (printed == ERROR_PRINTS) $display("ERROR: further errors are counted, not printed");
  endfunction

  // errors that repeat word by word are printed a few times per lane
  function automatic void report_lane_error(int lane, string text);
    rule_errors[lane]++;
    if (rule_errors[lane] <= RULE_PRINTS) report_error(text);
    else errors++;
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // clocks
  initial begin : core_clock
    int period_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    period_ps = int'(core_period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0) clk_core = 1'b1;
      #((period_ps - low_ps) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // watchdog
  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_override_ns));
    forever begin
      #(1000.0);
      if (watchdog_override_ns > 0.0) watchdog_ns = watchdog_override_ns;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // unknown outputs, and od_start only with a word
  // od_data is checked for unknown bits only where od_valid is high, because the idle check wants 0
  // elsewhere, and reg_rdata only with reg_ack.
  always @(negedge clk_core) begin
    if (x_check_on) begin
      logic [63:0] data_mask;
      for (int lane = 0; lane < 4; lane++) data_mask[16*lane +: 16] = {16{od_valid[lane] === 1'b1}};
      if ($isunknown({od_valid, od_start, reg_ack, scan_out}) || $isunknown(od_data & data_mask) ||
          (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        x_reports++;
        if (x_reports <= RULE_PRINTS)
          report_error($sformatf("unknown output: od_valid %b od_start %b od_data %h reg_ack %b reg_rdata %h scan_out %h",
                                 od_valid, od_start, od_data, reg_ack, reg_rdata, scan_out));
        else
          errors++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (od_valid[lane] === 1'b0 && od_start[lane] !== 1'b0)
          report_lane_error(lane, $sformatf("lane %0d: od_start high without od_valid", lane));
      end
    end
  end

  // acknowledge without request, and during the register reset
  always @(negedge clk_reg) begin
    if (rst_reg_n === 1'b0) reg_reset_cycles++;
    else reg_reset_cycles = 0;
    if (reg_ack === 1'b1) last_ack_cycle = core_cycle;
    if (x_check_on && register_port_idle && reg_ack === 1'b1)
      report_error("reg_ack without a request");
    if (reg_reset_cycles > 3 && reg_ack !== 1'b0)
      report_error("reg_ack not low while rst_reg_n is low");
  end

  // expected words
  function automatic logic [23:0] expected_word(int lane, int index);
    case (lane)
      0: return expect_l0[index];
      1: return expect_l1[index];
      2: return expect_l2[index];
      default: return expect_l3[index];
    endcase
  endfunction

  // Frame rules on the output itself: information bits at or above bit 130,560 of a frame are
  // known-zero fill and leave with decision 0 and, unless the whole position is unmarked, mark 1.
  // The last two positions of a frame cut short leave with every mark 0. Each frame is held to
  // its own length, which a timed FRAME write changes from a given frame on.
  function automatic void close_frame(int lane);
    if (frame_position[lane] < 0 || frame_position[lane] + 1 >= scan_length(output_frames[lane] - 1) - 2) return;
    short_frames[lane]++;
    if (last_marked[lane] || (frame_position[lane] > 0 && previous_marked[lane]))
      report_lane_error(lane, $sformatf("lane %0d: frame cut after %0d positions, its last two positions carry marks",
                             lane, frame_position[lane] + 1));
  endfunction

  function automatic bit is_fill(int position, int column);
    return 448 * position + 64 * column >= PAYLOAD_BITS;
  endfunction

  function automatic void frame_rules(int lane, int index, logic [16:0] word);
    int column_word;
    int frame_word;
    bit fill;
    column_word = index % OUT_WORDS;
    if (column_word == 0) begin
      if (word[16]) begin
        close_frame(lane);
        frame_position[lane] = 0;
        output_frames[lane]++;
      end else if (frame_position[lane] >= 0) begin
        frame_position[lane]++;
      end
      position_marked[lane] = 1'b0;
      zero_marks_full[lane] = 1'b1;
    end
    fill = frame_position[lane] >= 0 && is_fill(frame_position[lane], column_word / 8);
    if (fill) begin
      fill_checked[lane]++;
      if (word[7:0] !== 8'h00)
        report_lane_error(lane, $sformatf("lane %0d position %0d word %0d: fill decided 1 (%h)",
                               lane, frame_position[lane], column_word, word[15:0]));
      if (word[15:8] !== 8'hFF) zero_marks_full[lane] = 1'b0;
    end
    if (word[15:8] !== 8'h00) position_marked[lane] = 1'b1;

    // payload bytes of the first frame, byte k in the decisions of word k
    if (payload_lanes[lane] && output_frames[lane] == 1 && frame_position[lane] >= 0) begin
      frame_word = frame_position[lane] * OUT_WORDS + column_word;
      if (frame_word < PAYLOAD_BYTES) begin
        payload_checked[lane]++;
        if (word[7:0] !== payload[frame_word][7:0]) begin
          payload_errors[lane]++;
          if (payload_errors[lane] <= MISMATCH_PRINTS)
            report_error($sformatf("lane %0d payload byte %0d: expected %h, got %h", lane, frame_word,
                                   payload[frame_word][7:0], word[7:0]));
          else
            errors++;
        end
      end
    end

    if (column_word == OUT_WORDS - 1) begin
      if (position_marked[lane] && !zero_marks_full[lane])
        report_lane_error(lane, $sformatf("lane %0d position %0d: fill not all marked", lane, frame_position[lane]));
      previous_marked[lane] = last_marked[lane];
      last_marked[lane] = position_marked[lane];
    end
  endfunction

  // output compare
  function automatic void take_word(int lane, logic [16:0] word);
    int index;
    logic [23:0] expected;
    if (!outputs_compared) begin
      ignored_words[lane]++;
      return;
    end
    index = received[lane];
    if (cut_lanes[lane] || restart_lanes[lane]) begin
      if (index >= WORD_LIMIT) begin
        report_lane_error(lane, $sformatf("lane %0d: more than %0d od words", lane, WORD_LIMIT));
        return;
      end
      held_words[lane][index] = word;
      if (cut_lanes[lane] && word[16] && index > 0 && received_second_start[lane] < 0) received_second_start[lane] = index;
    end else begin
      if (index >= expected_count[lane]) begin
        extra_words[lane]++;
        if (extra_words[lane] <= RULE_PRINTS)
          report_error($sformatf("lane %0d: od word %0d beyond the %0d expected (start %b data %h)",
                                 lane, index + extra_words[lane] - 1, expected_count[lane], word[16], word[15:0]));
        return;
      end
      expected = expected_word(lane, index);
      if (word !== expected[16:0]) begin
        mismatches[lane]++;
        if (mismatches[lane] <= MISMATCH_PRINTS)
          report_error($sformatf("lane %0d word %0d (position %0d word %0d): expected start %b data %h, got start %b data %h",
                                 lane, index, index / OUT_WORDS, index % OUT_WORDS, expected[16], expected[15:0],
                                 word[16], word[15:0]));
        else
          errors++;
      end
    end
    if (index % OUT_WORDS == 0) begin
      position_first_cycle[lane][index / OUT_WORDS] = core_cycle;
      if (index == 0) first_word_ns[lane] = $realtime;
    end else if (last_word_cycle[lane] != core_cycle - 1) begin
      report_lane_error(lane, $sformatf("lane %0d: gap of %0d cycles inside position %0d before word %0d",
                             lane, core_cycle - last_word_cycle[lane] - 1, index / OUT_WORDS, index % OUT_WORDS));
    end
    if (index % OUT_WORDS == OUT_WORDS - 1) position_last_cycle[lane][index / OUT_WORDS] = core_cycle;
    last_word_cycle[lane] = core_cycle;
    frame_rules(lane, index, word);
    received[lane]++;
  endfunction

  // Compare a lane whose first frame the full buffer cut. Positions up to eight before the cut
  // retire before the cut can reach their sweeps, so they must equal the model's decoding of the
  // whole frame. The seven after them are held to the frame rules alone, and the next frame must
  // equal the model word for word.
  task automatic compare_cut_lane(int lane);
    int cut;
    int exact_words;
    int second_words;
    int wrong;
    logic [23:0] expected;
    if (received_second_start[lane] < 0) begin
      report_error($sformatf("lane %0d: no frame start after the frame beyond the bound, %0d words received",
                             lane, received[lane]));
      return;
    end
    if (received_second_start[lane] % OUT_WORDS != 0)
      report_error($sformatf("lane %0d: next frame starts at word %0d, not at a position", lane, received_second_start[lane]));
    cut = received_second_start[lane] / OUT_WORDS;
    if (cut >= frame_length - 2)
      report_error($sformatf("lane %0d: the frame beyond the bound left whole (%0d positions), a full-buffer cut expected",
                             lane, cut));
    if (cut < WINDOW)
      report_error($sformatf("lane %0d: the frame beyond the bound cut after %0d positions, the buffer holds more",
                             lane, cut));

    // positions the cut cannot reach
    exact_words = (cut > WINDOW - 1) ? (cut - (WINDOW - 1)) * OUT_WORDS : 0;
    wrong = 0;
    for (int index = 0; index < exact_words; index++) begin
      expected = expected_word(lane, index);
      if (held_words[lane][index] !== expected[16:0]) begin
        wrong++;
        if (wrong <= MISMATCH_PRINTS)
          report_error($sformatf("lane %0d cut frame word %0d (position %0d word %0d): expected start %b data %h, got start %b data %h",
                                 lane, index, index / OUT_WORDS, index % OUT_WORDS, expected[16], expected[15:0],
                                 held_words[lane][index][16], held_words[lane][index][15:0]));
        else
          errors++;
      end
    end

    // the next frame, whole
    second_words = expected_count[lane] - expected_second_start[lane];
    for (int offset = 0; offset < second_words && received_second_start[lane] + offset < received[lane]; offset++) begin
      expected = expected_word(lane, expected_second_start[lane] + offset);
      if (held_words[lane][received_second_start[lane] + offset] !== expected[16:0]) begin
        wrong++;
        if (wrong <= MISMATCH_PRINTS)
          report_error($sformatf("lane %0d next frame word %0d (position %0d word %0d): expected start %b data %h, got start %b data %h",
                                 lane, offset, offset / OUT_WORDS, offset % OUT_WORDS, expected[16], expected[15:0],
                                 held_words[lane][received_second_start[lane] + offset][16],
                                 held_words[lane][received_second_start[lane] + offset][15:0]));
        else
          errors++;
      end
    end
    if (received[lane] - received_second_start[lane] != second_words)
      report_error($sformatf("lane %0d: next frame has %0d words, %0d expected", lane,
                             received[lane] - received_second_start[lane], second_words));
    mismatches[lane] = wrong;
    $display("lane %0d: full buffer cut the first frame after %0d positions; positions 0 to %0d and the next frame's %0d words compared, %0d mismatches",
             lane, cut, cut - WINDOW, second_words, wrong);
  endtask

  // first word after the frame that starts at `index`, in the expectation and in the held words
  function automatic int expected_frame_end(int lane, int index);
    for (int line = index + 1; line < expected_count[lane]; line++)
      if (expected_word(lane, line)[16]) return line;
    return expected_count[lane];
  endfunction

  function automatic int held_frame_end(int lane, int index);
    for (int line = index + 1; line < received[lane]; line++)
      if (held_words[lane][line][16]) return line;
    return received[lane];
  endfunction

  // Offset of the first of `words` held words from `held` that differs from the expectation from
  // `index`, or -1 when all are equal
  function automatic int first_difference(int lane, int held, int index, int words);
    logic [23:0] expected;
    for (int offset = 0; offset < words; offset++) begin
      expected = expected_word(lane, index + offset);
      if (held + offset >= received[lane] || held_words[lane][held + offset] !== expected[16:0]) return offset;
    end
    return -1;
  endfunction

  function automatic bit frame_equal(int lane, int held, int index, int words);
    return held < received[lane] && held_frame_end(lane, held) - held == words &&
           first_difference(lane, held, index, words) < 0;
  endfunction

  function automatic void report_difference(int lane, int round, string frame, int held, int index, int words);
    int offset;
    logic [23:0] expected;
    offset = first_difference(lane, held, index, words);
    if (offset < 0) offset = words;
    if (offset >= words || held + offset >= received[lane]) begin
      report_error($sformatf("lane %0d round %0d: frame %s has %0d words, %0d expected", lane, round, frame,
                             held_frame_end(lane, held) - held, words));
      return;
    end
    expected = expected_word(lane, index + offset);
    report_error($sformatf("lane %0d round %0d: frame %s word %0d (position %0d word %0d): expected start %b data %h, got start %b data %h",
                           lane, round, frame, offset, offset / OUT_WORDS, offset % OUT_WORDS, expected[16],
                           expected[15:0], held_words[lane][held + offset][16], held_words[lane][held + offset][15:0]));
  endfunction

  // the held frame at `held` is missing or is the frame A that starts at `next_start`
  function automatic bit next_round_ahead(int lane, int held, int next_start);
    if (held >= received[lane]) return 1'b1;
    return next_start < expected_count[lane] &&
           frame_equal(lane, held, next_start, expected_frame_end(lane, next_start) - next_start);
  endfunction

  // Compare a restart lane round by round. A must equal the model and C must equal it whole. B is
  // free: when the frame after A is exactly C, B was dropped. Otherwise that frame is B, whole and
  // exact or cut, with the positions up to eight before the cut exact, since later positions are
  // swept against rows that the cut removed. Each B that did not leave whole adds one to LOST.
  // When C is missing and the next round's A follows, the compare goes on from there, so every
  // later round is still judged.
  task automatic compare_restart_lane(int lane);
    int held;
    int a_start;
    int b_start;
    int c_start;
    int next_start;
    int words;
    int not_whole;
    int failed;
    string outcome;
    string c_outcome;
    held = 0;
    not_whole = 0;
    failed = 0;
    next_start = 0;
    for (int round = 0; round < restart_rounds[lane]; round++) begin
      a_start = next_start;
      b_start = expected_frame_end(lane, a_start);
      c_start = expected_frame_end(lane, b_start);
      next_start = expected_frame_end(lane, c_start);

      // frame A
      if (held >= received[lane]) begin
        report_error($sformatf("lane %0d round %0d: no frame A, the output ends after %0d words", lane, round,
                               received[lane]));
        failed += restart_rounds[lane] - round;
        break;
      end
      if (!frame_equal(lane, held, a_start, b_start - a_start)) begin
        report_difference(lane, round, "A", held, a_start, b_start - a_start);
        failed++;
      end
      held = held_frame_end(lane, held);

      // frame B: dropped when C follows A, else cut or whole
      if (frame_equal(lane, held, c_start, next_start - c_start) || next_round_ahead(lane, held, next_start)) begin
        outcome = "dropped";
        not_whole++;
      end else begin
        words = held_frame_end(lane, held) - held;
        if (words == c_start - b_start) begin
          outcome = "whole";
          if (!frame_equal(lane, held, b_start, words)) begin
            report_difference(lane, round, "B", held, b_start, words);
            failed++;
          end
        end else if (words > c_start - b_start || words % OUT_WORDS != 0) begin
          outcome = $sformatf("of %0d words", words);
          report_error($sformatf("lane %0d round %0d: frame B has %0d words, at most %0d in whole positions expected",
                                 lane, round, words, c_start - b_start));
          failed++;
        end else begin
          outcome = $sformatf("cut after %0d positions", words / OUT_WORDS);
          not_whole++;
          words = (words / OUT_WORDS > WINDOW - 1) ? (words / OUT_WORDS - (WINDOW - 1)) * OUT_WORDS : 0;
          if (first_difference(lane, held, b_start, words) >= 0) begin
            report_difference(lane, round, "B before its cut", held, b_start, words);
            failed++;
          end
        end
        held = held_frame_end(lane, held);
      end

      // frame C, whole
      if (frame_equal(lane, held, c_start, next_start - c_start)) begin
        c_outcome = "whole";
        held = held_frame_end(lane, held);
      end else if (next_round_ahead(lane, held, next_start)) begin
        c_outcome = "missing";
        report_error($sformatf("lane %0d round %0d: frame C missing after B %s", lane, round, outcome));
        failed++;
      end else begin
        c_outcome = "wrong";
        report_difference(lane, round, "C", held, c_start, next_start - c_start);
        failed++;
        held = held_frame_end(lane, held);
      end
      $display("lane %0d round %0d: B %s, C %s", lane, round, outcome, c_outcome);
    end
    if (held < received[lane])
      report_error($sformatf("lane %0d: %0d od words after the last round", lane, received[lane] - held));
    lost_expected[lane] += not_whole;
    mismatches[lane] = failed;
    $display("lane %0d: %0d restart rounds compared, %0d failed, %0d B frames not whole", lane, restart_rounds[lane],
             failed, not_whole);
  endtask

  always @(negedge clk_core) begin
    if (monitor_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (od_valid[lane] === 1'b1) take_word(lane, {od_start[lane], od_data[16*lane +: 16]});
      end
    end
  end

  // register access with protocol checks
  // The request is raised at a falling edge of clk_reg, in cycle 0 of the access. reg_ack must be high
  // in cycle 1 to 3, so it is first seen at the 1st to 3rd falling edge after the request. After a
  // register reset the bound is 6 cycles from the rise of rst_reg_n instead (ack_limit 6).
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input int ack_limit = 3,
                                 input bit at_edge = 1'b0, input bit reset_after_ack = 1'b0,
                                 input int hold_after_ack = 0);
    int waited;
    bit acked;
    while (register_lock) @(negedge clk_reg);
    register_lock = 1'b1;
    if (!at_edge) @(negedge clk_reg);
    register_port_idle = 1'b0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : (32'hA5C3_5A3C ^ {16'h0, address});

    acked = 1'b0;
    waited = 0;
    while (!acked && waited < ack_limit + 16) begin
      @(negedge clk_reg);
      waited++;
      if (reg_ack === 1'b1) acked = 1'b1;
    end
    read_data = reg_rdata;
    if (!acked)
      report_error($sformatf("%s of %h: no reg_ack in %0d clk_reg cycles", write ? "write" : "read", address, waited));
    else if (waited > ack_limit)
      report_error($sformatf("%s of %h: reg_ack in cycle %0d of the access, at most %0d allowed",
                             write ? "write" : "read", address, waited, ack_limit));
    if (acked && write && reg_rdata !== 32'h0)
      report_error($sformatf("write of %h: reg_rdata %h in the ack cycle, 0 expected", address, reg_rdata));
    if (acked && $isunknown(reg_rdata))
      report_error($sformatf("read of %h: reg_rdata unknown (%h)", address, reg_rdata));
    if (reset_after_ack) rst_reg_n = 1'b0;

    // keep the request up: no second acknowledge may follow
    for (int cycle = 0; cycle < hold_after_ack; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        report_error($sformatf("access to %h: reg_ack again while reg_req stayed high", address));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;

    @(negedge clk_reg);
    if (hold_after_ack == 0 && reg_ack !== 1'b0)
      report_error($sformatf("access to %h: reg_ack high for more than one clk_reg cycle", address));
    register_port_idle = 1'b1;
    register_lock = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // poll BIST until busy reads 0
  task automatic wait_bist_idle(output logic [31:0] bist, input int polls, input string label);
    for (int poll = 0; poll < polls; poll++) begin
      register_read(ADDRESS_BIST, bist);
      if (bist[0] === 1'b0) return;
    end
    report_error($sformatf("%s: BIST still busy after %0d reads (%h)", label, polls, bist));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // wait for the live copy to take the programmed copy
  task automatic wait_load_done(input string label);
    logic [31:0] status;
    for (int poll = 0; poll < 48; poll++) begin
      register_read(ADDRESS_STATUS, status);
      if (status[9] === 1'b0) return;
    end
    report_error($sformatf("%s: STATUS load pending still set after 48 reads", label));
  endtask

  // value that a register reads after a write
  function automatic logic [31:0] readback_value(logic [15:0] address, logic [31:0] data);
    case (address)
      ADDRESS_CONTROL: return data & 32'h3F;
      ADDRESS_LEVELS: return data & 32'hF0F;
      ADDRESS_FRAME: return ((data & 32'h1FF) < 4) ? 32'd4 : (data & 32'h1FF);
      ADDRESS_TIMEOUT: return ((data & 32'hFFF) < 128) ? 32'd128 : (data & 32'hFFF);
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(logic [15:0] address);
    return address == ADDRESS_CONTROL || address == ADDRESS_LEVELS || address == ADDRESS_FRAME ||
           address == ADDRESS_TIMEOUT;
  endfunction

  // resets at time zero
  task automatic apply_resets();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    x_check_on = 1'b1;
    monitor_on = 1'b1;
    repeat (4) @(negedge clk_reg);
    $display("resets released at %0.3f ns", $realtime);
  endtask

  // case files
  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string folder);
    string path;
    bit complete;
    complete = 1'b1;

    // fill sentinels to find the end of each file
    for (int line = 0; line < 16; line++) meta[line] = 32'hFFFF_FFFF;
    for (int line = 0; line < SETUP_LIMIT; line++) setup[line] = {4'hF, 48'h0};
    for (int line = 0; line < WRITE_LIMIT; line++) timed_write[line] = {4'hF, 128'h0};
    for (int line = 0; line < LINE_LIMIT; line++) stimulus[line] = {4'hF, 68'h0};
    for (int line = 0; line < WORD_LIMIT; line++) begin
      expect_l0[line] = 24'hF0_0000;
      expect_l1[line] = 24'hF0_0000;
      expect_l2[line] = 24'hF0_0000;
      expect_l3[line] = 24'hF0_0000;
    end

    path = {folder, "/meta.hex"};
    if (!file_present(path)) return 1'b0;
    $readmemh(path, meta);
    for (int line = 0; line < 16; line++) begin
      if ($isunknown(meta[line])) begin
        report_error($sformatf("%s line %0d unreadable", path, line));
        return 1'b0;
      end
    end
    stimulus_lines = meta[0];
    for (int lane = 0; lane < 4; lane++) expected_count[lane] = meta[1 + lane];
    setup_count = meta[5];
    event_line = meta[6];
    event_length = meta[7];
    latency_limit = meta[8];
    cut_lanes = meta[9][3:0];
    restart_lanes = meta[9][7:4];
    payload_lanes = meta[10][3:0];
    bound_lanes = meta[11][3:0];
    sync_line = meta[12];
    sync_lanes = meta[13][3:0];
    latency_lanes = meta[14][3:0];
    timed_write_count = meta[15];
    if (stimulus_lines > LINE_LIMIT || setup_count > SETUP_LIMIT || timed_write_count > WRITE_LIMIT) begin
      report_error($sformatf("case %s too large for the bench: %0d stimulus lines, %0d setup writes, %0d timed writes",
                             folder, stimulus_lines, setup_count, timed_write_count));
      return 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected_count[lane] > WORD_LIMIT) begin
        report_error($sformatf("case %s lane %0d: %0d expected words, the bench holds %0d",
                               folder, lane, expected_count[lane], WORD_LIMIT));
        return 1'b0;
      end
    end

    path = {folder, "/setup.hex"};
    if (setup_count > 0) begin
      if (!file_present(path)) return 1'b0;
      $readmemh(path, setup);
    end
    for (int line = 0; line < setup_count; line++) begin
      if ($isunknown(setup[line]) || setup[line][51:48] != 4'h0) begin
        report_error($sformatf("%s line %0d missing or malformed", path, line));
        complete = 1'b0;
      end
    end

    // register writes during traffic: stimulus line, address, data, line of the load's grid
    // cycle 0, and the first frame of each lane at the new FRAME value
    if (timed_write_count > 0) begin
      path = {folder, "/writes.hex"};
      if (!file_present(path)) return 1'b0;
      $readmemh(path, timed_write);
      for (int line = 0; line < timed_write_count; line++) begin
        if ($isunknown(timed_write[line]) || timed_write[line][131:128] != 4'h0 ||
            timed_write[line][127:96] >= stimulus_lines || timed_write[line][47:16] >= stimulus_lines) begin
          report_error($sformatf("%s line %0d missing or malformed", path, line));
          complete = 1'b0;
        end
      end
      if (timed_write_count < WRITE_LIMIT && timed_write[timed_write_count][131:128] != 4'hF) begin
        report_error($sformatf("%s has more than the %0d lines that meta.hex gives", path, timed_write_count));
        complete = 1'b0;
      end
    end

    path = {folder, "/stimulus.hex"};
    if (!file_present(path)) return 1'b0;
    $readmemh(path, stimulus);
    for (int line = 0; line < stimulus_lines; line++) begin
      if ($isunknown(stimulus[line]) || stimulus[line][71:68] != 4'h0) begin
        report_error($sformatf("%s line %0d missing or malformed", path, line));
        complete = 1'b0;
        break;
      end
    end
    if (stimulus_lines < LINE_LIMIT && stimulus[stimulus_lines][71:68] != 4'hF) begin
      report_error($sformatf("%s has more than the %0d lines that meta.hex gives", path, stimulus_lines));
      complete = 1'b0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      path = $sformatf("%s/expect_l%0d.hex", folder, lane);
      if (!file_present(path)) return 1'b0;
      case (lane)
        0: $readmemh(path, expect_l0);
        1: $readmemh(path, expect_l1);
        2: $readmemh(path, expect_l2);
        default: $readmemh(path, expect_l3);
      endcase
      for (int line = 0; line < expected_count[lane]; line++) begin
        if ($isunknown(expected_word(lane, line)) || expected_word(lane, line)[23:17] != 7'h0) begin
          report_error($sformatf("%s line %0d missing or malformed", path, line));
          complete = 1'b0;
          break;
        end
      end
      if (expected_count[lane] < WORD_LIMIT && expected_word(lane, expected_count[lane])[23:20] != 4'hF) begin
        report_error($sformatf("%s has more than the %0d lines that meta.hex gives", path, expected_count[lane]));
        complete = 1'b0;
      end
      if (expected_count[lane] % OUT_WORDS != 0) begin
        report_error($sformatf("%s: %0d words is not a whole number of positions", path, expected_count[lane]));
        complete = 1'b0;
      end

      // the expectation of a lane that may be cut holds the whole frame and the next one
      expected_second_start[lane] = -1;
      for (int line = 1; cut_lanes[lane] && line < expected_count[lane]; line++) begin
        if (expected_word(lane, line)[16]) begin
          expected_second_start[lane] = line;
          break;
        end
      end
      if (cut_lanes[lane] && expected_second_start[lane] < 0) begin
        report_error($sformatf("%s: a lane that may be cut needs a second frame", path));
        complete = 1'b0;
      end

      // the expectation of a restart lane holds frames A, B and C of every round
      restart_rounds[lane] = 0;
      if (restart_lanes[lane]) begin
        int frames;
        frames = 0;
        for (int line = 0; line < expected_count[lane]; line++)
          if (expected_word(lane, line)[16]) frames++;
        restart_rounds[lane] = frames / 3;
        if (frames == 0 || frames % 3 != 0 || !expected_word(lane, 0)[16]) begin
          report_error($sformatf("%s: %0d frames, a restart lane needs three a round", path, frames));
          complete = 1'b0;
        end
      end
    end

    // payload bytes of the first frame of the payload lanes
    if (payload_lanes != 4'h0) begin
      path = {folder, "/payload.hex"};
      if (!file_present(path)) return 1'b0;
      for (int line = 0; line < PAYLOAD_BYTES; line++) payload[line] = 9'h1FF;
      $readmemh(path, payload);
      for (int line = 0; line < PAYLOAD_BYTES; line++) begin
        if ($isunknown(payload[line]) || payload[line][8]) begin
          report_error($sformatf("%s line %0d missing or malformed", path, line));
          complete = 1'b0;
          break;
        end
      end
    end

    $display("case %s: %0d stimulus cycles, %0d setup writes, expected words %0d %0d %0d %0d, event at %0d for %0d, latency limit %0d",
             folder, stimulus_lines, setup_count, expected_count[0], expected_count[1], expected_count[2],
             expected_count[3], event_line, event_length, latency_limit);
    $display("case %s: lanes at the bound %b, cut by a full buffer %b, with payload %b, latency %b, sync read at %0d for %b",
             folder, bound_lanes, cut_lanes, payload_lanes, latency_lanes, sync_line, sync_lanes);
    if (restart_lanes != 4'h0)
      $display("case %s: restart lanes %b, rounds %0d %0d %0d %0d", folder, restart_lanes, restart_rounds[0],
               restart_rounds[1], restart_rounds[2], restart_rounds[3]);
    return complete;
  endfunction

  // configuration that the setup leaves programmed
  function automatic void take_setup();
    for (int line = 0; line < setup_count; line++) begin
      case (setup[line][47:32])
        ADDRESS_CONTROL: control_value = readback_value(ADDRESS_CONTROL, setup[line][31:0]);
        ADDRESS_LEVELS: levels_value = readback_value(ADDRESS_LEVELS, setup[line][31:0]);
        ADDRESS_FRAME: begin
          frame_length = readback_value(ADDRESS_FRAME, setup[line][31:0]);
          frame_in_setup = 1'b1;
          frame_setup_data = setup[line][31:0];
        end
        ADDRESS_TIMEOUT: timeout_cycles = readback_value(ADDRESS_TIMEOUT, setup[line][31:0]);
        default: ;
      endcase
    end
    $display("setup: frame length %0d, timeout %0d, CONTROL %h, LEVELS %h",
             frame_length, timeout_cycles, control_value, levels_value);
  endfunction

  // Excess of a lane's input over the demapper bound from stimulus line `first` on, in 1/64 words.
  // With D(t) = 64 C(t) - 62 t over the word count C(t) before line t, the bound holds for every
  // window exactly when no D(b) - D(a) with a < b passes 64 x 16. The result is the largest such
  // difference less that, so it is at most 0 within the bound and above -64 at it.
  function automatic int input_excess(int lane, int first);
    longint level;
    longint lowest;
    longint largest;
    level = 0;
    lowest = 0;
    largest = 0;
    for (int line = first; line < stimulus_lines; line++) begin
      level += (stimulus[line][64 + lane] === 1'b1) ? 64 - BOUND_WORDS : -BOUND_WORDS;
      if (level - lowest > largest) largest = level - lowest;
      if (level < lowest) lowest = level;
    end
    return int'(largest) - 64 * BOUND_BUCKET;
  endfunction

  function automatic string bound_text(int excess);
    if (excess > 0) return $sformatf("beyond the bound by %0d/64 words", excess);
    if (excess > -64) return "at the bound";
    return $sformatf("within the bound by %0d/64 words", -excess);
  endfunction

  // framing of the stimulus, as the slice must see it
  // A frame is a 64-word header, T positions of 62 words and 2T mod 64 fill words. Only the
  // positions up to T-3 leave the slice, so position_line lists those alone.
  // A timed FRAME write gives the length of every frame from its first frame on.
  function automatic int scan_length(int frame);
    int length;
    length = frame_length;
    for (int line = 0; line < timed_write_count; line++)
      if (timed_write[line][95:80] == ADDRESS_FRAME && frame >= timed_write[line][15:0])
        length = readback_value(ADDRESS_FRAME, timed_write[line][79:48]);
    return length;
  endfunction

  function automatic void scan_stimulus(int start_line, string label);
    int frame_words;
    int data_words;
    int length;
    for (int lane = 0; lane < 4; lane++) begin
      bit hunting;
      bit frame_open;
      logic [31:0] window;
      logic [31:0] header;
      int hunt_words;
      int recent [4];
      int count;
      int misses;
      int last_valid;
      int offset;
      logic [7:0] decisions;

      hunting = 1'b1;
      frame_open = 1'b0;
      window = '0;
      header = '0;
      hunt_words = 0;
      count = 0;
      misses = 0;
      last_valid = -1;
      unit_count[lane] = 0;
      position_count[lane] = 0;
      frame_count[lane] = 0;
      last_frame_line[lane] = -1;
      lost_expected[lane] = 0;
      stop_words[lane] = -1;
      hunt_start[lane] = -1;
      hunt_end[lane] = -1;
      first_valid_line[lane] = -1;
      last_valid_line[lane] = -1;
      length = scan_length(0);
      frame_words = HEADER_WORDS + POSITION_WORDS * length + (2 * length) % 64;
      data_words = POSITION_WORDS * length;

      for (int line = start_line; line < stimulus_lines; line++) begin
        if (stimulus[line][64 + lane] !== 1'b1) continue;
        decisions = stimulus[line][16*lane +: 8];
        if (first_valid_line[lane] < 0) first_valid_line[lane] = line;

        // A stall of more than TIMEOUT idle cycles ends an open frame, and the framer hunts
        // from the next word on, whether the lane sends the rest of the frame or a new one.
        if (frame_open && last_valid >= 0 && line - last_valid - 1 > timeout_cycles) begin
          lost_expected[lane]++;
          stop_words[lane] = count - HEADER_WORDS;
          frame_open = 1'b0;
          hunting = 1'b1;
          window = '0;
          hunt_words = 0;
          hunt_start[lane] = last_valid + timeout_cycles + 1;
          hunt_end[lane] = -1;
        end
        last_valid = line;

        if (hunting) begin
          window = {window[23:0], decisions};
          recent[hunt_words % 4] = line;
          hunt_words++;
          if (hunt_words >= 4 && $countones(window ^ FAW) <= 3) begin
            hunting = 1'b0;
            if (hunt_start[lane] >= 0 && hunt_end[lane] < 0) hunt_end[lane] = line;
            count = 4;
            misses = 0;
            unit_count[lane]++;
            last_frame_line[lane] = recent[hunt_words % 4];
            if (frame_count[lane] < FRAME_STARTS) frame_line[lane][frame_count[lane]] = last_frame_line[lane];
            length = scan_length(frame_count[lane]);
            frame_words = HEADER_WORDS + POSITION_WORDS * length + (2 * length) % 64;
            data_words = POSITION_WORDS * length;
            frame_count[lane]++;
          end
          continue;
        end

        if (count < HEADER_WORDS) begin
          if (count == 0) begin
            unit_count[lane]++;
            last_frame_line[lane] = line;
            if (frame_count[lane] < FRAME_STARTS) frame_line[lane][frame_count[lane]] = line;
            length = scan_length(frame_count[lane]);
            frame_words = HEADER_WORDS + POSITION_WORDS * length + (2 * length) % 64;
            data_words = POSITION_WORDS * length;
            frame_count[lane]++;
          end
          if (count < 4) header = {header[23:0], decisions};
          if (count == 3) begin
            if ($countones(header ^ FAW) <= 3) misses = 0;
            else misses++;
            if (misses == 3) begin
              hunting = 1'b1;
              window = '0;
              hunt_words = 0;
              continue;
            end
          end
        end else if (count < HEADER_WORDS + data_words) begin
          offset = count - HEADER_WORDS;
          if (offset % POSITION_WORDS == 0) begin
            unit_count[lane]++;
            if (offset / POSITION_WORDS <= length - 3 && position_count[lane] < UNIT_LIMIT) begin
              position_line[lane][position_count[lane]] = line;
              position_unit[lane][position_count[lane]] = unit_count[lane] - 1;
            end
            if (offset == 0) frame_open = 1'b1;
          end

          // count the position once the deskew line with its word 0 is complete, at word 3 of
          // an even position and word 1 of an odd one
          if (offset % POSITION_WORDS == ((offset / POSITION_WORDS) % 2 ? 1 : 3) &&
              offset / POSITION_WORDS <= length - 3 && position_count[lane] < UNIT_LIMIT)
            position_count[lane]++;

          if (offset == data_words - 1) frame_open = 1'b0;
        end
        count++;
        if (count == frame_words) count = 0;
      end

      // a frame cut short at the end times out as well, and a full buffer cuts the first frame of a cut lane
      if (frame_open) lost_expected[lane]++;
      if (cut_lanes[lane]) lost_expected[lane]++;
      lane_synced[lane] = !hunting;
      last_valid_line[lane] = last_valid;
      bound_excess[lane] = input_excess(lane, start_line);
      second_frame_excess[lane] = (frame_count[lane] > 1) ? input_excess(lane, frame_line[lane][1]) : 0;
      $display("%slane %0d: %0d frames, %0d positions out expected, %0d lost expected, %s", label,
               lane, frame_count[lane], position_count[lane], lost_expected[lane], bound_text(bound_excess[lane]));
    end
  endfunction

  // cycles between a lane's latest frame start and lane 0's start of the same frame
  function automatic int lane_skew(int lane);
    int frame;
    int difference;
    frame = (frame_count[lane] < frame_count[0]) ? frame_count[lane] : frame_count[0];
    if (frame > FRAME_STARTS) frame = FRAME_STARTS;
    if (frame == 0) return 0;
    difference = frame_line[lane][frame - 1] - frame_line[0][frame - 1];
    return (difference < 0) ? -difference : difference;
  endfunction

  // setup writes
  // With reset_after_frame the FRAME entry goes last, after the other loads have landed, and the
  // register reset follows its acknowledge at once. The written length can then only reach the core
  // through the pending load, and a lost load shows as a wrong frame length in every output.
  task automatic write_setup(input bit reset_after_frame);
    logic [31:0] ignored;
    for (int line = 0; line < setup_count; line++) begin
      if (reset_after_frame && setup[line][47:32] == ADDRESS_FRAME) continue;
      register_write(setup[line][47:32], setup[line][31:0]);
    end
    if (reset_after_frame) begin
      wait_load_done("setup before FRAME");
      register_access(1'b1, ADDRESS_FRAME, frame_setup_data, ignored, 3, 1'b0, 1'b1);
      repeat (5) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      $display("register reset right after the FRAME write, released at %0.3f ns", $realtime);
      repeat (6) @(negedge clk_reg);
    end
    wait_load_done("setup");
  endtask

  task automatic check_setup();
    logic [31:0] value;
    for (int line = 0; line < setup_count; line++) begin
      if (!is_config(setup[line][47:32])) continue;
      register_read(setup[line][47:32], value);
      if (value !== readback_value(setup[line][47:32], final_setup_value(setup[line][47:32])))
        report_error($sformatf("setup: register %h reads %h after writing %h", setup[line][47:32], value,
                               final_setup_value(setup[line][47:32])));
    end
  endtask

  function automatic logic [31:0] final_setup_value(logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int line = 0; line < setup_count; line++)
      if (setup[line][47:32] == address) value = setup[line][31:0];
    return value;
  endfunction

  // stimulus, with the scenario's resets
  task automatic drive_stimulus();
    int total;
    bit core_event;
    bit reg_event;
    core_event = (case_name == "core_reset");
    reg_event = (case_name == "reg_reset" || case_name == "frame_length_reset");
    total = stimulus_lines;
    if ((core_event || reg_event) && event_line + event_length + 1 > total) total = event_line + event_length + 1;
    reset_end_line = event_line + event_length;

    // Start at a fixed phase of the core's step grid, which runs from the core reset, so that
    // a lane's first cycle in the case sets its grid phase whatever the setup writes took.
    while ((core_cycle - release_cycle) % GRID != 0) @(negedge clk_core);

    for (int line = 0; line < total; line++) begin
      @(negedge clk_core);
      if (line == 0) stimulus_base_cycle = core_cycle;
      if (core_event && line == event_line) begin
        rst_core_n = 1'b0;
        core_reset_active = 1'b1;
        $display("core reset asserted at stimulus cycle %0d (%0.3f ns)", line, $realtime);
      end
      if (core_event && line == reset_end_line) begin
        rst_core_n = 1'b1;
        core_reset_active = 1'b0;
        $display("core reset released at stimulus cycle %0d (%0.3f ns)", line, $realtime);
      end
      if (reg_event && line == event_line) begin
        rst_reg_n = 1'b0;
        reg_reset_active = 1'b1;
        $display("register reset asserted at stimulus cycle %0d (%0.3f ns)", line, $realtime);
      end
      if (reg_event && line == reset_end_line) begin
        rst_reg_n = 1'b1;
        reg_reset_active = 1'b0;
        $display("register reset released at stimulus cycle %0d (%0.3f ns)", line, $realtime);
      end
      if (line < stimulus_lines) begin
        dm_valid = stimulus[line][67:64];
        dm_data = stimulus[line][63:0];
        for (int lane = 0; lane < 4; lane++)
          if (dm_valid[lane]) last_input_ns[lane] = $realtime;
      end else begin
        dm_valid = '0;
        dm_data = '0;
      end
      stimulus_line = line;
      if (line % 4096 == 4095) $display("stimulus cycle %0d, words %0d %0d %0d %0d", line + 1,
                                        received[0], received[1], received[2], received[3]);
    end
    @(negedge clk_core);
    dm_valid = '0;
    dm_data = '0;
    stimulus_end_cycle = core_cycle;
    $display("stimulus applied: %0d cycles, words so far %0d %0d %0d %0d", total,
             received[0], received[1], received[2], received[3]);
  endtask

  // Words a lane must deliver. A cut lane owes the next frame whole once its start is seen. A
  // restart lane owes no fixed count, since its B frames are free, and the quiet time after the
  // stimulus covers its last round.
  function automatic int words_due(int lane);
    if (restart_lanes[lane]) return received[lane];
    if (!cut_lanes[lane]) return expected_count[lane];
    if (received_second_start[lane] < 0) return WORD_LIMIT;
    return received_second_start[lane] + expected_count[lane] - expected_second_start[lane];
  endfunction

  function automatic bit all_received();
    for (int lane = 0; lane < 4; lane++)
      if (received[lane] < words_due(lane)) return 1'b0;
    return 1'b1;
  endfunction

  // wait for the expectation, then watch for words beyond it
  task automatic drain_outputs();
    longint limit;
    longint quiet_end;
    limit = core_cycle + timeout_cycles + WINDOW * GRID + 3000;
    while (!all_received() && core_cycle < limit) @(negedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      if (!cut_lanes[lane] && !restart_lanes[lane] && received[lane] < expected_count[lane])
        report_error($sformatf("lane %0d: %0d of %0d expected words arrived within %0d cycles after the stimulus",
                               lane, received[lane], expected_count[lane], limit - stimulus_end_cycle));
    end
    quiet_end = stimulus_end_cycle + timeout_cycles + WINDOW * GRID + 1000;
    if (quiet_end < core_cycle + 200) quiet_end = core_cycle + 200;
    while (core_cycle < quiet_end) @(negedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      close_frame(lane);
      if (cut_lanes[lane]) compare_cut_lane(lane);
      if (restart_lanes[lane]) compare_restart_lane(lane);
      if (payload_lanes[lane]) begin
        if (payload_checked[lane] != PAYLOAD_BYTES)
          report_error($sformatf("lane %0d: %0d of the %0d payload bytes received", lane, payload_checked[lane], PAYLOAD_BYTES));
        $display("lane %0d: %0d payload bytes compared with the OTU-4 frame, %0d differ", lane, payload_checked[lane],
                 payload_errors[lane]);
      end
      if (fill_checked[lane] > 0) $display("lane %0d: %0d fill words checked", lane, fill_checked[lane]);
      $display("lane %0d: %0d words compared, %0d mismatches, %0d beyond the expectation, %0d frames cut short",
               lane, received[lane], mismatches[lane], extra_words[lane], short_frames[lane]);
      if (ignored_words[lane] > 0)
        $display("lane %0d: %0d words before the core reset ended, not compared", lane, ignored_words[lane]);
    end
  endtask

  // STATUS.skew of a lane at a stimulus cycle by the specification's rule: the latest frame start of
  // the lane or of XI that is decided by then has no start of the other one within SKEW_BOUND cycles.
  // A start is decided SKEW_BOUND + 1 cycles after it. clear is 0 when the distance to the nearest
  // partner is within 3 cycles of the bound, or when a start falls near the decision point, where the
  // framers' latencies can decide it.
  function automatic bit skew_by_rule(int lane, int line, output bit clear);
    int latest;
    int latest_lane;
    int other;
    int distance;
    int gap;
    latest = -1;
    latest_lane = -1;
    clear = 1'b1;
    for (int pick = 0; pick < 2; pick++) begin
      int source;
      source = pick ? lane : 0;
      for (int frame = 0; frame < frame_count[source] && frame < FRAME_STARTS; frame++) begin
        int start;
        start = frame_line[source][frame];
        if (start > line) continue;
        if (start + SKEW_BOUND + 1 <= line && start > latest) begin
          latest = start;
          latest_lane = source;
        end
        if (start + SKEW_BOUND + 5 > line && start + SKEW_BOUND - 3 <= line) clear = 1'b0;
      end
    end
    if (latest < 0) begin
      clear = 1'b0;
      return 1'b0;
    end

    // Find the nearest start of the other lane up to the read
    other = (latest_lane == 0) ? lane : 0;
    distance = -1;
    for (int frame = 0; frame < frame_count[other] && frame < FRAME_STARTS; frame++) begin
      if (frame_line[other][frame] > line) continue;
      gap = (frame_line[other][frame] >= latest) ? frame_line[other][frame] - latest : latest - frame_line[other][frame];
      if (distance < 0 || gap < distance) distance = gap;
    end
    if (distance < 0) return 1'b1;
    if (distance <= SKEW_BOUND + 3 && distance >= SKEW_BOUND - 3) clear = 1'b0;
    return distance > SKEW_BOUND;
  endfunction

  // STATUS lane sync and SKEW against the stimulus framing
  // The read waits 400 cycles after the last frame start of every lane, because the status copy can
  // be 16 clk_reg cycles old, and must come before the first lane runs out of input.
  task automatic check_status_framing(input bit check_skew);
    logic [31:0] status;
    logic [3:0] synced;
    logic [3:0] skewed;
    int read_line;
    int latest_start;
    int earliest_end;
    latest_start = 0;
    earliest_end = stimulus_lines;
    for (int lane = 0; lane < 4; lane++) begin
      if (last_frame_line[lane] > latest_start) latest_start = last_frame_line[lane];
      if (last_valid_line[lane] >= 0 && last_valid_line[lane] < earliest_end) earliest_end = last_valid_line[lane];
    end
    // Read once more 150 cycles after XI's last frame start, before the latest lane starts again.
    // The monitor also compares at XI's start, so a lane whose count is then far from 0 stays skewed.
    if (case_name == "skew") begin
      logic [3:0] compared;
      bit early_skew;
      bit late_skew;
      bit early_clear;
      bit late_clear;
      read_line = last_frame_line[0] + 150;
      compared = '0;
      for (int lane = 1; lane < 4; lane++) begin
        early_skew = skew_by_rule(lane, read_line - 140, early_clear);
        late_skew = skew_by_rule(lane, read_line, late_clear);
        skewed[lane] = late_skew;
        compared[lane] = early_clear && late_clear && early_skew == late_skew;
      end
      skewed[0] = 1'b0;
      compared[0] = 1'b1;
      if (!compared[3] || !skewed[3] || latest_start < read_line + 60) begin
        report_error($sformatf("skew case: YQ must stay skewed from XI's last frame start at %0d to its own at %0d",
                               last_frame_line[0], latest_start));
      end else begin
        wait (stimulus_line >= read_line);
        register_read(ADDRESS_STATUS, status);
        $display("STATUS %h at stimulus cycle %0d, after XI's last frame start: skew %b, expected %b on lanes %b",
                 status, read_line, status[7:4], skewed, compared);
        if ((status[7:4] & compared) !== (skewed & compared))
          report_error($sformatf("STATUS skew %b after XI's last frame start, expected %b on lanes %b", status[7:4],
                                 skewed, compared));
      end
    end

    read_line = latest_start + 400;
    if (read_line + 80 > earliest_end) begin
      report_error($sformatf("case leaves no time to read STATUS between the last frame start (%0d) and the end of input (%0d)",
                             latest_start, earliest_end));
      return;
    end
    wait (stimulus_line >= read_line);
    register_read(ADDRESS_STATUS, status);
    for (int lane = 0; lane < 4; lane++) begin
      synced[lane] = lane_synced[lane];
      skewed[lane] = (lane_skew(lane) > SKEW_BOUND);
    end
    $display("STATUS %h at stimulus cycle %0d: sync %b, skew %b; the stimulus gives sync %b, skew %0d %0d %0d %0d cycles",
             status, read_line, status[3:0], status[7:4], synced, lane_skew(0), lane_skew(1), lane_skew(2), lane_skew(3));
    if (status[3:0] !== synced) report_error($sformatf("STATUS lane_sync %b, expected %b", status[3:0], synced));
    if (check_skew && status[7:4] !== skewed) report_error($sformatf("STATUS skew %b, expected %b", status[7:4], skewed));
    if (status[8] !== 1'b1) report_error("STATUS core_ready is 0 in traffic");
  endtask

  // STATUS in skew_gap, where the other lanes start whole frame times after XI's only frame start
  task automatic check_status_gap();
    logic [31:0] status;
    logic [3:0] synced;
    logic [3:0] skewed;
    bit clear;
    int read_line;
    read_line = 0;
    for (int lane = 0; lane < 4; lane++)
      if (last_frame_line[lane] + 400 > read_line) read_line = last_frame_line[lane] + 400;
    skewed[0] = 1'b0;
    for (int lane = 1; lane < 4; lane++) begin
      skewed[lane] = skew_by_rule(lane, read_line, clear);
      if (!clear) report_error($sformatf("skew_gap case: lane %0d's nearest frame start lies within 3 cycles of the bound", lane));
    end
    if (read_line >= stimulus_lines) begin
      report_error("skew_gap case: no time to read STATUS after the last frame start");
      return;
    end
    wait (stimulus_line >= read_line);
    register_read(ADDRESS_STATUS, status);
    for (int lane = 0; lane < 4; lane++) synced[lane] = lane_synced[lane];
    $display("STATUS %h at stimulus cycle %0d: sync %b, skew %b; by the frame starts sync %b, skew %b",
             status, read_line, status[3:0], status[7:4], synced, skewed);
    if (status[3:0] !== synced) report_error($sformatf("STATUS lane_sync %b, expected %b", status[3:0], synced));
    if (status[7:4] !== skewed) report_error($sformatf("STATUS skew %b, expected %b", status[7:4], skewed));
  endtask

  task automatic check_lost();
    logic [31:0] lost;
    register_read(ADDRESS_LOST, lost);
    $display("LOST %h (XI %0d XQ %0d YI %0d YQ %0d)", lost, lost[7:0], lost[15:8], lost[23:16], lost[31:24]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lost[8*lane +: 8] !== ((lost_expected[lane] > 255) ? 8'd255 : 8'(lost_expected[lane])))
        report_error($sformatf("LOST lane %0d is %0d, expected %0d", lane, lost[8*lane +: 8], lost_expected[lane]));
    end
  endtask

  // latency of each position that later input retires, to its word 55 on od_data
  // Positions close to the end of the input retire through the timeout flush and are left out.
  // At reduced rate the limit is 720 + 512 (1/rho - 1) cycles, rounded up, where rho is the lane's
  // words a cycle over its stimulus from first to last word, against the full rate of 62/64.
  task automatic report_latency(input bit figures, input bit reduced_rate, input string figure_name = "",
                                input int from_frame = 0);
    int worst;
    int worst_lane;
    int step;
    int counted;
    int base;
    base = (latency_limit != 0) ? latency_limit : FULL_RATE_LATENCY;
    worst = -1;
    worst_lane = -1;
    step = 0;
    counted = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int lane_worst;
      int bound;
      int steady;
      int first;
      int shift;
      longint words;
      longint span;
      if (latency_lanes != 4'h0 && !latency_lanes[lane]) continue;
      lane_worst = -1;
      words = 0;
      for (int line = first_valid_line[lane]; line >= 0 && line <= last_valid_line[lane]; line++)
        if (stimulus[line][64 + lane] === 1'b1) words++;
      span = last_valid_line[lane] - first_valid_line[lane] + 1;
      bound = base;
      if (reduced_rate && words > 0 && BOUND_WORDS * span > 64 * words)
        bound = base + int'((8 * (BOUND_WORDS * span - 64 * words) + words - 1) / words);

      // A lane cut by a full buffer is measured from the start of its next frame. Its received
      // positions stand behind the expected ones by the positions the cut removed.
      first = frame_first_position(lane, from_frame);
      shift = 0;
      if (cut_lanes[lane]) begin
        if (received_second_start[lane] < 0) continue;
        first = expected_second_start[lane] / OUT_WORDS;
        shift = (received_second_start[lane] - expected_second_start[lane]) / OUT_WORDS;
      end

      steady = first;
      for (int position = first; position < position_count[lane] && position + shift < received[lane] / OUT_WORDS; position++) begin
        int latency;
        if (position_unit[lane][position] + WINDOW >= unit_count[lane]) break;
        steady = position + 1;
        latency = int'(position_last_cycle[lane][position + shift] - (stimulus_base_cycle + position_line[lane][position] + 1));
        counted++;
        if (latency > lane_worst) lane_worst = latency;
        if ((latency_limit != 0 || reduced_rate) && latency > bound)
          report_lane_error(lane, $sformatf("lane %0d position %0d: latency %0d cycles, limit %0d", lane, position, latency, bound));
        if (latency > worst) begin
          worst = latency;
          worst_lane = lane;
        end
      end

      // step between successive positions of one frame
      for (int position = first; position + 1 < steady; position++) begin
        if (expected_word(lane, (position + 1) * OUT_WORDS)[16] == 1'b0) begin
          int interval;
          interval = int'(position_first_cycle[lane][position + shift + 1] - position_first_cycle[lane][position + shift]);
          if (interval > step) step = interval;
        end
      end
      $display("lane %0d: worst latency %0d cycles over %0d positions, limit %0d", lane, lane_worst, steady - first, bound);
    end
    if (counted == 0) begin
      report_error("no position was retired by later input, latency not measured");
      return;
    end
    $display("latency: worst %0d cycles on lane %0d over %0d positions", worst, worst_lane, counted);
    if (figures) begin
      if (step != GRID) report_error($sformatf("step between positions %0d cycles at full rate, %0d expected", step, GRID));
      $display("FIGURE step_cycles %0d", step);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE latency_cycles %0d", worst);
    end
    if (reduced_rate && figure_name == "") $display("FIGURE reduced_rate_latency_cycles %0d", worst);
    if (figure_name != "") $display("FIGURE %s %0d", figure_name, worst);
  endtask

  // time window of steady traffic on all four lanes
  task automatic report_virus_window();
    real start_ns;
    real end_ns;
    start_ns = 0.0;
    end_ns = 1.0e12;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_word_ns[lane] > start_ns) start_ns = first_word_ns[lane];
      if (last_input_ns[lane] < end_ns) end_ns = last_input_ns[lane];
    end
    if (end_ns <= start_ns) begin
      report_error($sformatf("no steady window: outputs start at %0.1f ns, inputs end at %0.1f ns", start_ns, end_ns));
      return;
    end
    $display("FIGURE virus_start_ns %0d", int'($ceil(start_ns)));
    $display("FIGURE virus_end_ns %0d", int'($floor(end_ns)));
  endtask

  // STATUS reads during the core reset, a write right after it
  // A read counts when it is raised at least 3 clk_reg cycles into the reset, so that the register
  // domain has seen the reset, and ends a cycle before the release, so that the write after the
  // release finds the port free. A shorter reset leaves this to the registers run.
  task automatic core_reset_accesses();
    logic [31:0] status;
    logic [31:0] ignored;
    int reads;
    int ready_low;
    int read_cycles;
    logic [15:0] address;
    logic [31:0] data;
    reads = 0;
    ready_low = 0;
    read_cycles = int'(7.0 * REG_PERIOD_NS / core_period_ns) + 1;
    wait (core_reset_active);
    repeat (3) @(negedge clk_reg);
    while (core_reset_active && stimulus_line + read_cycles < reset_end_line) begin
      register_read(ADDRESS_STATUS, status);
      reads++;
      if (status[8] === 1'b0 && status[9] === 1'b1) ready_low++;
      else report_error($sformatf("STATUS %h during the core reset, core_ready 0 and load_pending 1 expected", status));
    end
    if (reads == 0)
      $display("core reset: %0d cycles is too short for a STATUS read inside it, not checked in this run",
               event_length);
    else
      $display("core reset: %0d STATUS reads during the reset, %0d show core_ready 0", reads, ready_low);

    // rewrite the last setup entry in the first clk_reg cycle after the reset
    address = (setup_count > 0) ? setup[setup_count - 1][47:32] : ADDRESS_LEVELS;
    data = (setup_count > 0) ? setup[setup_count - 1][31:0] : LEVELS_RESET;
    wait (rst_core_n === 1'b1);
    @(negedge clk_reg);
    register_access(1'b1, address, data, ignored, 3, 1'b1);
    $display("core reset: write of %h in the first clk_reg cycle after the reset acknowledged", address);
    if (is_config(address)) check_register(address, readback_value(address, data), "write after the core reset");
    wait_load_done("after the core reset");
  endtask

  // a request during the register reset, a write right after it
  // The write after the reset starts BIST, which must be refused while the lanes decode. A write to a
  // configuration register would load the reset values of the others into the live copy.
  task automatic reg_reset_accesses();
    logic [31:0] ignored;
    logic [31:0] bist;
    int held;
    bit acked;
    wait (reg_reset_active);

    // hold a read while the reset is on: it must not be acknowledged
    if (stimulus_line + int'(8.0 * REG_PERIOD_NS / core_period_ns) < reset_end_line) begin
      register_lock = 1'b1;
      repeat (3) @(negedge clk_reg);
      register_port_idle = 1'b0;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDRESS_ID;
      held = 0;
      acked = 1'b0;
      while (stimulus_line + int'(2.0 * REG_PERIOD_NS / core_period_ns) < reset_end_line) begin
        @(negedge clk_reg);
        held++;
        if (reg_ack === 1'b1) acked = 1'b1;
      end
      reg_req = 1'b0;
      @(negedge clk_reg);
      register_port_idle = 1'b1;
      register_lock = 1'b0;
      if (acked) report_error("request acknowledged during the register reset");
      $display("register reset: a read held %0d clk_reg cycles in the reset, %s", held,
               acked ? "acknowledged" : "not acknowledged");
    end else begin
      report_error("register reset too short to hold a request during it");
    end

    wait (rst_reg_n === 1'b1);
    @(negedge clk_reg);
    register_access(1'b1, ADDRESS_BIST, 32'h1, ignored, 6, 1'b1);
    $display("register reset: BIST start in the first clk_reg cycle after the reset acknowledged");
    wait_bist_idle(bist, 64, "BIST start after the register reset");
    if (bist[2:0] !== 3'b100)
      report_error($sformatf("BIST start while decoding: BIST reads %h, refused alone expected", bist));
    check_register(ADDRESS_FRAME, FRAME_RESET, "FRAME after the register reset");
    check_register(ADDRESS_LEVELS, LEVELS_RESET, "LEVELS after the register reset");
  endtask

  function automatic bit near_line(int line, int mark);
    return mark >= 0 && line - mark < 200 && mark - line < 200;
  endfunction

  // STATUS lane sync at one stimulus line, for the lanes given
  // A lane whose frame a timeout ended hunts from the timeout to its next alignment word. The
  // status copy can be 16 clk_reg cycles old, so the read must keep 200 cycles clear of both.
  task automatic check_sync_at(input int line, input logic [3:0] lanes);
    logic [31:0] status;
    logic [3:0] synced;
    for (int lane = 0; lane < 4; lane++) begin
      synced[lane] = !(hunt_start[lane] >= 0 && line >= hunt_start[lane] && (hunt_end[lane] < 0 || line < hunt_end[lane]));
      if (lanes[lane] && (near_line(line, hunt_start[lane]) || near_line(line, hunt_end[lane])))
        report_error($sformatf("STATUS read at stimulus cycle %0d within 200 cycles of lane %0d's timeout or next frame", line, lane));
    end
    wait (stimulus_line >= line);
    register_read(ADDRESS_STATUS, status);
    $display("STATUS %h at stimulus cycle %0d: sync %b, expected %b on lanes %b", status, line, status[3:0], synced, lanes);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && status[lane] !== synced[lane])
        report_error($sformatf("STATUS lane_sync %0d is %b at stimulus cycle %0d, %b expected", lane, status[lane], line, synced[lane]));
  endtask

  // Register writes during traffic. Each request is raised at the first falling clk_reg edge
  // after its stimulus line. The load is launched about 4 core cycles before the acknowledge is
  // seen and crosses in 2 to 3, so an acknowledge seen 60 to 10 cycles before the load's grid
  // cycle 0 leaves that cycle as the only one that can take it. A write in the first clk_reg
  // cycle after a register reset may take 6 cycles to its acknowledge.
  task automatic timed_writes();
    logic [31:0] ignored;
    int line;
    int load_line;
    int ack_line;
    logic [15:0] address;
    logic [31:0] data;
    for (int entry = 0; entry < timed_write_count; entry++) begin
      line = timed_write[entry][127:96];
      address = timed_write[entry][95:80];
      data = timed_write[entry][79:48];
      load_line = timed_write[entry][47:16];
      wait (stimulus_line >= line);
      register_access(1'b1, address, data, ignored, (event_length > 0 && line == reset_end_line) ? 6 : 3);
      ack_line = int'(last_ack_cycle - stimulus_base_cycle);
      $display("write of %h to %h at stimulus cycle %0d acknowledged at %0d, load expected at grid cycle 0 of line %0d",
               data, address, line, ack_line, load_line);
      if (load_line % GRID != 0)
        report_error($sformatf("writes.hex line %0d: load line %0d is not a grid cycle 0", entry, load_line));
      if (ack_line < load_line - 60 || ack_line > load_line - 10)
        report_error($sformatf("write of %h acknowledged at stimulus cycle %0d, the load may miss grid cycle 0 of line %0d",
                               address, ack_line, load_line));
      wait_load_done("write during traffic");
      check_register(address, readback_value(address, data), "write during traffic");
      if (case_name == "frame_length_reset")
        check_register(ADDRESS_LEVELS, LEVELS_RESET, "LEVELS after the register reset and the FRAME write");
    end
  endtask

  // Lanes 0 to 3 of the lane-stop corner cases stop once, after 1, 2 and 3 words of a position
  // past position 0 and after the last word of one, all even or all odd.
  function automatic void check_stop_points(input bit odd);
    int sent [4] = '{1, 2, 3, POSITION_WORDS};
    int position;
    int words;
    string parity;
    if (odd) parity = "odd";
    else parity = "even";
    for (int lane = 0; lane < 4; lane++) begin
      if (stop_words[lane] <= 0 || lost_expected[lane] != 1) begin
        report_error($sformatf("%s case: lane %0d does not stop once inside a frame", case_name, lane));
        continue;
      end
      position = (stop_words[lane] - 1) / POSITION_WORDS;
      words = (stop_words[lane] - 1) % POSITION_WORDS + 1;
      $display("%s case: lane %0d stops after word %0d of position %0d", case_name, lane, words - 1, position);
      if (position == 0 || position % 2 != int'(odd) || words != sent[lane])
        report_error($sformatf("%s case: lane %0d stops after word %0d of position %0d, after word %0d of an %s position expected",
                               case_name, lane, words - 1, position, sent[lane] - 1, parity));
    end
  endfunction

  // positions out against the stimulus scan, which counts only positions that started
  function automatic void check_stop_outputs();
    for (int lane = 0; lane < 4; lane++)
      if (received[lane] + extra_words[lane] != OUT_WORDS * position_count[lane])
        report_error($sformatf("%s case: lane %0d sent %0d od words, %0d positions of %0d words expected from the stimulus",
                               case_name, lane, received[lane] + extra_words[lane], position_count[lane], OUT_WORDS));
  endfunction

  // frame flow cases

  // position index of a lane's expected frame, counted from 0
  function automatic int frame_first_position(int lane, int frame);
    int found;
    found = 0;
    for (int index = 0; index < expected_count[lane]; index += OUT_WORDS) begin
      if (expected_word(lane, index)[16]) begin
        if (found == frame) return index / OUT_WORDS;
        found++;
      end
    end
    return expected_count[lane] / OUT_WORDS;
  endfunction

  // Measure short_pause from the frame after the pause, where the lane is at the bound again.
  // reduced_pair takes its limit from the lane's own rate.
  task automatic frame_flow_latency();
    if (case_name == "short_pause") report_latency(1'b0, 1'b0, "short_pause_latency_cycles", 1);
    else report_latency(1'b0, 1'b1, {case_name, "_latency_cycles"});
  endtask

  // every lane stalls once inside its first frame, for more than TIMEOUT
  function automatic void check_flow_stops();
    int position;
    for (int lane = 0; lane < 4; lane++) begin
      if (stop_words[lane] <= 0 || lost_expected[lane] != 1) begin
        report_error($sformatf("%s case: lane %0d does not stop once inside a frame", case_name, lane));
        continue;
      end
      position = (stop_words[lane] - 1) / POSITION_WORDS;
      $display("%s case: lane %0d stops after word %0d of position %0d, %0d positions out expected",
               case_name, lane, (stop_words[lane] - 1) % POSITION_WORDS, position, position_count[lane]);
    end
  endfunction

  // runs on case data
  task automatic run_case();
    logic [31:0] value;
    bit loaded;
    bit all_at_bound;
    int max_skew;
    loaded = load_case({case_dir, "/", case_name});
    if (!loaded) return;
    take_setup();
    scan_stimulus(0, "");
    watchdog_ns = $realtime + (stimulus_lines + event_length + 4 * timeout_cycles + 30000) * core_period_ns + 20000.0;

    // a lane cut by a full buffer counts from its next frame
    all_at_bound = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if ((cut_lanes[lane] ? second_frame_excess[lane] : bound_excess[lane]) > 0 || frame_count[lane] == 0)
        all_at_bound = 1'b0;
    max_skew = 0;
    for (int lane = 0; lane < 4; lane++)
      if (frame_count[lane] > 0 && lane_skew(lane) > max_skew) max_skew = lane_skew(lane);
    $display("lane skew from XI: %0d %0d %0d %0d cycles", lane_skew(0), lane_skew(1), lane_skew(2), lane_skew(3));

    // scenario preconditions in the case itself
    for (int lane = 0; lane < 4; lane++) begin
      if (bound_lanes[lane] && (bound_excess[lane] > 0 || bound_excess[lane] <= -64))
        report_error($sformatf("%s case: lane %0d not at the demapper bound (%0d/64 words over it)", case_name, lane,
                               bound_excess[lane]));
      if (cut_lanes[lane] && bound_excess[lane] <= 0)
        report_error($sformatf("%s case: lane %0d should go beyond the demapper bound", case_name, lane));
      if (cut_lanes[lane] && (frame_count[lane] < 2 || second_frame_excess[lane] > 0 || second_frame_excess[lane] <= -64))
        report_error($sformatf("%s case: lane %0d needs a next frame at the bound (%0d/64 words over it)", case_name, lane,
                               second_frame_excess[lane]));
    end
    if (case_name == "virus") begin
      if (bound_lanes != 4'hF) report_error("virus case: a lane is not at the demapper bound");
      if (max_skew != SKEW_BOUND) report_error($sformatf("virus case: largest lane skew %0d, %0d expected", max_skew, SKEW_BOUND));
    end
    if (case_name == "lane_stop") begin
      int stopped;
      stopped = 0;
      for (int lane = 0; lane < 4; lane++) if (lost_expected[lane] > 0) stopped++;
      if (stopped == 0) report_error("lane_stop case: no lane stops within a frame");
    end
    if (case_name == "stop_even" || case_name == "stop_odd") check_stop_points(case_name == "stop_odd");
    if (case_name == "stop_restart" || case_name == "stop_timeout") check_flow_stops();
    for (int lane = 0; lane < 4; lane++) begin
      if (restart_lanes[lane] && (lost_expected[lane] != restart_rounds[lane] || frame_count[lane] != 3 * restart_rounds[lane]))
        report_error($sformatf("%s case: lane %0d has %0d stalls and %0d frames, one stall and three frames a round expected for %0d rounds",
                               case_name, lane, lost_expected[lane], frame_count[lane], restart_rounds[lane]));
    end
    if ((case_name == "core_reset" || case_name == "reg_reset" || case_name == "frame_length_reset") &&
        (event_line == 0 || event_length == 0))
      report_error($sformatf("%s case: no event in meta.hex", case_name));
    if (case_name == "reg_reset" && !frame_in_setup)
      $display("reg_reset case: no FRAME in the setup, so a lost pending load may not show in the outputs");

    write_setup(case_name == "reg_reset");
    if (case_name != "reg_reset") check_setup();
    else check_register(ADDRESS_FRAME, FRAME_RESET, "FRAME after the register reset of the setup");
    if (case_name == "virus") begin
      register_read(ADDRESS_CONTROL, value);
      if (value[5:0] !== 6'h2F)
        report_error($sformatf("virus setup: CONTROL %h, lanes enabled with freezing off and clock gates forced expected", value));
    end

    // check that freezing is on at a level with bit 2 set
    if (case_name == "reduced_rate") begin
      logic [31:0] levels;
      register_read(ADDRESS_CONTROL, value);
      register_read(ADDRESS_LEVELS, levels);
      if (value[4] !== 1'b1 || levels[2] !== 1'b1)
        report_error($sformatf("reduced_rate setup: CONTROL %h, LEVELS %h, freezing on at a freeze level with bit 2 set expected",
                               value, levels));
    end

    // core reset: compare only what leaves after it
    if (case_name == "core_reset") begin
      outputs_compared = 1'b0;
      scan_stimulus(event_line + event_length, "after the core reset, ");
    end

    $display("stimulus starts at %0.3f ns", $realtime);
    fork
      drive_stimulus();
      begin
        if (case_name == "core_reset") begin
          core_reset_accesses();
        end
      end
      begin
        if (case_name == "core_reset") begin
          wait (core_reset_active);
          wait (!core_reset_active);
          outputs_compared = 1'b1;
        end
      end
      begin
        if (case_name == "reg_reset") reg_reset_accesses();
      end
      begin
        if (timed_write_count > 0) timed_writes();
      end
      begin
        if (case_name == "skew" || case_name == "virus" || case_name == "rates" || case_name == "freeze" ||
            case_name == "reduced_rate" || case_name == "frame_length_skew")
          check_status_framing(all_at_bound);
      end
      begin
        if (sync_line != 0) check_sync_at(sync_line, sync_lanes);
      end
      begin
        if (case_name == "skew_gap") check_status_gap();
      end
    join
    if (case_name == "skew" && max_skew <= SKEW_BOUND)
      report_error($sformatf("skew case: largest lane skew %0d, beyond %0d expected", max_skew, SKEW_BOUND));

    drain_outputs();
    check_lost();
    if (case_name == "stop_even" || case_name == "stop_odd" || case_name == "stop_restart" || case_name == "stop_timeout")
      check_stop_outputs();
    if (case_name == "core_reset") begin
      register_read(ADDRESS_STATUS, value);
      if (value[8] !== 1'b1) report_error("STATUS core ready still 0 after the core reset");
    end

    // latency and throughput
    if (case_name == "virus") begin
      report_latency(1'b1, 1'b0);
      report_virus_window();
    end else if (case_name == "reduced_rate") begin
      report_latency(1'b0, 1'b1);
    end else if (case_name == "reduced_pair" || case_name == "short_pause") begin
      frame_flow_latency();
    end else if (latency_limit != 0) begin
      report_latency(1'b0, 1'b0, {case_name, "_latency_cycles"});
    end
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected);
    register_write(address, data);
    check_register(address, expected, $sformatf("write %h", data));
  endtask

  // register map, protocol and resets
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] ignored;
    logic [15:0] unmapped [19];
    watchdog_ns = $realtime + 200000.0;
    unmapped = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h0044, 16'h0084, 16'h0090, 16'h0104,
                 16'h1008, 16'h200C, 16'h4010, 16'h8004, 16'hFFFC, 16'h0001, 16'h0002, 16'h0005,
                 16'h000B, 16'h000E, 16'h0013};

    // reset values
    $display("registers: reset values");
    wait_load_done("reset");
    check_register(ADDRESS_ID, ID_VALUE, "ID reset");
    check_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL reset");
    check_register(ADDRESS_LEVELS, LEVELS_RESET, "LEVELS reset");
    check_register(ADDRESS_FRAME, FRAME_RESET, "FRAME reset");
    check_register(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset");
    check_register(ADDRESS_BIST, 32'h0, "BIST reset");
    check_register(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL reset");
    check_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS after reset");
    check_register(ADDRESS_LOST, 32'h0, "LOST reset");

    // read-write fields, reserved bits read 0
    $display("registers: write and read back");
    write_check(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3F);
    write_check(ADDRESS_CONTROL, 32'h0000_0000, 32'h00);
    write_check(ADDRESS_CONTROL, 32'h0000_002A, 32'h2A);
    write_check(ADDRESS_CONTROL, 32'hFFFF_FFD5, 32'h15);
    write_check(ADDRESS_LEVELS, 32'hFFFF_FFFF, 32'hF0F);
    write_check(ADDRESS_LEVELS, 32'h0000_0000, 32'h000);
    write_check(ADDRESS_LEVELS, 32'h0000_0A05, 32'hA05);
    write_check(ADDRESS_LEVELS, 32'hFFFF_F5FA, 32'h50A);

    // clamps
    $display("registers: FRAME and TIMEOUT clamps");
    write_check(ADDRESS_FRAME, 32'd0, 32'd4);
    write_check(ADDRESS_FRAME, 32'd3, 32'd4);
    write_check(ADDRESS_FRAME, 32'd4, 32'd4);
    write_check(ADDRESS_FRAME, 32'd5, 32'd5);
    write_check(ADDRESS_FRAME, 32'h1FF, 32'h1FF);
    write_check(ADDRESS_FRAME, 32'hFFFF_FFFF, 32'h1FF);
    write_check(ADDRESS_FRAME, 32'h0AA, 32'h0AA);
    write_check(ADDRESS_FRAME, 32'h155, 32'h155);
    write_check(ADDRESS_TIMEOUT, 32'd0, 32'd128);
    write_check(ADDRESS_TIMEOUT, 32'd127, 32'd128);
    write_check(ADDRESS_TIMEOUT, 32'd128, 32'd128);
    write_check(ADDRESS_TIMEOUT, 32'd129, 32'd129);
    write_check(ADDRESS_TIMEOUT, 32'hFFF, 32'hFFF);
    write_check(ADDRESS_TIMEOUT, 32'hFFFF_FFFF, 32'hFFF);
    write_check(ADDRESS_TIMEOUT, 32'h5A5, 32'h5A5);
    write_check(ADDRESS_TIMEOUT, 32'hA5A, 32'hA5A);
    wait_load_done("after the writes");

    // read-only registers
    $display("registers: read-only fields");
    write_check(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    write_check(ADDRESS_ID, 32'h0000_0000, ID_VALUE);
    write_check(ADDRESS_BIST_FAIL, 32'hFFFF_FFFF, 32'h0);
    write_check(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0100);
    write_check(ADDRESS_LOST, 32'hFFFF_FFFF, 32'h0);
    write_check(ADDRESS_BIST, 32'hFFFF_FFFE, 32'h0);

    // unmapped and misaligned addresses, some aliasing a register in their low bits
    $display("registers: unmapped addresses");
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'hFFFF_FFFE);
      check_register(unmapped[index], 32'h0, "unmapped");
    end
    check_register(ADDRESS_CONTROL, 32'h15, "CONTROL after unmapped writes");
    check_register(ADDRESS_LEVELS, 32'h50A, "LEVELS after unmapped writes");
    check_register(ADDRESS_FRAME, 32'h155, "FRAME after unmapped writes");
    check_register(ADDRESS_TIMEOUT, 32'hA5A, "TIMEOUT after unmapped writes");
    check_register(ADDRESS_BIST, 32'h0, "BIST after unmapped writes");

    // request held after the acknowledge, then requests one idle cycle apart
    $display("registers: protocol");
    register_access(1'b1, ADDRESS_LEVELS, 32'h0000_0C03, ignored, 3, 1'b0, 1'b0, 6);
    register_access(1'b1, ADDRESS_LEVELS, 32'h0000_0306, ignored, 3, 1'b1);
    register_access(1'b0, ADDRESS_LEVELS, 32'h0, value, 3, 1'b1);
    if (value !== 32'h306) report_error($sformatf("LEVELS %h after writes one idle cycle apart, 306 expected", value));
    wait_load_done("protocol");

    // Time a write so that its load request reaches the core a few cycles after grid cycle 0. The
    // core must hold it to the next grid cycle 0, so a STATUS read right after the write still
    // shows the load pending.
    $display("registers: load at grid cycle 0");
    do @(negedge clk_reg); while ((core_cycle - release_cycle) % GRID < 60 && (core_cycle - release_cycle) % GRID > 2);
    $display("registers: LEVELS write at grid cycle %0d", (core_cycle - release_cycle) % GRID);
    register_access(1'b1, ADDRESS_LEVELS, 32'h0000_0A05, ignored, 3, 1'b1);
    register_read(ADDRESS_STATUS, value);
    $display("registers: STATUS %h read at grid cycle %0d", value, (core_cycle - release_cycle) % GRID);
    if (value[9] !== 1'b1)
      report_error($sformatf("STATUS %h: load done before grid cycle 0, load_pending 1 expected", value));
    wait_load_done("load at grid cycle 0");

    // register reset: requests ignored, programmed copy back to reset values
    $display("registers: register reset");
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    register_lock = 1'b1;
    register_port_idle = 1'b0;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_CONTROL;
    reg_wdata = 32'h0000_0001;
    repeat (8) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) report_error("request acknowledged during the register reset");
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge clk_reg);
    register_port_idle = 1'b1;
    register_lock = 1'b0;
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDRESS_TIMEOUT, 32'h0, value, 6, 1'b1);
    if (value !== TIMEOUT_RESET)
      report_error($sformatf("TIMEOUT read in the first cycle after the register reset: %h, reset value expected", value));
    register_write(ADDRESS_TIMEOUT, 32'h0000_0333);
    check_register(ADDRESS_TIMEOUT, 32'h333, "TIMEOUT after the register reset");
    check_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after the register reset");
    check_register(ADDRESS_LEVELS, LEVELS_RESET, "LEVELS after the register reset");
    check_register(ADDRESS_FRAME, FRAME_RESET, "FRAME after the register reset");
    wait_load_done("after the register reset");

    // write in the first cycle after a second register reset
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (5) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b1, ADDRESS_CONTROL, 32'h0000_0027, ignored, 6, 1'b1);
    check_register(ADDRESS_CONTROL, 32'h27, "CONTROL written in the first cycle after the register reset");
    check_register(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the second register reset");
    wait_load_done("after the second register reset");

    // core reset alone: the port keeps working and shows the core in reset
    $display("registers: core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    check_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS during the core reset");
    write_check(ADDRESS_LEVELS, 32'h0000_0607, 32'h607);
    check_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS after a write during the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    register_access(1'b1, ADDRESS_LEVELS, 32'h0000_0708, ignored, 3, 1'b1);
    check_register(ADDRESS_LEVELS, 32'h708, "LEVELS written in the first cycle after the core reset");
    wait_load_done("after the core reset");
    check_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS after the core reset");
    check_register(ADDRESS_CONTROL, 32'h27, "CONTROL after the core reset");
    check_register(ADDRESS_LOST, 32'h0, "LOST after the core reset");
  endtask

  // memory self-test
  task automatic run_bist(input bit planted);
    logic [31:0] value;
    logic [31:0] expected_fail;
    string macro_text;
    int fault_bit;
    int fault_expect;
    int polls;
    real started_ns;
    watchdog_ns = $realtime + 300000.0;
    expected_fail = 32'h0;
    if (planted) begin
      if (!$value$plusargs("fault_macro=%s", macro_text) || !$value$plusargs("fault_bit=%d", fault_bit) ||
          !$value$plusargs("fault_expect=%d", fault_expect)) begin
        report_error("planted fault run needs +fault_macro, +fault_bit and +fault_expect");
        return;
      end
      expected_fail = 32'h1 << fault_expect;
      $display("bist: read bit %0d stuck in %s, BIST_FAIL %h expected", fault_bit, macro_text, expected_fail);
    end
    wait_load_done("reset");

    // refused while the lanes are enabled
    register_write(ADDRESS_BIST, 32'h1);
    wait_bist_idle(value, 64, "start with lanes enabled");
    $display("bist: start with lanes enabled, BIST reads %h", value);
    if (value[2:0] !== 3'b100) report_error($sformatf("BIST start with lanes enabled: BIST reads %h, refused alone expected", value));
    check_register(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL after a refused start");

    // disable the lanes and let the windows flush
    register_write(ADDRESS_CONTROL, 32'h10);
    wait_load_done("lanes off");
    repeat (WINDOW * GRID * 3) @(negedge clk_core);

    // accepted start, busy from its acknowledge
    register_write(ADDRESS_BIST, 32'h1);
    started_ns = $realtime;
    register_read(ADDRESS_BIST, value);
    $display("bist: started, BIST reads %h", value);
    if (value[0] !== 1'b1) report_error($sformatf("BIST not busy after an accepted start: %h", value));

    // register write while the test runs, then a second start that must be ignored
    write_check(ADDRESS_LEVELS, 32'h0000_0305, 32'h305);
    wait_load_done("write during BIST");
    register_read(ADDRESS_BIST, value);
    if (value[0] !== 1'b1) report_error("BIST finished before the write during it was checked");
    register_write(ADDRESS_BIST, 32'h1);

    // wait for the end of the run
    wait_bist_idle(value, 4000, "accepted start");
    $display("bist: BIST reads %h after %0.1f ns", value, $realtime - started_ns);
    if (value[2:0] !== 3'b010) report_error($sformatf("BIST reads %h after the run, done alone expected", value));
    check_register(ADDRESS_BIST_FAIL, expected_fail, "BIST_FAIL");
    check_register(ADDRESS_LEVELS, 32'h305, "LEVELS after BIST");

    // core reset in a second run: BIST and BIST_FAIL read 0 afterwards
    register_write(ADDRESS_BIST, 32'h1);
    register_read(ADDRESS_BIST, value);
    if (value[0] !== 1'b1) report_error($sformatf("BIST not busy after the second start: %h", value));
    repeat (200) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_core_n = 1'b1;
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      polls++;
    end while ((value[8] !== 1'b1 || value[9] !== 1'b0) && polls < 64);
    if (value[8] !== 1'b1) report_error("core_ready not back after the core reset");
    check_register(ADDRESS_BIST, 32'h0, "BIST after a core reset during the run");
    check_register(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset during the run");
  endtask

  // Status, output and reset phases

  localparam int SYNC_TRIALS = 20;
  localparam int SYNC_SPACING = 19;
  localparam int SYNC_LOAD_GRID = 9;
  localparam int SYNC_LOAD_STEP = 5;

  logic [31:0] word_seed [4];
  bit idle_check_on = 1'b0;
  int idle_reports = 0;
  int status_reports = 0;

  // start the idle check once the power-up reset has taken effect
  initial begin : idle_check_start
    int low;
    low = 0;
    while (low < 4) begin
      @(negedge clk_core);
      if (rst_core_n === 1'b0) low++;
    end
    idle_check_on = 1'b1;
  end

  // check od_data for 0 while od_valid is low, in resets too
  always @(negedge clk_core) begin
    if (idle_check_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (od_valid[lane] !== 1'b1 && od_data[16*lane +: 16] !== 16'h0) begin
          idle_reports++;
          if (idle_reports <= RULE_PRINTS)
            report_error($sformatf("lane %0d: od_data %h with od_valid %b, 0 expected (rst_core_n %b)", lane,
                                   od_data[16*lane +: 16], od_valid[lane], rst_core_n));
          else
            errors++;
        end
      end
    end
  end

  // check every STATUS read for skew bits of lanes out of SYNC with lane 0
  always @(negedge clk_reg) begin
    if (!register_port_idle && reg_ack === 1'b1 && reg_write === 1'b0 && reg_addr == ADDRESS_STATUS &&
        (reg_rdata[4] !== 1'b0 || (reg_rdata[7:5] & ~(reg_rdata[3:1] & {3{reg_rdata[0]}})) !== 3'b000)) begin
      status_reports++;
      if (status_reports <= RULE_PRINTS)
        report_error($sformatf("STATUS %h: skew %b against lane_sync %b", reg_rdata, reg_rdata[7:4], reg_rdata[3:0]));
      else
        errors++;
    end
  end

  // next word of a lane's random sequence
  function automatic logic [15:0] random_word(int lane);
    logic [31:0] value;
    value = word_seed[lane];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    word_seed[lane] = value;
    return value[15:0];
  endfunction

  // Write frames of random position words into the stimulus, each lane from its own start line
  // with the bucket full and every word at the earliest cycle that the demapper bound allows.
  function automatic void build_frames(int length, int frames, int start [4], int tail);
    int frame_words;
    int last;
    int total;
    frame_words = HEADER_WORDS + POSITION_WORDS * length + (2 * length) % 64;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      if (start[lane] > total) total = start[lane];
    total += frames * frame_words * 64 / BOUND_WORDS + 64 + tail;
    for (int line = 0; line < total && line < LINE_LIMIT; line++) stimulus[line] = '0;
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int level;
      int lowest;
      int sent;
      int word;
      logic [15:0] data;
      word_seed[lane] = 32'h9E37_79B9 + 32'(lane) * 32'h0101_0101;
      level = 0;
      lowest = 0;
      sent = 0;
      for (int line = start[lane]; sent < frames * frame_words && line < total; line++) begin
        if (level + 64 - BOUND_WORDS - lowest > 64 * BOUND_BUCKET) begin
          level -= BOUND_WORDS;
        end else begin
          level += 64 - BOUND_WORDS;
          word = sent % frame_words;
          if (word < 4) data = {8'h00, FAW[31 - 8 * word -: 8]};
          else if (word < HEADER_WORDS || word >= HEADER_WORDS + POSITION_WORDS * length) data = 16'h0;
          else data = random_word(lane);
          stimulus[line][64 + lane] = 1'b1;
          stimulus[line][16*lane +: 16] = data;
          sent++;
          if (line > last) last = line;
        end
        if (level < lowest) lowest = level;
      end
      if (sent < frames * frame_words) report_error($sformatf("lane %0d: %0d of %0d frame words fit in the stimulus", lane, sent,
                                                             frames * frame_words));
    end
    stimulus_lines = last + 1 + tail;
  endfunction

  // reset both domains and clear the bench state for a phase of its own
  task automatic begin_phase(input string name);
    monitor_on = 1'b0;
    x_check_on = 1'b0;
    @(negedge clk_core);
    apply_resets();
    case_name = name;
    clear_case_state();
    timed_write_count = 0;
    outputs_compared = 1'b0;
    idle_reports = 0;
    status_reports = 0;
    $display("phase %s of run %s", name, test_name);
  endtask

  task automatic set_frame_length(input int length);
    register_write(ADDRESS_FRAME, 32'(length));
    wait_load_done($sformatf("FRAME %0d", length));
    frame_length = length;
  endtask

  // STATUS.skew at the demapper bound
  // Frames run back to back at T = 12, lanes 1 to 3 start 70, 80 and 100 cycles after lane 0. STATUS
  // is read with 0 to 12 idle clk_reg cycles between reads from shortly after the last lane's first
  // frame start to the end of lane 0's input, and every read must show all lanes in SYNC and
  // lanes 1 to 3 skewed.
  task automatic skew_bound_phase();
    int start [4] = '{0, 70, 80, 100};
    logic [31:0] status;
    int first;
    int last;
    int reads;
    int wrong;
    begin_phase("skew_bound");
    set_frame_length(12);
    build_frames(12, 6, start, 200);
    scan_stimulus(0, "skew_bound: ");

    // check the traffic and the read window
    first = 0;
    last = stimulus_lines;
    for (int lane = 0; lane < 4; lane++) begin
      if (bound_excess[lane] > 0 || bound_excess[lane] <= -64 || frame_count[lane] != 6)
        report_error($sformatf("skew_bound: lane %0d sends %0d frames, %s", lane, frame_count[lane],
                               bound_text(bound_excess[lane])));
      if (frame_line[lane][0] > first) first = frame_line[lane][0];
      if (last_valid_line[lane] < last) last = last_valid_line[lane];
    end
    first += HEADER_WORDS + 120;
    $display("skew_bound: STATUS read from stimulus cycle %0d to %0d", first, last);

    reads = 0;
    wrong = 0;
    fork
      drive_stimulus();
      begin
        wait (stimulus_line >= first);
        while (stimulus_line < last) begin
          register_read(ADDRESS_STATUS, status);
          reads++;
          if (status[7:0] !== 8'hEF) begin
            wrong++;
            if (wrong <= RULE_PRINTS)
              report_error($sformatf("skew_bound: STATUS %h at stimulus cycle %0d, lane_sync 1111 and skew 1110 expected",
                                     status, stimulus_line));
            else
              errors++;
          end
          repeat (reads % 13) @(negedge clk_reg);
        end
      end
    join
    $display("skew_bound: %0d STATUS reads in steady traffic, %0d without lanes 1 to 3 skewed", reads, wrong);
  endtask

  // STATUS.skew against lane_sync when lanes leave SYNC
  // Each trial sends one frame of T = 4 on every lane, lanes 1 to 3 starting 90, 150 and 200 cycles
  // after lane 0, then disables lanes 2 and 3 and later lane 1, each with a load at a known grid
  // cycle 0. A lane_sync bit that falls is in the status copy only if the copy is taken within a
  // core cycle of the fall. Trials 19 grid periods apart with loads 5 grid periods apart place the
  // 40 loads at phases of 3 clk_reg cycles (24 ns) less than 0.8 ns apart, so some load meets a copy.
  task automatic skew_sync_phase();
    int start [4] = '{0, 90, 150, 200};
    logic [31:0] lanes_left [2] = '{32'h13, 32'h11};
    logic [31:0] status;
    longint first_trial;
    longint trial_cycle;
    int load_line;
    int ack_line;
    int wrong;
    begin_phase("skew_sync");
    set_frame_length(4);
    build_frames(4, 1, start, 0);
    scan_stimulus(0, "skew_sync: ");
    wrong = 0;
    first_trial = ((core_cycle - release_cycle) / GRID + 2) * GRID;
    for (int trial = 0; trial < SYNC_TRIALS; trial++) begin
      trial_cycle = first_trial + trial * SYNC_SPACING * GRID;
      if (core_cycle - release_cycle > trial_cycle - 8)
        report_error($sformatf("skew_sync trial %0d: starts %0d cycles late", trial,
                               core_cycle - release_cycle - trial_cycle + 8));
      while (core_cycle - release_cycle < trial_cycle - 8) @(negedge clk_core);
      stimulus_line = -1;
      fork
        drive_stimulus();
        begin
          wait (stimulus_line >= start[3] + HEADER_WORDS + 120);
          register_read(ADDRESS_STATUS, status);
          if (status[7:0] !== 8'hEF)
            report_error($sformatf("skew_sync trial %0d: STATUS %h after every frame start, lane_sync 1111 and skew 1110 expected",
                                   trial, status));
        end
      join

      // disable lanes 2 and 3, then lane 1, and read across each load
      foreach (lanes_left[step]) begin
        load_line = (SYNC_LOAD_GRID + SYNC_LOAD_STEP * step) * GRID;
        while (core_cycle - stimulus_base_cycle < load_line - 50) @(negedge clk_core);
        register_write(ADDRESS_CONTROL, lanes_left[step]);
        ack_line = int'(last_ack_cycle - stimulus_base_cycle);
        if (ack_line < load_line - 60 || ack_line > load_line - 10)
          report_error($sformatf("skew_sync trial %0d: CONTROL acknowledged at stimulus cycle %0d, load at %0d not certain",
                                 trial, ack_line, load_line));
        for (int read = 0; read < 5; read++) begin
          register_read(ADDRESS_STATUS, status);
          if ((status[7:5] & ~status[3:1]) !== 3'b000) begin
            wrong++;
            $display("skew_sync trial %0d: STATUS %h at stimulus cycle %0d, CONTROL %h loaded at %0d", trial, status,
                     int'(core_cycle - stimulus_base_cycle), lanes_left[step], load_line);
          end
        end
      end

      // check the end state, then enable the lanes again
      wait_load_done("lanes 1 to 3 off");
      while (core_cycle - stimulus_base_cycle < load_line + 2 * GRID) @(negedge clk_core);
      register_read(ADDRESS_STATUS, status);
      if (status[7:0] !== 8'h01)
        report_error($sformatf("skew_sync trial %0d: STATUS %h after lanes 1 to 3 were disabled, lane_sync 0001 and skew 0000 expected",
                               trial, status));
      register_write(ADDRESS_CONTROL, CONTROL_RESET);
      wait_load_done("lanes enabled again");
    end
    $display("skew_sync: %0d trials, %0d STATUS reads with skew bits of lanes out of SYNC", SYNC_TRIALS, wrong);
  endtask

  // od_data in the first cycles of a core reset
  // Frames of T = 10 run on all lanes with no skew, and rst_core_n falls for 8 core cycles once
  // every lane sends a nonzero word.
  task automatic output_reset_phase();
    int start [4] = '{0, 0, 0, 0};
    logic [63:0] last_words;
    logic [3:0] seen;
    begin_phase("output_reset");
    set_frame_length(10);
    build_frames(10, 2, start, 200);
    last_words = '0;
    seen = '0;
    fork
      drive_stimulus();
      begin
        bit sending;
        do begin
          @(negedge clk_core);
          sending = od_valid === 4'hF;
          for (int lane = 0; lane < 4; lane++) sending &= od_data[16*lane +: 16] !== 16'h0;
        end while (!sending && stimulus_line < stimulus_lines - 1);
        if (!sending) begin
          report_error("output_reset: no cycle with a nonzero word on every lane");
        end else begin
          $display("output_reset: core reset at stimulus cycle %0d, od_data %h", stimulus_line, od_data);
          rst_core_n = 1'b0;
          for (int cycle = 0; cycle < 8; cycle++) begin
            for (int lane = 0; lane < 4; lane++)
              if (od_valid[lane] === 1'b1) last_words[16*lane +: 16] = od_data[16*lane +: 16];
              else seen[lane] = 1'b1;
            @(negedge clk_core);
          end
          rst_core_n = 1'b1;
          release_cycle = core_cycle;
          $display("output_reset: last words before od_valid fell %h, lanes seen idle %b", last_words, seen);
          if (seen != 4'hF) report_error($sformatf("output_reset: od_valid %b after 8 cycles of core reset", od_valid));
        end
      end
    join
    repeat (GRID) @(negedge clk_core);
    $display("output_reset: %0d lane cycles with od_data not 0 while od_valid is low", idle_reports);
  endtask

  // BIST and loads after an overlap of the two resets
  // Each trial starts from a reset of both domains, runs BIST with the lanes disabled, so that one
  // start has been written, and then overlaps the resets. With the core first, rst_reg_n falls lead
  // ns before rst_core_n rises, otherwise rst_core_n falls lead ns before rst_reg_n rises. Nothing is
  // written until BIST has been read.
  // A register reset alone comes before the overlap. It returns the programmed copy to its reset
  // values, which enable every lane, while the live copy and the holding register keep the lanes
  // disabled. Any reload after the overlap then brings the reset values, so a start must be
  // refused, and only a load that no write or reset asked for can leave the lanes disabled.
  task automatic reset_overlap_trial(input bit core_first, input real lead_ns);
    logic [31:0] value;
    string order;
    order = core_first ? "core reset first" : "register reset first";
    begin_phase($sformatf("reset_overlap, %s, lead %0.1f ns", order, lead_ns));
    register_write(ADDRESS_CONTROL, 32'h10);
    wait_load_done("lanes off");
    repeat (2 * GRID) @(negedge clk_core);
    register_write(ADDRESS_BIST, 32'h1);
    wait_bist_idle(value, 4000, "BIST before the resets");
    if (value[2:0] !== 3'b010) report_error($sformatf("reset_overlap: BIST reads %h before the resets, done expected", value));

    // reset the register domain alone
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    check_register(ADDRESS_CONTROL, CONTROL_RESET, "reset_overlap: CONTROL after the register reset alone");

    // overlap the resets
    if (core_first) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      fork
        begin
          repeat (64) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
        begin
          #(64.0 * core_period_ns - lead_ns);
          rst_reg_n = 1'b0;
          repeat (6) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join
    end else begin
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
      fork
        begin
          repeat (6) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
        begin
          #(6.0 * REG_PERIOD_NS - lead_ns);
          rst_core_n = 1'b0;
          repeat (64) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
    end
    release_cycle = core_cycle;
    repeat (4) @(negedge clk_reg);

    // read back with no start written
    wait_load_done("after the resets");
    register_read(ADDRESS_BIST, value);
    $display("reset_overlap: %s, lead %0.1f ns: BIST reads %h", order, lead_ns, value);
    if (value !== 32'h0) report_error($sformatf("reset_overlap: BIST reads %h after the resets (%s, lead %0.1f ns), 0 expected",
                                                 value, order, lead_ns));
    check_register(ADDRESS_BIST_FAIL, 32'h0, "reset_overlap: BIST_FAIL after the resets");
    check_register(ADDRESS_STATUS, 32'h0000_0100, "reset_overlap: STATUS after the resets");
    check_register(ADDRESS_CONTROL, CONTROL_RESET, "reset_overlap: CONTROL after the resets");

    // Let a run that nobody started end before the start below, which it would otherwise swallow.
    if (value[0] === 1'b1) begin
      wait_bist_idle(value, 4000, "BIST run after the resets");
      $display("reset_overlap: %s, lead %0.1f ns: BIST reads %h once the run has ended", order, lead_ns, value);
    end

    // start BIST with every lane enabled in the live copy
    register_write(ADDRESS_BIST, 32'h1);
    wait_bist_idle(value, 64, "BIST start after the resets");
    if (value[2:0] !== 3'b100)
      report_error($sformatf("reset_overlap: BIST start after the resets (%s, lead %0.1f ns) reads %h, refused expected as every lane is enabled",
                             order, lead_ns, value));
  endtask

  task automatic reset_overlap_phase();
    real core_leads [4] = '{2.0, 4.2, 9.0, 16.0};
    real register_leads [3] = '{4.2, 16.0, 30.0};
    foreach (core_leads[index]) reset_overlap_trial(1'b1, core_leads[index]);
    foreach (register_leads[index]) reset_overlap_trial(1'b0, register_leads[index]);
  endtask

  // run the directed phases after a run's cases
  task automatic status_reset_phases();
    case (test_name)
      "skew": begin
        skew_bound_phase();
        skew_sync_phase();
      end
      "core_reset": output_reset_phase();
      "bist": reset_overlap_phase();
      default: ;
    endcase
  endtask

  // bench state of one case folder
  function automatic void clear_case_state();
    stimulus_lines = 0;
    setup_count = 0;
    event_line = 0;
    event_length = 0;
    latency_limit = 0;
    cut_lanes = '0;
    restart_lanes = '0;
    payload_lanes = '0;
    bound_lanes = '0;
    sync_line = 0;
    sync_lanes = '0;
    latency_lanes = '0;
    frame_length = 295;
    timeout_cycles = 512;
    control_value = CONTROL_RESET;
    levels_value = LEVELS_RESET;
    frame_in_setup = 1'b0;
    frame_setup_data = '0;
    stimulus_line = -1;
    stimulus_base_cycle = 0;
    stimulus_end_cycle = 0;
    core_reset_active = 1'b0;
    reg_reset_active = 1'b0;
    reset_end_line = 0;
    outputs_compared = 1'b1;
    x_reports = 0;
    for (int lane = 0; lane < 4; lane++) begin
      received[lane] = 0;
      extra_words[lane] = 0;
      ignored_words[lane] = 0;
      mismatches[lane] = 0;
      last_word_cycle[lane] = 0;
      first_word_ns[lane] = 0.0;
      frame_position[lane] = -1;
      position_marked[lane] = 1'b0;
      zero_marks_full[lane] = 1'b1;
      previous_marked[lane] = 1'b0;
      last_marked[lane] = 1'b0;
      short_frames[lane] = 0;
      last_input_ns[lane] = 0.0;
      expected_count[lane] = 0;
      rule_errors[lane] = 0;
      expected_second_start[lane] = -1;
      received_second_start[lane] = -1;
      restart_rounds[lane] = 0;
      output_frames[lane] = 0;
      payload_checked[lane] = 0;
      payload_errors[lane] = 0;
      fill_checked[lane] = 0;
    end
  endfunction

  // split the +case list at its commas
  function automatic void parse_case_list(string text);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > first) case_queue.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Reset both domains between case folders of one run, with the output checks off, so that
  // every folder starts from the state that its expectations assume.
  task automatic next_case(input string folder, input bit reset_first);
    if (reset_first) begin
      monitor_on = 1'b0;
      x_check_on = 1'b0;
      @(negedge clk_core);
      apply_resets();
    end
    case_name = folder;
    clear_case_state();
    $display("case %s of run %s", case_name, test_name);
    run_case();
  endtask

  initial begin : main
    bit reset_first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    parse_case_list(case_list);
    $display("run %s", test_name);
    clear_case_state();
    apply_resets();

    // the run's own part, then each case folder after a reset of both domains
    reset_first = 1'b0;
    case (test_name)
      "virus", "rates", "frame_end", "skew", "lane_stop", "core_reset", "reg_reset", "freeze", "reduced_rate":
        if (case_queue.size() == 0) case_queue.push_back(test_name);
      "registers": begin
        run_registers();
        reset_first = 1'b1;
      end
      "bist": begin
        run_bist(1'b0);
        reset_first = 1'b1;
      end
      "bist_fault": begin
        run_bist(1'b1);
        reset_first = 1'b1;
      end
      default:
        report_error($sformatf("unknown run '%s'", test_name));
    endcase
    foreach (case_queue[index]) begin
      next_case(case_queue[index], reset_first);
      reset_first = 1'b1;
    end
    status_reset_phases();
    finish_run();
  end

endmodule
