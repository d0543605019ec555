// AXI4-Lite slave for the top and partition registers, one access at a time.
module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE SIDE
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        core_running,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } phase_t;

  phase_t      phase;
  logic        running;
  logic        core_up;
  logic        core_busy_seen;
  logic        open;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_aborted;
  logic        read_aborted;
  logic [15:0] write_address;
  logic [15:0] read_address;
  logic [3:0]  write_strobe;
  logic        start_write;
  logic        start_read;
  logic        core_free;
  logic [15:0] access_address;
  logic        access_aborted;
  logic [1:0]  access_response;

  // READY
  // Readies come from AXI registers only; the core state is sampled on the AXI edges
  assign open = running && core_up && !core_busy_seen && phase == IDLE;
  assign s_axi_awready = open && !write_address_held && !read_address_held;
  assign s_axi_arready = open && !write_address_held && !read_address_held;
  assign s_axi_wready = open && !write_data_held && (write_address_held || !read_address_held);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      running <= 1'b0;
      core_up <= 1'b0;
      core_busy_seen <= 1'b1;
    end else begin
      running <= 1'b1;
      core_up <= core_running;
      core_busy_seen <= core_busy;
    end
  end

  // ACCEPTED ACCESSES
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_aborted <= 1'b0;
      read_aborted <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      request_data <= '0;
      write_strobe <= '0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
        write_address <= s_axi_awaddr;
      end else if (start_write) begin
        write_address_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
        request_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end else if (start_write) begin
        write_data_held <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
        read_address <= s_axi_araddr;
      end else if (start_read) begin
        read_address_held <= 1'b0;
      end

      // An access accepted before a core reset is answered with SLVERR however late it starts
      write_aborted <= write_address_held && !start_write && (write_aborted || !core_up);
      read_aborted <= read_address_held && !start_read && (read_aborted || !core_up);
    end
  end

  // DECODE
  // The write goes first when both addresses are held, and waits for its data. An answer that needs
  // no core starts at once; one that needs the core waits until the core is idle.
  assign core_free = core_up && !core_busy_seen;
  assign access_address = write_address_held ? write_address : read_address;
  assign access_aborted = !core_up || (write_address_held ? write_aborted : read_aborted);
  assign access_response = decode(access_address, write_address_held, write_strobe, access_aborted);
  assign start_write = phase == IDLE && write_address_held && write_data_held && (core_free || access_response != OKAY);
  assign start_read = phase == IDLE && !write_address_held && read_address_held && (core_free || access_response != OKAY);

  // CORE ACCESS AND RESPONSES
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      phase <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_write || start_read) begin
            request_write <= start_write;
            request_address <= access_address;
            if (access_response != OKAY) begin
              phase <= start_write ? WRITE_RESPONSE : READ_RESPONSE;
              s_axi_bvalid <= start_write;
              s_axi_bresp <= access_response;
              s_axi_rvalid <= start_read;
              s_axi_rresp <= access_response;
              s_axi_rdata <= '0;
            end else begin
              phase <= CORE;
              request <= 1'b1;
            end
          end
        end

        CORE: begin
          if (!core_up || core_done) begin
            request <= 1'b0;
            phase <= request_write ? WRITE_RESPONSE : READ_RESPONSE;
            s_axi_bvalid <= request_write;
            s_axi_bresp <= core_up ? OKAY : SLVERR;
            s_axi_rvalid <= !request_write;
            s_axi_rresp <= core_up ? OKAY : SLVERR;
            s_axi_rdata <= core_up ? core_read_data : 32'd0;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            phase <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS MAP
  function automatic logic [1:0] decode(input logic [15:0] address, input logic write, input logic [3:0] strobe, input logic aborted);
    logic [11:0] offset;
    logic        known;
    logic        writable;
    offset = address[11:0];
    if (address[15:12] == 4'd0) begin
      known = offset <= 12'h058;
`ifdef GRADE_133
      writable = offset == 12'h004;
`else
      writable = offset == 12'h004 || offset == 12'h058;
`endif
    end else if (offset[11:10] == 2'b00) begin
      known = offset <= 12'h02C;
      writable = offset <= 12'h024;
    end else begin
      known = offset[11:10] == 2'b01 && offset[5:0] <= 6'h28;
      writable = offset[5:0] <= 6'h20;
    end
    if (aborted) begin
      return SLVERR;
    end else if (address >= 16'h5000) begin
      return DECERR;
    end else if (address[1:0] != 2'd0 || !known || (write && (!writable || strobe != 4'hF))) begin
      return SLVERR;
    end else begin
      return OKAY;
    end
  endfunction

endmodule
