module tanzanite_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 4608;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int SCHEDULE_BOUND = 2600;
  localparam int RESET_CYCLES = 8;
  localparam int REQUIRED_INTERVAL = 2048;
  localparam int SETTLING_EVENTS = 4;
  localparam int IDLE_EDGES = 8;

  typedef struct {
    byte kind;
    int line;
    int idle;
    int cycles;
    logic [63:0] data;
    bit ends_event;
    logic [23:0] event_id;
    bit leaves_open;
  } command_t;

  typedef struct {
    int number;
    logic [23:0] event_id;
    longint accept_edge;
    bit exempt;
  } pending_t;

  typedef string word_list_t[$];

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  logic out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire in_ready;
  wire [63:0] out_data;
  wire out_valid;
  wire out_last;
  wire [15:0] scan_out;

  tanzanite dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 6.45;
  string test_name = "";
  string case_folder = "tests/cases/";
  int seed = 1;
  bit backpressure = 1'b0;

  command_t commands[$];
  logic [63:0] expected_word[$];
  bit expected_last[$];
  int expected_frames = 0;
  int config_headers = 0;
  longint cycle_budget = 0;

  // sampled at the falling edge, so they hold what the next rising edge sees
  logic sampled_in_ready = 1'b0;
  logic sampled_out_valid = 1'b0;
  logic [63:0] sampled_out_data = '0;
  logic sampled_out_last = 1'b0;

  longint edge_count = 0;
  longint edges_since_release = 0;
  bit reset_seen = 1'b0;
  bit beat_taken = 1'b0;
  bit presenting = 1'b0;
  bit draining = 1'b0;
  int current_command = -1;
  int end_number = 0;
  longint end_edges[$];
  pending_t pending[$];

  int word_index = 0;
  int frame_index = 0;
  longint header_edge = -1;
  bit word_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  longint last_transfer_edge = 0;
  longint idle_edges = 0;
  longint quiet_edges = 0;
  bit stream_open = 1'b0;

  bit stalled_since_quiet = 1'b0;
  longint ready_low_edges = 0;
  longint waiting_edges = 0;
  int forced_count = 0;
  longint forced_release[$];
  int phase = 0;
  int phase_left = 0;

  int latency_count = 0;
  longint latency_min = 0;
  longint latency_max = 0;

  task automatic fail(string message);
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    $fatal(1, "tanzanite_tb: check failed");
  endtask

  // case file parsing

  function automatic word_list_t split(string line);
    word_list_t words;
    string word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic bit parse_decimal(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + int'(character - "0");
    end
    return 1'b1;
  endfunction

  function automatic bit parse_hex(string text, output logic [63:0] value);
    value = '0;
    if (text.len() != 16)
      return 1'b0;
    for (int i = 0; i < 16; i++) begin
      byte character = text.getc(i);
      logic [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[59:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit is_comment(word_list_t words);
    return words.size() == 0 || words[0].getc(0) == "#";
  endfunction

  task automatic read_stimulus(string path);
    int file;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      word_list_t words = split(line);
      command_t command;
      bit good = 1'b1;
      line_number++;
      if (is_comment(words))
        continue;
      command = '{kind: 0, line: line_number, idle: 0, cycles: 0, data: '0, ends_event: 1'b0, event_id: '0, leaves_open: 1'b0};
      if (words[0] == "O" && words.size() == 1) begin
        backpressure = 1'b1;
        continue;
      end
      if (words[0] == "N" && words.size() == 4) begin
        int count;
        command.kind = "B";
        good = parse_decimal(words[1], count) && count > 0 && parse_decimal(words[2], command.idle) && parse_hex(words[3], command.data);
        if (!good)
          fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        repeat (count)
          commands.push_back(command);
        continue;
      end
      if (words[0] == "B" && (words.size() == 3 || words.size() == 4)) begin
        command.kind = "B";
        good = parse_decimal(words[1], command.idle) && parse_hex(words[2], command.data);
        if (words.size() == 4) begin
          good = good && words[3] == "E";
          command.ends_event = 1'b1;
        end
      end else if (words[0] == "R" && words.size() == 3) begin
        command.kind = "R";
        good = parse_decimal(words[1], command.idle) && parse_decimal(words[2], command.cycles) && command.cycles > 0;
      end else if (words[0] == "P" && words.size() == 2) begin
        command.kind = "P";
        good = parse_decimal(words[1], command.cycles);
      end else begin
        good = 1'b0;
      end
      if (!good)
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      commands.push_back(command);
    end
    $fclose(file);
    if (commands.size() == 0)
      fail($sformatf("%s holds no command", path));
  endtask

  task automatic read_expected(string path);
    int file;
    int line_number = 0;
    int frame_left = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      word_list_t words = split(line);
      logic [63:0] word;
      int last;
      line_number++;
      if (is_comment(words))
        continue;
      if (words.size() != 2 || !parse_hex(words[0], word) || !parse_decimal(words[1], last) || last > 1)
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));

      // the ring count of a header gives the frame length
      if (frame_left == 0) begin
        frame_left = 1 + int'(word[26:24]);
        expected_frames++;
      end
      frame_left--;
      if (last != (frame_left == 0))
        fail($sformatf("%s line %0d: last flag %0d disagrees with the ring count of its header", path, line_number, last));
      expected_word.push_back(word);
      expected_last.push_back(last[0]);
    end
    $fclose(file);
    if (frame_left != 0)
      fail($sformatf("%s ends inside a frame", path));
    if (expected_frames == 0)
      fail($sformatf("%s holds no frame", path));
  endtask

  // Follows the event and configuration rules of the input stream over the
  // accepted beats, to find the identifier of each end beat, to check the
  // case's E marks against the stream rules and to know whether an event or a
  // configuration packet is still open after each beat.
  task automatic decode_stimulus();
    bit in_event = 1'b0;
    int payload_left = 0;
    logic [23:0] event_id = '0;
    foreach (commands[i]) begin
      bit closes = 1'b0;
      if (commands[i].kind == "R") begin
        in_event = 1'b0;
        payload_left = 0;
      end
      if (commands[i].kind != "B")
        continue;
      if (payload_left > 0) begin
        payload_left--;
      end else begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] word = commands[i].data[32 * half +: 32];
          if (word[31:29] == 3'd2 && !in_event) begin
            in_event = 1'b1;
            event_id = word[23:0];
          end else if (word[31:29] == 3'd3 && in_event) begin
            in_event = 1'b0;
            closes = 1'b1;
            commands[i].event_id = event_id;
          end else if (word[31:29] == 3'd4) begin
            payload_left = int'(word[10:0]);
            config_headers++;
            break;
          end
        end
      end
      if (closes != commands[i].ends_event)
        fail($sformatf("stimulus line %0d: the E mark disagrees with the stream rules (beat %016h)", commands[i].line, commands[i].data));
      commands[i].leaves_open = in_event || payload_left > 0;
    end
  endtask

  function automatic longint derive_budget();
    longint total = LATENCY + 1000;
    foreach (commands[i]) begin
      if (commands[i].kind == "B")
        total += commands[i].idle + 1 + (commands[i].ends_event ? SCHEDULE_BOUND : 0);
      else if (commands[i].kind == "R")
        total += commands[i].idle + commands[i].cycles + 3;
      else
        total += commands[i].cycles;
    end
    total += config_headers * (LATENCY + SCHEDULE_BOUND);
    return backpressure ? 3 * total + PROGRESS_LIMIT : total + PROGRESS_LIMIT;
  endfunction

  function automatic string header_differences(logic [63:0] actual, logic [63:0] expected);
    string text = "";
    if (actual[55:40] !== expected[55:40])
      text = {text, $sformatf("; hit count (bits 55:40) is %0d, expected %0d", actual[55:40], expected[55:40])};
    if (actual[39:32] !== expected[39:32])
      text = {text, $sformatf("; error count (bits 39:32) is %0d, expected %0d", actual[39:32], expected[39:32])};
    if (actual[26:24] !== expected[26:24])
      text = {text, $sformatf("; ring count (bits 26:24) is %0d, expected %0d", actual[26:24], expected[26:24])};
    if (actual[23:0] !== expected[23:0])
      text = {text, $sformatf("; event identifier (bits 23:0) is %06h, expected %06h", actual[23:0], expected[23:0])};
    if ({actual[63:56], actual[31:27]} !== {expected[63:56], expected[31:27]})
      text = {text, "; bits 63:56 or 31:27, which must be zero, differ"};
    return text;
  endfunction

  // per-cycle work

  // every frame sent, no event or packet open, ports and rst_n quiet
  function automatic bit block_idle();
    bit frame_open = word_index > 0 && !expected_last[word_index - 1];
    return rst_n && quiet_edges >= IDLE_EDGES && !stream_open && pending.size() == 0 && !frame_open;
  endfunction

  task automatic sample();
    sampled_in_ready = in_ready;
    sampled_out_valid = out_valid;
    sampled_out_data = out_data;
    sampled_out_last = out_last;
    if (!reset_seen)
      return;

    if ($isunknown({in_ready, out_valid, out_last}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b out_last %b", in_ready, out_valid, out_last));
    if (out_valid === 1'b1 && $isunknown(out_data))
      fail($sformatf("unknown out_data %h while out_valid is high", out_data));

    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0 || out_last !== 1'b0))
      fail($sformatf("in_ready %b out_valid %b out_last %b while rst_n is low", in_ready, out_valid, out_last));
    if (rst_n && edges_since_release < 3 && in_ready !== 1'b0)
      fail($sformatf("in_ready high %0d rising edges after rst_n rose", edges_since_release));
    if (block_idle() && in_ready !== 1'b1)
      fail($sformatf("in_ready low while the block is idle, after %0d quiet edges", quiet_edges));

    if (word_held) begin
      if (out_valid !== 1'b1)
        fail($sformatf("out_valid fell before word %0d was taken", word_index));
      if (out_data !== held_data || out_last !== held_last)
        fail($sformatf("word %0d changed before it was taken: %h last %b, then %h last %b", word_index, held_data, held_last, out_data, out_last));
    end
    if (out_valid === 1'b1 && word_index >= expected_word.size())
      fail($sformatf("extra word %h last %b after the %0d expected words", out_data, out_last, expected_word.size()));
  endtask

  task automatic pair_header(logic [23:0] event_id);
    int match = -1;
    pending_t entry;
    longint latency;
    bit counted;
    string remark;
    foreach (pending[i]) begin
      if (pending[i].event_id == event_id && match < 0)
        match = i;
    end
    if (match < 0)
      fail($sformatf("frame with id %06h has no accepted end word waiting for it", event_id));
    if (match > 0)
      fail($sformatf("frame of event %0d (id %06h) is missing; the next frame has id %06h", pending[0].number, pending[0].event_id, event_id));
    entry = pending.pop_front();
    latency = header_edge - entry.accept_edge;

    // Only the bench can delay a frame, by holding out_ready low at an edge
    // after the east port was last idle with out_ready high and before the
    // frame's release edge. Such a frame may come late, and is then left out
    // of the figures. Low out_ready at the release edge itself cannot delay
    // the header.
    if (latency < LATENCY)
      fail($sformatf("frame of event %0d (id %06h) came after %0d edges, before its release", entry.number, event_id, latency));
    if (latency > LATENCY && !entry.exempt)
      fail($sformatf("frame of event %0d (id %06h) came after %0d edges, not %0d", entry.number, event_id, latency, LATENCY));
    counted = latency == LATENCY;
    remark = counted ? "" : " (held by back-pressure)";
    $display("LATENCY event=%0d id=%06h cycles=%0d%s", entry.number, event_id, latency, remark);
    if (counted) begin
      if (latency_count == 0 || latency < latency_min)
        latency_min = latency;
      if (latency_count == 0 || latency > latency_max)
        latency_max = latency;
      latency_count++;
    end
  endtask

  task automatic clock_edge();
    bit out_fire;
    edge_count++;
    if (rst_n && edges_since_release < 1000)
      edges_since_release++;

    // input beat
    if (in_valid && sampled_in_ready === 1'b1) begin
      command_t command = commands[current_command];
      beat_taken = 1'b1;
      idle_edges = 0;
      stream_open = command.leaves_open;
      if (command.ends_event) begin
        pending.push_back('{number: end_number, event_id: command.event_id, accept_edge: edge_count, exempt: 1'b0});
        end_edges.push_back(edge_count);
        end_number++;
        if (backpressure && $urandom_range(1, 0) == 1) begin
          forced_release.push_back(edge_count + LATENCY);
          forced_count++;
        end
      end
    end

    // output word
    out_fire = sampled_out_valid === 1'b1 && out_ready;
    if (sampled_out_valid === 1'b1 && header_edge < 0 && (word_index == 0 || expected_last[word_index - 1]))
      header_edge = edge_count;
    if (out_fire) begin
      bit header = word_index == 0 || expected_last[word_index - 1];
      if (sampled_out_data !== expected_word[word_index] || sampled_out_last !== expected_last[word_index])
        fail($sformatf("word %0d (frame %0d%s) is %h last %b, expected %h last %b%s", word_index, frame_index,
                       header ? ", header" : "", sampled_out_data, sampled_out_last, expected_word[word_index],
                       expected_last[word_index], header ? header_differences(sampled_out_data, expected_word[word_index]) : ""));
      if (header)
        pair_header(sampled_out_data[23:0]);
      if (expected_last[word_index]) begin
        header_edge = -1;
        frame_index++;
      end
      word_index++;
      last_transfer_edge = edge_count;
      idle_edges = 0;
    end
    if (!rst_n || in_valid || out_fire)
      quiet_edges = 0;
    else
      quiet_edges++;
    word_held = sampled_out_valid === 1'b1 && !out_ready;
    if (!out_ready)
      ready_low_edges++;
    if (word_held)
      waiting_edges++;
    held_data = sampled_out_data;
    held_last = sampled_out_last;

    // east port history for the latency rule
    if (sampled_out_valid !== 1'b1 && out_ready)
      stalled_since_quiet = 1'b0;
    else if (!out_ready)
      stalled_since_quiet = 1'b1;
    foreach (pending[i]) begin
      if (pending[i].accept_edge + LATENCY - 1 == edge_count)
        pending[i].exempt = stalled_since_quiet;
    end

    // watchdog
    if ((presenting && !beat_taken) || (draining && word_index < expected_word.size()))
      idle_edges++;
    else
      idle_edges = 0;
    if (idle_edges > PROGRESS_LIMIT)
      fail($sformatf("no progress for %0d edges (in_ready %b, %0d of %0d words received)", PROGRESS_LIMIT, sampled_in_ready,
                     word_index, expected_word.size()));
    if (edge_count > cycle_budget)
      fail($sformatf("run exceeded its budget of %0d edges", cycle_budget));
  endtask

  task automatic drive_out_ready();
    longint next_edge = edge_count + 1;
    logic level;
    if (!backpressure) begin
      out_ready = 1'b1;
      return;
    end

    // free, random and blocked stretches
    if (phase_left == 0) begin
      phase = $urandom_range(2, 0);
      case (phase)
        0: phase_left = $urandom_range(3000, 500);
        1: phase_left = $urandom_range(2000, 200);
        default: phase_left = $urandom_range(6000, 50);
      endcase
    end
    phase_left--;
    case (phase)
      0: level = 1'b1;
      1: level = 1'($urandom_range(1, 0));
      default: level = 1'b0;
    endcase

    // ready 1, 0, 1 around some predicted release edges
    while (forced_release.size() > 0 && forced_release[0] < next_edge - 1)
      void'(forced_release.pop_front());
    foreach (forced_release[i]) begin
      if (forced_release[i] == next_edge - 1 || forced_release[i] == next_edge + 1)
        level = 1'b1;
    end
    foreach (forced_release[i]) begin
      if (forced_release[i] == next_edge)
        level = 1'b0;
    end
    out_ready = level;
  endtask

  task automatic step();
    @(negedge clk);
    sample();
    @(posedge clk);
    clock_edge();
    #(period_ns / 4.0);
    drive_out_ready();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      in_data = {$urandom, $urandom};
      step();
    end
  endtask

  // Asserted a little after the drive point, away from both clock edges.
  // Every event accepted so far and every frame not yet started is discarded.
  task automatic assert_reset();
    #(period_ns / 10.0);
    rst_n = 1'b0;
    in_valid = 1'b0;
    reset_seen = 1'b1;
    edges_since_release = 0;
    stream_open = 1'b0;
    pending.delete();
    forced_release.delete();
    word_held = 1'b0;
    header_edge = -1;
    stalled_since_quiet = 1'b0;
    if (word_index > 0 && !expected_last[word_index - 1]) begin
      $display("note: reset cut the frame at word %0d; its remaining words are skipped", word_index);
      while (!expected_last[word_index])
        word_index++;
      word_index++;
      frame_index++;
    end
  endtask

  task automatic run_commands();
    foreach (commands[i]) begin
      current_command = i;
      in_valid = 1'b0;
      idle(commands[i].idle);
      if (commands[i].kind == "B") begin
        in_data = commands[i].data;
        in_valid = 1'b1;
        presenting = 1'b1;
        beat_taken = 1'b0;
        while (!beat_taken)
          step();
        presenting = 1'b0;
        in_valid = 1'b0;
      end else if (commands[i].kind == "R") begin
        assert_reset();
        idle(commands[i].cycles);
        rst_n = 1'b1;
      end else begin
        idle(commands[i].cycles);
      end
    end
  endtask

  task automatic drain();
    longint end_of_drain = edge_count + 64;
    if (end_edges.size() > 0 && end_edges[$] + LATENCY + 64 > end_of_drain)
      end_of_drain = end_edges[$] + LATENCY + 64;
    draining = 1'b1;
    in_valid = 1'b0;
    while (word_index < expected_word.size() || edge_count < end_of_drain || edge_count < last_transfer_edge + 64) begin
      idle(1);
      if (!backpressure && edge_count > end_of_drain && word_index < expected_word.size())
        fail($sformatf("%0d of %0d expected words never came", expected_word.size() - word_index, expected_word.size()));
    end
  endtask

  function automatic longint largest_spacing(int first);
    longint interval = 0;
    for (int i = first; i < end_edges.size(); i++) begin
      if (end_edges[i] - end_edges[i - 1] > interval)
        interval = end_edges[i] - end_edges[i - 1];
    end
    return interval;
  endfunction

  task automatic report();
    if (latency_count == 0)
      fail("no frame was measured for latency");
    if (backpressure)
      $display("out_ready low on %0d edges, a word waited on %0d, %0d release edges forced low", ready_low_edges, waiting_edges,
               forced_count);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (end_edges.size() <= SETTLING_EVENTS + 1)
        fail($sformatf("%0d end words are too few for the event interval", end_edges.size()));
      $display("FIGURE event_interval_cycles %0d", largest_spacing(SETTLING_EVENTS + 1));
    end

    // long events stream in for longer than S, so every spacing counts
    if (test_name == "long_events") begin
      longint interval;
      if (end_edges.size() < 2)
        fail($sformatf("%0d end words are too few for the event interval", end_edges.size()));
      interval = largest_spacing(1);
      $display("largest end-beat spacing %0d cycles", interval);
      if (interval > REQUIRED_INTERVAL)
        fail($sformatf("event interval %0d exceeds %0d", interval, REQUIRED_INTERVAL));
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() == 0)
      fail("+cases= names no folder");
    if (case_folder.getc(case_folder.len() - 1) != "/")
      case_folder = {case_folder, "/"};

    read_stimulus({case_folder, test_name, ".in"});
    read_expected({case_folder, test_name, ".out"});
    decode_stimulus();
    cycle_budget = derive_budget();
    $display("tanzanite_tb: test %s, %0d commands, %0d frames, period %0.3f ns, seed %0d, budget %0d edges, back-pressure %0d, cases in %s",
             test_name, commands.size(), expected_frames, period_ns, seed, cycle_budget, backpressure, case_folder);

    @(posedge clk);
    #(period_ns / 4.0);
    assert_reset();
    idle(RESET_CYCLES);
    rst_n = 1'b1;

    run_commands();
    drain();
    report();
    $display("BENCH PASS");
    $finish;
  end

endmodule
