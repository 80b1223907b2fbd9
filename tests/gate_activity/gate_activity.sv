// Gate activity monitor

`timescale 1ns/1ps

`define DUT inter_pred_tb.dut

// Count one gate's output edges and the clock edges that need them, and compare them cycle by cycle
`define GATE(INDEX, NAME, KIND, GCLK, NEED) \
  initial begin \
    gate_name[INDEX] = NAME; \
    gate_kind[INDEX] = KIND; \
  end \
  always @(posedge GCLK) begin \
    pulse[INDEX] = 1'b1; \
    if (counting) \
      edges[INDEX]++; \
  end \
  always @(posedge inter_pred_tb.clk) \
    if (counting) begin \
      sampled[INDEX] = 1'b1; \
      need_q[INDEX] = NEED; \
      if ($isunknown(NEED)) \
        unknown[INDEX]++; \
      else if (NEED) \
        needed[INDEX]++; \
    end \
  always @(negedge inter_pred_tb.clk) begin \
    if (sampled[INDEX] && pulse[INDEX] !== need_q[INDEX]) \
      wrong[INDEX]++; \
    sampled[INDEX] = 1'b0; \
    pulse[INDEX] = 1'b0; \
  end \
  assign need_now[INDEX] = NEED;

// A wrapper's macro gate needs an edge at each access, its request gate at each new request
`define SRAM_GATES(INDEX, NAME, WRAPPER, DEPTH) \
  `GATE(INDEX, {NAME, ".u_macro_gate"}, MACRO, WRAPPER.u_macro_gate.gclk, WRAPPER.ce_q) \
  `GATE(INDEX + 1, {NAME, ".u_request_gate"}, REQUEST, WRAPPER.u_request_gate.gclk, \
        WRAPPER.request_select_q ? (WRAPPER.bist_q.ce && WRAPPER.bist_q.addr < DEPTH) : WRAPPER.ce)

