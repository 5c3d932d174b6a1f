module merge_stage #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0]            in_last,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [WIDTH-1:0]      out_data
);

  logic [1:0]            ready_q;
  logic [1:0]            skid_valid;
  logic [1:0]            skid_last;
  logic [1:0][WIDTH-1:0] skid_data;
  logic                  out_valid_q;
  logic                  out_last_q;
  logic [WIDTH-1:0]      out_data_q;
  logic                  busy;
  logic                  owner;
  logic                  favour;

  logic [1:0]            accept;
  logic [1:0]            head_valid;
  logic [1:0]            head_last;
  logic [1:0][WIDTH-1:0] head_data;
  logic                  pick;
  logic                  space;
  logic                  move;
  logic [1:0]            taken;
  logic [1:0]            skid_valid_next;

  // each input owns one skid entry, so its ready can be registered
  assign accept = in_valid & ready_q;
  assign head_valid = skid_valid | accept;
  assign head_last[0] = skid_valid[0] ? skid_last[0] : in_last[0];
  assign head_last[1] = skid_valid[1] ? skid_last[1] : in_last[1];
  assign head_data[0] = skid_valid[0] ? skid_data[0] : in_data[0];
  assign head_data[1] = skid_valid[1] ? skid_data[1] : in_data[1];

  // line-atomic round robin
  assign pick = busy ? owner : (head_valid[favour] ? favour : ~favour);
  assign space = ~out_valid_q | out_ready;
  assign move = space & head_valid[pick];
  assign taken[0] = move & ~pick;
  assign taken[1] = move & pick;
  assign skid_valid_next = head_valid & ~taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 2'b00;
      skid_valid <= 2'b00;
      out_valid_q <= 1'b0;
      busy <= 1'b0;
      favour <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      out_valid_q <= move | (out_valid_q & ~out_ready);
      if (move) begin
        busy <= ~head_last[pick];
      end
      if (move & head_last[pick]) begin
        favour <= ~pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      owner <= pick;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (accept[0] & ~taken[0]) begin
      skid_last[0] <= in_last[0];
      skid_data[0] <= in_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept[1] & ~taken[1]) begin
      skid_last[1] <= in_last[1];
      skid_data[1] <= in_data[1];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (move) begin
      out_last_q <= head_last[pick];
      out_data_q <= head_data[pick];
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_last = out_last_q;
  assign out_data = out_data_q;

endmodule
