`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MARKER_BITS = 16;
  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire [63:0] out_data;
  wire out_valid;
  wire out_last;

  tanzanite dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(64'd0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [MAX_LENGTH-1:0] has_reset [CHAINS];
  int longest = 0;
  int errors = 0;

  // for each chain and load, a marker with the chain number and then a
  // pseudo-random sequence
  logic [MAX_LENGTH+EXTRA_SHIFTS:0] pattern [CHAINS];
  logic [MAX_LENGTH+EXTRA_SHIFTS:0] observed [CHAINS];
  logic [MAX_LENGTH-1:0] reset_image [CHAINS];

  task automatic fail(string message);
    $display("SCAN FAIL: %s", message);
    $fatal(1, "scan_tb: check failed");
  endtask

  task automatic read_chains();
    string file_name;
    int file;
    int chain;
    int count;
    int parity;
    logic [MAX_LENGTH-1:0] mask;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", file_name))
      fail("no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", file_name));
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %b\n", chain, count, parity, mask) != 4)
        fail($sformatf("%s: line %0d cannot be read", file_name, line + 1));
      if (chain < 0 || chain >= CHAINS || seen[chain])
        fail($sformatf("%s: line %0d names chain %0d", file_name, line + 1, chain));
      if (count < 1 || count > MAX_LENGTH)
        fail($sformatf("%s: chain %0d has %0d flops", file_name, chain, count));
      seen[chain] = 1'b1;
      length[chain] = count;
      inverted[chain] = parity[0];
      has_reset[chain] = mask;
      if (count > longest)
        longest = count;
    end
    $fclose(file);
  endtask

  function automatic void make_patterns(int pass);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193) ^ (pass * 32'h7f4a7c15);
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_SHIFTS; bit_index++) begin
        if (bit_index < MARKER_BITS) begin
          pattern[chain][bit_index] = bit_index < 8 ? 1'b1 : chain[bit_index - 8] ^ pass[0];
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endfunction

  // called at a falling edge: scan_out is sampled and scan_in changes there,
  // so that observed[t] is the chain output after t shift edges
  task automatic shift(int edges);
    for (int step = 0; step <= edges; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][step] = scan_out[chain];
      if (step < edges) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][step];
        @(negedge clk);
      end
    end
  endtask

  // where the chain really ends, when the data does not match: the first
  // offset from which the whole rest of the output is the pattern
  function automatic int measured_length(int chain, int edges);
    for (int offset = 0; offset + MARKER_BITS <= edges; offset++) begin
      bit found;
      found = 1'b1;
      for (int step = offset; step <= edges && found; step++)
        if (observed[chain][step] !== (pattern[chain][step - offset] ^ inverted[chain]))
          found = 1'b0;
      if (found)
        return offset;
    end
    return -1;
  endfunction

  task automatic check_shift(string phase, int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      int first_wrong = -1;
      for (int step = length[chain]; step <= edges; step++) begin
        if (observed[chain][step] !== (pattern[chain][step - length[chain]] ^ inverted[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = step - length[chain];
        end
      end
      if (wrong != 0) begin
        $display("SCAN ERROR: %s, chain %0d: %0d of %0d bits wrong, first at shifted bit %0d; netlist length %0d, pattern out after %0d edges",
                 phase, chain, wrong, edges - length[chain] + 1, first_wrong, length[chain],
                 measured_length(chain, edges));
        errors++;
      end
    end
  endtask

  initial begin
    int edges;
    int known;
    int changed;
    int resettable;

    read_chains();
    edges = longest + EXTRA_SHIFTS;

    // reset with the chains idle
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // first load: the reset state comes out ahead of the pattern
    @(negedge clk);
    scan_en = 1'b1;
    make_patterns(0);
    shift(edges);
    check_shift("shift after reset", edges);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAX_LENGTH; position++)
        reset_image[chain][position] = position < length[chain] ? observed[chain][position] : 1'b0;

    // one capture edge in function mode, with rst_n high
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    // second load: the captured state comes out ahead of a new pattern
    make_patterns(1);
    shift(edges);
    check_shift("shift after capture", edges);

    // a capture that asserted the internal reset would leave every flop with a
    // reset at its reset value
    resettable = 0;
    changed = 0;
    known = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (!$isunknown(observed[chain][position]))
          known++;
        if (has_reset[chain][position]) begin
          resettable++;
          if (reset_image[chain][position] === 1'bx || reset_image[chain][position] === 1'bz)
            fail($sformatf("chain %0d, the flop out after %0d edges has a reset but is unknown after it", chain, position));
          if (observed[chain][position] !== reset_image[chain][position])
            changed++;
        end
      end
    end
    $display("capture: %0d of %0d flops with a reset differ from their reset value, %0d captured bits known",
             changed, resettable, known);
    if (resettable == 0)
      fail("the chains hold no flip-flop with a reset");
    if (changed * 8 < resettable)
      fail("the capture left the flops with a reset at their reset values, as an internal reset would");

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, shifted in and out twice", chain, length[chain]);
    if (errors != 0)
      fail($sformatf("%0d chain shifts went wrong", errors));
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD_NS * (3 * MAX_LENGTH + 1000));
    fail("watchdog");
  end

endmodule
