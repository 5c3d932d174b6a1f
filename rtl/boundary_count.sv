module boundary_count (
  input  logic [5:0]             prior,
  input  logic [3:0][3:0]        count8,
  input  logic [3:0][7:0][2:0]   partial,
  output logic [4:0][31:0][4:0]  offset,
  output logic [6:0]             total
);

  logic [31:0][4:0] running;

  function automatic int lowest_one(int value);
    for (int position = 0; position < 5; position++) begin
      if (value[position]) begin
        return position;
      end
    end
    return 4;
  endfunction

  // carry-save sum of up to six terms, modulo 2^7
  function automatic logic [6:0] add_terms(logic [5:0][6:0] term);
    logic [3:0][6:0] first;
    logic [2:0][6:0] second;
    logic [1:0][6:0] third;
    first[0] = term[0] ^ term[1] ^ term[2];
    first[1] = (term[0] & term[1] | term[2] & (term[0] | term[1])) << 1;
    first[2] = term[3] ^ term[4] ^ term[5];
    first[3] = (term[3] & term[4] | term[5] & (term[3] | term[4])) << 1;
    second[0] = first[0] ^ first[1] ^ first[2];
    second[1] = (first[0] & first[1] | first[2] & (first[0] | first[1])) << 1;
    second[2] = first[3];
    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = (second[0] & second[1] | second[2] & (second[0] | second[1])) << 1;
    return third[0] + third[1];
  endfunction

  // count below every lane: the prior count, the blocks below and the count inside the block,
  // kept to twice the alignment of the lane
  for (genvar lane = 0; lane < 32; lane++) begin : g_running
    localparam int KEEP = lowest_one(lane) + 1;

    logic [5:0][6:0] term;
    logic [6:0]      sum;

    always_comb begin
      term = '0;
      term[0] = 7'(prior);
      for (int block = 0; block < 3; block++) begin
        if (block < lane / 8) begin
          term[block + 1] = 7'(count8[block]);
        end
      end
      term[4] = 7'(partial[lane / 8][lane % 8]);
    end

    assign sum = add_terms(term);
    assign running[lane] = 5'(sum[KEEP-1:0]);
  end

  assign total = add_terms({7'd0, 7'(count8[3]), 7'(count8[2]), 7'(count8[1]), 7'(count8[0]), 7'(prior)});

  // offsets of the blocks of each level
  for (genvar level = 0; level < 5; level++) begin : g_offset
    for (genvar block = 0; block < 32; block++) begin : g_block
      if (block < (32 >> level)) begin : g_used
        assign offset[level][block] = 5'(running[block << level][level:0]);
      end else begin : g_unused
        assign offset[level][block] = '0;
      end
    end
  end

endmodule
