`timescale 1ns / 1ps

module reset_scan_tb;

  localparam int LATENCY = 4608;
  localparam int START_RESET_EDGES = 8;
  localparam int RESET_EDGES = 2;
  localparam int SETTLE_EDGES = 300;
  localparam int TAKE_LIMIT = 20000;
  localparam int FRAME_SLACK = 200;
  localparam int RING_HITS = 40;
  localparam logic [23:0] EVENT_ID = 24'h5a0c31;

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

  real function_period_ns = 5.88;
  real shift_period_ns = 20.0;
  real period_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", function_period_ns));
    period_ns = function_period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  string test_name = "";
  bit passed = 1'b0;
  string failure = "a check of the RTL stopped the run";
  int edges = 0;
  bit reset_seen = 1'b0;

  // words taken at the east port, with the edge of each
  logic [63:0] words[$];
  bit word_last[$];
  int word_edge[$];

  // configuration beats of the case, each with the target of its packet
  logic [63:0] config_beat[$];
  int config_idle[$];
  int config_target[$];

  logic [63:0] event_beats[$];

  task automatic fail(string message);
    failure = message;
    $fatal(1, "reset_scan_tb: %s", message);
  endtask

  // The verdict is the last line of the log. A run that a check of the RTL
  // stops before the bench's end gets a failing one too.
  final begin
    if (!passed)
      $display("%s FAIL at edge %0d: %s", test_name.toupper(), edges, failure);
  end

  bit reset_at_edge = 1'b0;

  always @(posedge clk) begin
    edges++;
    reset_at_edge = rst_n === 1'b0;
    if (reset_at_edge)
      reset_seen = 1'b1;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words.push_back(out_data);
      word_last.push_back(out_last);
      word_edge.push_back(edges);
    end
  end

  // outputs after the first reset, seen where the next rising edge takes them
  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({in_ready, out_valid, out_last}))
        fail($sformatf("unknown control output: in_ready %b out_valid %b out_last %b", in_ready, out_valid, out_last));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("unknown out_data %h while out_valid is high", out_data));
      if (reset_at_edge && rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b out_valid %b while rst_n is low", in_ready, out_valid));
    end
  end

  // driven at falling edges, with random data while in_valid is low
  task automatic idle(int count);
    repeat (count) begin
      in_valid = 1'b0;
      in_data = {$urandom, $urandom};
      @(negedge clk);
    end
  endtask

  // returns the edge that took the beat
  task automatic send(logic [63:0] beat, output int taken_edge);
    bit taken;
    int waited = 0;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      taken = in_ready === 1'b1;
      @(negedge clk);
      if (++waited > TAKE_LIMIT)
        fail($sformatf("beat %016h not taken after %0d edges", beat, TAKE_LIMIT));
    end while (!taken);
    taken_edge = edges;
    in_valid = 1'b0;
    in_data = {$urandom, $urandom};
  endtask

  task automatic reset(int count);
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (count) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the configuration packets ahead of the case's first event
  task automatic read_configuration(string path);
    int file;
    int line_number = 0;
    int payload_left = 0;
    int target = 0;
    int count;
    logic [63:0] beat;
    string line;
    string command;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line == "\n" || line[0] == "#")
        continue;
      if ($sscanf(line, "%s", command) != 1)
        continue;
      if (command != "B" || $sscanf(line, "B %d %h", count, beat) != 2)
        fail($sformatf("%s line %0d cannot be read ahead of the first event: %s", path, line_number, line));
      if (payload_left > 0) begin
        payload_left--;
      end else begin
        logic [31:0] word0 = beat[31:0];
        logic [31:0] word1 = beat[63:32];
        if (word0[31:29] == 3'd2 || word1[31:29] == 3'd2)
          break;
        if (word0[31:29] == 3'd4) begin
          payload_left = int'(word0[10:0]);
          target = int'(word0[27:26]);
        end else if (word1[31:29] == 3'd4) begin
          payload_left = int'(word1[10:0]);
          target = int'(word1[27:26]);
        end else begin
          fail($sformatf("%s line %0d is neither a packet header nor payload: %s", path, line_number, line));
        end
      end
      config_beat.push_back(beat);
      config_idle.push_back(count);
      config_target.push_back(target);
    end
    $fclose(file);
    if (payload_left != 0 || config_beat.size() == 0)
      fail($sformatf("%s holds no complete configuration ahead of its first event", path));
    if (!(0 inside {config_target}))
      fail($sformatf("%s writes no weights ahead of its first event", path));
  endtask

  // Weights are kept through a reset, while the descriptors and the control
  // registers return to their reset values.
  task automatic configure(bit with_weights);
    int taken_edge;
    foreach (config_beat[i]) begin
      if (config_target[i] == 0 && !with_weights)
        continue;
      idle(config_idle[i]);
      send(config_beat[i], taken_edge);
    end
  endtask

  // one ring of hits in row order, two hits a beat, between a start and an end word
  task automatic build_event();
    int center_row = 64;
    int center_column = 64;
    int radius = 45;
    int row [RING_HITS];
    int column [RING_HITS];
    int tot [RING_HITS];
    logic [31:0] hit [RING_HITS];
    void'($value$plusargs("ring_row=%d", center_row));
    void'($value$plusargs("ring_column=%d", center_column));
    void'($value$plusargs("ring_radius=%d", radius));
    if (center_row - radius < 0 || center_row + radius > 127 || center_column - radius < 0 || center_column + radius > 127)
      fail("the ring must lie inside the plane");
    for (int i = 0; i < RING_HITS; i++) begin
      real angle = 2.0 * 3.14159265358979 * i / RING_HITS;
      row[i] = $rtoi(center_row + radius * $sin(angle) + 0.5);
      column[i] = $rtoi(center_column + radius * $cos(angle) + 0.5);
      tot[i] = 40 + (i * 37) % 160;
    end
    for (int i = 1; i < RING_HITS; i++) begin
      for (int j = i; j > 0 && row[j - 1] > row[j]; j--) begin
        int held_row = row[j];
        int held_column = column[j];
        row[j] = row[j - 1];
        column[j] = column[j - 1];
        row[j - 1] = held_row;
        column[j - 1] = held_column;
      end
    end
    for (int i = 0; i < RING_HITS; i++)
      hit[i] = {3'd1, 6'd0, row[i][6:0], 1'b0, column[i][6:0], tot[i][7:0]};
    event_beats.push_back({32'd0, 3'd2, 5'd0, EVENT_ID});
    for (int i = 0; i < RING_HITS; i += 2)
      event_beats.push_back({hit[i + 1], hit[i]});
    event_beats.push_back({32'd0, 3'd3, 29'd0});
  endtask

  // at full rate; returns the edge that took the end word
  task automatic send_event(output int end_edge);
    foreach (event_beats[i])
      send(event_beats[i], end_edge);
  endtask

  // the frame of the event whose end word was taken at end_edge
  task automatic receive_frame(int end_edge, int first_word, output logic [63:0] frame[$]);
    int index = first_word;
    frame.delete();
    while (edges < end_edge + LATENCY + FRAME_SLACK && !(words.size() > index && word_last[index])) begin
      if (words.size() > index)
        index++;
      else
        idle(1);
    end
    if (words.size() <= first_word)
      fail($sformatf("no frame for the end word taken at edge %0d", end_edge));
    if (word_edge[first_word] - end_edge != LATENCY)
      fail($sformatf("frame header came %0d edges after its end word, not %0d", word_edge[first_word] - end_edge, LATENCY));
    if (words[first_word][23:0] !== EVENT_ID)
      fail($sformatf("frame header %016h does not carry the event identifier %06h", words[first_word], EVENT_ID));
    for (index = first_word; index < words.size(); index++) begin
      frame.push_back(words[index]);
      if (word_last[index])
        break;
    end
    if (index == words.size())
      fail($sformatf("the frame of the end word taken at edge %0d has no last word", end_edge));
    if (index != words.size() - 1)
      fail($sformatf("%0d words follow the frame of the end word taken at edge %0d", words.size() - 1 - index, end_edge));
  endtask

  task automatic quiet();
    int words_before = words.size();
    idle(SETTLE_EDGES);
    if (words.size() != words_before)
      fail($sformatf("%0d words left after the last frame", words.size() - words_before));
  endtask

  function automatic string frame_text(logic [63:0] frame[$]);
    string text = "";
    foreach (frame[i])
      text = {text, $sformatf(" %016h", frame[i])};
    return text;
  endfunction

  task automatic compare_frames(logic [63:0] reference[$], logic [63:0] frame[$], string after);
    bit same = frame.size() == reference.size();
    foreach (frame[i])
      same &= i < reference.size() && frame[i] === reference[i];
    if (!same)
      fail($sformatf("the frame after %s differs from the frame before it:%s, expected%s", after, frame_text(frame),
                     frame_text(reference)));
  endtask

  // Groups of reset points FIRST:STEP:COUNT, separated by commas, in edges
  // after the edge that took the end word.
  task automatic read_reset_points(string text, output int points[$]);
    int start = 0;
    points.delete();
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        string group = text.substr(start, position - 1);
        int first;
        int step;
        int count;
        if ($sscanf(group, "%d:%d:%d", first, step, count) != 3 || first < 1 || step < 0 || count < 1)
          fail($sformatf("reset group '%s' is not FIRST:STEP:COUNT", group));
        for (int point = 0; point < count; point++)
          points.push_back(first + point * step);
        start = position + 1;
      end
    end
    foreach (points[i])
      if (points[i] + RESET_EDGES + SETTLE_EDGES >= LATENCY)
        fail($sformatf("reset point %0d does not come before its frame", points[i]));
  endtask

  // A reset before the event's frame leaves, at every point of a sweep across
  // the event's schedule. Each reset is followed by idle edges and by the
  // descriptors and control registers written again.
  task automatic drain_reset();
    string groups = "146:22:26,147:22:26,700:59:23";
    int points[$];
    int end_edge;
    int words_before;
    logic [63:0] reference[$];
    logic [63:0] frame[$];

    void'($value$plusargs("resets=%s", groups));
    read_reset_points(groups, points);

    configure(1'b1);
    send_event(end_edge);
    receive_frame(end_edge, 0, reference);
    $display("frame before the resets:%s", frame_text(reference));

    foreach (points[point]) begin
      int reset_edge = points[point];
      words_before = words.size();
      configure(1'b0);
      send_event(end_edge);
      while (edges < end_edge + reset_edge)
        idle(1);
      $display("reset %0d edges after the end word: rst_n low at edges %0d to %0d", reset_edge, edges + 1, edges + RESET_EDGES);
      reset(RESET_EDGES);
      idle(SETTLE_EDGES);
      if (words.size() != words_before)
        fail($sformatf("%0d words left although the reset came %0d edges after the end word", words.size() - words_before,
                       reset_edge));
    end

    configure(1'b0);
    send_event(end_edge);
    receive_frame(end_edge, words.size(), frame);
    compare_frames(reference, frame, "the resets");
    quiet();
    $display("%0d resets, %0d edges, the frame after them matches", points.size(), edges);
  endtask

  // Registers start from whatever the simulator gives them, the clock runs
  // with rst_n high, and only then comes the first reset.
  task automatic power_up();
    int power_edges = 2;
    int words_before;
    void'($value$plusargs("edges=%d", power_edges));
    if (power_edges < 1)
      fail("+edges must be at least 1");
    while (edges < power_edges)
      idle(1);
    $display("reset after %0d edges: rst_n low at edges %0d to %0d", power_edges, edges + 1, edges + RESET_EDGES);
    words_before = words.size();
    reset(RESET_EDGES);
    idle(SETTLE_EDGES);
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready is %b %0d edges after the reset", in_ready, SETTLE_EDGES));
    if (words.size() != words_before)
      fail($sformatf("%0d words left after the reset", words.size() - words_before));
    $display("%0d edges before the reset, %0d edges in all", power_edges, edges);
  endtask

  // A scan shift at 50 MHz after an event, then the reset sequence. In a
  // netlist the shift loads the memory wrappers' access flags from scan_in,
  // so the weights are written again after it.
  task automatic shift_reset();
    int rounds = 3;
    int shift_edges = 100;
    int end_edge;
    int words_before;
    logic [63:0] reference[$];
    logic [63:0] frame[$];

    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("shift_edges=%d", shift_edges));

    configure(1'b1);
    send_event(end_edge);
    receive_frame(end_edge, 0, reference);
    $display("frame before the shifts:%s", frame_text(reference));

    for (int round = 0; round < rounds; round++) begin
      words_before = words.size();

      // shift
      $display("shift %0d: scan_en high at edges %0d to %0d, rst_n low at edges %0d to %0d", round + 1, edges + 1,
               edges + shift_edges, edges + shift_edges + 1, edges + shift_edges + RESET_EDGES);
      in_valid = 1'b0;
      scan_en = 1'b1;
      period_ns = shift_period_ns;
      repeat (shift_edges) begin
        scan_in = $urandom;
        @(negedge clk);
      end

      // scan_en falls and rst_n follows in the same low phase, so no capture edge comes between
      scan_en = 1'b0;
      scan_in = '0;
      period_ns = function_period_ns;
      #(period_ns / 8.0);
      reset(RESET_EDGES);
      idle(SETTLE_EDGES);
      if (words.size() != words_before)
        fail($sformatf("%0d words left during the shift and the reset", words.size() - words_before));

      configure(1'b1);
      send_event(end_edge);
      receive_frame(end_edge, words.size(), frame);
      compare_frames(reference, frame, $sformatf("shift %0d", round + 1));
      quiet();
      $display("shift %0d and its reset done, the frame after them matches", round + 1);
    end
    $display("%0d shifts, %0d edges", rounds, edges);
  endtask

  string case_name = "tests/cases/sparse.in";
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_configuration(case_name);
    build_event();
    $display("reset_scan_tb: test %s, %0d configuration beats from %s, %0d event beats, seed %0d", test_name,
             config_beat.size(), case_name, event_beats.size(), seed);

    if (test_name != "power_up") begin
      rst_n = 1'b0;
      repeat (START_RESET_EDGES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      idle(SETTLE_EDGES);
    end else begin
      @(negedge clk);
    end

    if (test_name == "drain_reset")
      drain_reset();
    else if (test_name == "power_up")
      power_up();
    else if (test_name == "shift_reset")
      shift_reset();
    else
      fail($sformatf("unknown test %s", test_name));

    passed = 1'b1;
    $display("%s PASS", test_name.toupper());
    $finish;
  end

endmodule
