// Aiding table of one partition as the top serves it: answers each held aid_req with one aid_ack.
module part_aid_server (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        aid_req,
  input  logic [3:0]  aid_chan,
  output logic        aid_ack,
  output logic [31:0] aid_rate
);

  logic [31:0] rates [16];
  int min_latency;
  int max_latency;
  int errors;
  longint reads;
  longint unsigned random_state;
  bit busy;
  int countdown;
  logic [3:0] channel;
  int reset_cycles;
  bit reset_seen;

  initial begin
    aid_ack = 1'b0;
    aid_rate = 32'h0;
    min_latency = 3;
    max_latency = 3;
    errors = 0;
    reads = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    busy = 1'b0;
    countdown = 0;
    channel = 4'h0;
    reset_cycles = 0;
    reset_seen = 1'b0;
    clear();
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.3f ns aiding: %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // Entries never written since the core reset read as 0
  function automatic void clear();
    for (int index = 0; index < 16; index++) begin
      rates[index] = 32'h0;
    end
  endfunction

  function automatic void write(input logic [3:0] index, input logic [31:0] rate);
    rates[index] = rate;
  endfunction

  task automatic seed(input longint unsigned value);
    random_state = value * 64'd6364136223846793005 + 64'd1442695040888963407;
  endtask

  // Between answers aid_rate carries noise, so a rate taken without aid_ack shows.
  always @(negedge core_clk) begin
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    reset_seen = reset_seen || !core_rst_n;
    aid_rate = next_random();
    if (!core_rst_n) begin
      aid_ack = 1'b0;
      busy = 1'b0;
      clear();
      if (reset_cycles > 1 && aid_req === 1'b1) begin
        fail("aid_req high during core reset");
      end
    end else if (!reset_seen) begin
      aid_ack = 1'b0;
    end else if (aid_ack) begin
      aid_ack = 1'b0;
    end else if (busy) begin
      if (aid_req !== 1'b1 || aid_chan !== channel) begin
        fail($sformatf("aid_req or aid_chan changed before aid_ack (channel %0d)", channel));
        busy = 1'b0;
      end else if (countdown > 0) begin
        countdown--;
      end else begin
        aid_ack = 1'b1;
        aid_rate = rates[channel];
        busy = 1'b0;
        reads++;
      end
    end else if (aid_req === 1'b1) begin
      if ($isunknown(aid_chan)) begin
        fail("aid_chan unknown with aid_req");
      end
      busy = 1'b1;
      channel = aid_chan;
      countdown = min_latency + ((max_latency > min_latency) ? int'(next_random() % 32'(max_latency - min_latency + 1)) : 0);
    end else if ($isunknown(aid_req)) begin
      fail("aid_req unknown after the core reset");
    end
  end

endmodule
