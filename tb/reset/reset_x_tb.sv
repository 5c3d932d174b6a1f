`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_EDGES = 8;
  localparam int CORE_WINDOW = 320;
  localparam int CTL_WINDOW = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_clk_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic host_req_op = 1'b0;
  logic [13:0] host_req_addr = '0;
  logic [11:0] host_req_tag = '0;
  logic host_req_last = 1'b0;
  logic [255:0] host_req_data = '0;
  logic [31:0] host_req_be = '0;
  logic [255:0] host_req_base = '0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b0;
  logic host_rsp_op;
  logic [11:0] host_rsp_tag;
  logic host_rsp_last;
  logic [255:0] host_rsp_data;
  logic pc_breq_valid;
  logic pc_breq_ready = 1'b0;
  logic [13:0] pc_breq_addr;
  logic pc_base_valid = 1'b0;
  logic pc_base_ready;
  logic [13:0] pc_base_addr = '0;
  logic pc_base_last = 1'b0;
  logic [255:0] pc_base_data = '0;
  logic pc_fold_valid;
  logic pc_fold_ready = 1'b0;
  logic [13:0] pc_fold_addr;
  logic pc_fold_last;
  logic [255:0] pc_fold_data;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  spu_top dut (.*);

  // the sinks are idle with their readies low, or high with +sink_ready
  initial begin
    if ($test$plusargs("sink_ready")) begin
      host_rsp_ready = 1'b1;
      pc_breq_ready = 1'b1;
      pc_fold_ready = 1'b1;
      axil_bready = 1'b1;
      axil_rready = 1'b1;
    end
  end

  // functional clock, 943.4 ps
  always #0.4717 clk = ~clk;

  int edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // control outputs, and the data outputs while their valid is high
  localparam int CONTROLS = 13;
  localparam int PAYLOADS = 4;
  function automatic string control_name(int index);
    case (index)
      0: return "host_req_ready";
      1: return "host_rsp_valid";
      2: return "pc_breq_valid";
      3: return "pc_base_ready";
      4: return "pc_fold_valid";
      5: return "axil_awready";
      6: return "axil_wready";
      7: return "axil_bvalid";
      8: return "axil_bresp";
      9: return "axil_arready";
      10: return "axil_rvalid";
      11: return "axil_rresp";
      default: return "ctl_clk_out";
    endcase
  endfunction

  function automatic string payload_name(int index);
    case (index)
      0: return "host_rsp_op/tag/last/data";
      1: return "pc_breq_addr";
      2: return "pc_fold_addr/last/data";
      default: return "axil_rdata";
    endcase
  endfunction

  // outputs 0 to 4 and payloads 0 to 2 belong to the core domain
  localparam int CORE_CONTROLS = 5;
  localparam int CORE_PAYLOADS = 3;

  bit check_core = 1'b0;
  bit check_control = 1'b0;
  bit check_clock = 1'b0;

  // The divider runs through the resets from an unknown state, and its phase
  // is set when the first reset is released. The unknown ctl_clk_out edges
  // before that still reset the control port's registers, so the port is
  // checked from the fifth edge of the reset and ctl_clk_out from the fifth
  // edge after the first release.
  int first_release = -1;
  always @(posedge clk) check_clock <= first_release >= 0 && edges >= first_release + 4;

  // ctl_clk_out rises at most on every other clk edge
  int ctl_clk_rise = -1;
  int short_periods = 0;
  always @(posedge clk) begin
    #0.1;
    if (ctl_clk_out === 1'b1) begin
      if (ctl_clk_rise >= 0 && edges - ctl_clk_rise < 2) begin
        if (short_periods == 0) begin
          $display("reset x: ctl_clk_out rose at edges %0d and %0d", ctl_clk_rise, edges);
        end
        short_periods++;
      end
      ctl_clk_rise = edges;
    end
  end
  int samples = 0;
  int control_unknown [CONTROLS];
  int payload_unknown [PAYLOADS];

  function automatic bit [CONTROLS-1:0] controls_unknown();
    return {
      $isunknown(ctl_clk_out), $isunknown(axil_rresp), $isunknown(axil_rvalid), $isunknown(axil_arready),
      $isunknown(axil_bresp), $isunknown(axil_bvalid), $isunknown(axil_wready), $isunknown(axil_awready),
      $isunknown(pc_fold_valid), $isunknown(pc_base_ready), $isunknown(pc_breq_valid), $isunknown(host_rsp_valid),
      $isunknown(host_req_ready)
    };
  endfunction

  function automatic bit [PAYLOADS-1:0] payloads_unknown();
    return {
      axil_rvalid === 1'b1 && $isunknown(axil_rdata),
      pc_fold_valid === 1'b1 && $isunknown({pc_fold_addr, pc_fold_last, pc_fold_data}),
      pc_breq_valid === 1'b1 && $isunknown(pc_breq_addr),
      host_rsp_valid === 1'b1 && $isunknown({host_rsp_op, host_rsp_tag, host_rsp_last, host_rsp_data})
    };
  endfunction

  bit [CONTROLS-1:0] control;
  bit [PAYLOADS-1:0] payload;

  // sampled in the middle of each clock phase, so that ctl_clk_out is seen high and low
  always begin
    #0.2358;
    if (check_core || check_control) begin
      control = controls_unknown();
      payload = payloads_unknown();
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] && (index < CORE_CONTROLS ? check_core : index < CONTROLS - 1 ? check_control : check_clock)) begin
          if (control_unknown[index] == 0) begin
            $display("reset x: %0s unknown after edge %0d (%0t)", control_name(index), edges, $realtime);
          end
          control_unknown[index]++;
        end
      end
      for (int index = 0; index < PAYLOADS; index++) begin
        if (payload[index] && (index < CORE_PAYLOADS ? check_core : check_control)) begin
          if (payload_unknown[index] == 0) begin
            $display("reset x: %0s unknown with its valid high after edge %0d (%0t)", payload_name(index), edges, $realtime);
          end
          payload_unknown[index]++;
        end
      end
    end
    #0.2359;
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // edges from a release to the first edge after which the port is ready
  int core_release = -1;
  int ctl_release = -1;
  int core_rise = -1;
  int ctl_rise = -1;

  always @(posedge clk) begin
    #0.1;
    if (core_release >= 0 && core_rise < 0 && host_req_ready === 1'b1) core_rise = edges - core_release;
    if (ctl_release >= 0 && ctl_rise < 0 && axil_awready === 1'b1) ctl_rise = edges - ctl_release;
  end

  // reset inputs change half a cycle after an edge, as any input does
  task automatic release_reset(bit core, bit control);
    @(negedge clk);
    if (first_release < 0) first_release = edges;
    if (core) begin
      rst_n = 1'b1;
      core_release = edges;
      core_rise = -1;
    end
    if (control) begin
      ctl_rst_n = 1'b1;
      ctl_release = edges;
      ctl_rise = -1;
    end
  endtask

  task automatic hold_reset(bit core, bit control);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    wait_edges(RESET_EDGES);
    release_reset(core, control);
  endtask

  function automatic int ready_failures(bit core, bit control);
    int failures = 0;
    if (core) begin
      if (core_rise < 0) begin
        $display("reset x: host_req_ready still low %0d edges after the core reset", CORE_WINDOW);
        failures++;
      end else begin
        $display("reset x: host_req_ready high %0d edges after the core reset", core_rise);
      end
    end
    if (control) begin
      if (ctl_rise < 0) begin
        $display("reset x: axil_awready still low %0d edges after the control reset", CTL_WINDOW);
        failures++;
      end else begin
        $display("reset x: axil_awready high %0d edges after the control reset", ctl_rise);
      end
    end
    return failures;
  endfunction

  initial begin
    int failures;
    failures = 0;

    // first resets after power-up
    // The first edge samples a reset low, and from the fifth edge on no
    // transfer can happen, so the check starts there.
    // With +apart the control reset follows the core reset without overlap.
    if ($test$plusargs("apart")) begin
      ctl_rst_n = 1'b1;
      wait_edges(5);
      check_core = 1'b1;
      wait_edges(RESET_EDGES - 5);
      release_reset(1'b1, 1'b0);
      @(negedge clk);
      ctl_rst_n = 1'b0;
      wait_edges(5);
      check_control = 1'b1;
      wait_edges(RESET_EDGES - 5);
      release_reset(1'b0, 1'b1);
    end else begin
      wait_edges(5);
      check_core = 1'b1;
      check_control = 1'b1;
      wait_edges(RESET_EDGES - 5);
      release_reset(1'b1, 1'b1);
    end
    wait_edges(CORE_WINDOW);
    failures += ready_failures(1'b1, 1'b1);

    // each reset alone, with the other domain running
    hold_reset(1'b1, 1'b0);
    wait_edges(CORE_WINDOW);
    failures += ready_failures(1'b1, 1'b0);
    hold_reset(1'b0, 1'b1);
    wait_edges(CTL_WINDOW);
    failures += ready_failures(1'b0, 1'b1);

    check_core = 1'b0;
    check_control = 1'b0;
    for (int index = 0; index < CONTROLS; index++) if (control_unknown[index] != 0) failures++;
    for (int index = 0; index < PAYLOADS; index++) if (payload_unknown[index] != 0) failures++;
    if (short_periods != 0) failures++;
    if (failures != 0) $fatal(1, "RESET X FAIL, %0d failures in %0d samples", failures, samples);
    $display("RESET X PASS, %0d control outputs known in %0d samples over %0d edges", CONTROLS, samples, edges);
    $finish;
  end

endmodule
