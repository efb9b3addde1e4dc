// Houilles-RAWC top-level testbench
`timescale 1ns/1ps

module rawc_tb;

  localparam int LANES = 4;
  localparam int HEADER_WORDS = 6;
  localparam int STATUS_WORD = 4;
  localparam int MACROS = 16;
  localparam logic [31:0] SYNC_WORD = 32'h52415743;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;

  localparam real DEFAULT_PIX_PERIOD_NS = 8.333;
  localparam real DEFAULT_LINK_PERIOD_NS = 8.0;
  localparam real PERIOD_RATIO = 125.0 / 120.0;

  // Phase and drive delays at the default periods
  // Both scale with their own clock, so that they keep their place within the
  // cycle at another pair of periods.
  localparam real LINK_PHASE_NS = 2.9;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam int START_RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 256;
  localparam int DRAIN_LIMIT_CYCLES = 2000;
  localparam int WAIT_ALLOWANCE_CYCLES = 50000;
  localparam int WATCHDOG_CYCLES = 200000;

  // A reset port takes two synchronizer flops and one register stage to clear the
  // lanes. The bench allows one stage more, so it judges link_valid from the fifth
  // clk_link sample after the port falls.
  localparam int RESET_REACH_SAMPLES = 5;

  // Block ports
  logic        clk_pix;
  logic        rst_pix_n;
  logic [95:0] pix_data;
  logic        pix_valid;
  logic        pix_line;
  logic        pix_frame;
  logic        clk_link;
  logic        rst_link_n;
  wire  [63:0] link_data;
  wire  [3:0]  link_valid;
  logic        link_hold;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  rawc dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_line   (pix_line),
    .pix_frame  (pix_frame),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_hold  (link_hold),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Drive script
  typedef string field_list_t[$];

  string       test_name;
  string       case_folder;
  byte         command_kind [$];
  int          command_first [$];
  int          command_second [$];
  logic [95:0] command_data [$];

  // Expected lane words
  logic [31:0] lane_word [LANES][$];
  int          frame_first [LANES][$];
  int          frame_size [LANES][$];
  bit          frame_may_cut [LANES][$];
  int          frame_received [LANES][$];

  // Receiver state
  int          lane_frame [LANES];
  int          lane_position [LANES];
  bit          lane_header_checked [LANES];
  bit          lane_half_held [LANES];
  logic [15:0] lane_high_half [LANES];
  int          lane_cut_frames [LANES];

  // Run state
  real         pix_period_ns = DEFAULT_PIX_PERIOD_NS;
  real         link_period_ns = DEFAULT_LINK_PERIOD_NS;
  real         link_phase_ns = LINK_PHASE_NS;
  real         pix_drive_delay_ns = DRIVE_DELAY_NS;
  real         link_drive_delay_ns = DRIVE_DELAY_NS;
  bit          clocks_set = 0;
  int          pix_cycles = 0;
  int          link_cycles = 0;
  int          link_quiet = 0;
  int          hold_pattern = 0;
  int          cycle_limit = 0;
  int          words_received = 0;
  int          pix_reset_left = 0;
  int          link_reset_left = 0;
  bit          judging = 0;
  bit          failed = 0;

  // Memory fault that the injector in each macro model plants, macro -1 for none
  int          fault_macro = -1;
  int          fault_kind = 0;
  int          fault_address = 0;
  int          fault_bit = 0;
  int          fault_sites = 0;

  // Rows played, for the throughput figure
  int          row_frame [$];
  int          row_number [$];
  int          row_valid_cycles [$];
  int          row_active_cycles [$];
  int          drive_frame = -1;
  int          drive_row = -1;
  bit          row_open = 0;
  int          row_start = 0;
  int          row_last = 0;
  int          row_valid_count = 0;
  bit          frame_was_high = 0;

  // Stop the run
  function automatic void fail(input string message);
    $display("BENCH FAIL %s (at %0t)", message, $realtime);
    failed = 1'b1;
    $fatal(1, "testbench stopped");
  endfunction

  // Split a line on single spaces
  function automatic field_list_t split_fields(input string text);
    field_list_t fields;
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    return fields;
  endfunction

  // Drop the line end
  function automatic string chomp(input string text);
    int length;
    length = text.len();
    while (length > 0 && (text[length - 1] == "\n" || text[length - 1] == "\r"))
      length--;
    return text.substr(0, length - 1);
  endfunction

  // Read a hexadecimal field of 1 to digits_max digits
  function automatic bit hex_field(input string text, input int digits_max, output logic [95:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > digits_max)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      logic [3:0] nibble;
      character = text[i];
      if (character >= "0" && character <= "9")
        nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        nibble = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        nibble = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[91:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic void parse_error(input string path, input int line_number, input string text, input string reason);
    fail($sformatf("%s line %0d: %s: \"%s\"", path, line_number, reason, text));
  endfunction

  // Load the drive script
  task automatic load_drive(input string path);
    int          file;
    int          line_number;
    string       text;
    field_list_t fields;
    logic [95:0] first;
    logic [95:0] second;
    logic [95:0] address_field;
    logic [95:0] bit_field;
    string       kind;
    bit          ok;
    bit          ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    ended = 1'b0;
    while (!failed && $fgets(text, file) > 0) begin
      line_number++;
      text = chomp(text);
      if (text.len() > 0 && text[0] == "#")
        continue;
      fields = split_fields(text);
      kind = fields[0];
      first = '0;
      second = '0;
      address_field = '0;
      bit_field = '0;
      ok = fields.size() == 1;

      // Read the fields in separate statements, because Verilator may test an
      // output argument before the call that sets it within one expression.
      if (fields.size() >= 2)
        ok = hex_field(fields[1], 8, first);
      if (ok && fields.size() == 3)
        ok = hex_field(fields[2], kind == "P" ? 24 : 8, second);
      if (ok && kind == "M" && fields.size() == 5)
        ok = hex_field(fields[2], 1, second);
      if (ok && kind == "M" && fields.size() == 5)
        ok = hex_field(fields[3], 3, address_field);
      if (ok && kind == "M" && fields.size() == 5)
        ok = hex_field(fields[4], 2, bit_field);

      if (ended)
        parse_error(path, line_number, text, "command after E");
      else if (kind == "P" && !(ok && fields.size() == 3 && first <= 7 && fields[2].len() == 24))
        parse_error(path, line_number, text, "expected P c d with 24 data digits");
      else if (kind == "I" && !(ok && fields.size() == 3 && first < 96'h80000000 && (second == 0 || second == 4)))
        parse_error(path, line_number, text, "expected I n c with c 0 or 4");
      else if (kind == "R" && !(ok && fields.size() == 3 && first >= 1 && first <= 3 && second >= 1
                                && second < 96'h80000000))
        parse_error(path, line_number, text, "expected R w n with w 1 to 3 and n at least 1");
      else if (kind == "H" && !(ok && fields.size() == 2 && first <= 5))
        parse_error(path, line_number, text, "expected H m with m 0 to 5");
      else if ((kind == "D" || kind == "E") && !ok)
        parse_error(path, line_number, text, "D and E take no field");
      else if (kind == "M" && !(ok && (fields.size() == 1 || (fields.size() == 5 && first < MACROS
                                  && (second < 4 || first % 4 == 3) && address_field <= 511
                                  && !((second == 2 || second == 3) && address_field == 511) && bit_field <= 31))))
        parse_error(path, line_number, text, "expected M alone, or M m k a b with m 0 to f, k 0 to 7 (4 to 7 on a rate buffer), a 0 to 1ff (1fe for k 2 and 3) and b 0 to 1f");
      else if (kind != "P" && kind != "I" && kind != "R" && kind != "H" && kind != "D" && kind != "E" && kind != "M")
        parse_error(path, line_number, text, "unknown command");

      command_kind.push_back(kind.len() == 1 ? byte'(kind.getc(0)) : "?");
      command_first.push_back(kind == "M" && fields.size() == 1 ? -1 : int'(first[31:0]));
      command_second.push_back(int'(second[31:0]));
      if (kind == "P")
        command_data.push_back(second);
      else if (kind == "M")
        command_data.push_back({address_field[63:0], bit_field[31:0]});
      else
        command_data.push_back('0);
      ended = kind == "E";
    end
    $fclose(file);
    if (!failed && !ended)
      fail($sformatf("%s: no E command", path));
  endtask

  // Load the words expected on one lane
  task automatic load_lane(input int lane, input string path);
    int          file;
    int          line_number;
    string       text;
    field_list_t fields;
    logic [95:0] value;
    bit          ok;
    int          open_frame;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    open_frame = -1;
    while (!failed && $fgets(text, file) > 0) begin
      line_number++;
      text = chomp(text);
      if (text.len() > 0 && text[0] == "#")
        continue;
      fields = split_fields(text);
      if (fields.size() == 2 && (fields[0] == "F" || fields[0] == "T")) begin
        ok = hex_field(fields[1], 8, value);
        if (!ok || value == 0 || value[31] || (fields[0] == "F" && value < HEADER_WORDS))
          parse_error(path, line_number, text, "bad frame length");
        if (open_frame >= 0 && lane_word[lane].size() - frame_first[lane][open_frame] != frame_size[lane][open_frame])
          parse_error(path, line_number, text, $sformatf("frame %0d declares %0d words but holds %0d", open_frame,
                      frame_size[lane][open_frame], lane_word[lane].size() - frame_first[lane][open_frame]));
        open_frame++;
        frame_first[lane].push_back(lane_word[lane].size());
        frame_size[lane].push_back(int'(value[31:0]));
        frame_may_cut[lane].push_back(fields[0] == "T");
        frame_received[lane].push_back(0);
      end else if (fields.size() == 1 && fields[0].len() == 8 && hex_field(fields[0], 8, value)) begin
        if (open_frame < 0)
          parse_error(path, line_number, text, "word before the first frame");
        else if (lane_word[lane].size() - frame_first[lane][open_frame] >= frame_size[lane][open_frame])
          parse_error(path, line_number, text, $sformatf("frame %0d holds more than its %0d words", open_frame,
                      frame_size[lane][open_frame]));
        lane_word[lane].push_back(value[31:0]);
      end else begin
        parse_error(path, line_number, text, "expected F n, T n or an 8-digit word");
      end
    end
    $fclose(file);
    if (!failed && open_frame >= 0 && lane_word[lane].size() - frame_first[lane][open_frame] != frame_size[lane][open_frame])
      fail($sformatf("%s: last frame declares %0d words but holds %0d", path, frame_size[lane][open_frame],
           lane_word[lane].size() - frame_first[lane][open_frame]));
  endtask

  // Name a memory fault for the log
  function automatic string fault_name(input int kind);
    case (kind)
      0: return "cell stuck at 0";
      1: return "cell stuck at 1";
      2: return "cell cleared when the next word's cell falls";
      3: return "cell set when the next word's cell rises";
      4: return "port A read bit stuck at 0";
      5: return "port A read bit stuck at 1";
      6: return "port B read bit stuck at 0";
      default: return "port B read bit stuck at 1";
    endcase
  endfunction

  function automatic string macro_name(input int memory);
    return memory == 3 ? "rate buffer" : $sformatf("row buffer %0d", memory);
  endfunction

  // Compute the header CRC, most significant bit first
  function automatic logic [31:0] header_crc(input int lane, input int frame);
    logic [31:0] crc;
    logic [31:0] word;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < HEADER_WORDS - 1; i++) begin
      word = expected_word(lane, frame, i);
      for (int b = 31; b >= 0; b--) begin
        if (crc[31] ^ word[b])
          crc = (crc << 1) ^ CRC_POLYNOMIAL;
        else
          crc = crc << 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] expected_word(input int lane, input int frame, input int position);
    return lane_word[lane][frame_first[lane][frame] + position];
  endfunction

  function automatic bit lane_done(input int lane);
    int frames;
    frames = frame_size[lane].size();
    return lane_frame[lane] >= frames || (lane_frame[lane] == frames - 1 && frame_may_cut[lane][frames - 1]);
  endfunction

  function automatic bit all_lanes_done();
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_done(lane))
        return 1'b0;
    return 1'b1;
  endfunction

  // Find a folder beside the bench's own source tree
  // A patched copy of the sources keeps its cases with it, so the default
  // folder is taken from the bench's path when that has a folder part.
  function automatic string beside_bench(input string folder);
    string file;
    int slashes;
    file = `__FILE__;
    slashes = 0;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {file.substr(0, i), folder};
      end
    end
    return folder;
  endfunction

  // Check a header once its six words have matched
  function automatic void check_header(input int lane, input int frame);
    logic [31:0] crc;
    if (expected_word(lane, frame, 0) !== SYNC_WORD) begin
      fail($sformatf("lane %0d frame %0d: header word 0 is %08x, not the sync word %08x", lane, frame,
           expected_word(lane, frame, 0), SYNC_WORD));
      return;
    end
    crc = header_crc(lane, frame);
    if (expected_word(lane, frame, HEADER_WORDS - 1) !== crc)
      fail($sformatf("lane %0d frame %0d: header CRC is %08x, computed %08x", lane, frame,
           expected_word(lane, frame, HEADER_WORDS - 1), crc));
  endfunction

  function automatic string header_summary(input int lane, input int frame);
    logic [31:0] info;
    logic [31:0] status;
    if (frame_size[lane][frame] < HEADER_WORDS)
      return "no header";
    info = expected_word(lane, frame, 1);
    status = expected_word(lane, frame, STATUS_WORD);
    return $sformatf("count %0d, budget %0d, rows %0d, status %04x", info[31:16], info[15:8], status[27:16],
                     status[15:0]);
  endfunction

  // Close the lane's frame after the words received
  function automatic void close_frame(input int lane, input int words);
    int frame;
    frame = lane_frame[lane];
    frame_received[lane][frame] = words;
    if (words == frame_size[lane][frame]) begin
      $display("[%0t] lane %0d frame %0d: %0d words, %s", $realtime, lane, frame, words, header_summary(lane, frame));
    end else begin
      $display("[%0t] lane %0d frame %0d: cut after %0d of %0d words", $realtime, lane, frame, words,
               frame_size[lane][frame]);
      lane_cut_frames[lane]++;
    end
    lane_frame[lane]++;
    lane_position[lane] = 0;
    lane_header_checked[lane] = 1'b0;
  endfunction

  // Check the header and close a whole frame
  function automatic void settle_lane(input int lane);
    if (!lane_header_checked[lane] && lane_position[lane] >= HEADER_WORDS) begin
      check_header(lane, lane_frame[lane]);
      lane_header_checked[lane] = 1'b1;
    end
    if (lane_position[lane] == frame_size[lane][lane_frame[lane]])
      close_frame(lane, lane_position[lane]);
  endfunction

  // Find where a T frame was cut and the next header begins. The words received
  // since the frame began are its own up to the present position, so each cut
  // point is tried against the start of the following frame, and a T frame that
  // sent nothing at all may be passed over.
  function automatic bit find_cut(input int lane, input logic [31:0] word);
    int frame;
    int position;
    int length;
    bit fits;
    frame = lane_frame[lane];
    position = lane_position[lane];
    for (int next = frame + 1; next < frame_size[lane].size(); next++) begin
      for (int cut = 0; cut <= position; cut++) begin
        length = position - cut + 1;
        fits = length <= frame_size[lane][next] && word === expected_word(lane, next, position - cut);
        for (int k = 0; fits && k < position - cut; k++)
          fits = expected_word(lane, frame, cut + k) === expected_word(lane, next, k);
        if (fits) begin
          close_frame(lane, cut);
          while (lane_frame[lane] < next)
            close_frame(lane, 0);
          lane_position[lane] = length;
          settle_lane(lane);
          return 1'b1;
        end
      end
      if (!frame_may_cut[lane][next])
        break;
    end
    return 1'b0;
  endfunction

  // Compare one received word
  function automatic void accept_word(input int lane, input logic [31:0] word);
    int frame;
    int position;
    words_received++;
    frame = lane_frame[lane];
    position = lane_position[lane];
    if (frame >= frame_size[lane].size()) begin
      fail($sformatf("lane %0d: word %08x after the last of its %0d frames", lane, word, frame));
      return;
    end
    if (word === expected_word(lane, frame, position)) begin
      lane_position[lane]++;
      settle_lane(lane);
      return;
    end
    if (frame_may_cut[lane][frame] && find_cut(lane, word))
      return;
    if (position == STATUS_WORD)
      $display("lane %0d frame %0d: BIST failures expected %05b, received %05b (H4 bits 4:0)", lane, frame,
               expected_word(lane, frame, position) & 32'h1F, word & 32'h1F);
    fail($sformatf("lane %0d frame %0d word %0d: expected %08x, received %08x", lane, frame, position,
         expected_word(lane, frame, position), word));
  endfunction

  // Read the clock periods and scale the delays
  task automatic set_clocks();
    if ($value$plusargs("period_ns=%f", pix_period_ns) && !(pix_period_ns >= 1.0 && pix_period_ns <= 1000.0))
      fail($sformatf("+period_ns=%0.3f is outside 1 to 1000 ns", pix_period_ns));
    if ($value$plusargs("link_period_ns=%f", link_period_ns) && !(link_period_ns >= 1.0 && link_period_ns <= 1000.0))
      fail($sformatf("+link_period_ns=%0.3f is outside 1 to 1000 ns", link_period_ns));
    pix_drive_delay_ns = DRIVE_DELAY_NS * pix_period_ns / DEFAULT_PIX_PERIOD_NS;
    link_drive_delay_ns = DRIVE_DELAY_NS * link_period_ns / DEFAULT_LINK_PERIOD_NS;
    link_phase_ns = LINK_PHASE_NS * link_period_ns / DEFAULT_LINK_PERIOD_NS;
    clocks_set = 1'b1;
  endtask

  // Generate the clocks
  // Each edge is placed at its own multiple of the half period, so the
  // rounding to the time precision does not add up over a run.
  initial begin
    longint edges;
    clk_pix = 1'b0;
    wait (clocks_set);
    edges = 0;
    forever begin
      edges++;
      #(edges * pix_period_ns / 2.0 - $realtime);
      clk_pix = !clk_pix;
    end
  end

  initial begin
    longint edges;
    clk_link = 1'b0;
    wait (clocks_set);
    edges = 0;
    forever begin
      #(link_phase_ns + edges * link_period_ns / 2.0 - $realtime);
      clk_link = !clk_link;
      edges++;
    end
  end

  // Drive link_hold on the link clock
  initial begin
    logic [31:0] lfsr;
    lfsr = 32'h1D872B41;
    link_hold = 1'b0;
    forever begin
      @(posedge clk_link);
      #(link_drive_delay_ns);
      for (int i = 0; i < 16; i++)
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h80200003 : lfsr >> 1;
      case (hold_pattern)
        1: link_hold = !link_hold;
        2: link_hold = lfsr[15:0] < 16'd32768;
        3: link_hold = 1'b1;
        4: link_hold = lfsr[15:0] < 16'd9830;
        5: link_hold = lfsr[15:0] < 16'd6554;
        default: link_hold = 1'b0;
      endcase
    end
  end

  // Receive the lanes mid-cycle
  // The falling edge of clk_link is used because there the values that the next
  // rising edge takes have settled, in RTL and in zero-delay netlists alike.
  initial begin
    int          reset_samples;
    bit          reset_now;
    logic [3:0]  last_valid;
    logic        last_hold;
    logic [63:0] last_data;
    logic [15:0] half;

    reset_samples = 0;
    last_valid = '0;
    last_hold = 1'b0;
    last_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_frame[lane] = 0;
      lane_position[lane] = 0;
      lane_header_checked[lane] = 1'b0;
      lane_half_held[lane] = 1'b0;
      lane_high_half[lane] = '0;
      lane_cut_frames[lane] = 0;
    end
    forever begin
      @(negedge clk_link);
      link_cycles++;
      reset_now = rst_pix_n !== 1'b1 || rst_link_n !== 1'b1;
      reset_samples = reset_now ? reset_samples + 1 : 0;
      if (!judging && reset_samples >= RESET_REACH_SAMPLES)
        judging = 1'b1;

      if (judging) begin
        // Check reset, unknowns and held words
        if (reset_samples >= RESET_REACH_SAMPLES) begin
          if (link_valid !== 4'b0000)
            fail($sformatf("link_valid is %b while a reset is active", link_valid));
          if (reset_samples == RESET_REACH_SAMPLES) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (lane_half_held[lane])
                $display("[%0t] lane %0d: half word %04x dropped at the reset", $realtime, lane, lane_high_half[lane]);
              lane_half_held[lane] = 1'b0;
            end
          end
        end else if (!reset_now) begin
          if ($isunknown(link_valid))
            fail($sformatf("link_valid is %b after reset", link_valid));
          for (int lane = 0; lane < LANES; lane++) begin
            if (last_valid[lane] && last_hold
                && (link_valid[lane] !== 1'b1 || link_data[16 * lane +: 16] !== last_data[16 * lane +: 16]))
              fail($sformatf("lane %0d: held word %04x became %04x with valid %b", lane, last_data[16 * lane +: 16],
                   link_data[16 * lane +: 16], link_valid[lane]));
          end
        end

        // Assemble words, high half first
        if (reset_samples < RESET_REACH_SAMPLES && link_hold === 1'b0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (link_valid[lane] === 1'b1) begin
              half = link_data[16 * lane +: 16];
              if ($isunknown(half))
                fail($sformatf("lane %0d: unknown bits in %04x", lane, half));
              if (lane_half_held[lane])
                accept_word(lane, {lane_high_half[lane], half});
              else
                lane_high_half[lane] = half;
              lane_half_held[lane] = !lane_half_held[lane];
            end
          end
        end

        link_quiet = link_valid === 4'b0000 ? link_quiet + 1 : 0;
      end

      last_valid = link_valid;
      last_hold = link_hold;
      last_data = link_data;
    end
  end

  // Watch for a stall and the cycle limit
  initial begin
    int words_seen;
    int idle_cycles;
    words_seen = 0;
    idle_cycles = 0;
    forever begin
      @(posedge clk_pix);
      pix_cycles++;
      if (cycle_limit > 0 && pix_cycles > cycle_limit)
        fail($sformatf("run passed its limit of %0d clk_pix cycles", cycle_limit));
      if (words_received != words_seen || all_lanes_done())
        idle_cycles = 0;
      else
        idle_cycles++;
      words_seen = words_received;
      if (idle_cycles >= WATCHDOG_CYCLES) begin
        for (int lane = 0; lane < LANES; lane++)
          if (!lane_done(lane))
            $display("lane %0d waits for frame %0d word %0d", lane, lane_frame[lane], lane_position[lane]);
        fail($sformatf("no lane word for %0d clk_pix cycles", WATCHDOG_CYCLES));
      end
    end
  end

  // Step one clk_pix cycle and count the resets down
  task automatic next_cycle();
    @(posedge clk_pix);
    #(pix_drive_delay_ns);
    if (pix_reset_left > 0) begin
      pix_reset_left--;
      if (pix_reset_left == 0)
        rst_pix_n = 1'b1;
    end
    if (link_reset_left > 0) begin
      link_reset_left--;
      if (link_reset_left == 0)
        rst_link_n = 1'b1;
    end
  endtask

  function automatic void close_row();
    if (row_open) begin
      row_frame.push_back(drive_frame);
      row_number.push_back(drive_row);
      row_valid_cycles.push_back(row_valid_count);
      row_active_cycles.push_back(row_last - row_start + 1);
    end
    row_open = 1'b0;
  endfunction

  // Put one cycle on the pixel bus and note the rows
  function automatic void drive_bus(input logic [2:0] control, input logic [95:0] data);
    pix_valid = control[0];
    pix_line = control[1];
    pix_frame = control[2];
    pix_data = data;
    if (control == 3'b111) begin
      close_row();
      if (!frame_was_high) begin
        drive_frame++;
        drive_row = 0;
        $display("[%0t] drive: frame %0d starts at cycle %0d", $realtime, drive_frame, pix_cycles);
      end else begin
        drive_row++;
      end
      row_open = 1'b1;
      row_start = pix_cycles;
      row_valid_count = 0;
    end
    if (row_open && control[0] && control[2]) begin
      row_valid_count++;
      row_last = pix_cycles;
    end
    if (!control[2])
      close_row();
    frame_was_high = control[2];
  endfunction

  // Wait on an idle bus until the lanes have been quiet for a while
  task automatic wait_quiet(input bit draining);
    int mark;
    drive_bus(3'b000, '0);
    mark = link_cycles;
    while (!(link_quiet >= QUIET_CYCLES && link_cycles - mark >= QUIET_CYCLES
             && (!draining || all_lanes_done() || link_quiet >= DRAIN_LIMIT_CYCLES)))
      next_cycle();
  endtask

  // Run the closing checks and print the figures
  task automatic finish_run();
    int   mark;
    int   lanes_with_row;
    int   matched_words;
    int   budget;
    int   frame;
    real  pixels;
    real  cycles;

    mark = link_cycles;
    while (link_cycles - mark < SETTLE_CYCLES)
      next_cycle();

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_half_held[lane])
        fail($sformatf("lane %0d: half word %04x left without its low half", lane, lane_high_half[lane]));
      frame = lane_frame[lane];
      if (frame < frame_size[lane].size()) begin
        if (frame == frame_size[lane].size() - 1 && frame_may_cut[lane][frame])
          close_frame(lane, lane_position[lane]);
        else
          fail($sformatf("lane %0d frame %0d: received %0d of %0d words, %0d frames expected", lane, frame,
               lane_position[lane], frame_size[lane][frame], frame_size[lane].size()));
      end
      $display("lane %0d: %0d frames, %0d cut, %0d words expected", lane, frame_size[lane].size(),
               lane_cut_frames[lane], lane_word[lane].size());
    end

    if (test_name == "workload") begin
      close_row();
      pixels = 0.0;
      cycles = 0.0;
      for (int row = 0; row < row_frame.size(); row++) begin
        lanes_with_row = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          frame = row_frame[row];
          if (frame < frame_size[lane].size() && frame_size[lane][frame] >= HEADER_WORDS) begin
            budget = int'(expected_word(lane, frame, 1) >> 8) & 8'hFF;
            matched_words = frame_received[lane][frame];
            if (budget > 0 && matched_words >= HEADER_WORDS + 8 * budget * (row_number[row] + 1))
              lanes_with_row++;
          end
        end
        if (lanes_with_row == LANES) begin
          pixels += 8.0 * row_valid_cycles[row];
          cycles += row_active_cycles[row];
        end
      end
      if (cycles == 0.0)
        fail("no row of the workload had all its words");
      $display("workload: %0.3f pixels per clk_pix cycle of %0.3f ns, %0.1f Mpixel/s", pixels / cycles,
               pix_period_ns, 1000.0 * pixels / cycles / pix_period_ns);
      $display("FIGURE pixels_per_cycle %0.3f", pixels / cycles);
    end
    $display("FIGURE cycles %0d", pix_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Play the case
  initial begin
    int drive_cycles;
    int waits;

    $timeformat(-9, 1, " ns", 0);
    rst_pix_n = 1'b0;
    rst_link_n = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_line = 1'b0;
    pix_frame = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Start the clocks
    set_clocks();

    // Read the case
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = beside_bench("tests/cases");
    load_drive({case_folder, "/", test_name, "/drive.txt"});
    for (int lane = 0; lane < LANES; lane++)
      load_lane(lane, $sformatf("%s/%s/lane%0d.txt", case_folder, test_name, lane));

    drive_cycles = START_RESET_CYCLES;
    waits = 0;
    for (int i = 0; i < command_kind.size(); i++) begin
      if (command_kind[i] == "P")
        drive_cycles++;
      else if (command_kind[i] == "I")
        drive_cycles += command_first[i];
      else if (command_kind[i] == "D" || command_kind[i] == "E")
        waits++;
    end
    cycle_limit = drive_cycles + waits * WAIT_ALLOWANCE_CYCLES + 1000;
    $display("test=%s: %0d commands, %0d driven cycles, limit %0d cycles, clk_pix %0.3f ns, clk_link %0.3f ns",
             test_name, command_kind.size(), drive_cycles, cycle_limit, pix_period_ns, link_period_ns);

    // Warn of a pair of periods that the cases were not written for
    // Reset lengths and hold patterns in the cases count on clk_pix being the
    // slower clock by this ratio.
    if (pix_period_ns / link_period_ns < 0.995 * PERIOD_RATIO || pix_period_ns / link_period_ns > 1.005 * PERIOD_RATIO)
      $display("note: clk_pix is %0.4f clk_link periods, and the cases are written for %0.4f", pix_period_ns / link_period_ns,
               PERIOD_RATIO);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d expects %0d frames, %0d words", lane, frame_size[lane].size(), lane_word[lane].size());

    // Hold both resets
    pix_reset_left = START_RESET_CYCLES;
    link_reset_left = START_RESET_CYCLES;
    repeat (START_RESET_CYCLES)
      next_cycle();

    // Play the script
    for (int i = 0; i < command_kind.size(); i++) begin
      case (command_kind[i])
        "P": begin
          drive_bus(3'(command_first[i]), command_data[i]);
          next_cycle();
        end
        "I": begin
          for (int n = 0; n < command_first[i]; n++) begin
            drive_bus(3'(command_second[i]), '0);
            next_cycle();
          end
        end
        "R": begin
          $display("[%0t] drive: reset %0d for %0d cycles at cycle %0d", $realtime, command_first[i],
                   command_second[i], pix_cycles);
          if (command_first[i][0]) begin
            rst_pix_n = 1'b0;
            if (pix_reset_left < command_second[i])
              pix_reset_left = command_second[i];
          end
          if (command_first[i][1]) begin
            rst_link_n = 1'b0;
            if (link_reset_left < command_second[i])
              link_reset_left = command_second[i];
          end
        end
        "H": begin
          hold_pattern = command_first[i];
        end
        "M": begin
          if (command_first[i] < 0) begin
            if (fault_macro >= 0)
              $display("[%0t] drive: memory fault removed at cycle %0d", $realtime, pix_cycles);
            fault_macro = -1;
          end else begin
            if (fault_sites != MACROS)
              fail($sformatf("a memory fault needs the fault injector in all %0d macro models, %0d are bound", MACROS,
                   fault_sites));
            fault_kind = command_second[i];
            fault_address = int'(command_data[i][63:32]);
            fault_bit = int'(command_data[i][31:0]);
            fault_macro = command_first[i];
            $display("[%0t] drive: %s in slice %0d %s, word %0d bit %0d, at cycle %0d", $realtime,
                     fault_name(fault_kind), fault_macro / 4, macro_name(fault_macro % 4), fault_address, fault_bit,
                     pix_cycles);
          end
        end
        "D": begin
          wait_quiet(1'b0);
          $display("[%0t] drive: lanes quiet at cycle %0d", $realtime, pix_cycles);
        end
        "E": begin
          wait_quiet(1'b1);
          $display("[%0t] drive: end at cycle %0d", $realtime, pix_cycles);
          finish_run();
        end
        default: fail("bad command");
      endcase
    end
  end

endmodule
