// Scan shift through all eight chains of the mullite_tsm netlist
module tsm_scan_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real SCAN_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int BURST = 64;
  localparam int MARGIN = 8;
  localparam int MAXIMUM_LENGTH = 8192;

  logic scan_clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Shift mode: functional clocks idle, resets released, every other input low
  mullite_tsm dut (
    .core_clk       (1'b0),
    .ctl_clk        (1'b0),
    .host_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ctl_rst_n      (1'b1),
    .host_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .evt_valid      (2'b00),
    .evt_ready      (),
    .evt_data       (128'd0),
    .rel_valid      (),
    .rel_ready      (1'b0),
    .rel_data       (),
    .spill_valid    (),
    .spill_ready    (1'b0),
    .spill_data     (),
    .refill_valid   (1'b0),
    .refill_ready   (),
    .refill_data    (128'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'h000),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'h000),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   ()
  );

  // Clock gate outputs, and the nets that fed the clock pins of the scan flops and lockup latches
  `include "clock_nets.svh"

  // Expected chains, from the database
  int expected_length [CHAINS];
  int latches [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  // Stimulus bit j enters before rising edge j; observed bit k is strobed after edge k
  bit stimulus [CHAINS][1:MAXIMUM_LENGTH];
  logic observed [CHAINS][0:MAXIMUM_LENGTH];
  logic [15:0] lfsr;

  int length;
  int mismatches;
  int first_mismatch;
  int failed_chains;
  string result;

  // Every clock gate and every clock pin must follow scan_clk through the trees
  int following;
  bit clocks_failed;

  task automatic check_clocks(input logic level);
    following = gated_clocks_at(level);
    if (following != GATED_CLOCKS) begin
      $display("SCAN_SIM FAIL %0d of %0d clock gates are not at %b with scan_clk at %b, at %.1f ns",
               GATED_CLOCKS - following, GATED_CLOCKS, level, level, $realtime);
      clocks_failed = 1;
    end
    following = clock_nets_at(level);
    if (following != CLOCK_NETS) begin
      $display("SCAN_SIM FAIL %0d of %0d flop clock nets are not at %b with scan_clk at %b, at %.1f ns",
               CLOCK_NETS - following, CLOCK_NETS, level, level, $realtime);
      clocks_failed = 1;
    end
  endtask

  int value;
  bit given;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      given = $value$plusargs($sformatf("length%0d=%%d", c), value);
      expected_length[c] = value;
      given &= $value$plusargs($sformatf("latches%0d=%%d", c), value);
      latches[c] = value;
      given &= $value$plusargs($sformatf("inverted%0d=%%d", c), value);
      inverted[c] = value[0];
      if (!given) begin
        $display("SCAN_SIM ERROR chain %0d has no expected length, latches or polarity", c);
        $finish;
      end
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end
    cycles = longest + BURST + MARGIN;
    if (cycles > MAXIMUM_LENGTH) begin
      $display("SCAN_SIM ERROR chains of %0d flops exceed the bench's %0d cycles", longest, MAXIMUM_LENGTH);
      $finish;
    end

    // A pseudo-random burst per chain, then zeros
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (c + 1));
      for (int j = 1; j <= cycles; j++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stimulus[c][j] = j <= BURST ? lfsr[0] : 1'b0;
      end
    end

    // Clock trees first, with unknown scan inputs so that nothing known enters a chain
    clocks_failed = 0;
    scan_clk = 0;
    scan_in = 'x;
    for (int k = 0; k < 4; k++) begin
      #(SCAN_PERIOD / 4);
      check_clocks(1'b0);
      #(SCAN_PERIOD / 4);
      scan_clk = 1;
      #(SCAN_PERIOD / 4);
      check_clocks(1'b1);
      #(SCAN_PERIOD / 4);
      scan_clk = 0;
    end
    if (!clocks_failed) begin
      $display("SCAN_SIM all %0d clock gates and %0d flop clock nets follow scan_clk with scan_en high",
               GATED_CLOCKS, CLOCK_NETS);
    end

    // Shift: drive and strobe at the falling edge, half a period from the capture edge
    for (int k = 0; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = k < cycles ? stimulus[c][k + 1] : 1'b0;
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
    end

    // Each chain's length is the first strobe at which the burst's first bit shows
    failed_chains = 0;
    $display("SCAN_SIM %-5s %8s %8s %8s %9s %10s  %s", "chain", "flops", "latches", "measured",
             "inverted", "mismatches", "result");
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      for (int k = 0; k <= cycles && length < 0; k++) begin
        if (observed[c][k] !== 1'bx && observed[c][k] !== 1'bz) begin
          length = k;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      if (length > 0) begin
        for (int k = length; k <= cycles; k++) begin
          if (observed[c][k] !== (stimulus[c][k - length + 1] ^ inverted[c])) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = k - length + 1;
            end
          end
        end
      end
      if (length < 0) begin
        result = "fail: the output never becomes known";
      end else if (length != expected_length[c]) begin
        result = "fail: length";
      end else if (mismatches > 0) begin
        result = $sformatf("fail: from bit %0d", first_mismatch);
      end else begin
        result = "pass";
      end
      if (result != "pass") begin
        failed_chains++;
      end
      $display("SCAN_SIM %-5d %8d %8d %8d %9s %10d  %s", c, expected_length[c], latches[c], length,
               inverted[c] ? "yes" : "no", mismatches, result);
    end

    if (failed_chains == 0 && !clocks_failed) begin
      $display("SCAN_SIM PASS");
    end else begin
      result = clocks_failed ? ", and scan_clk does not reach every flop" : "";
      $display("SCAN_SIM FAIL %0d of %0d chains differ from the database%s", failed_chains, CHAINS, result);
    end
    $finish;
  end

endmodule
