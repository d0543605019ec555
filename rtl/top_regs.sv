// Core-side register file of the top and the register requests to the partitions.
module top_regs
  import trk_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  // AXI SIDE
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             running,         // out of reset, for the AXI side
  output logic             busy,
  output logic             done,
  output logic [31:0]      read_data,
  output logic             most_write,      // MEAS_LEVEL written (revision B)

  // REGISTER CHAIN
  output logic             cfg_valid,
  output logic             cfg_write,
  output logic [1:0]       cfg_partition,
  output logic [11:0]      cfg_address,
  output logic [31:0]      cfg_data,
  input  logic             answer_valid,
  input  logic [31:0]      answer_data,

  // TOP REGISTERS
  output logic [23:0]      epoch_period,
  input  logic [3:0]       lane_up,
  input  logic [3:0]       lane_aligned,
  input  logic [1:0]       reference_lane,
  input  logic [31:0]      block_time,
  input  logic [3:0][31:0] lane_base,
  input  logic [3:0][15:0] lane_fraction,
  input  logic [3:0][31:0] lane_position,
  input  logic [3:0][15:0] lane_position_phase,
  input  logic [31:0]      aid_count,
  input  logic [31:0]      meas_count,
  input  logic [8:0]       meas_level,
  input  logic [8:0]       meas_level_most
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
`ifdef GRADE_133
    READ,
`endif
    DONE
  } state_t;

`ifdef GRADE_133
  localparam logic [31:0] REVISION_ID = BLOCK_ID;
`else
  // The 117.6 MHz product is revision B
  localparam logic [31:0] REVISION_ID = 32'h54524B02;
`endif

  state_t      state;
  logic        top_write;
  logic        top_access;
  logic [31:0] top_read_data;
  logic [1:0]  lane;

  // TOP REGISTERS
  assign top_access = request_address[15:12] == 4'd0;
`ifdef GRADE_133
  // The 133.3 MHz grade decodes a top register read from the address held a cycle in this domain, because the
  // AXI side's address crosses the die to the read multiplexer
  logic [11:2] read_address;

  assign lane = read_address[3:2];
`else
  assign lane = request_address[3:2];
`endif

  always_comb begin
    top_read_data = 32'd0;
`ifdef GRADE_133
    case (read_address[11:4])
`else
    case (request_address[11:4])
`endif
      8'h00: begin
        case (lane)
          2'd0: top_read_data = REVISION_ID;
          2'd1: top_read_data = {8'd0, epoch_period};
          2'd2: top_read_data = {21'd0, lane_aligned != 4'd0, reference_lane, lane_aligned, lane_up};
          default: top_read_data = block_time;
        endcase
      end
      8'h01: top_read_data = lane_base[lane];
      8'h02: top_read_data = {16'd0, lane_fraction[lane]};
      8'h03: top_read_data = lane_position[lane];
      8'h04: top_read_data = {16'd0, lane_position_phase[lane]};
      8'h05: begin
        case (lane)
          2'd0: top_read_data = aid_count;
          2'd1: top_read_data = meas_count;
          2'd2: top_read_data = {7'd0, meas_level_most, 7'd0, meas_level};
          default: top_read_data = 32'd0;
        endcase
      end
      default: top_read_data = 32'd0;
    endcase
  end

  assign top_write = state == IDLE && request && top_access && request_write;
`ifdef GRADE_133
  assign most_write = 1'b0;
`else
  // The AXI side lets only 0x004 and 0x058 through as top writes, so address bit 6 tells them apart
  assign most_write = top_write && request_address[6];
`endif

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_period <= DEFAULT_EPOCH_PERIOD[23:0];
    end else if (top_write && !request_address[6]) begin
      epoch_period <= request_data[23:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ACCESS HANDSHAKE
  // The request stays high until the AXI side has seen done; an access whose request falls early
  // (AXI reset) still completes here and its answer is dropped
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      read_data <= '0;
`ifdef GRADE_133
      read_address <= '0;
`endif
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_partition <= '0;
      cfg_address <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        IDLE: begin
`ifdef GRADE_133
          if (request && top_access && request_write) begin
            read_data <= 32'd0;
            state <= DONE;
          end else if (request && top_access) begin
            read_address <= request_address[11:2];
            state <= READ;
          end else if (request) begin
`else
          if (request && top_access) begin
            read_data <= request_write ? 32'd0 : top_read_data;
            state <= DONE;
          end else if (request) begin
`endif
            cfg_valid <= 1'b1;
            cfg_write <= request_write;
            cfg_partition <= 2'(request_address[14:12] - 3'd1);
            cfg_address <= request_address[11:0];
            cfg_data <= request_data;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (answer_valid) begin
            read_data <= answer_data;
            state <= DONE;
          end
        end

`ifdef GRADE_133
        READ: begin
          read_data <= top_read_data;
          state <= DONE;
        end

`endif
        DONE: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == DONE;

endmodule
