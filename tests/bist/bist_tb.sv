// Memory BIST testbench

`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 12;

  // Clocks
  // 0.909 ns does not split into two halves at 1 ps, so the high phase is 1 ps shorter.
  localparam real CLK_HIGH_NS = 0.454;
  localparam real CLK_LOW_NS = 0.455;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // TAP instructions and values
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_ADDR = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h20A7_0001;
  localparam logic [11:0] ALL_MACROS = 12'hFFF;

  // Run length
  // March C- makes ten accesses to each of 256 words for each of two backgrounds, so no correct
  // run is shorter. The time-out allows four times that.
  localparam int MARCH_CYCLES = 10 * 256 * 2;
  localparam int TIMEOUT_CYCLES = 4 * MARCH_CYCLES;
  localparam real WATCHDOG_NS = 100000.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire          cmd_ready;
  wire          tpl_ready;
  wire          pred_valid;
  wire  [39:0]  pred_data;
  wire  [511:0] wb_out;
  wire          axi_arvalid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arid;
  wire          axi_rready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  // Hold the design in functional operation
  // test_mode and scan_en stay low through the BIST run, and the other ports are idle.
  inter_pred dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'd0),
    .tpl_valid   (1'b0),
    .tpl_ready   (tpl_ready),
    .tpl_data    (64'd0),
    .pred_valid  (pred_valid),
    .pred_ready  (1'b1),
    .pred_data   (pred_data),
    .wb_in       (512'd0),
    .wb_out      (wb_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rid     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .test_mode   (1'b0)
  );

  // Macro numbers of BIST_CTRL, BIST_STATUS and BIST_ADDR
  string macro_names [MACROS] = '{
    "u_reference_store.u_bank_a0", "u_reference_store.u_bank_a1",
    "u_reference_store.u_bank_a2", "u_reference_store.u_bank_a3",
    "u_reference_store.u_bank_b0", "u_reference_store.u_bank_b1",
    "u_reference_store.u_bank_b2", "u_reference_store.u_bank_b3",
    "u_accumulator.u_bank0", "u_accumulator.u_bank1",
    "u_template_match.u_template_ram", "u_obmc_blender.u_boundary_ram"
  };

  // Run the three clocks, asynchronous to one another
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    #1.7;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  initial begin
    #4.1;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // Count clk cycles
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Problems and the verdict
  int    problems = 0;
  string first_reason = "";

  task automatic problem(input string reason);
    $display("%10.1f ns  ERROR %s", $realtime, reason);
    if (problems == 0) begin
      first_reason = reason;
    end
    problems++;
  endtask

  task automatic finish_run();
    if (problems == 0) begin
      $display("BIST PASS");
    end else begin
      $error("memory BIST simulation failed with %0d problems", problems);
      $display("BIST FAIL %s", first_reason);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    problem($sformatf("time-out, the test had not ended after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Drive TMS and TDI for the next rising edge of tck, and take the TDO that it captures
  // TDO is launched on the rising edge, so at the falling edge it holds the bit of the next rise.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // Scan the instruction or a data register from Run-Test/Idle back to Run-Test/Idle
  realtime capture_time;

  task automatic tap_scan(input logic instruction, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == 0) begin
        capture_time = $realtime - TCK_PERIOD_NS / 2;
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Load an instruction and check the Capture-IR value
  task automatic tap_instruction(input logic [3:0] instruction);
    logic [127:0] captured;
    tap_scan(1'b1, 4, 128'(instruction), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      problem($sformatf("Capture-IR gave %b loading %b, expected %b", captured[3:0], instruction,
                        IR_CAPTURE));
    end
  endtask

  // Load BIST_CTRL and check the value it captured
  task automatic bist_control(input logic run, input logic [11:0] mask, input logic [12:0] expected);
    logic [127:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 13, 128'({mask, run}), captured);
    $display("%10.1f ns  BIST_CTRL loaded with MASK %03h RUN %b, captured MASK %03h RUN %b", $realtime,
             mask, run, captured[12:1], captured[0]);
    if (captured[12:0] !== expected) begin
      problem($sformatf("BIST_CTRL captured %b, expected %b", captured[12:0], expected));
    end
  endtask

  function automatic string status_text(input logic [14:0] status);
    return $sformatf("DONE %b BUSY %b PASS %b FAIL %03h", status[0], status[1], status[2], status[14:3]);
  endfunction

  initial begin
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [14:0]  status;
    logic [95:0]  addresses;
    logic [7:0]   address;
    realtime      request_time;
    longint       request_cycle;
    longint       done_cycles;
    longint       previous_cycles;
    int           polls;
    bit           busy_seen;
    bit           passed;
    logic         tdo;
    string        failing;
    int           failing_count;

    // Reset every domain
    // trst_n falls after time zero, so that its clear sees an edge. rst_n and presetn are taken
    // through synchronizers and need their clocks running while they are low.
    #1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(negedge pclk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(negedge pclk);
    $display("%10.1f ns  resets released, test_mode 0, scan_en 0", $realtime);

    // Read IDCODE, which Test-Logic-Reset selects
    tap_step(1'b0, 1'b0, tdo);
    tap_scan(1'b0, 32, '0, captured);
    $display("%10.1f ns  IDCODE %08h after reset", $realtime, captured[31:0]);
    if (captured[31:0] !== IDCODE_VALUE) begin
      problem($sformatf("IDCODE %08h, expected %08h", captured[31:0], IDCODE_VALUE));
      finish_run();
    end

    // Check BYPASS, one stage that captures 0
    pattern = 128'h0000_0000_0000_0000_0000_0000_0000_B38F;
    tap_instruction(IR_BYPASS);
    tap_scan(1'b0, 16, pattern, captured);
    $display("%10.1f ns  BYPASS shifted %04h out as %04h", $realtime, pattern[15:0], captured[15:0]);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) begin
      problem($sformatf("BYPASS gave %04h for %04h, expected %04h", captured[15:0], pattern[15:0],
                        {pattern[14:0], 1'b0}));
    end

    // Set the mask, then RUN, which loads at the falling edge in Update-DR where bist_control returns
    bist_control(1'b0, ALL_MACROS, 13'd0);
    bist_control(1'b1, ALL_MACROS, {ALL_MACROS, 1'b0});
    request_time = $realtime;
    request_cycle = cycle;
    $display("%10.1f ns  BIST requested on all %0d macros", $realtime, MACROS);

    // Poll BIST_STATUS until DONE
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    done_cycles = 0;
    busy_seen = 1'b0;
    do begin
      tap_scan(1'b0, 15, '0, captured);
      status = captured[14:0];
      polls++;
      previous_cycles = done_cycles;
      done_cycles = longint'((capture_time - request_time) / CLK_PERIOD_NS);
      $display("%10.1f ns  poll %0d, %0d clk cycles after the request: %s", $realtime, polls, done_cycles,
               status_text(status));
      if ($isunknown(status)) begin
        problem($sformatf("BIST_STATUS has unknown bits: %b", status));
        finish_run();
      end
      busy_seen |= status[1];
      if (!status[0] && done_cycles > TIMEOUT_CYCLES) begin
        problem($sformatf("time-out, DONE not set %0d clk cycles after the request", done_cycles));
        finish_run();
      end
    end while (!status[0]);
    $display("%10.1f ns  DONE captured between %0d and %0d clk cycles after the request, at poll %0d",
             $realtime, previous_cycles, done_cycles, polls);

    // Judge the status
    if (done_cycles < MARCH_CYCLES) begin
      problem($sformatf("DONE after %0d clk cycles, fewer than March C- needs (%0d)", done_cycles,
                        MARCH_CYCLES));
    end
    if (!busy_seen) begin
      problem("BUSY never seen before DONE");
    end
    if (status[1]) begin
      problem("BUSY still 1 with DONE");
    end
    if (status[2] !== (status[14:3] == '0)) begin
      problem($sformatf("PASS %b does not agree with FAIL %03h", status[2], status[14:3]));
    end

    // Read the first failing addresses
    tap_instruction(IR_BIST_ADDR);
    tap_scan(1'b0, 96, '0, captured);
    addresses = captured[95:0];
    $display("%10.1f ns  BIST_ADDR %024h", $realtime, addresses);
    failing = "";
    failing_count = 0;
    for (int m = 0; m < MACROS; m++) begin
      address = addresses[8 * m +: 8];
      passed = !status[3 + m];
      $display("  macro %2d  %s  first failing address %02h  %s", m, passed ? "pass" : "FAIL", address,
               macro_names[m]);
      if ($isunknown(address)) begin
        problem($sformatf("BIST_ADDR of macro %0d is unknown", m));
      end else if (passed && address != 0) begin
        problem($sformatf("BIST_ADDR of macro %0d reads %02h, but it passed", m, address));
      end
      if (!passed) begin
        failing = {failing, failing_count == 0 ? "" : ", ", $sformatf("%0d (address %02h)", m, address)};
        failing_count++;
      end
    end
    if (failing_count != 0) begin
      problem($sformatf("macro%s %s failing in BIST_STATUS", failing_count == 1 ? "" : "s", failing));
    end

    // Clear RUN, which clears DONE and the results
    bist_control(1'b0, ALL_MACROS, {ALL_MACROS, 1'b1});
    tap_instruction(IR_BIST_STATUS);
    tap_scan(1'b0, 15, '0, captured);
    status = captured[14:0];
    $display("%10.1f ns  after RUN cleared: %s", $realtime, status_text(status));
    if (status !== '0) begin
      problem($sformatf("BIST_STATUS %b after RUN cleared, expected 0", status));
    end

    $display("%10.1f ns  run of %0d clk cycles", $realtime, cycle);
    finish_run();
  end

endmodule