module gate_activity;

  localparam int GATES = 28;

  typedef enum int {
    MACRO,
    REQUEST,
    REGISTER
  } kind_t;

  string  gate_name [GATES];
  kind_t  gate_kind [GATES];
  longint edges [GATES] = '{default: 0};
  longint needed [GATES] = '{default: 0};
  longint unknown [GATES] = '{default: 0};
  longint wrong [GATES] = '{default: 0};
  logic   [GATES-1:0] pulse = '0;
  logic   [GATES-1:0] sampled = '0;
  logic   [GATES-1:0] need_q = '0;
  logic   [GATES-1:0] need_now;

  longint window_cycles = 12000;
  longint cycles = 0;
  longint start_cycle = -1;
  logic   every_macro = 1'b0;
  logic   counting = 1'b0;
  logic   reported = 1'b0;

  initial begin
    void'($value$plusargs("gate_cycles=%d", window_cycles));
    every_macro = $test$plusargs("gate_every_macro");
  end

  // Reference banks
  `SRAM_GATES(0, "u_reference_store.u_bank_a0", `DUT.u_reference_store.u_bank_a0, 256)
  `SRAM_GATES(2, "u_reference_store.u_bank_a1", `DUT.u_reference_store.u_bank_a1, 256)
  `SRAM_GATES(4, "u_reference_store.u_bank_a2", `DUT.u_reference_store.u_bank_a2, 256)
  `SRAM_GATES(6, "u_reference_store.u_bank_a3", `DUT.u_reference_store.u_bank_a3, 256)
  `SRAM_GATES(8, "u_reference_store.u_bank_b0", `DUT.u_reference_store.u_bank_b0, 256)
  `SRAM_GATES(10, "u_reference_store.u_bank_b1", `DUT.u_reference_store.u_bank_b1, 256)
  `SRAM_GATES(12, "u_reference_store.u_bank_b2", `DUT.u_reference_store.u_bank_b2, 256)
  `SRAM_GATES(14, "u_reference_store.u_bank_b3", `DUT.u_reference_store.u_bank_b3, 256)

  // Accumulation banks
  `SRAM_GATES(16, "u_accumulator.u_bank0", `DUT.u_accumulator.u_bank0, 64)
  `SRAM_GATES(18, "u_accumulator.u_bank1", `DUT.u_accumulator.u_bank1, 64)

  // Boundary and template memories
  `SRAM_GATES(20, "u_obmc_blender.u_boundary_ram", `DUT.u_obmc_blender.u_boundary_ram, 128)
  `SRAM_GATES(22, "u_template_match.u_template_ram", `DUT.u_template_match.u_template_ram, 128)

  // Region queue, at each push
  `GATE(24, "u_window_fetch.u_region_gate", REGISTER, `DUT.u_window_fetch.u_region_gate.gclk,
        `DUT.u_window_fetch.setup_state == `DUT.u_window_fetch.SETUP_READY
        && `DUT.u_window_fetch.burst_state == `DUT.u_window_fetch.BURST_IDLE
        && `DUT.u_window_fetch.region_count != `DUT.u_window_fetch.REGION_SLOTS)

  // Start address, in the two cycles that add the plane base
  `GATE(25, "u_window_fetch.u_start_gate", REGISTER, `DUT.u_window_fetch.u_start_gate.gclk,
        `DUT.u_window_fetch.rst_n
        && (`DUT.u_window_fetch.setup_state == `DUT.u_window_fetch.SETUP_BASE_LOW
            || `DUT.u_window_fetch.setup_state == `DUT.u_window_fetch.SETUP_BASE_HIGH))

  // Failing addresses, once the TAP's DONE is seen low at a clear with a flag set and in a run's first
  // cycle of waiting, and at a new fail
  `GATE(26, "u_memory_bist.u_fail_gate", REGISTER, `DUT.u_memory_bist.u_fail_gate.gclk,
        ((`DUT.u_memory_bist.state_next == `DUT.u_memory_bist.IDLE
          || `DUT.u_memory_bist.state_next == `DUT.u_memory_bist.WAIT)
         && !`DUT.u_memory_bist.done_held
         && (`DUT.u_memory_bist.fail_q != 0
             || (`DUT.u_memory_bist.state == `DUT.u_memory_bist.WAIT && `DUT.u_memory_bist.settle == 2'd0)))
        || ((`DUT.u_memory_bist.bist_fail & `DUT.u_memory_bist.mask_q & ~`DUT.u_memory_bist.fail_q) != 0
            && (`DUT.u_memory_bist.state == `DUT.u_memory_bist.MARCH
                || `DUT.u_memory_bist.state == `DUT.u_memory_bist.DRAIN)))

  // Configuration copy, with ENABLE seen high, no copy standing and no command held
  `GATE(27, "u_cfg_gate", REGISTER, `DUT.u_cfg_gate.gclk,
        `DUT.core_enable && `DUT.cfg_settle == 2'd0 && !`DUT.core_holds)

  // Open the window once every need is known, and close it after the set number of clock cycles
  // Both happen at a falling edge, so that no gate edge falls on the window's bounds.
  always @(negedge inter_pred_tb.clk) begin
    if (!counting && !reported && !$isunknown(need_now) && !$isunknown(`DUT.core_rst_n)) begin
      counting = 1'b1;
      start_cycle = inter_pred_tb.cycle;
      $display("%10.1f ns  gate activity counted from clk cycle %0d, core reset %s, for %0d cycles",
               $realtime, start_cycle, `DUT.core_rst_n ? "released" : "asserted", window_cycles);
    end else if (counting) begin
      cycles++;
      if (cycles == window_cycles) begin
        counting = 1'b0;
        report();
        $finish;
      end
    end
  end

  // Check scan_en low through the window
  always @(posedge inter_pred_tb.clk) begin
    if (counting && inter_pred_tb.scan_en !== 1'b0) begin
      $display("GATE ACTIVITY FAIL scan_en is %b at clk cycle %0d", inter_pred_tb.scan_en, inter_pred_tb.cycle);
      $error("scan_en left low");
      $finish;
    end
  end

  // Pad a gate's name to its column
  function automatic string column(input string text);
    string padded;
    padded = text;
    while (padded.len() < 48)
      padded = {padded, " "};
    return padded;
  endfunction

  // Print each gate and the verdict
  // A run that must access every macro fails on a macro or request gate with no edge needed, since
  // equal counts of zero would prove nothing about that gate.
  task automatic report();
    int    failures;
    string failing;
    string note;
    failures = 0;
    failing = "";
    reported = 1'b1;
    $display("%s %8s %8s %8s", column("gate"), "edges", "needed", "differ");
    for (int g = 0; g < GATES; g++) begin
      note = "";
      if (edges[g] != needed[g] || wrong[g] != 0) begin
        note = "  wrong";
      end else if (unknown[g] != 0) begin
        note = $sformatf("  %0d unknown", unknown[g]);
      end else if (every_macro && needed[g] == 0 && gate_kind[g] != REGISTER) begin
        note = "  never accessed";
      end
      if (note != "") begin
        failures++;
        failing = {failing, " ", gate_name[g]};
      end
      $display("%s %8d %8d %8d%s", column(gate_name[g]), edges[g], needed[g], wrong[g], note);
    end
    if (failures != 0)
      $display("GATE ACTIVITY FAIL %0d of %0d gates:%s", failures, GATES, failing);
    if (cycles < window_cycles)
      $display("GATE ACTIVITY FAIL the run ended after %0d of %0d cycles", cycles, window_cycles);
    // Leave the exit status of a run cut inside the window to the testbench, and judge by the verdict
    if (failures == 0 && cycles >= window_cycles)
      $display("GATE ACTIVITY PASS");
    else if (!counting)
      $error("gate activity");
  endtask

  // Report a run that ends inside the window as failed
  final begin
    if (!reported)
      report();
  end

endmodule

bind inter_pred_tb gate_activity u_gate_activity ();
