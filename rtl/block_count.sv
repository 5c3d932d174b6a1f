module block_count (
  input  logic [31:0]          bits,
  output logic [3:0][3:0]      count8,
  output logic [3:0][7:0][2:0] partial
);

  // full adder tree of one 8-lane block and the counts from its start, each kept to twice the
  // alignment of the position (4: three bits, 2 and 6: two bits, odd: parity)
  for (genvar block = 0; block < 4; block++) begin : g_block
    logic [7:0] lane;
    logic [1:0] low_sum;
    logic [1:0] low_carry;
    logic       mid_sum;
    logic       mid_carry;
    logic       two_sum;
    logic       two_carry;
    logic       top_carry;

    assign lane = bits[8*block +: 8];

    assign low_sum[0] = lane[0] ^ lane[1] ^ lane[2];
    assign low_carry[0] = lane[0] & lane[1] | lane[2] & (lane[0] | lane[1]);
    assign low_sum[1] = lane[3] ^ lane[4] ^ lane[5];
    assign low_carry[1] = lane[3] & lane[4] | lane[5] & (lane[3] | lane[4]);

    assign mid_sum = low_sum[0] ^ low_sum[1] ^ lane[6];
    assign mid_carry = low_sum[0] & low_sum[1] | lane[6] & (low_sum[0] | low_sum[1]);

    assign two_sum = low_carry[0] ^ low_carry[1] ^ mid_carry;
    assign two_carry = low_carry[0] & low_carry[1] | mid_carry & (low_carry[0] | low_carry[1]);
    assign top_carry = two_sum & mid_sum & lane[7];

    assign count8[block][0] = mid_sum ^ lane[7];
    assign count8[block][1] = two_sum ^ (mid_sum & lane[7]);
    assign count8[block][2] = two_carry ^ top_carry;
    assign count8[block][3] = two_carry & top_carry;

    assign partial[block][0] = 3'd0;
    assign partial[block][1] = {2'd0, lane[0]};
    assign partial[block][2] = {1'b0, lane[0] & lane[1], lane[0] ^ lane[1]};
    assign partial[block][3] = {2'd0, low_sum[0]};
    assign partial[block][4] = {low_carry[0] & low_sum[0] & lane[3],
                                low_carry[0] ^ (low_sum[0] & lane[3]),
                                low_sum[0] ^ lane[3]};
    assign partial[block][5] = {2'd0, low_sum[0] ^ lane[3] ^ lane[4]};
    assign partial[block][6] = {1'b0, low_carry[0] ^ low_carry[1] ^ (low_sum[0] & low_sum[1]), low_sum[0] ^ low_sum[1]};
    assign partial[block][7] = {2'd0, mid_sum};
  end

endmodule
