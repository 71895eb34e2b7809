`timescale 1ps / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // A random head of PATTERN bits, then zeros. Once the head has passed, the flops hold
  // still, which keeps the functional logic quiet and the run short.
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN + 16;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_en = SCAN_EN;
  logic test_mode = TEST_MODE;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit stimulus [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];
  int failures;

  function automatic real lead_from_plusargs();
    real lead;
    if (!$value$plusargs("apb_lead=%f", lead)) lead = 0.0;
    return lead;
  endfunction

  real apb_lead = lead_from_plusargs();

  // Functional inputs are left open. With scan_en high every scan flop takes SI, so an
  // unknown value from them reaches a chain only through a flop that is not shifting.
  athabasca dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks
  initial begin
    #(RISE + PERIOD);
    forever begin
      core_clk = 1'b1;
      #(FALL - RISE);
      core_clk = 1'b0;
      #(PERIOD - (FALL - RISE));
    end
  end

  initial begin
    #(RISE + PERIOD - apb_lead);
    forever begin
      apb_pclk = 1'b1;
      #(FALL - RISE);
      apb_pclk = 1'b0;
      #(PERIOD - (FALL - RISE));
    end
  end

  function automatic bit known(logic value);
    return value !== 1'bx && value !== 1'bz;
  endfunction

  function automatic int first_known(int chain);
    int found = 0;
    for (int cycle = CYCLES; cycle >= 1; cycle--) begin
      if (known(observed[chain][cycle])) found = cycle;
    end
    return found;
  endfunction

  function automatic int errors_at(int chain, int delay, bit parity);
    int count = 0;
    for (int cycle = delay + 1; cycle <= CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (stimulus[chain][cycle - 1 - delay] ^ parity)) count++;
    end
    return count;
  endfunction

  // the shift that scan_out shows, whatever the netlist says
  task automatic diagnose(int chain);
    int found = -1;
    bit inverted = 1'b0;
    for (int delay = 0; delay < CYCLES - PATTERN && found < 0; delay++) begin
      if (errors_at(chain, delay, 1'b0) == 0) begin
        found = delay;
      end else if (errors_at(chain, delay, 1'b1) == 0) begin
        found = delay;
        inverted = 1'b1;
      end
    end
    if (found >= 0) begin
      $display("  scan_out[%0d] shows scan_in[%0d] after %0d cycles, %0s", chain, chain, found,
               inverted ? "inverted" : "true");
    end else if (first_known(chain) == 0) begin
      $display("  scan_out[%0d] shows no pattern from scan_in[%0d] and stays unknown", chain, chain);
    end else begin
      $display("  scan_out[%0d] shows no pattern from scan_in[%0d], first known value in cycle %0d", chain,
               chain, first_known(chain));
    end
  endtask

  initial begin
    int seed;
    int length;
    int latency;
    int errors;

    seed = 32'h5ca9;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        stimulus[chain][cycle] = cycle < PATTERN ? $random(seed) : 1'b0;
      end
    end
    $display("shifting %0d cycles of %0.0f ps, apb_pclk %0.0f ps ahead of core_clk", CYCLES, PERIOD, apb_lead);

    // Stimulus changes 0.3 of a period after each rising edge and scan_out is sampled 0.3 of
    // a period before the next, so observed[cycle] holds what edge cycle - 1 shifted out.
    #(RISE);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(0.3 * PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      #(0.4 * PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle + 1] = scan_out[chain];
      #(0.3 * PERIOD);
    end

    // Every flop starts unknown, so the first known bit at scan_out measures the length
    // on its own, and the pattern then checks order and polarity.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      latency = first_known(chain) - 1;
      errors = length < 0 ? CYCLES : errors_at(chain, length, PARITY[chain]);
      if (length < 0) begin
        $display("chain %0d: FAIL, not traced in the netlist", chain);
      end else if (latency == length && errors == 0) begin
        $display("chain %0d: PASS, %0d flops, %0s, first bit out after %0d cycles, %0d bits compared",
                 chain, length, PARITY[chain] ? "inverting" : "true", latency, CYCLES - length);
      end else begin
        $display("chain %0d: FAIL, %0d flops, %0s, first bit out after %0d cycles, %0d of %0d bits wrong",
                 chain, length, PARITY[chain] ? "inverting" : "true", latency, errors, CYCLES - length);
      end
      if (length < 0 || latency != length || errors != 0) begin
        diagnose(chain);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
