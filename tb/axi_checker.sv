// AXI4-Lite slave protocol checks at the top's register port.
module axi_checker (
  input logic        axi_clk,
  input logic        axi_rst_n,
  input logic        core_rst_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp
);

  // The readies and valids fall with axi_rst_n itself. A core reset closes the readies after the first
  // axi_clk edge that sees it. RDATA, RRESP and BRESP follow the AXI reset's two-stage synchronizer.
  localparam int CORE_RESET_GRACE_CYCLES = 2;
  localparam int SYNC_RESET_CYCLES = 3;

  int errors;
  int axi_low_cycles;
  int axi_high_cycles;
  int core_low_cycles;
  bit reset_seen;
  longint write_addresses;
  longint write_data;
  longint write_responses;
  longint read_addresses;
  longint read_responses;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  bit held_known;                          // the values below are from a sample since the first reset
  logic held_rvalid;
  logic held_bvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  logic [1:0] held_bresp;

  initial begin
    errors = 0;
    axi_low_cycles = 0;
    axi_high_cycles = 0;
    core_low_cycles = 0;
    reset_seen = 1'b0;
    clear_counts();
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = 2'b00;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = 32'h0;
    last_rresp = 2'b00;
    held_known = 1'b0;
  end

  function automatic void clear_counts();
    write_addresses = 0;
    write_data = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.3f ns AXI protocol: %s", $realtime, message);
    end
  endfunction

  always @(posedge axi_clk) begin
    bit in_progress;
    if (!axi_rst_n) begin
      reset_seen = 1'b1;
      axi_low_cycles++;
      axi_high_cycles = 0;
      clear_counts();
    end else begin
      axi_low_cycles = 0;
      axi_high_cycles++;
    end
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;

    // KNOWN OUTPUTS
    if (reset_seen && axi_rst_n && axi_high_cycles > 1) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        fail("unknown ready or valid");
      end
      if (bvalid && $isunknown(bresp)) begin
        fail("unknown BRESP");
      end
      if (rvalid && $isunknown({rresp, rdata})) begin
        fail("unknown RRESP or RDATA");
      end
    end

    // RESETS
    if (axi_low_cycles >= 1 || core_low_cycles >= CORE_RESET_GRACE_CYCLES) begin
      if (awready || wready || arready) begin
        fail($sformatf("ready high in reset (AXI low %0d, core low %0d cycles)", axi_low_cycles, core_low_cycles));
      end
    end
    if (axi_low_cycles >= 1 && (bvalid || rvalid)) begin
      fail("response valid during AXI reset");
    end

    // HANDSHAKES
    if (reset_seen && axi_rst_n && axi_high_cycles > 1) begin
      in_progress = write_addresses > write_responses || read_addresses > read_responses;
      if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end
      if (bvalid && bresp == 2'b01) begin
        fail("EXOKAY on B");
      end
      if (rvalid && rresp == 2'b01) begin
        fail("EXOKAY on R");
      end
      if (awvalid && awready) begin
        if (in_progress) begin
          fail("write address accepted while an access is in progress");
        end
        write_addresses++;
      end
      if (arvalid && arready) begin
        if (in_progress) begin
          fail("read address accepted while an access is in progress");
        end
        read_addresses++;
      end
      if (wvalid && wready) begin
        write_data++;
      end
      if (bvalid && bready) begin
        write_responses++;
        if (write_responses > write_addresses || write_responses > write_data) begin
          fail("write response without a complete write");
        end
      end
      if (rvalid && rready) begin
        read_responses++;
        if (read_responses > read_addresses) begin
          fail("read response without a read");
        end
      end
      if (bvalid && !(write_addresses > write_responses - (bready ? 1 : 0))) begin
        fail("BVALID without an accepted write");
      end
      if (rvalid && !(read_addresses > read_responses - (rready ? 1 : 0))) begin
        fail("RVALID without an accepted read");
      end
    end

    // OUTPUTS BETWEEN RESPONSES
    // An AXI reset sets RDATA, RRESP and BRESP to 0, OKAY and OKAY through its synchronizer. Each response,
    // read or write, sets all three in the cycle in which its valid rises: both codes to its code, and RDATA
    // to the value read, 0 for a write response or an error. Otherwise all three hold.
    if (reset_seen && !axi_rst_n && axi_low_cycles >= SYNC_RESET_CYCLES) begin
      if ({rdata, rresp, bresp} !== 36'h0) begin
        fail($sformatf("RDATA 0x%08h, RRESP %0d, BRESP %0d in AXI reset, not 0, OKAY, OKAY", rdata, rresp,
                       bresp));
      end
    end else if (reset_seen && held_known) begin
      if ((rvalid === 1'b1 && held_rvalid !== 1'b1) || (bvalid === 1'b1 && held_bvalid !== 1'b1)) begin
        if (rresp !== bresp) begin
          fail($sformatf("%s response begins with RRESP %0d and BRESP %0d, not the same code",
                         bvalid ? "write" : "read", rresp, bresp));
        end
        if ((bvalid || rresp !== 2'b00) && rdata !== 32'h0) begin
          fail($sformatf("%s response begins with RDATA 0x%08h, not 0", bvalid ? "write" : "error", rdata));
        end
      end else if ({rdata, rresp, bresp} !== {held_rdata, held_rresp, held_bresp}) begin
        fail($sformatf("RDATA, RRESP or BRESP changed between responses: 0x%08h %0d %0d, was 0x%08h %0d %0d",
                       rdata, rresp, bresp, held_rdata, held_rresp, held_bresp));
      end
    end
    held_known = reset_seen;
    held_rvalid = rvalid;
    held_bvalid = bvalid;
    held_rdata = rdata;
    held_rresp = rresp;
    held_bresp = bresp;

    last_bvalid = bvalid && axi_rst_n;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid && axi_rst_n;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

endmodule
