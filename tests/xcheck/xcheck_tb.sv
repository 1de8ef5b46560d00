`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 6.45;
  localparam int RESET_CYCLES = 4;
  localparam int UNKNOWN_CYCLES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic [63:0] in_data = 'x;
  logic in_valid = 1'bx;
  logic out_ready = 1'bx;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  string case_name;
  int case_file;
  int line_number = 0;
  int cycles = 0;
  int edges = 0;
  bit checking = 1'b0;
  int beats = 0;
  int words = 0;
  int frames = 0;
  int minimum_frames = 0;
  int errors;
  logic [31:0] ready_state = 32'h1f2e3d4c;

  // unknown values are counted for each output, and reported at the end
  localparam int OUTPUTS = 5;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"in_ready", "out_valid", "out_last", "out_data while out_valid is high", "scan_out"};
  int unknown_edges [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  logic [15:0] unknown_chains = '0;

  function automatic void note(int output_index, bit unknown);
    if (unknown) begin
      if (unknown_edges[output_index] == 0)
        first_unknown[output_index] = edges;
      last_unknown[output_index] = edges;
      unknown_edges[output_index]++;
    end
  endfunction

  task automatic fail(string message);
    $display("XCHECK FAIL at edge %0d: %s", edges, message);
    $fatal(1, "xcheck_tb: check failed");
  endtask

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0)
      checking <= 1'b1;
  end

  // every output is registered, so its value at the falling edge is the one
  // that the next rising edge sees; out_ready is low in about one cycle of four
  always @(negedge clk) begin
    if (rst_n !== 1'bx) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      out_ready = ready_state[1:0] != 2'b00;
    end
    if (checking) begin
      note(0, $isunknown(in_ready));
      note(1, $isunknown(out_valid));
      note(2, $isunknown(out_last));
      note(3, out_valid === 1'b1 && $isunknown(out_data));
      note(4, $isunknown(scan_out));
      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain]))
          unknown_chains[chain] = 1'b1;
      if (out_valid === 1'b1 && out_ready) begin
        words++;
        if (out_last === 1'b1)
          frames++;
      end
    end
  end

  // idle input data is unknown, so that nothing may depend on it
  task automatic idle(int count);
    in_valid = 1'b0;
    in_data = 'x;
    for (int cycle = 0; cycle < count && edges < cycles; cycle++)
      @(negedge clk);
  endtask

  // called at a falling edge, where in_ready tells whether the next rising
  // edge takes the beat
  task automatic send(logic [63:0] beat);
    bit taken;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      taken = in_ready === 1'b1;
      @(negedge clk);
    end while (!taken && edges < cycles);
    if (taken)
      beats++;
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  task automatic reset(int count);
    rst_n = 1'b0;
    repeat (count) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // commands of a test case, as the testbench reads them
  task automatic replay();
    string line;
    string command;
    int count;
    int length;
    logic [63:0] beat;

    while (edges < cycles) begin
      if ($fgets(line, case_file) == 0)
        return;
      line_number++;
      if (line.len() == 0 || line == "\n" || line[0] == "#")
        continue;
      if ($sscanf(line, "%s", command) != 1)
        continue;
      if (command == "B") begin
        if ($sscanf(line, "B %d %h", count, beat) != 2)
          fail($sformatf("%s line %0d cannot be read: %s", case_name, line_number, line));
        idle(count);
        send(beat);
      end else if (command == "R") begin
        if ($sscanf(line, "R %d %d", count, length) != 2)
          fail($sformatf("%s line %0d cannot be read: %s", case_name, line_number, line));
        idle(count);
        reset(length);
      end else if (command == "P") begin
        if ($sscanf(line, "P %d", count) != 1)
          fail($sformatf("%s line %0d cannot be read: %s", case_name, line_number, line));
        idle(count);
      end else begin
        fail($sformatf("%s line %0d has an unknown command: %s", case_name, line_number, line));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=FILE");
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      fail("no +cycles=N");
    void'($value$plusargs("frames=%d", minimum_frames));
    case_file = $fopen(case_name, "r");
    if (case_file == 0)
      fail($sformatf("cannot open %s", case_name));

    // everything starts unknown, inputs included
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    in_valid = 1'b0;
    scan_in = '0;
    reset(RESET_CYCLES);

    replay();
    idle(cycles);
    $fclose(case_file);

    $display("%0d edges, %0d beats sent from %s (%0d lines), %0d words in %0d frames received",
             edges, beats, case_name, line_number, words, frames);
    errors = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_edges[output_index] != 0) begin
        $display("UNKNOWN %s at %0d edges, from edge %0d to edge %0d", OUTPUT_NAME[output_index],
                 unknown_edges[output_index], first_unknown[output_index], last_unknown[output_index]);
        errors++;
      end
    end
    if (unknown_chains != 0)
      $display("UNKNOWN scan_out of chains %b (chain 0 on the right)", unknown_chains);
    if (errors != 0)
      fail($sformatf("%0d outputs were unknown after reset", errors));
    if (frames < minimum_frames)
      fail($sformatf("only %0d frames, %0d expected", frames, minimum_frames));
    $display("XCHECK PASS");
    $finish;
  end

endmodule
