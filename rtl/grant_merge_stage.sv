module grant_merge_stage #(
  parameter int WIDTH = 8,
  parameter int ENTRIES = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0]            in_last,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [WIDTH-1:0]      out_data
);

  logic [1:0]       ready_q;
  logic             grant;
  logic             open;
  logic             out_valid_q;
  logic             out_last_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid;
  logic             skid_last;
  logic [WIDTH-1:0] skid_data;

  logic             take;
  logic             take_last;
  logic [WIDTH-1:0] take_data;
  logic             space;
  logic             load_out;
  logic             load_skid;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             open_next;
  logic             grant_next;
  logic             room_next;
  logic             out_clk;
  logic             skid_clk;

  // one input is granted at a time, so the arrival is a plain select
  assign take = |(in_valid & ready_q);
  assign take_last = ready_q[1] ? in_last[1] : in_last[0];
  assign take_data = ({WIDTH{ready_q[1]}} & in_data[1]) | ({WIDTH{ready_q[0]}} & in_data[0]);
  assign space = ~out_valid_q | out_ready;

  // line-atomic round robin, switching only between lines
  assign open_next = take ? ~take_last : open;

  always_comb begin
    if (open_next) begin
      grant_next = grant;
    end else if (in_valid[~grant]) begin
      grant_next = ~grant;
    end else begin
      grant_next = grant;
    end
  end

  // storage
  // with one entry the input is granted only while the stage will be empty,
  // which gives one beat every two cycles; a skid entry gives one a cycle
  if (ENTRIES == 1) begin : g_single
    assign load_out = take;
    assign load_skid = 1'b0;
    assign out_valid_next = take | (out_valid_q & ~out_ready);
    assign skid_valid_next = 1'b0;
    assign room_next = ~out_valid_next;
    assign skid_valid = 1'b0;
    assign skid_last = 1'b0;
    assign skid_data = '0;
  end else begin : g_double
    assign load_out = space & (skid_valid | take);
    assign load_skid = take & ~space;
    assign out_valid_next = skid_valid | take | (out_valid_q & ~out_ready);
    assign skid_valid_next = (skid_valid | take) & ~space;
    assign room_next = ~skid_valid_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
      end
    end

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (load_skid),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_last <= take_last;
      skid_data <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 2'b00;
      grant <= 1'b0;
      open <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      ready_q[0] <= room_next & ~grant_next;
      ready_q[1] <= room_next & grant_next;
      grant <= grant_next;
      open <= open_next;
      out_valid_q <= out_valid_next;
    end
  end

  // output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_last_q <= skid_valid ? skid_last : take_last;
    out_data_q <= ({WIDTH{skid_valid}} & skid_data)
                | ({WIDTH{~skid_valid & ready_q[1]}} & in_data[1])
                | ({WIDTH{~skid_valid & ready_q[0]}} & in_data[0]);
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_last = out_last_q;
  assign out_data = out_data_q;

endmodule
