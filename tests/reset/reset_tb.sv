// Four-state reset check

`timescale 1ns/1ps

module reset_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b1;
  logic [511:0] wb_out;
  logic [39:0]  pred_data;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arid;
  logic [31:0]  apb_prdata;
  logic [15:0]  scan_out;
  logic         cmd_ready;
  logic         tpl_ready;
  logic         pred_valid;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  int           unknown = 0;

  inter_pred dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'b0),
    .tpl_valid   (1'b0),
    .tpl_ready   (tpl_ready),
    .tpl_data    (64'b0),
    .pred_valid  (pred_valid),
    .pred_ready  (1'b1),
    .pred_data   (pred_data),
    .wb_in       (512'b0),
    .wb_out      (wb_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'b0),
    .axi_rresp   (2'b0),
    .axi_rlast   (1'b0),
    .axi_rid     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out),
    .test_mode   (1'b0)
  );

  // Run the core and APB clocks, and leave tck stopped until tck_run
  logic tck_run = 1'b0;

  always #0.4545 clk = ~clk;
  always #2.5 pclk = ~pclk;

  initial begin
    wait (tck_run);
    forever #10 tck = ~tck;
  end

  // Report one output that is not 0 or 1
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("RESET CHECK: %s is unknown at %0t", name, $time);
      unknown++;
    end
  endtask

  // Flops of the instruction (slots 0 to 3), RUN (4) and the mask (5 to 16), checked by
  // tap_flop_probe
  logic [16:0] expected_flops = '0;
  logic        check_inputs = 1'b0;
  int          found_flops [17];
  int          wrong_flops = 0;
  int          flop_errors = 0;
  event        flop_sample;

  bind DFFASRHQNx1_ASAP7_75t_R tap_flop_probe u_tap_flop_probe (.QN(QN), .D(D));

  task automatic check_flops(input logic [16:0] expected, input logic inputs, input string when);
    expected_flops = expected;
    check_inputs = inputs;
    wrong_flops = 0;
    -> flop_sample;
    #0.001;
    if (wrong_flops != 0) begin
      $display("RESET CHECK: %0d TAP flops wrong %s", wrong_flops, when);
      flop_errors++;
    end
  endtask

  // Drive TMS and TDI after a falling edge of tck
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // Shift the instruction or a data register from Run-Test/Idle, ending at the falling edge in Update
  task automatic tap_load(input logic instruction, input int length, input logic [15:0] data);
    tap_step(1'b1, 1'b0);
    if (instruction)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin
    // Assert every reset from the start, trst_n by an edge, with tck stopped
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    $display("Resets asserted, tck stopped");

    // Release them after ten APB cycles
    #50;
    trst_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("Resets released at %0t", $time);

    // Let the synchronizers settle, then check the control outputs
    #50;
    expect_known("cmd_ready", cmd_ready);
    expect_known("tpl_ready", tpl_ready);
    expect_known("pred_valid", pred_valid);
    expect_known("axi_arvalid", axi_arvalid);
    expect_known("axi_rready", axi_rready);
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    expect_known("tap_tdo", tap_tdo);
    if (unknown != 0) begin
      $display("RESET CHECK FAIL: %0d control outputs unknown", unknown);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET CHECK PASS: every control output is known after reset");
    end

    // Find the TAP flops that load at the falling edge of tck
    #1;
    for (int i = 0; i < 17; i++)
      if (found_flops[i] != 1) begin
        $display("RESET CHECK: TAP flop slot %0d found %0d times in the netlist, expected once", i, found_flops[i]);
        flop_errors++;
      end

    // Load BIST_CTRL with RUN and every mask bit, then an unlisted instruction, so that each flop
    // leaves its cleared value
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_load(1'b1, 4, 16'b1000);
    tap_load(1'b0, 13, {3'b000, 12'hFFF, 1'b1});
    tap_load(1'b1, 4, 16'b1110);
    #1;
    check_flops({12'hFFF, 1'b1, 4'b1110}, 1'b1, "after loading BIST_CTRL and the instruction");

    // Assert trst_n with tck running
    @(posedge tck);
    #3;
    tap_tms = 1'b1;
    trst_n = 1'b0;
    #1;
    check_flops({12'h000, 1'b0, 4'b0001}, 1'b0, "with trst_n low");

    // Release it at a falling edge
    // At that edge the state is still Test-Logic-Reset, so each flop's D input must already be its
    // cleared value, whether the clear or the clock acts last.
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    $display("trst_n released at a falling edge of tck at %0t", $time);
    #1;
    check_flops({12'h000, 1'b0, 4'b0001}, 1'b1, "at the falling edge that releases trst_n");
    for (int i = 1; i <= 3; i++) begin
      @(negedge tck);
      #1;
      check_flops({12'h000, 1'b0, 4'b0001}, 1'b1, $sformatf("at falling edge %0d after the release", i));
    end
    if (flop_errors != 0) begin
      $display("RESET CHECK FAIL: the TAP flops failed %0d of the checks around a release of trst_n at a falling edge of tck", flop_errors);
      $error("TAP flops wrong after a release at a falling edge");
    end else begin
      $display("RESET CHECK PASS: the 17 TAP flops keep their cleared values after trst_n released at a falling edge of tck");
    end
    $finish;
  end

endmodule

// Probe of one flop in the netlist
// It is bound to every DFFASRHQNx1 and picks the TAP's instruction, RUN and mask flops by the start
// of their instance names, because synthesis appends the flop kind (such as $_DFF_NN0_).
module tap_flop_probe (
  input logic QN,
  input logic D
);

  int    slot = -1;
  string name = "";

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Take the slot from the name
  initial begin
    string path;
    int    start;
    path = $sformatf("%m");
    start = find(path, "u_tap_controller.");
    if (start >= 0) begin
      name = path.substr(start + 17, path.len() - 1);
      if (find(name, "instruction[") == 0)
        slot = name.substr(12, 12).atoi();
      else if (find(name, "run_q$") == 0)
        slot = 4;
      else if (find(name, "mask_q[") == 0)
        slot = 5 + name.substr(7, find(name, "]") - 1).atoi();
      if (slot >= 0) begin
        name = name.substr(0, find(name, "$") - 1);
        reset_tb.found_flops[slot]++;
      end
    end
  end

  // Compare the stored value, and D where asked
  always @(reset_tb.flop_sample)
    if (slot >= 0) begin
      if (QN !== !reset_tb.expected_flops[slot]
          || (reset_tb.check_inputs && D !== reset_tb.expected_flops[slot])) begin
        $display("RESET CHECK: %s holds %b with D %b at %0t, expected %b", name, !QN, D, $time,
                 reset_tb.expected_flops[slot]);
        reset_tb.wrong_flops++;
      end
    end

endmodule
