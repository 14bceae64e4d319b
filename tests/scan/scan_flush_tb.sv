// ============================================================================
// scan_flush_tb.sv
// Scan shift flush of a final netlist
// ============================================================================

module scan_flush_tb;

  parameter int CHAINS = 2;
  parameter int INPUTS = 1;
  parameter int WINDOW = 256;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] stimulus;

  scan_flush_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .stimulus (stimulus)
  );

  // Chain table and results
  int                length [CHAINS];
  logic              invert [CHAINS];
  int                checked [CHAINS];
  int                errors [CHAINS];
  int                unknown [CHAINS];
  int                first_error [CHAINS];

  // Bits shifted in, one word a cycle
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] word;
  logic              expected;

  string             chain_file;
  integer            handle;
  int                chain;
  int                chain_length;
  int                chain_parity;
  int                cycles;
  int unsigned       seed;
  logic [31:0]       random_state;

  // Local xorshift, so that both simulators see the same streams
  task automatic next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
  endtask

  initial begin
    clock    = 1'b0;
    scan_in  = '0;
    stimulus = '0;
    seed     = 1;

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FLUSH ERROR no +chains= file");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("FLUSH ERROR cannot open %s", chain_file);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index]      = -1;
      invert[index]      = 1'b0;
      checked[index]     = 0;
      errors[index]      = 0;
      unknown[index]     = 0;
      first_error[index] = -1;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        invert[chain] = chain_parity[0];
      end
    end
    $fclose(handle);

    cycles = WINDOW;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] + WINDOW > cycles) begin
        cycles = length[index] + WINDOW;
      end
    end
    sent = new[cycles];

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each chain gets its own random bits and the functional inputs
    // toggle at random, so a swapped chain or a flop that still captures D
    // shows up as a mismatch
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int index = 0; index < CHAINS; index++) begin
        if (length[index] >= 0 && cycle >= length[index]) begin
          word     = sent[cycle - length[index]];
          expected = word[index] ^ invert[index];
          checked[index]++;
          if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin
            unknown[index]++;
          end
          if (scan_out[index] !== expected) begin
            errors[index]++;
            if (first_error[index] < 0) begin
              first_error[index] = cycle;
            end
          end
        end
      end

      for (int index = 0; index < CHAINS; index++) begin
        next_random();
        scan_in[index] = random_state[0];
      end
      for (int index = 0; index < INPUTS; index += 32) begin
        next_random();
        for (int bit_index = 0; bit_index < 32 && index + bit_index < INPUTS; bit_index++) begin
          stimulus[index + bit_index] = random_state[bit_index];
        end
      end
      sent[cycle] = scan_in;

      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    for (int index = 0; index < CHAINS; index++) begin
      $display("CHAIN %0d checked %0d errors %0d unknown %0d first %0d",
               index, checked[index], errors[index], unknown[index], first_error[index]);
    end
    $display("FLUSH DONE cycles %0d", cycles);
    $finish;
  end

endmodule
