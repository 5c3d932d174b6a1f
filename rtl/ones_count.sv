module ones_count (
  input  logic [63:0] bits,
  output logic [6:0]  total
);

  logic [31:0][1:0] pairs;
  logic [15:0][2:0] quads;
  logic [7:0][3:0]  octets;
  logic [3:0][4:0]  sixteens;
  logic [1:0][5:0]  halves;

  // balanced adder tree
  for (genvar index = 0; index < 32; index++) begin : g_pairs
    assign pairs[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
  end

  for (genvar index = 0; index < 16; index++) begin : g_quads
    assign quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
  end

  for (genvar index = 0; index < 8; index++) begin : g_octets
    assign octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_sixteens
    assign sixteens[index] = {1'b0, octets[2*index]} + {1'b0, octets[2*index+1]};
  end

  for (genvar index = 0; index < 2; index++) begin : g_halves
    assign halves[index] = {1'b0, sixteens[2*index]} + {1'b0, sixteens[2*index+1]};
  end

  assign total = {1'b0, halves[0]} + {1'b0, halves[1]};

endmodule
