// Four-state power-up and reset of the mullite_tsm netlist: no control output may stay unknown
module tsm_reset_tb;
  timeunit 1ns;
  timeprecision 100fs;

  // The specification's minimum reset length, and the cycles that a released
  // reset takes through its synchronizers before the outputs must be known
  localparam real RESET_MINIMUM_NS = 72.0;
  localparam real CORE_PERIOD = 1.1198;
  localparam real HOST_PERIOD = 1.0;
  localparam real HOST_PHASE = 0.37;
  localparam int CORE = 0;
  localparam int CTL = 1;
  localparam int HOST = 2;
  localparam int ITEMS = 14;

  logic core_clk;
  logic ctl_clk;
  logic host_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  logic host_rst_n;

  // Outputs
  wire [7:0] scan_out;
  wire [1:0] evt_ready;
  wire rel_valid;
  wire [127:0] rel_data;
  wire spill_valid;
  wire [127:0] spill_data;
  wire refill_ready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  // Idle inputs: no valid, every ready high, scan off
  mullite_tsm dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .host_clk       (host_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .evt_valid      (2'b00),
    .evt_ready      (evt_ready),
    .evt_data       (128'd0),
    .rel_valid      (rel_valid),
    .rel_ready      (1'b1),
    .rel_data       (rel_data),
    .spill_valid    (spill_valid),
    .spill_ready    (1'b1),
    .spill_data     (spill_data),
    .refill_valid   (1'b0),
    .refill_ready   (refill_ready),
    .refill_data    (128'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h000),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // Clocks: ctl_clk is divided in the core clock's process, so both rise in one time step
  initial begin
    core_clk = 0;
    ctl_clk = 0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1;
      ctl_clk = !ctl_clk;
      #(CORE_PERIOD / 2);
      core_clk = 0;
    end
  end

  initial begin
    host_clk = 0;
    #(HOST_PHASE);
    forever begin
      host_clk = 1;
      #(HOST_PERIOD / 2);
      host_clk = 0;
      #(HOST_PERIOD / 2);
    end
  end

  // Watched items: control outputs, and the data or response that a valid qualifies
  wire [ITEMS-1:0] known;
  string item_name [ITEMS];
  int item_domain [ITEMS];
  int grace [3];
  string domain_name [3];

  assign known[0] = (^evt_ready[0]) !== 1'bx;
  assign known[1] = (^evt_ready[1]) !== 1'bx;
  assign known[2] = (^rel_valid) !== 1'bx;
  assign known[3] = (^spill_valid) !== 1'bx;
  assign known[4] = (^refill_ready) !== 1'bx;
  assign known[5] = (^s_axil_awready) !== 1'bx;
  assign known[6] = (^s_axil_wready) !== 1'bx;
  assign known[7] = (^s_axil_bvalid) !== 1'bx;
  assign known[8] = (^s_axil_arready) !== 1'bx;
  assign known[9] = (^s_axil_rvalid) !== 1'bx;
  assign known[10] = rel_valid !== 1'b1 || (^rel_data) !== 1'bx;
  assign known[11] = spill_valid !== 1'b1 || (^spill_data) !== 1'bx;
  assign known[12] = s_axil_bvalid !== 1'b1 || (^s_axil_bresp) !== 1'bx;
  assign known[13] = s_axil_rvalid !== 1'b1 || (^{s_axil_rresp, s_axil_rdata}) !== 1'bx;

  wire [9:0] high;

  assign high = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                 refill_ready, spill_valid, rel_valid, evt_ready};

  initial begin
    item_name = '{"evt_ready[0]", "evt_ready[1]", "rel_valid", "spill_valid", "refill_ready",
                  "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                  "s_axil_rvalid", "rel_data when rel_valid", "spill_data when spill_valid",
                  "s_axil_bresp when bvalid", "s_axil_rresp, rdata when rvalid"};
    item_domain = '{CORE, CORE, CORE, HOST, HOST, CTL, CTL, CTL, CTL, CTL, CORE, HOST, CTL, CTL};
    domain_name = '{"core_clk", "ctl_clk", "host_clk"};
    // A host-side output also waits for the core reset brought across to host_clk
    grace = '{3, 3, 6};
  end

  // Rising edges of each clock since power-up
  int edges [3];
  int release_edges [3];
  bit released;

  initial begin
    edges = '{0, 0, 0};
    release_edges = '{0, 0, 0};
  end

  always @(posedge core_clk) edges[CORE]++;
  always @(posedge ctl_clk) edges[CTL]++;
  always @(posedge host_clk) edges[HOST]++;

  // Sample at the falling edge, half a cycle clear of any output change
  int first_known [ITEMS];
  int failures [ITEMS];
  int first_failure [ITEMS];
  int first_high [ITEMS];

  initial begin
    for (int i = 0; i < ITEMS; i++) begin
      first_known[i] = -1;
      failures[i] = 0;
      first_failure[i] = 0;
      first_high[i] = -1;
    end
  end

  task automatic sample(input int domain);
    int cycle;

    cycle = edges[domain] - release_edges[domain];
    for (int i = 0; i < ITEMS; i++) begin
      if (item_domain[i] == domain) begin
        if (!known[i]) begin
          first_known[i] = -1;
          if (released && cycle >= grace[domain]) begin
            if (failures[i] == 0) begin
              first_failure[i] = cycle;
              $display("RESET_SIM unknown %s in %s cycle %0d after release, at %.3f ns",
                       item_name[i], domain_name[domain], cycle, $realtime);
            end
            failures[i]++;
          end
        end else if (first_known[i] < 0) begin
          first_known[i] = edges[domain];
        end
        if (i < $bits(high) && released && high[i] === 1'b1 && first_high[i] < 0) begin
          first_high[i] = cycle;
        end
      end
    end
  endtask

  always @(negedge core_clk) sample(CORE);
  always @(negedge ctl_clk) sample(CTL);
  always @(negedge host_clk) sample(HOST);

  // The link epoch has no reset and counts across core resets, so it is the one register
  // that gets a start value here; every other flop powers up unknown
  logic [15:0] epoch_start;
  logic [15:0] epoch_now;

  `include "epoch_preset.svh"

  int window;
  int unknown_items;
  string high_text;

  initial begin
    core_rst_n = 0;
    ctl_rst_n = 0;
    host_rst_n = 0;
    released = 0;
    if (!$value$plusargs("epoch=%h", epoch_start)) begin
      $display("RESET_SIM ERROR no +epoch given");
      $finish;
    end
    window = 1000;
    void'($value$plusargs("window=%d", window));

    // Preset the epoch while the reset holds its enable low
    #(RESET_MINIMUM_NS / 2);
    epoch_force();
    repeat (2) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    epoch_release();
    repeat (2) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    epoch_now = epoch_read();
    $display("RESET_SIM epoch start value %h (preset; every other flop starts unknown)", epoch_now);
    if (epoch_now !== epoch_start) begin
      $display("RESET_SIM ERROR the epoch did not keep its preset %h: %b", epoch_start, epoch_now);
      $finish;
    end

    // Release all three resets together after the minimum length
    #(RESET_MINIMUM_NS - $realtime);
    released = 1;
    for (int d = 0; d < 3; d++) begin
      release_edges[d] = edges[d];
    end
    core_rst_n = 1;
    ctl_rst_n = 1;
    host_rst_n = 1;
    $display("RESET_SIM resets held low %.3f ns, released together", $realtime);

    repeat (window) @(posedge core_clk);
    #(CORE_PERIOD / 4);

    // Results, in cycles of each output's clock counted from the release
    unknown_items = 0;
    $display("RESET_SIM %-34s %-9s %10s %10s %8s %8s  %s", "output", "clock", "known from",
             "power-up", "checked", "first 1", "result");
    for (int i = 0; i < ITEMS; i++) begin
      if (i < $bits(high) && first_high[i] >= 0) begin
        high_text = $sformatf("%0d", first_high[i]);
      end else begin
        high_text = "-";
      end
      if (failures[i] > 0) begin
        unknown_items++;
        $display("RESET_SIM %-34s %-9s %10s %10s %8d %8s  unknown in %0d cycles from cycle %0d",
                 item_name[i], domain_name[item_domain[i]], "-", "-", grace[item_domain[i]],
                 high_text, failures[i], first_failure[i]);
      end else begin
        $display("RESET_SIM %-34s %-9s %10d %10d %8d %8s  known",
                 item_name[i], domain_name[item_domain[i]],
                 first_known[i] - release_edges[item_domain[i]], first_known[i],
                 grace[item_domain[i]], high_text);
      end
    end
    if (unknown_items == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL %0d of %0d watched outputs unknown after reset", unknown_items, ITEMS);
    end
    $finish;
  end

endmodule
