`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST + 64;

  bit clk;
  bit scan_en = 1'b1;
  bit test_mode = 1'b1;
  bit [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  // functional inputs stay open, since shift mode reads none of them
`ifdef SCAN_TOP
  spu_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ctl_rst_n (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  spu_slice dut (
    .clk       (clk),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shift clock, 10 ns
  always #5 clk = ~clk;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    return longest;
  endfunction

  // one pseudo-random sequence for each chain, x^16 + x^15 + x^13 + x^4 + 1
  function automatic bit [15:0] advance(bit [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  bit sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];
  int errors [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];

  // the offset and inversion at which the chain's output does match, if any
  function automatic string actual_shift(int chain);
    for (int offset = 1; offset < CYCLES / 2; offset++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int cycle = offset; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - offset] ^ invert[0])) match = 1'b0;
        end
        if (match) return $sformatf("the pattern appears after %0d cycles, %0s", offset, invert ? "inverted" : "not inverted");
      end
    end
    return "the pattern does not appear at any length";
  endfunction

  initial begin
    bit [15:0] state [CHAIN_COUNT];
    int failed;

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 16'hace1 ^ 16'(chain * 16'h3b17);
      if (state[chain] == 0) state[chain] = 16'h1;
      $display("scan shift: chain %0d, %0d flops, %0s", chain, chain_length(chain),
               chain_invert(chain) ? "inverting" : "not inverting");
    end

    // the input changes and the output is sampled half a cycle from the capture edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= chain_length(chain)) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (sent[chain][cycle - chain_length(chain)] ^ chain_invert(chain))) begin
            if (errors[chain] == 0) begin
              $display("scan shift: chain %0d, first mismatch in cycle %0d, scan_out %b", chain, cycle, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = state[chain][15];
        state[chain] = advance(state[chain]);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = sent[chain][cycle];
      @(posedge clk);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
        $display("scan shift: chain %0d FAIL, %0d mismatches and %0d unknown bits in %0d, %0s", chain, errors[chain],
                 unknowns[chain], CYCLES - chain_length(chain), actual_shift(chain));
      end else begin
        $display("scan shift: chain %0d pass, %0d bits after %0d cycles", chain, CYCLES - chain_length(chain),
                 chain_length(chain));
      end
    end
    if (failed != 0) $fatal(1, "SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
    $display("SCAN SHIFT PASS, %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    $finish;
  end

endmodule
