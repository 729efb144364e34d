// Divided clock testbench

`timescale 1ps / 100fs

module divided_clocks_tb;

  // Times in 100 fs ticks, so every clk_mc edge falls on a whole tick
  localparam longint MC_PERIOD_TICKS = 11110;
  localparam longint MC_HALF_TICKS   = 5555;
  localparam real    MC_HALF         = 555.5;
  localparam real    H_HALF          = 2000.0;
  localparam real    H_OFFSET        = 700.0;

  // A netlist with delays lags clk_mc at the port. Its divided edges are
  // sampled later and judged against their own latency.
`ifdef GATE_LEVEL
  localparam real    SAMPLE_DELAY    = 450.0;
  localparam longint LATENCY_TICKS   = 4500;
  localparam longint WIDTH_TICKS     = 500;
`else
  localparam real    SAMPLE_DELAY    = 1.0;
  localparam longint LATENCY_TICKS   = 0;
  localparam longint WIDTH_TICKS     = 0;
`endif

  logic clk_mc = 1'b0;
  logic hclk = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_mc_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic hresetn = 1'b0;
  logic clk_fe;
  logic clk_q;
  logic fe_edge;
  logic q_edge;
  logic mc_rst;
  logic mc_req_rst;
  logic fe_req_rst;
  logic q_rst;
  logic h_rst;
  logic req_phase;
  logic ring_phase;

  clock_gen dut (.*);

