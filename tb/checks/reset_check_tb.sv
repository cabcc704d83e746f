// Starts dione_lp from unknown state and fails if a control output is unknown once reset has acted.
`timescale 1ns/1ps

module reset_check_tb;

  localparam int PORTS = 4;
  localparam int SCAN_CHAINS = 36;
  localparam real CORE_PERIOD = 0.941;
  localparam real LINK_PERIOD = 1.28;
  localparam real RING_PERIOD = 5.0;
  localparam real RESET_ACTED_NS = 160.0;  // 32 ring cycles, the slowest clock
  localparam real RESET_RELEASE_NS = 400.0;
  localparam real RUN_AFTER_RELEASE_NS = 3000.0;
  localparam real SAMPLE_NS = 0.05;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic [PORTS-1:0] tx_clk = '0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  for (genvar n = 0; n < PORTS; n++) begin : g_phy_clock
    initial begin
      #(0.11 + 0.29 * n);
      forever #(LINK_PERIOD / 2.0) rx_clk[n] = ~rx_clk[n];
    end
    initial begin
      #(0.23 + 0.31 * n);
      forever #(LINK_PERIOD / 2.0) tx_clk[n] = ~tx_clk[n];
    end
  end

  // RESETS
  // Every reset is asserted from time zero and released in a staggered order,
  // the PHY resets last, as a chip reset sequence would.
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic [PORTS-1:0] tx_rst_n = '0;

  initial begin
    #(RESET_RELEASE_NS);
    ring_rst_n = 1'b1;
    #(3.0);
    core_rst_n = 1'b1;
    #(7.0);
    rx_rst_n = '1;
    #(5.0);
    tx_rst_n = '1;
  end

  // IDLE INPUTS
  // The PHY receive lanes stay idle and both router sides report ready after
  // reset, so the link trains and the router credit returns start.
  logic [PORTS-1:0] ready_in = '0;
  initial begin
    #(RESET_RELEASE_NS + 50.0);
    ready_in = '1;
  end

  // DESIGN
  logic ring_out_valid;
  logic [45:0] ring_out_data;
  logic [127:0] tx_data [PORTS];
  logic [3:0] tx_valid [PORTS];
  logic [3:0] tx_fclk [PORTS];
  logic [PORTS-1:0] rtr_out_valid;
  logic [143:0] rtr_out_flit [PORTS];
  logic [PORTS-1:0] rtr_in_credit_valid;
  logic [2:0] rtr_in_credit_vc [PORTS];
  logic [PORTS-1:0] rtr_ready_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  dione_lp dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (1'b0),
    .ring_in_data          (46'd0),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .p0_rx_clk             (rx_clk[0]),
    .p0_rx_rst_n           (rx_rst_n[0]),
    .p0_rx_data            (128'd0),
    .p0_rx_valid           (4'd0),
    .p0_tx_clk             (tx_clk[0]),
    .p0_tx_rst_n           (tx_rst_n[0]),
    .p0_tx_data            (tx_data[0]),
    .p0_tx_valid           (tx_valid[0]),
    .p0_tx_fclk            (tx_fclk[0]),
    .p1_rx_clk             (rx_clk[1]),
    .p1_rx_rst_n           (rx_rst_n[1]),
    .p1_rx_data            (128'd0),
    .p1_rx_valid           (4'd0),
    .p1_tx_clk             (tx_clk[1]),
    .p1_tx_rst_n           (tx_rst_n[1]),
    .p1_tx_data            (tx_data[1]),
    .p1_tx_valid           (tx_valid[1]),
    .p1_tx_fclk            (tx_fclk[1]),
    .p2_rx_clk             (rx_clk[2]),
    .p2_rx_rst_n           (rx_rst_n[2]),
    .p2_rx_data            (128'd0),
    .p2_rx_valid           (4'd0),
    .p2_tx_clk             (tx_clk[2]),
    .p2_tx_rst_n           (tx_rst_n[2]),
    .p2_tx_data            (tx_data[2]),
    .p2_tx_valid           (tx_valid[2]),
    .p2_tx_fclk            (tx_fclk[2]),
    .p3_rx_clk             (rx_clk[3]),
    .p3_rx_rst_n           (rx_rst_n[3]),
    .p3_rx_data            (128'd0),
    .p3_rx_valid           (4'd0),
    .p3_tx_clk             (tx_clk[3]),
    .p3_tx_rst_n           (tx_rst_n[3]),
    .p3_tx_data            (tx_data[3]),
    .p3_tx_valid           (tx_valid[3]),
    .p3_tx_fclk            (tx_fclk[3]),
    .rtr0_out_valid        (rtr_out_valid[0]),
    .rtr0_out_flit         (rtr_out_flit[0]),
    .rtr0_out_credit_valid (1'b0),
    .rtr0_out_credit_vc    (3'd0),
    .rtr0_in_valid         (1'b0),
    .rtr0_in_flit          (144'd0),
    .rtr0_in_credit_valid  (rtr_in_credit_valid[0]),
    .rtr0_in_credit_vc     (rtr_in_credit_vc[0]),
    .rtr0_ready_in         (ready_in[0]),
    .rtr0_ready_out        (rtr_ready_out[0]),
    .rtr1_out_valid        (rtr_out_valid[1]),
    .rtr1_out_flit         (rtr_out_flit[1]),
    .rtr1_out_credit_valid (1'b0),
    .rtr1_out_credit_vc    (3'd0),
    .rtr1_in_valid         (1'b0),
    .rtr1_in_flit          (144'd0),
    .rtr1_in_credit_valid  (rtr_in_credit_valid[1]),
    .rtr1_in_credit_vc     (rtr_in_credit_vc[1]),
    .rtr1_ready_in         (ready_in[1]),
    .rtr1_ready_out        (rtr_ready_out[1]),
    .rtr2_out_valid        (rtr_out_valid[2]),
    .rtr2_out_flit         (rtr_out_flit[2]),
    .rtr2_out_credit_valid (1'b0),
    .rtr2_out_credit_vc    (3'd0),
    .rtr2_in_valid         (1'b0),
    .rtr2_in_flit          (144'd0),
    .rtr2_in_credit_valid  (rtr_in_credit_valid[2]),
    .rtr2_in_credit_vc     (rtr_in_credit_vc[2]),
    .rtr2_ready_in         (ready_in[2]),
    .rtr2_ready_out        (rtr_ready_out[2]),
    .rtr3_out_valid        (rtr_out_valid[3]),
    .rtr3_out_flit         (rtr_out_flit[3]),
    .rtr3_out_credit_valid (1'b0),
    .rtr3_out_credit_vc    (3'd0),
    .rtr3_in_valid         (1'b0),
    .rtr3_in_flit          (144'd0),
    .rtr3_in_credit_valid  (rtr_in_credit_valid[3]),
    .rtr3_in_credit_vc     (rtr_in_credit_vc[3]),
    .rtr3_ready_in         (ready_in[3]),
    .rtr3_ready_out        (rtr_ready_out[3]),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // CONTROL OUTPUTS
  // The top's pins, and the partitions' core-side valids and ring valid at
  // their own ports, which are the partition level's pins.
  localparam int PORT_CONTROLS = 8;
  localparam int CONTROLS = 1 + PORTS * PORT_CONTROLS;
  logic [CONTROLS-1:0][3:0] control;
  string control_name [CONTROLS];

  logic [PORTS-1:0] rxf_valid;
  logic [PORTS-1:0] txf_credit_valid;
  logic [PORTS-1:0] port_ring_valid;

  assign rxf_valid = {dut.u_port3.rxf_valid, dut.u_port2.rxf_valid, dut.u_port1.rxf_valid, dut.u_port0.rxf_valid};
  assign txf_credit_valid = {dut.u_port3.txf_credit_valid, dut.u_port2.txf_credit_valid,
                             dut.u_port1.txf_credit_valid, dut.u_port0.txf_credit_valid};
  assign port_ring_valid = {dut.u_port3.ring_out_valid, dut.u_port2.ring_out_valid,
                            dut.u_port1.ring_out_valid, dut.u_port0.ring_out_valid};

  assign control[0] = {3'b000, ring_out_valid};
  for (genvar n = 0; n < PORTS; n++) begin : g_control
    localparam int BASE = 1 + PORT_CONTROLS * n;
    assign control[BASE + 0] = tx_valid[n];
    assign control[BASE + 1] = tx_fclk[n];
    assign control[BASE + 2] = {3'b000, rtr_out_valid[n]};
    assign control[BASE + 3] = {3'b000, rtr_in_credit_valid[n]};
    assign control[BASE + 4] = {3'b000, rtr_ready_out[n]};
    assign control[BASE + 5] = {3'b000, rxf_valid[n]};
    assign control[BASE + 6] = {3'b000, txf_credit_valid[n]};
    assign control[BASE + 7] = {3'b000, port_ring_valid[n]};
  end

  initial begin
    control_name[0] = "ring_out_valid";
    for (int n = 0; n < PORTS; n++) begin
      control_name[1 + PORT_CONTROLS * n + 0] = $sformatf("p%0d_tx_valid", n);
      control_name[1 + PORT_CONTROLS * n + 1] = $sformatf("p%0d_tx_fclk", n);
      control_name[1 + PORT_CONTROLS * n + 2] = $sformatf("rtr%0d_out_valid", n);
      control_name[1 + PORT_CONTROLS * n + 3] = $sformatf("rtr%0d_in_credit_valid", n);
      control_name[1 + PORT_CONTROLS * n + 4] = $sformatf("rtr%0d_ready_out", n);
      control_name[1 + PORT_CONTROLS * n + 5] = $sformatf("u_port%0d.rxf_valid", n);
      control_name[1 + PORT_CONTROLS * n + 6] = $sformatf("u_port%0d.txf_credit_valid", n);
      control_name[1 + PORT_CONTROLS * n + 7] = $sformatf("u_port%0d.ring_out_valid", n);
    end
  end

  // CHECK
  int start_unknown;
  int samples;
  int unknown_samples;
  bit [CONTROLS-1:0] reported;

  // The design's assertions wait for reset to act, since the reset that
  // disables them is itself unknown for the first cycles.
  initial begin
    $assertoff(0, dut);

    // A run that does not start unknown proves nothing.
    #(SAMPLE_NS);
    for (int i = 0; i < CONTROLS; i++) begin
      start_unknown += $isunknown(control[i]);
    end
    $display("reset check: %0d control outputs unknown at the start", start_unknown);

    #(RESET_ACTED_NS - SAMPLE_NS);
    $asserton(0, dut);
    while ($realtime < RESET_RELEASE_NS + RUN_AFTER_RELEASE_NS) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown_samples++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("reset check: %s is %b at %0.3f ns", control_name[i], control[i], $realtime);
          end
        end
      end
      samples++;
      #(SAMPLE_NS);
    end

    $display("reset check: %0d control outputs, %0d samples from %0.0f to %0.0f ns, %0d outputs unknown in %0d samples",
             CONTROLS, samples, RESET_ACTED_NS, RESET_RELEASE_NS + RUN_AFTER_RELEASE_NS, $countones(reported),
             unknown_samples);
    if (reported != '0 || start_unknown == 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
