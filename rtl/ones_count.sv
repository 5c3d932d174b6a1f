module ones_count (
  input  logic [63:0]      bits,
  output logic [7:0][3:0]  octets
);

  logic [31:0][1:0] pairs;
  logic [15:0][2:0] quads;

  // ones of each octet, summed later in the next stage
  for (genvar index = 0; index < 32; index++) begin : g_pairs
    assign pairs[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
  end

  for (genvar index = 0; index < 16; index++) begin : g_quads
    assign quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
  end

  for (genvar index = 0; index < 8; index++) begin : g_octets
    assign octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
  end

endmodule
