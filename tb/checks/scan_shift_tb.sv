// Shifts a pattern through every scan chain of a stitched netlist and checks what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam real SHIFT_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 256;

  // CHAIN TABLE
  // The length and inversion of each chain come from the netlist trace.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: the chain table is missing or is for another level");
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", i), invert[i])) begin
        $fatal(1, "scan shift: no length for chain %0d", i);
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
  end

  // CLOCKS
  // Every clock runs at the shift period and in phase, as the tester drives them.
  logic clk = 1'b0;
  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  dione_lp dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .ring_clk    (clk),
    .ring_rst_n  (1'b1),
    .p0_rx_clk   (clk),
    .p0_rx_rst_n (1'b1),
    .p0_tx_clk   (clk),
    .p0_tx_rst_n (1'b1),
    .p1_rx_clk   (clk),
    .p1_rx_rst_n (1'b1),
    .p1_tx_clk   (clk),
    .p1_tx_rst_n (1'b1),
    .p2_rx_clk   (clk),
    .p2_rx_rst_n (1'b1),
    .p2_tx_clk   (clk),
    .p2_tx_rst_n (1'b1),
    .p3_rx_clk   (clk),
    .p3_rx_rst_n (1'b1),
    .p3_tx_clk   (clk),
    .p3_tx_rst_n (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  lp_port dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .rx_clk     (clk),
    .rx_rst_n   (1'b1),
    .tx_clk     (clk),
    .tx_rst_n   (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge. Chain i must give back its input of
  // length[i] cycles before, inverted when the chain inverts.
  bit [31:0] lfsr [CHAINS];
  bit history [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int ones [CHAINS];

  initial begin
    int cycles;
    #1;
    cycles = longest + EXTRA_CYCLES;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1 + 32'h9E37 * (i + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          logic expected;
          expected = history[i][cycle - length[i]] ^ invert[i];
          checked[i]++;
          ones[i] += (scan_out[i] === 1'b1);
          if (scan_out[i] !== expected) begin
            if (wrong[i] == 0) begin
              $display("scan shift: chain %0d gives %b for %b at cycle %0d", i, scan_out[i], expected, cycle);
            end
            wrong[i]++;
          end
        end
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        scan_in[i] = lfsr[i][0];
        history[i].push_back(lfsr[i][0]);
      end
    end

    // REPORT
    begin
      int failed;
      for (int i = 0; i < CHAINS; i++) begin
        $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", i, length[i], checked[i], wrong[i]);
        if (wrong[i] != 0 || checked[i] < EXTRA_CYCLES || ones[i] == 0 || ones[i] == checked[i]) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
