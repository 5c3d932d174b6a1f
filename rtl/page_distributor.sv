module page_distributor
  import spu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rst_next,
  input  logic                                  scan_en,

  input  logic                                  host_req_valid,
  output logic                                  host_req_ready,
  input  logic                                  host_req_op,
  input  logic [ADDR_BITS-1:0]                  host_req_addr,
  input  logic [TAG_BITS-1:0]                   host_req_tag,
  input  logic                                  host_req_last,
  input  logic [BEAT_BITS-1:0]                  host_req_data,
  input  logic [BEAT_BYTES-1:0]                 host_req_be,
  input  logic [BEAT_BITS-1:0]                  host_req_base,

  input  logic [SLICE_COUNT-1:0]                slice_credit,

  input  logic                                  fold_event_valid,
  input  logic [ADDR_BITS-1:0]                  fold_event_addr,

  output logic [SLICE_COUNT-1:0]                req_valid,
  output logic                                  req_op,
  output logic [SLOT_BITS-1:0]                  req_slot,
  output logic [LINE_BITS-1:0]                  req_line,
  output logic [TAG_BITS-1:0]                   req_tag,
  output logic                                  req_last,
  output logic                                  req_stale,
  output logic [BEAT_BITS-1:0]                  req_data,
  output logic [BEAT_BYTES-1:0]                 req_be,
  output logic [BEAT_BITS-1:0]                  req_base,

  output logic [SLICE_COUNT-1:0]                tok_valid,
  output logic [SLOT_BITS-1:0]                  tok_slot,
  output logic [LINE_BITS-1:0]                  tok_line
);

  logic                         ready_q;
  logic                         second_beat;
  logic                         waiting;
  logic                         stale_waiting;

  logic                         beat_valid;
  logic                         beat_op;
  logic [ADDR_BITS-1:0]         beat_addr;
  logic [TAG_BITS-1:0]          beat_tag;
  logic                         beat_last;
  logic                         beat_stale;
  logic [BEAT_BITS-1:0]         beat_data;
  logic [BEAT_BYTES-1:0]        beat_be;
  logic [BEAT_BITS-1:0]         beat_base;

  logic [SLICE_COUNT-1:0]       credit_return;
  logic [SLICE_COUNT-1:0][2:0]  credit;
  logic [SLICE_COUNT-1:0][2:0]  credit_next;
  logic [SLICE_COUNT-1:0]       credit_left;
  logic [SLICE_COUNT-1:0]       line_sent;

  logic                         event_delay_valid;
  logic [ADDR_BITS-1:0]         event_delay_addr;
  logic                         stamp_valid;
  logic [ADDR_BITS-1:0]         stamp_addr;
  logic                         token_valid;
  logic [ADDR_BITS-1:0]         token_addr;

  logic                         accept;
  logic                         second_beat_next;
  logic                         token_match;
  logic                         stale_now;
  logic [2:0]                   beat_slice;
  logic [2:0]                   token_slice;

  // host input stage
  // the page hash and the credit count use the registered beat a cycle
  // later, since the input budget leaves room for the accept gate only
  assign accept = host_req_valid & host_req_ready;
  assign second_beat_next = accept ? ~host_req_last : second_beat;

  always_ff @(posedge clk) begin
    beat_valid <= accept;
    waiting <= host_req_valid & ~ready_q;
  end

  // The beat registers take the pins in every cycle. An enable made from
  // host_req_valid reached a clock gate too late for the input budget, and
  // every reader qualifies the registers with beat_valid or waiting.
  always_ff @(posedge clk) begin
    beat_op <= host_req_op;
    beat_addr <= host_req_addr;
    beat_tag <= host_req_tag;
    beat_last <= host_req_last;
    beat_data <= host_req_data;
    beat_be <= host_req_be;
    beat_base <= host_req_base;
  end

  always_ff @(posedge clk) begin
    if (host_req_valid & ~second_beat) begin
      beat_stale <= stale_now;
    end
  end

  // ready for a first beat only when every slice still has a line slot
  // The ready register drives the port alone, so it also clears in the cycle
  // before the core reset asserts, which closes the port for the whole reset.
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= second_beat_next | (&credit_left);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= second_beat_next;
    end
  end

  // slice select
  assign beat_slice = beat_addr[8:6] ^ beat_addr[11:9] ^ {1'b0, beat_addr[13:12]};
  assign req_valid = {SLICE_COUNT{beat_valid}} & (SLICE_COUNT'(1) << beat_slice);
  assign line_sent = req_valid & {SLICE_COUNT{~beat_last}};

  // credits
  always_ff @(posedge clk) begin
    credit_return <= slice_credit;
  end

  assign credit_next[0] = credit[0] + {2'b00, credit_return[0]} - {2'b00, line_sent[0]};
  assign credit_next[1] = credit[1] + {2'b00, credit_return[1]} - {2'b00, line_sent[1]};
  assign credit_next[2] = credit[2] + {2'b00, credit_return[2]} - {2'b00, line_sent[2]};
  assign credit_next[3] = credit[3] + {2'b00, credit_return[3]} - {2'b00, line_sent[3]};
  assign credit_next[4] = credit[4] + {2'b00, credit_return[4]} - {2'b00, line_sent[4]};
  assign credit_next[5] = credit[5] + {2'b00, credit_return[5]} - {2'b00, line_sent[5]};
  assign credit_next[6] = credit[6] + {2'b00, credit_return[6]} - {2'b00, line_sent[6]};
  assign credit_next[7] = credit[7] + {2'b00, credit_return[7]} - {2'b00, line_sent[7]};

  assign credit_left[0] = |credit_next[0];
  assign credit_left[1] = |credit_next[1];
  assign credit_left[2] = |credit_next[2];
  assign credit_left[3] = |credit_next[3];
  assign credit_left[4] = |credit_next[4];
  assign credit_left[5] = |credit_next[5];
  assign credit_left[6] = |credit_next[6];
  assign credit_left[7] = |credit_next[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // fold acceptance delay
  // the event arrives in cycle a + 1 and is stamped in cycle a + 3, the
  // cycle whose accepted beats travel with the token
  always_ff @(posedge clk) begin
    event_delay_valid <= fold_event_valid;
    stamp_valid <= event_delay_valid;
  end

  always_ff @(posedge clk) begin
    if (fold_event_valid) begin
      event_delay_addr <= fold_event_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (event_delay_valid) begin
      stamp_addr <= event_delay_addr;
    end
  end

  // stale flag
  // a first beat refused in the previous cycle is still presented now and
  // carries a base from before the stamped fold write
  assign token_match = waiting & stamp_valid & (stamp_addr == beat_addr);
  assign stale_now = stale_waiting | token_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_waiting <= 1'b0;
    end else begin
      stale_waiting <= stale_now & ~accept;
    end
  end

  // token stage, in step with the host input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_valid) begin
      token_addr <= stamp_addr;
    end
  end

  assign token_slice = token_addr[8:6] ^ token_addr[11:9] ^ {1'b0, token_addr[13:12]};
  assign tok_valid = {SLICE_COUNT{token_valid}} & (SLICE_COUNT'(1) << token_slice);
  assign tok_slot = token_addr[13:9];
  assign tok_line = token_addr[5:0];

  assign host_req_ready = ready_q;
  assign req_op = beat_op;
  assign req_slot = beat_addr[13:9];
  assign req_line = beat_addr[5:0];
  assign req_tag = beat_tag;
  assign req_last = beat_last;
  assign req_stale = beat_stale;
  assign req_data = beat_data;
  assign req_be = beat_be;
  assign req_base = beat_base;

endmodule
