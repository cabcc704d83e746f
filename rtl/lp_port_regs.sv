// Port registers and event counters behind the ring stop.
module lp_port_regs
  import lp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               access,
  input  logic               access_write,
  input  logic [7:0]         access_addr,
  input  logic [31:0]        access_wdata,
  output logic [31:0]        read_data,

  output logic [15:0]        replay_timeout,
  output logic               inj_arm,
  output logic               inj_double,
  output logic [7:0]         inj_bit_a,
  output logic [7:0]         inj_bit_b,
  input  logic               inj_done,

  input  logic               link_up,
  input  logic               rx_aligned,
  input  logic               core_reset_pending,
  input  logic               partner_reset_seen,

  input  logic               ecc_corrected,
  input  logic               ecc_detected,
  input  logic               crc_error,
  input  logic               seq_error,
  input  logic               replay_start,
  input  logic               timer_replay,
  input  logic               frames_lost_valid,
  input  logic [COUNT_W-1:0] frames_lost_count,
  input  logic               flit_tx,
  input  logic               flit_rx
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ECC_INJECT = 8'h03;
  localparam logic [7:0] ADDR_FIRST_COUNTER = 8'h04;
  localparam int NUM_COUNTERS = 9;

  // EVENT AND STATUS STAGE
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] increment;
  logic [3:0]                           status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
      status <= '0;
    end else begin
      increment[0] <= COUNT_W'(ecc_corrected);
      increment[1] <= COUNT_W'(ecc_detected);
      increment[2] <= COUNT_W'(crc_error);
      increment[3] <= COUNT_W'(seq_error);
      increment[4] <= COUNT_W'(replay_start);
      increment[5] <= COUNT_W'(timer_replay);
      increment[6] <= frames_lost_valid ? frames_lost_count : '0;
      increment[7] <= COUNT_W'(flit_tx);
      increment[8] <= COUNT_W'(flit_rx);
      status <= {partner_reset_seen, core_reset_pending, rx_aligned, link_up};
    end
  end

  // WRITABLE REGISTERS
  logic write_control;
  logic write_inject;

  assign write_control = access && access_write && access_addr == ADDR_CONTROL;
  assign write_inject = access && access_write && access_addr == ADDR_ECC_INJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      inj_arm <= 1'b0;
      inj_double <= 1'b0;
      inj_bit_a <= '0;
      inj_bit_b <= '0;
    end else begin
      if (write_control) begin
        replay_timeout <= access_wdata[15:0];
      end
      if (write_inject) begin
        inj_arm <= access_wdata[0];
        inj_double <= access_wdata[1];
        inj_bit_a <= access_wdata[15:8];
        inj_bit_b <= access_wdata[23:16];
      end else if (inj_done) begin
        inj_arm <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  // A write clears the counter and keeps the increment of the same cycle, so
  // an event that meets the clearing write is still counted. The low seven
  // bits take the increment and their carry selects the upper bits plus one,
  // which is ready early from the register.
  logic [NUM_COUNTERS-1:0][15:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        logic [COUNT_W:0] low;
        logic [8:0]       high_next;
        low = {1'b0, counter[index][COUNT_W-1:0]} + {1'b0, increment[index]};
        high_next = counter[index][15:COUNT_W] + 9'd1;
        if (access && access_write && access_addr == ADDR_FIRST_COUNTER + 8'(index)) begin
          counter[index] <= 16'(increment[index]);
        end else if (low[COUNT_W] && &counter[index][15:COUNT_W]) begin
          counter[index] <= 16'hFFFF;
        end else if (low[COUNT_W]) begin
          counter[index] <= {high_next, low[COUNT_W-1:0]};
        end else begin
          counter[index] <= {counter[index][15:COUNT_W], low[COUNT_W-1:0]};
        end
      end
    end
  end

  // READ DATA
  // A write answers with zero data.
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    case (access_addr)
      ADDR_ID: selected = PORT_ID;
      ADDR_CONTROL: selected = {16'd0, replay_timeout};
      ADDR_STATUS: selected = {28'd0, status};
      ADDR_ECC_INJECT: selected = {8'd0, inj_bit_b, inj_bit_a, 6'd0, inj_double, inj_arm};
      default: begin
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          if (access_addr == ADDR_FIRST_COUNTER + 8'(index)) begin
            selected = {16'd0, counter[index]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= access_write ? 32'd0 : selected;
    end
  end

endmodule
