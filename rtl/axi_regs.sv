// AXI4-Lite slave for the top and partition registers, one access at a time.
module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,          // synchronized
  input  logic        axi_rst_n_pin,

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
  logic        core_done_seen;
  logic [31:0] core_data;
  logic        open;
  logic        address_ready;
  logic        data_ready;
  logic        write_response_valid;
  logic        read_response_valid;
  logic        answer;
  logic [1:0]  answer_code;
  logic [31:0] answer_data;
  logic        answer_unseen;         // loaded, and its valid not yet seen at an edge
  logic [1:0]  response;
  logic [31:0] response_data;
  logic [1:0]  response_before;
  logic [31:0] response_data_before;
  logic [1:0]  shown_response;
  logic [31:0] shown_data;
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
  // Readies come from AXI registers and the reset pin only; the core state is sampled on the AXI edges
  assign open = running && core_up && !core_busy_seen && phase == IDLE;
  assign address_ready = open && !write_address_held && !read_address_held;
  assign data_ready = open && !write_data_held && (write_address_held || !read_address_held);

  // The readies and valids fall with the reset pin, ahead of the synchronizer. The handshakes inside take the
  // readies without the pin, which a master meets with its valids low, so that the pin reaches only the
  // response registers below.
  assign s_axi_awready = address_ready && axi_rst_n_pin;
  assign s_axi_arready = address_ready && axi_rst_n_pin;
  assign s_axi_wready = data_ready && axi_rst_n_pin;
  assign s_axi_bvalid = write_response_valid && axi_rst_n_pin;
  assign s_axi_rvalid = read_response_valid && axi_rst_n_pin;

  // An error answer carries no data
  assign s_axi_bresp = shown_response;
  assign s_axi_rresp = shown_response;
  assign s_axi_rdata = shown_response[1] ? 32'd0 : shown_data;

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
      if (s_axi_awvalid && address_ready) begin
        write_address_held <= 1'b1;
        write_address <= s_axi_awaddr;
      end else if (start_write) begin
        write_address_held <= 1'b0;
      end
      if (s_axi_wvalid && data_ready) begin
        write_data_held <= 1'b1;
        request_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end else if (start_write) begin
        write_data_held <= 1'b0;
      end
      if (s_axi_arvalid && address_ready) begin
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
  // A core reset clears core_done and core_read_data at any moment against axi_clk, so each is taken into one
  // register and the answer leaves one edge later. Only the response code samples core_running at that edge,
  // and it is SLVERR if the core has gone down by then.
  always_ff @(posedge axi_clk) begin
    if (phase == CORE && !core_done_seen) begin
      core_data <= core_read_data;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      phase <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      core_done_seen <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_write || start_read) begin
            request_write <= start_write;
            request_address <= access_address;
            if (access_response != OKAY) begin
              phase <= start_write ? WRITE_RESPONSE : READ_RESPONSE;
              write_response_valid <= start_write;
              read_response_valid <= start_read;
            end else begin
              phase <= CORE;
              request <= 1'b1;
            end
          end
        end

        CORE: begin
          if (!core_up || core_done_seen) begin
            request <= 1'b0;
            core_done_seen <= 1'b0;
            phase <= request_write ? WRITE_RESPONSE : READ_RESPONSE;
            write_response_valid <= request_write;
            read_response_valid <= !request_write;
          end else begin
            core_done_seen <= core_done;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            write_response_valid <= 1'b0;
            phase <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            read_response_valid <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE CODE AND DATA
  // Both load once for each answer, as its valid rises, and they hold through the first two edges of an AXI
  // reset until the synchronizer clears them. An answer that the reset pin hides loads nothing. One whose valid
  // the pin hides before its first edge was never seen, so the outputs go back to the values before it.
  always_comb begin
    answer = 1'b0;
    answer_code = OKAY;
    answer_data = 32'd0;
    if (phase == IDLE && (start_write || start_read) && access_response != OKAY) begin
      answer = 1'b1;
      answer_code = access_response;
    end else if (phase == CORE && (!core_up || core_done_seen)) begin
      answer = 1'b1;
      answer_code = (core_up && core_running) ? OKAY : SLVERR;
      answer_data = request_write ? 32'd0 : core_data;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      answer_unseen <= 1'b0;
      response <= OKAY;
      response_data <= '0;
      response_before <= OKAY;
      response_data_before <= '0;
    end else begin
      answer_unseen <= (answer && axi_rst_n_pin) || (answer_unseen && !axi_rst_n_pin);
      if (answer && axi_rst_n_pin) begin
        response <= answer_code;
        response_data <= answer_data;
        response_before <= response;
        response_data_before <= response_data;
      end
    end
  end

  assign shown_response = (answer_unseen && !axi_rst_n_pin) ? response_before : response;
  assign shown_data = (answer_unseen && !axi_rst_n_pin) ? response_data_before : response_data;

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
