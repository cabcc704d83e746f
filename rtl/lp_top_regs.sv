// Registers of the top level, reached over the ring at hop 0.
module lp_top_regs
  import lp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ACCESS, ONE CYCLE
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [7:0]            access_addr,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,

  // STATUS AND EVENTS
  input  logic [NUM_PORTS-1:0]  link_up,
  input  logic [NUM_PORTS-1:0]  vcq_corrected,
  input  logic [NUM_PORTS-1:0]  vcq_detected,

  // VC QUEUE ERROR INJECTION
  output logic [NUM_PORTS-1:0]  inj_arm,
  output logic                  inj_double,
  output logic [7:0]            inj_bit_a,
  output logic [7:0]            inj_bit_b,
  input  logic [NUM_PORTS-1:0]  inj_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ECC_INJECT = 8'h01;
  localparam logic [7:0] ADDR_CORRECTED = 8'h04;
  localparam logic [7:0] ADDR_DETECTED = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam int PORT_W = $clog2(NUM_PORTS);

  logic                                  arm;
  logic [PORT_W-1:0]                     inj_port;
  logic                                  write_inject;
  logic [NUM_PORTS-1:0]                  clear_corrected;
  logic [NUM_PORTS-1:0]                  clear_detected;
  logic [NUM_PORTS-1:0][15:0]            corrected_count;
  logic [NUM_PORTS-1:0][15:0]            detected_count;

  // ERROR INJECTION
  assign write_inject = access_valid && access_write && (access_addr == ADDR_ECC_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      inj_double <= 1'b0;
      inj_port <= '0;
      inj_bit_a <= '0;
      inj_bit_b <= '0;
    end else if (write_inject) begin
      arm <= access_wdata[0];
      inj_double <= access_wdata[1];
      inj_port <= access_wdata[2 +: PORT_W];
      inj_bit_a <= access_wdata[15:8];
      inj_bit_b <= access_wdata[23:16];
    end else if (|inj_done) begin
      arm <= 1'b0;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      inj_arm[p] = arm && (inj_port == PORT_W'(p));
    end
  end

  // ERROR COUNTERS
  // A clear in the same cycle as an event leaves a count of one, so no event is lost.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count
    assign clear_corrected[p] = access_valid && access_write && (access_addr == ADDR_CORRECTED + 8'(p));
    assign clear_detected[p] = access_valid && access_write && (access_addr == ADDR_DETECTED + 8'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corrected_count[p] <= '0;
        detected_count[p] <= '0;
      end else begin
        if (clear_corrected[p]) begin
          corrected_count[p] <= 16'(vcq_corrected[p]);
        end else if (vcq_corrected[p] && !(&corrected_count[p])) begin
          corrected_count[p] <= corrected_count[p] + 1'b1;
        end

        if (clear_detected[p]) begin
          detected_count[p] <= 16'(vcq_detected[p]);
        end else if (vcq_detected[p] && !(&detected_count[p])) begin
          detected_count[p] <= detected_count[p] + 1'b1;
        end
      end
    end
  end

  // READ
  always_comb begin
    access_rdata = '0;
    if (access_addr == ADDR_ID) begin
      access_rdata = TOP_ID;
    end
    if (access_addr == ADDR_ECC_INJECT) begin
      access_rdata = {8'h00, inj_bit_b, inj_bit_a, 4'h0, 2'(inj_port), inj_double, arm};
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (access_addr == ADDR_CORRECTED + 8'(p)) begin
        access_rdata = {16'h0000, corrected_count[p]};
      end
      if (access_addr == ADDR_DETECTED + 8'(p)) begin
        access_rdata = {16'h0000, detected_count[p]};
      end
    end
    if (access_addr == ADDR_STATUS) begin
      access_rdata = 32'(link_up);
    end
  end

endmodule
