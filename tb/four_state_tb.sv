// Four-state reset testbench

`timescale 1ps / 100fs

module four_state_tb;

  localparam real MC_HALF       = 555.5;
  localparam real H_HALF        = 2000.0;
  localparam real H_OFFSET      = 700.0;
  localparam int  SYNC_CYCLE    = 8;
  localparam int  RESET_CYCLES  = 56;
  localparam int  WINDOW_CYCLES = 1000;
  localparam int  OUTPUTS       = 24;
  localparam int  LAST_CONTROL  = 17;

  logic        clk_mc = 1'b0;
  logic        hclk = 1'b0;
  logic        div_sync = 1'b0;
  logic        rst_mc_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_q_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        dfi_init_complete = 1'b0;

  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [5:0]  req_source = '0;
  logic [9:0]  req_tag = '0;
  logic [38:0] req_addr = '0;
  logic        req_ready;
  logic        req_credit_valid;
  logic [4:0]  req_credit_bank;
  logic        req_phase;

  logic [13:0] dfi_address_p0;
  logic [13:0] dfi_address_p1;
  logic [13:0] dfi_address_p2;
  logic [13:0] dfi_address_p3;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_cs_n_p2;
  logic        dfi_cs_n_p3;

  logic        iss_valid;
  logic        iss_write;
  logic [9:0]  iss_tag;
  logic [5:0]  iss_source;

  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_kind = '0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [63:0] ring_out_data;
  logic        ring_phase;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Bus ready
  // The idle bus drives ahb_hready high while the slave is in reset. Once
  // hresetn is released the bus has this one slave, so it follows hreadyout.
  logic        bus_follows_slave = 1'b0;
  assign ahb_hready = bus_follows_slave ? ahb_hreadyout : 1'b1;

  twinspot_sched dut (.*);

  // Clocks
  always #(MC_HALF) clk_mc = ~clk_mc;

  initial begin
    #(H_OFFSET);
    forever #(H_HALF) hclk = ~hclk;
  end

  // Output table
  string names [OUTPUTS] = '{
    "req_ready", "req_credit_valid", "req_phase",
    "dfi_cs_n_p0", "dfi_cs_n_p1", "dfi_cs_n_p2", "dfi_cs_n_p3",
    "dfi_address_p0", "dfi_address_p1", "dfi_address_p2", "dfi_address_p3",
    "iss_valid", "ring_out_valid", "ring_out_kind", "ring_phase",
    "ahb_hreadyout", "ahb_hresp", "scan_out",
    "req_credit_bank", "iss_write", "iss_tag", "iss_source",
    "ring_out_data", "ahb_hrdata"
  };

  string classes [OUTPUTS] = '{
    "control", "control", "control",
    "control", "control", "control", "control",
    "command", "command", "command", "command",
    "control", "control", "control", "control",
    "control", "control", "test",
    "data", "data", "data", "data",
    "data", "data"
  };

  string qualifiers [OUTPUTS] = '{
    "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "",
    "req_credit_valid", "iss_valid", "iss_valid", "iss_valid",
    "ring_out_valid", "read data phase"
  };

  int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 14, 14, 14, 14, 1, 1, 2, 1, 1, 1, 8,
                           5, 1, 10, 6, 64, 32};

  // Print an output at its own width, binary up to 16 bits
  function automatic string value_text(int index, logic [63:0] value);
    string text;
    if (widths[index] <= 16) begin
      text = $sformatf("%b", value);
      return text.substr(64 - widths[index], 63);
    end
    text = $sformatf("%h", value);
    return text.substr(16 - widths[index] / 4, 15);
  endfunction

  function automatic logic [63:0] output_value(int index);
    case (index)
      0:  return 64'(req_ready);
      1:  return 64'(req_credit_valid);
      2:  return 64'(req_phase);
      3:  return 64'(dfi_cs_n_p0);
      4:  return 64'(dfi_cs_n_p1);
      5:  return 64'(dfi_cs_n_p2);
      6:  return 64'(dfi_cs_n_p3);
      7:  return 64'(dfi_address_p0);
      8:  return 64'(dfi_address_p1);
      9:  return 64'(dfi_address_p2);
      10: return 64'(dfi_address_p3);
      11: return 64'(iss_valid);
      12: return 64'(ring_out_valid);
      13: return 64'(ring_out_kind);
      14: return 64'(ring_phase);
      15: return 64'(ahb_hreadyout);
      16: return 64'(ahb_hresp);
      17: return 64'(scan_out);
      18: return 64'(req_credit_bank);
      19: return 64'(iss_write);
      20: return 64'(iss_tag);
      21: return 64'(iss_source);
      22: return 64'(ring_out_data);
      default: return ahb_hrdata;
    endcase
  endfunction

  function automatic logic qualifier_value(int index);
    case (index)
      18:      return req_credit_valid;
      19, 20, 21: return iss_valid;
      22:      return ring_out_valid;
      default: return 1'b0;
    endcase
  endfunction

  // Cycle count and check state
  int      cycle = 0;
  int      release_cycle = -1;
  bit      window_open = 1'b0;
  int      samples = 0;
  int      known_from [OUTPUTS];
  int      unknown_samples [OUTPUTS];
  int      qualified_unknown [OUTPUTS];
  string   first_failure = "";
  int      failures = 0;
  int      reads_done = 0;
  int      issued_cycle = -1;
  int      credit_cycle = -1;
  int      ready_cycle = -1;

  initial
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = -1;
      unknown_samples[index] = 0;
      qualified_unknown[index] = 0;
    end

  always @(posedge clk_mc)
    cycle <= cycle + 1;

  task automatic fail(input string reason);
    failures++;
    if (first_failure == "")
      first_failure = reason;
    if (failures <= 20)
      $display("  error at +%0d: %s", cycle - release_cycle, reason);
  endtask

  // Sample every output just after each clk_mc edge
  always @(clk_mc) begin
    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [63:0] value;
      bit          unknown;
      value = output_value(index);
      unknown = $isunknown(value);
      if (unknown)
        known_from[index] = -1;
      else if (known_from[index] == -1)
        known_from[index] = cycle;
      if (window_open) begin
        if (unknown) begin
          unknown_samples[index]++;
          if (index <= LAST_CONTROL)
            fail($sformatf("%s (%s) is %s", names[index], classes[index], value_text(index, value)));
        end
        if (qualifiers[index] != "" && qualifier_value(index) === 1'b1 && unknown) begin
          qualified_unknown[index]++;
          fail($sformatf("%s is %s while %s is high", names[index], value_text(index, value),
                         qualifiers[index]));
        end
      end
    end
    if (window_open)
      samples++;
  end

  // Catch unknown control outputs at any time
  wire [43:0] control_bus = {req_ready, req_credit_valid, req_phase,
                             dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3,
                             iss_valid, ring_out_valid, ring_out_kind, ring_phase,
                             ahb_hreadyout, ahb_hresp, scan_out, dfi_address_p0, dfi_address_p1};

  always @(control_bus)
    if (window_open && $isunknown(control_bus))
      fail($sformatf("control outputs went to %b at %0.1f ps", control_bus, $realtime));

  // AHB single transfers
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    waits = 0;
    #1;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
      #1;
    end
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    #1;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
      #1;
    end
    if (waits >= 200)
      fail($sformatf("AHB read of %03h held for 200 wait states", address));
    data = ahb_hrdata;
    if ($isunknown(data)) begin
      qualified_unknown[23]++;
      fail($sformatf("ahb_hrdata is %h in the data phase of a read of %03h", data, address));
    end
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hresp is %b in the data phase of a read of %03h", ahb_hresp, address));
    @(posedge hclk);
    reads_done++;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    $display("  +%0d: AHB read %03h = %h", cycle - release_cycle, address, data);
    if (data !== expected)
      fail($sformatf("register %03h reads %h, expected %h", address, data, expected));
  endtask

  // Register port traffic
  initial begin
    logic [31:0] status;
    wait (window_open);
    expect_register(12'h000, 32'h5453_0001);
    expect_register(12'h010, 32'h2C1D_0F0F);
    do
      ahb_read(12'h008, status);
    while (status[1:0] !== 2'b11);
    ready_cycle = cycle - release_cycle;
    $display("  +%0d: AHB read 008 = %h, mc_ready and q_ready set", ready_cycle, status);
  end

  // One read request on the first credit of bank 0
  // The request is driven in the low phase of clk_mc, between two req_phase
  // toggles, so exactly one clk_fe edge samples it.
  localparam logic [38:0] REQUEST_ADDR = {10'd0, 18'd5, 2'd0, 6'd1, 3'd0};

  initial begin
    wait (window_open);
    wait (req_ready === 1'b1);
    do
      @(negedge clk_mc);
    while (!(req_credit_valid === 1'b1 && req_credit_bank === 5'd0));
    credit_cycle = cycle - release_cycle;
    $display("  +%0d: first credit of bank 0", credit_cycle);
    @(req_phase);
    @(negedge clk_mc);
    req_valid  = 1'b1;
    req_write  = 1'b0;
    req_source = 6'd3;
    req_tag    = 10'h155;
    req_addr   = REQUEST_ADDR;
    @(req_phase);
    @(negedge clk_mc);
    req_valid  = 1'b0;
    req_source = '0;
    req_tag    = '0;
    req_addr   = '0;
    $display("  +%0d: read request sent to bank 0 with tag 155", cycle - release_cycle);
  end

  always @(negedge clk_mc)
    if (window_open && iss_valid === 1'b1 && issued_cycle < 0) begin
      issued_cycle = cycle - release_cycle;
      $display("  +%0d: issued tag %h source %0d write %b", issued_cycle, iss_tag, iss_source,
               iss_write);
      if (iss_tag !== 10'h155 || iss_source !== 6'd3 || iss_write !== 1'b0)
        fail($sformatf("issued tag %h source %h write %b, expected tag 155 source 3 read",
                       iss_tag, iss_source, iss_write));
    end

  // Power-on sequence
  initial begin
    int known_count;
    $display("four-state reset: every flop starts at X, inputs held at idle values");
    repeat (SYNC_CYCLE) @(negedge clk_mc);
    div_sync = 1'b1;
    @(negedge clk_mc);
    div_sync = 1'b0;
    $display("  cycle %0d: div_sync pulsed inside reset", cycle);
    while (cycle < RESET_CYCLES)
      @(negedge clk_mc);
    known_count = 0;
    for (int index = 0; index <= LAST_CONTROL; index++)
      if (known_from[index] >= 0)
        known_count++;
      else
        $display("  cycle %0d: %s still unknown inside reset", cycle, names[index]);
    $display("  cycle %0d: %0d of %0d control outputs known inside reset", cycle, known_count,
             LAST_CONTROL + 1);
    rst_mc_n          = 1'b1;
    rst_fe_n          = 1'b1;
    rst_q_n           = 1'b1;
    hresetn           = 1'b1;
    dfi_init_complete = 1'b1;
    bus_follows_slave = 1'b1;
    release_cycle     = cycle;
    window_open       = 1'b1;
    $display("  cycle %0d: all four resets released, checking for %0d clk_mc cycles", cycle,
             WINDOW_CYCLES);
    $display("  +N: clk_mc cycles after the release");

    while (cycle < release_cycle + WINDOW_CYCLES) begin
      @(negedge clk_mc);
      if ((cycle - release_cycle) % 250 == 0)
        $display("  +%0d: %0d samples, %0d errors", cycle - release_cycle, samples, failures);
    end
    window_open = 1'b0;
    report();
  end

  // Watchdog
  initial begin
    #(2.0 * MC_HALF * (RESET_CYCLES + WINDOW_CYCLES + 200));
    fail("watchdog expired");
    report();
  end

  function automatic string qualifier_text(int index);
    if (qualifiers[index] == "")
      return "-";
    return qualifiers[index];
  endfunction

  function automatic string qualified_text(int index);
    if (qualifiers[index] == "")
      return "-";
    return $sformatf("%0d", qualified_unknown[index]);
  endfunction

  function automatic string known_text(int index);
    if (known_from[index] < 0)
      return "never";
    return $sformatf("%0d", known_from[index] - release_cycle);
  endfunction

  task automatic report();
    $display("");
    $display("%-17s %-8s %-17s %-11s %-10s %-14s %s", "output", "class", "qualified by",
             "known from", "X samples", "X while valid", "value at end");
    for (int index = 0; index < OUTPUTS; index++)
      $display("%-17s %-8s %-17s %-11s %-10d %-14s %s", names[index], classes[index],
               qualifier_text(index), known_text(index), unknown_samples[index],
               qualified_text(index),
               value_text(index, output_value(index)));
    $display("");
    $display("window: %0d samples over %0d clk_mc cycles after release", samples, WINDOW_CYCLES);
    $display("known from: clk_mc cycle from which the output stayed known, counted from the release");
    $display("of the resets (negative inside reset); X samples count only the window");
    $display("AHB reads: %0d, STATUS ready at %0d, first credit of bank 0 at %0d, request issued at %0d",
             reads_done, ready_cycle, credit_cycle, issued_cycle);
    if (samples < 2 * WINDOW_CYCLES - 2)
      fail($sformatf("only %0d samples taken", samples));
    if (reads_done < 3)
      fail($sformatf("only %0d AHB reads completed", reads_done));
    if (issued_cycle < 0)
      fail("the request was not issued within the window");
    if (ready_cycle < 0)
      fail("STATUS did not show mc_ready and q_ready within the window");
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL: %0d errors, first: %s", failures, first_failure);
      $fatal(1);
    end
  endtask

endmodule