`ifdef GATE_LEVEL
  // Annotate the routed delays when an SDF is given
  initial begin
    string sdf_name;
    if ($value$plusargs("sdf=%s", sdf_name)) begin
      $display("annotating %s", sdf_name);
      $sdf_annotate(sdf_name, dut);
    end
  end
`endif

  // Clocks
  always #(MC_HALF) clk_mc = ~clk_mc;

  initial begin
    #(H_OFFSET);
    forever #(H_HALF) hclk = ~hclk;
  end

  string  clock_names [2] = '{"clk_fe", "clk_q"};
  int     dividers [2] = '{2, 4};

  // Edge model state
  int     edge_count = 0;
  int     last_sync = -1;
  int     first_sync = -1;
  bit     test_since_rise [2];
  bit     sync_since_rise [2];
  int     mismatches = 0;
  int     errors = 0;
  string  first_error = "";

  // Measured waveform
  longint last_rise_ticks [2];
  longint last_fall_ticks [2];
  longint high_min [2];
  longint high_max [2];
  longint low_min [2];
  longint rise_offset_max [2];
  longint rise_offset_min [2];
  longint fall_offset_max [2];
  longint fall_offset_min [2];
  int     steady_min [2];
  int     steady_max [2];
  int     stretch_max [2];
  int     shortest [2];
  int     rises [2];

  // Per-pulse record
  int     pulse_edge;
  int     pulse_phase;
  int     first_rise [2];
  int     spanning_cycle [2];

  initial
    for (int which = 0; which < 2; which++) begin
      last_rise_ticks[which] = -1;
      last_fall_ticks[which] = -1;
      high_min[which]        = 64'd1 << 40;
      high_max[which]        = 0;
      low_min[which]         = 64'd1 << 40;
      rise_offset_max[which] = 0;
      rise_offset_min[which] = 64'd1 << 40;
      fall_offset_max[which] = 0;
      fall_offset_min[which] = 64'd1 << 40;
      steady_min[which]      = 1 << 20;
      steady_max[which]      = 0;
      stretch_max[which]     = 0;
      shortest[which]        = 1 << 20;
      rises[which]           = 0;
      test_since_rise[which] = 1'b0;
      sync_since_rise[which] = 1'b0;
    end

  function automatic longint now_ticks();
    return longint'($realtime * 10.0);
  endfunction

  task automatic error(input string reason);
    errors++;
    if (first_error == "")
      first_error = reason;
    if (errors <= 30)
      $display("  error at edge %0d: %s", edge_count, reason);
  endtask

  // Expected rise at clk_mc edge number mc_edge, from the last pulse before it
  function automatic bit expect_rise(int which, int mc_edge, int sync_edge, bit test_enable);
    if (test_enable)
      return 1'b1;
    return (mc_edge - sync_edge) % dividers[which] == 0 && mc_edge - sync_edge >= dividers[which];
  endfunction

  // Check every rising clk_mc edge against the model
  always @(posedge clk_mc) begin
    bit test_enable;
    bit sync_sampled;
    bit expected [2];
    edge_count++;
    test_enable  = test_mode | scan_en;
    sync_sampled = div_sync;
    for (int which = 0; which < 2; which++)
      expected[which] = expect_rise(which, edge_count, last_sync, test_enable);
    #(SAMPLE_DELAY);
    if (first_sync >= 0 && edge_count > first_sync)
      for (int which = 0; which < 2; which++) begin
        logic value;
        value = which == 0 ? clk_fe : clk_q;
        if (value !== expected[which]) begin
          mismatches++;
          error($sformatf("%s is %b after the clk_mc edge, expected %b (last div_sync at edge %0d)",
                          clock_names[which], value, expected[which], last_sync));
        end
        if (value === 1'b1 && first_rise[which] < 0 && pulse_edge >= 0 && edge_count > pulse_edge)
          first_rise[which] = edge_count - pulse_edge;
        if (test_enable)
          test_since_rise[which] = 1'b1;
      end
    if (sync_sampled) begin
      last_sync = edge_count;
      if (first_sync < 0)
        first_sync = edge_count;
      for (int which = 0; which < 2; which++)
        sync_since_rise[which] = 1'b1;
    end
  end

  // Watch every transition of the divided clocks
  always @(clk_fe) divided_change(0, clk_fe);
  always @(clk_q) divided_change(1, clk_q);

  task automatic divided_change(input int which, input logic value);
    longint ticks;
    longint width;
    longint offset;
    int     cycles;
    bit     in_test;
    ticks = now_ticks();
    if (first_sync < 0 || edge_count <= first_sync)
      return;
    if (value !== 1'b0 && value !== 1'b1) begin
      error($sformatf("%s went to %b at %0.1f ps", clock_names[which], value, $realtime));
      return;
    end
    if (value) begin
      offset = (ticks - MC_HALF_TICKS) % MC_PERIOD_TICKS;
      if (offset > rise_offset_max[which])
        rise_offset_max[which] = offset;
      if (offset < rise_offset_min[which])
        rise_offset_min[which] = offset;
      if (offset > LATENCY_TICKS || clk_mc !== 1'b1)
        error($sformatf("%s rose at %0.1f ps, not at a clk_mc rising edge", clock_names[which],
                        $realtime));
      if (rise_offset_max[which] - rise_offset_min[which] > 1)
        error($sformatf("%s rose at %0.1f ps, %0.1f ps off its other rises", clock_names[which],
                        $realtime, (rise_offset_max[which] - rise_offset_min[which]) / 10.0));
      if (last_fall_ticks[which] >= 0) begin
        width = ticks - last_fall_ticks[which];
        if (width < low_min[which])
          low_min[which] = width;
        if (width < MC_HALF_TICKS - WIDTH_TICKS)
          error($sformatf("%s low for %0.1f ps", clock_names[which], width / 10.0));
      end
      in_test = test_since_rise[which] | test_mode | scan_en;
      if (last_rise_ticks[which] >= 0) begin
        cycles = int'((ticks - last_rise_ticks[which] + MC_HALF_TICKS) / MC_PERIOD_TICKS);
        if (!in_test) begin
          if (cycles < shortest[which])
            shortest[which] = cycles;
          if (cycles < dividers[which])
            error($sformatf("%s cycle of %0d clk_mc cycles is short", clock_names[which], cycles));
          if (!sync_since_rise[which]) begin
            if (cycles < steady_min[which])
              steady_min[which] = cycles;
            if (cycles > steady_max[which])
              steady_max[which] = cycles;
          end else begin
            if (cycles > stretch_max[which])
              stretch_max[which] = cycles;
            if (cycles > spanning_cycle[which])
              spanning_cycle[which] = cycles;
          end
        end
      end
      last_rise_ticks[which] = ticks;
      test_since_rise[which] = 1'b0;
      sync_since_rise[which] = 1'b0;
      rises[which]++;
    end else begin
      offset = ticks % MC_PERIOD_TICKS;
      if (offset > fall_offset_max[which])
        fall_offset_max[which] = offset;
      if (offset < fall_offset_min[which])
        fall_offset_min[which] = offset;
      if (offset > LATENCY_TICKS || clk_mc !== 1'b0)
        error($sformatf("%s fell at %0.1f ps, not at a clk_mc falling edge", clock_names[which],
                        $realtime));
      if (last_rise_ticks[which] >= 0) begin
        width = ticks - last_rise_ticks[which];
        if (width < high_min[which])
          high_min[which] = width;
        if (width > high_max[which])
          high_max[which] = width;
        if (width < MC_HALF_TICKS - WIDTH_TICKS || width > MC_HALF_TICKS + WIDTH_TICKS)
          error($sformatf("%s high for %0.1f ps, not one clk_mc high phase", clock_names[which],
                          width / 10.0));
      end
      last_fall_ticks[which] = ticks;
    end
  endtask

  // Stimulus, driven in the low phase of clk_mc
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_mc);
  endtask

  // Wait until the next edge is at the given offset from the last pulse, so
  // offset 0 is an aligned pulse
  task automatic to_phase(input int offset);
    @(negedge clk_mc);
    while ((edge_count + 1 - last_sync) % 4 != offset)
      @(negedge clk_mc);
  endtask

  task automatic open_pulse(input string label);
    pulse_edge = edge_count + 1;
    pulse_phase = (pulse_edge - last_sync) % 4;
    for (int which = 0; which < 2; which++) begin
      first_rise[which] = -1;
      spanning_cycle[which] = 0;
    end
  endtask

  // Report a pulse once both clocks have risen after it
  task automatic close_pulse(input string label, input bit isolated);
    cycles(12);
    $display("  edge %0d: %-24s phase %0d  clk_fe +%0d  clk_q +%0d  longest cycle %0d and %0d",
             pulse_edge, label, pulse_phase, first_rise[0], first_rise[1], spanning_cycle[0],
             spanning_cycle[1]);
    if (isolated && (first_rise[0] != 2 || first_rise[1] != 4))
      error($sformatf("after the pulse at edge %0d clk_fe rose at +%0d and clk_q at +%0d",
                      pulse_edge, first_rise[0], first_rise[1]));
    if (isolated && (spanning_cycle[0] > 3 || spanning_cycle[1] > 7))
      error($sformatf("pulse at edge %0d stretched a cycle to %0d and %0d clk_mc cycles",
                      pulse_edge, spanning_cycle[0], spanning_cycle[1]));
  endtask

  task automatic sync_pulse(input int offset, input string label);
    to_phase(offset);
    open_pulse(label);
    div_sync = 1'b1;
    @(negedge clk_mc);
    div_sync = 1'b0;
    close_pulse(label, 1'b1);
  endtask

  task automatic sync_train(input int offset, input int length, input int gap, input string label);
    to_phase(offset);
    open_pulse(label);
    for (int pulse = 0; pulse < length; pulse++) begin
      div_sync = 1'b1;
      @(negedge clk_mc);
      div_sync = 1'b0;
      if (pulse < length - 1)
        cycles(gap - 1);
    end
    close_pulse(label, 1'b0);
  endtask

  // Assert the resets named by mask {rst_mc_n, rst_fe_n, rst_q_n, hresetn}
  task automatic reset_pulse(input int offset, input logic [3:0] mask, input string label,
                             input int length);
    int earlier_mismatches;
    to_phase(offset);
    earlier_mismatches = mismatches;
    {rst_mc_n, rst_fe_n, rst_q_n, hresetn} = ~mask;
    cycles(length);
    {rst_mc_n, rst_fe_n, rst_q_n, hresetn} = 4'b1111;
    cycles(16);
    $display("  edge %0d: %-24s phase %0d  %0d clk_mc cycles, %0d divided edges off the model",
             edge_count - length - 16, label, offset, length, mismatches - earlier_mismatches);
  endtask

  task automatic test_pulse(input string name, input int length);
    int earlier_rises;
    earlier_rises = rises[0];
    if (name == "test_mode")
      test_mode = 1'b1;
    else
      scan_en = 1'b1;
    cycles(length);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    cycles(8);
    $display("  edge %0d: %-24s %0d clk_mc cycles, %0d clk_fe rises", edge_count - length - 8,
             {name, " high"}, length, rises[0] - earlier_rises);
  endtask

  // Test sequence
  initial begin
    int  result_file;
    string result_name;
    $display("divided clocks: clock_gen with clk_mc at %0.1f ps", 2 * MC_HALF);
    $display("phase: clk_mc edges from the last clk_q rise to the pulse, 0 is aligned");
    $display("+N: clk_mc edges from the pulse to the first rise after it");
    pulse_edge = -1;

    // Power-on with every reset low and one pulse inside reset
    cycles(7);
    open_pulse("power-on");
    div_sync = 1'b1;
    @(negedge clk_mc);
    div_sync = 1'b0;
    cycles(32);
    {rst_mc_n, rst_fe_n, rst_q_n, hresetn} = 4'b1111;
    $display("  edge %0d: div_sync inside reset, clk_fe +%0d, clk_q +%0d, resets released at edge %0d",
             pulse_edge, first_rise[0], first_rise[1], edge_count);
    if (first_rise[0] != 2 || first_rise[1] != 4)
      error("the divided clocks did not start two and four edges after the power-on pulse");
    cycles(20);

    // Single pulses at every phase
    sync_pulse(0, "aligned pulse");
    sync_pulse(1, "pulse at phase 1");
    sync_pulse(2, "pulse at phase 2");
    sync_pulse(3, "pulse at phase 3");
    sync_pulse(3, "pulse at phase 3");
    sync_pulse(1, "pulse at phase 1");
    sync_pulse(0, "aligned pulse");

    // Pulses back to back and close together
    sync_train(1, 2, 1, "two back to back");
    sync_train(2, 3, 1, "three back to back");
    sync_train(0, 2, 1, "aligned, then next edge");
    sync_train(3, 2, 2, "two, one edge apart");
    sync_train(2, 2, 3, "two, two edges apart");
    sync_train(1, 4, 5, "four, four edges apart");

    // Resets alone and together, at different phases
    reset_pulse(1, 4'b1000, "rst_mc_n asserted", 20);
    reset_pulse(2, 4'b0100, "rst_fe_n asserted", 21);
    reset_pulse(3, 4'b0010, "rst_q_n asserted", 33);
    reset_pulse(0, 4'b0001, "hresetn asserted", 40);
    reset_pulse(2, 4'b1111, "all resets asserted", 37);

    // A pulse inside a later reset
    to_phase(0);
    rst_mc_n = 1'b0;
    rst_q_n  = 1'b0;
    cycles(5);
    sync_pulse(2, "pulse inside rst_mc_n");
    {rst_mc_n, rst_q_n} = 2'b11;
    cycles(16);

    // Shift mode and scan enable open both gates
    // A scan_en pulse in the netlist also shifts the phase flops from their
    // scan inputs, which a netlist cut ties low, so only test_mode runs there
    test_pulse("test_mode", 9);
`ifndef GATE_LEVEL
    test_pulse("scan_en", 6);
`endif
    sync_pulse(1, "pulse after shift");
    cycles(40);

    // Results
    $display("");
    $display("%-7s %6s %6s %8s %9s %9s %9s %8s %12s %12s", "clock", "rises", "steady", "longest",
             "shortest", "high min", "high max", "low min", "rise offset", "fall offset");
    for (int which = 0; which < 2; which++)
      $display("%-7s %6d %6s %8d %9d %9.1f %9.1f %8.1f %12s %12s", clock_names[which], rises[which],
               steady_text(which), stretch_max[which], shortest[which], high_min[which] / 10.0,
               high_max[which] / 10.0, low_min[which] / 10.0,
               range_text(rise_offset_min[which], rise_offset_max[which]),
               range_text(fall_offset_min[which], fall_offset_max[which]));
    $display("steady and longest cycles in clk_mc cycles, times in ps");

    for (int which = 0; which < 2; which++) begin
      if (rises[which] < 20)
        error($sformatf("only %0d rises of %s", rises[which], clock_names[which]));
      if (steady_min[which] != dividers[which] || steady_max[which] != dividers[which])
        error($sformatf("steady %s cycles from %0d to %0d clk_mc cycles", clock_names[which],
                        steady_min[which], steady_max[which]));
    end
    if (stretch_max[0] < 3 || stretch_max[1] < 5)
      error("no pulse stretched a divided cycle, so the misaligned cases did not run");

    // Figures for the STA comparison
    if ($value$plusargs("result=%s", result_name)) begin
      result_file = $fopen(result_name, "w");
      $fdisplay(result_file, "clk_mc period_ps %0.1f high_ps %0.1f", 2 * MC_HALF, MC_HALF);
      for (int which = 0; which < 2; which++)
        $fdisplay(result_file, "%s period_cycles %s high_ps %s rise_offset_ps %s fall_offset_ps %s",
                  clock_names[which], steady_text(which), high_text(which),
                  range_text(rise_offset_min[which], rise_offset_max[which]),
                  range_text(fall_offset_min[which], fall_offset_max[which]));
      $fclose(result_file);
    end

    if (errors == 0)
      $display("SIMULATION PASS");
    else
      $display("SIMULATION FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  function automatic string steady_text(int which);
    if (steady_min[which] == steady_max[which])
      return $sformatf("%0d", steady_min[which]);
    return $sformatf("%0d-%0d", steady_min[which], steady_max[which]);
  endfunction

  function automatic string range_text(longint low, longint high);
    if (low == high)
      return $sformatf("%0.1f", high / 10.0);
    return $sformatf("%0.1f-%0.1f", low / 10.0, high / 10.0);
  endfunction

  function automatic string high_text(int which);
    if (high_min[which] == high_max[which])
      return $sformatf("%0.1f", high_max[which] / 10.0);
    return $sformatf("%0.1f-%0.1f", high_min[which] / 10.0, high_max[which] / 10.0);
  endfunction

  // Watchdog
  initial begin
    #(2.0 * MC_HALF * 5000);
    $display("SIMULATION FAIL: watchdog expired at edge %0d", edge_count);
    $finish;
  end

endmodule
