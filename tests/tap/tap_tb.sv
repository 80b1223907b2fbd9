// TAP controller testbench

`timescale 1ns/1ps

module tap_tb;
  import inter_pred_pkg::*;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_UNLISTED = 4'b1110;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h20A7_0001;

  // Cleared values of the mask, RUN and the instruction
  localparam logic [16:0] CLEARED = {12'h000, 1'b0, IR_IDCODE};

  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         bist_run;
  logic         tck_run = 1'b1;
  logic [11:0]  bist_mask;
  logic         bist_done_seen;
  bist_result_t bist_result = '0;

  tap_controller dut (.*);

  // Probe the 17 flops that load at the falling edge of tck
  // These are internal names of tap_controller, read here only because this testbench is the TAP's own.
  logic [16:0] flops;

  assign flops = {dut.mask_q, dut.run_q, dut.instruction};

  // Run tck at 20 ns, stopping it low while tck_run is 0
  initial begin
    #5;
    forever begin
      if (tck_run) begin
        tck = 1'b1;
        #10;
        tck = 1'b0;
        #10;
      end else begin
        #1;
      end
    end
  end

  // Failures and the verdict
  int errors = 0;

  task automatic fail(input string message);
    $display("TAP FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic string flop_text(input logic [16:0] value);
    return $sformatf("instruction %b RUN %b MASK %03h", value[3:0], value[4], value[16:5]);
  endfunction

  // Check the cleared values at every falling edge while watch_cleared is set
  logic  watch_cleared = 1'b0;
  string watch_label = "";

  always @(negedge tck)
    if (watch_cleared) begin
      #0.01;
      if (flops !== CLEARED)
        fail($sformatf("%s: %s after a falling edge, expected the cleared %s", watch_label, flop_text(flops),
                       flop_text(CLEARED)));
    end

  // Drive TMS and TDI for the next rising edge, and return at the falling edge after it
  task automatic step(input logic tms_value, input logic tdi_value = 1'b0);
    tms = tms_value;
    tdi = tdi_value;
    @(negedge tck);
  endtask

  // Shift the instruction or a data register from Run-Test/Idle, and return at the falling edge in
  // Update-IR or Update-DR, where the register loads
  task automatic scan(input logic instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    data_out = '0;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      data_out[i] = tdo;
      step(i == length - 1, data_in[i]);
    end
    step(1'b1);
  endtask

  // Load an instruction and go back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    scan(1'b1, 4, 32'(instruction), captured);
    step(1'b0);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("Capture-IR gave %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  // Write BIST_CTRL, with the instruction already loaded, and give the value that it captured
  task automatic write_control(input logic run, input logic [11:0] mask, output logic [12:0] previous);
    logic [31:0] captured;
    scan(1'b0, 13, 32'({mask, run}), captured);
    step(1'b0);
    previous = captured[12:0];
  endtask

  // Release trst_n at a falling edge of tck moved by offset, with every flop away from its cleared value
  task automatic release_at_fall(input realtime offset);
    logic [31:0] captured;
    logic [12:0] previous;
    string       label;
    if (offset < 0)
      label = $sformatf("trst_n released %0.0f ps before a falling edge", -offset * 1000.0);
    else if (offset > 0)
      label = $sformatf("trst_n released %0.0f ps after a falling edge", offset * 1000.0);
    else
      label = "trst_n released at a falling edge";

    // Load RUN, the whole mask and an unlisted instruction
    load_instruction(IR_BIST_CTRL);
    write_control(1'b1, 12'hFFF, previous);
    load_instruction(IR_UNLISTED);
    if (flops !== ~CLEARED)
      fail($sformatf("%s: %s before the reset, expected %s", label, flop_text(flops), flop_text(~CLEARED)));

    // Assert trst_n with tck running
    @(posedge tck);
    #3;
    tms = 1'b1;
    trst_n = 1'b0;
    #1;
    if (flops !== CLEARED)
      fail($sformatf("%s: %s with trst_n low, expected %s", label, flop_text(flops), flop_text(CLEARED)));
    watch_label = label;
    watch_cleared = 1'b1;

    // Release it at the falling edge of the next cycle, moved by offset
    @(posedge tck);
    #(10.0 + offset);
    trst_n = 1'b1;
    $display("%10.3f ns  %s", $realtime, label);

    // Stay in Test-Logic-Reset for two edges, then read IDCODE without loading an instruction
    @(negedge tck);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    scan(1'b0, 32, '0, captured);
    step(1'b0);
    watch_cleared = 1'b0;
    if (captured !== IDCODE_VALUE)
      fail($sformatf("%s: DR reads %08h, expected IDCODE %08h", label, captured, IDCODE_VALUE));

    // Write BIST_CTRL and read it back
    load_instruction(IR_BIST_CTRL);
    write_control(1'b0, 12'h3C6, previous);
    if (previous !== '0)
      fail($sformatf("%s: BIST_CTRL captured %b, expected 0", label, previous));
    write_control(1'b0, 12'h000, previous);
    if (previous !== {12'h3C6, 1'b0})
      fail($sformatf("%s: BIST_CTRL read back %b, expected %b", label, previous, {12'h3C6, 1'b0}));
    $display("%10.3f ns  IDCODE read, BIST_CTRL written and read back", $realtime);
  endtask

  initial begin
    logic [31:0] captured;
    logic [12:0] previous;

    // Reset with tck running
    #1;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    @(negedge tck);
    step(1'b0);
    scan(1'b0, 32, '0, captured);
    step(1'b0);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h after reset, expected %08h", captured, IDCODE_VALUE));
    $display("%10.3f ns  IDCODE %08h after reset", $realtime, captured);

    // Stop tck low in Update-IR, after the falling edge that loads the instruction
    scan(1'b1, 4, 32'(IR_BIST_CTRL), captured);
    tck_run = 1'b0;
    #1;
    if (dut.instruction !== IR_BIST_CTRL)
      fail($sformatf("instruction %b with tck stopped after the falling edge in Update-IR, expected %b",
                     dut.instruction, IR_BIST_CTRL));
    #300;
    if (dut.instruction !== IR_BIST_CTRL || tck !== 1'b0)
      fail($sformatf("instruction %b, tck %b after 300 ns stopped in Update-IR, expected %b and 0",
                     dut.instruction, tck, IR_BIST_CTRL));
    $display("%10.3f ns  instruction %b after 300 ns with tck stopped in Update-IR", $realtime, dut.instruction);
    tck_run = 1'b1;
    step(1'b0);

    // Stop tck low in Update-DR, after the falling edge that loads BIST_CTRL
    scan(1'b0, 13, 32'({12'hA5C, 1'b1}), captured);
    tck_run = 1'b0;
    #1;
    if (bist_run !== 1'b1 || bist_mask !== 12'hA5C)
      fail($sformatf("bist_run %b bist_mask %03h with tck stopped after the falling edge in Update-DR, expected 1 and a5c",
                     bist_run, bist_mask));
    #300;
    if (bist_run !== 1'b1 || bist_mask !== 12'hA5C)
      fail($sformatf("bist_run %b bist_mask %03h after 300 ns stopped in Update-DR, expected 1 and a5c",
                     bist_run, bist_mask));
    $display("%10.3f ns  bist_run %b bist_mask %03h after 300 ns with tck stopped in Update-DR", $realtime, bist_run,
             bist_mask);
    tck_run = 1'b1;
    step(1'b0);
    write_control(1'b0, 12'h000, previous);
    if (previous !== {12'hA5C, 1'b1})
      fail($sformatf("BIST_CTRL captured %b after the stopped update, expected %b", previous, {12'hA5C, 1'b1}));

    // Release trst_n before, at and after a falling edge
    release_at_fall(-0.005);
    release_at_fall(0.0);
    release_at_fall(0.005);

    if (errors == 0) begin
      $display("TAP PASS");
    end else begin
      $error("%0d TAP checks failed", errors);
    end
    $finish;
  end

endmodule
