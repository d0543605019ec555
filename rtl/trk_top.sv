// Top level of the tracking block: four lane partitions, the east column and the shared units.
module trk_top (
  // LANES
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [3:0]  lane_data0,
  input  logic [3:0]  lane_data1,
  input  logic [3:0]  lane_data2,
  input  logic [3:0]  lane_data3,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        aid_valid,
  output logic        aid_ready,
  input  logic [63:0] aid_data,
  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [63:0] meas_data,

  // AXI
  input  logic        axi_clk,
  input  logic        axi_rst_n,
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

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  localparam int PARTITIONS = 4;

  // RESETS
  logic core_rst_n_central;
  logic core_rst_n_top;
  logic axi_rst_n_sync;

  // CENTRAL UNITS
  logic [23:0]                 epoch_period;
  logic                        epoch_strobe;
  logic [PARTITIONS-1:0]       dsk_load;
  logic [31:0]                 dsk_base;
  logic [31:0]                 dsk_block;
  logic                        new_grid;
  logic [PARTITIONS-1:0]       lane_aligned;
  logic [1:0]                  reference_lane;
  logic [PARTITIONS-1:0][31:0] lane_base;
  logic [PARTITIONS-1:0][15:0] lane_fraction;
  logic [PARTITIONS-1:0][31:0] lane_position;
  logic [PARTITIONS-1:0][15:0] lane_position_phase;
  logic [PARTITIONS-1:0]       word_release;
  logic [31:0]                 block_time;
  logic [31:0]                 aid_count;
  logic [31:0]                 meas_count;
  logic [8:0]                  meas_level;
  logic [8:0]                  meas_level_most;
  logic                        meas_most_write;

  // AXI TO CORE
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_running;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_read_data;

  // COLUMN
  logic [PARTITIONS-1:0]            lane_up;
  logic [PARTITIONS-1:0]            lane_phase_valid;
  logic [PARTITIONS-1:0][31:0]      lane_count;
  logic [PARTITIONS-1:0][15:0]      lane_phase;
  logic [PARTITIONS-1:0]            word_ready;
  logic [PARTITIONS-1:0]            aid_read_request;
  logic [PARTITIONS-1:0][5:0]       aid_read_address;
  logic [PARTITIONS-1:0]            aid_read_ack;
  logic [31:0]                      aid_read_rate;
  logic [PARTITIONS-1:0]            beat_valid;        // leaving stage p northwards
  logic [PARTITIONS-1:0][63:0]      beat_data;
  logic [PARTITIONS-1:0]            beat_ready;
  logic [PARTITIONS-1:0]            cfg_valid;         // entering stage p from the north
  logic [PARTITIONS-1:0]            cfg_write;
  logic [PARTITIONS-1:0][1:0]       cfg_partition;
  logic [PARTITIONS-1:0][11:0]      cfg_address;
  logic [PARTITIONS-1:0][31:0]      cfg_data;
  logic [PARTITIONS-1:0]            answer_valid;      // leaving stage p northwards
  logic [PARTITIONS-1:0][31:0]      answer_data;

  // PARTITION PORTS
  logic [PARTITIONS-1:0]       part_core_rst_n;
  logic [PARTITIONS-1:0]       part_epoch_strobe;
  logic [PARTITIONS-1:0]       part_dsk_load;
  logic [PARTITIONS-1:0][31:0] part_dsk_base;
  logic [PARTITIONS-1:0][31:0] part_dsk_block;
  logic [PARTITIONS-1:0]       part_word_release;
  logic [PARTITIONS-1:0]       part_lane_up;
  logic [PARTITIONS-1:0]       part_lane_phase_valid;
  logic [PARTITIONS-1:0][31:0] part_lane_count;
  logic [PARTITIONS-1:0][15:0] part_lane_phase;
  logic [PARTITIONS-1:0]       part_word_ready;
  logic [PARTITIONS-1:0]       part_aid_req;
  logic [PARTITIONS-1:0][3:0]  part_aid_chan;
  logic [PARTITIONS-1:0]       part_aid_ack;
  logic [PARTITIONS-1:0][31:0] part_aid_rate;
  logic [PARTITIONS-1:0]       part_meas_valid;
  logic [PARTITIONS-1:0][63:0] part_meas_data;
  logic [PARTITIONS-1:0]       part_meas_ready;
  logic [PARTITIONS-1:0]       part_cfg_valid;
  logic [PARTITIONS-1:0]       part_cfg_write;
  logic [PARTITIONS-1:0][11:0] part_cfg_addr;
  logic [PARTITIONS-1:0][31:0] part_cfg_wdata;
  logic [PARTITIONS-1:0]       part_cfg_done;
  logic [PARTITIONS-1:0][31:0] part_cfg_rdata;

  reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .core_rst_n_central (core_rst_n_central),
    .core_rst_n_top     (core_rst_n_top),
    .axi_rst_n_sync     (axi_rst_n_sync)
  );

  // REGISTERS
  axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n_sync),
    .axi_rst_n_pin   (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_running    (core_running),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  top_regs u_top_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_top),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .running             (core_running),
    .busy                (core_busy),
    .done                (core_done),
    .read_data           (core_read_data),
    .most_write          (meas_most_write),
    .cfg_valid           (cfg_valid[0]),
    .cfg_write           (cfg_write[0]),
    .cfg_partition       (cfg_partition[0]),
    .cfg_address         (cfg_address[0]),
    .cfg_data            (cfg_data[0]),
    .answer_valid        (answer_valid[0]),
    .answer_data         (answer_data[0]),
    .epoch_period        (epoch_period),
    .lane_up             (lane_up),
    .lane_aligned        (lane_aligned),
    .reference_lane      (reference_lane),
    .block_time          (block_time),
    .lane_base           (lane_base),
    .lane_fraction       (lane_fraction),
    .lane_position       (lane_position),
    .lane_position_phase (lane_position_phase),
    .aid_count           (aid_count),
    .meas_count          (meas_count),
    .meas_level          (meas_level),
    .meas_level_most     (meas_level_most)
  );

  // TIME BASE, DESKEW AND RELEASE
  epoch_timebase u_epoch_timebase (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_top),
    .epoch_period (epoch_period),
    .epoch_strobe (epoch_strobe)
  );

  deskew_ctrl u_deskew_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_top),
    .epoch_strobe        (epoch_strobe),
    .lane_up             (lane_up),
    .lane_phase_valid    (lane_phase_valid),
    .lane_count          (lane_count),
    .lane_phase          (lane_phase),
    .block_time          (block_time),
    .dsk_load            (dsk_load),
    .dsk_base            (dsk_base),
    .dsk_block           (dsk_block),
    .new_grid            (new_grid),
    .aligned             (lane_aligned),
    .reference_lane      (reference_lane),
    .lane_base           (lane_base),
    .lane_fraction       (lane_fraction),
    .lane_position       (lane_position),
    .lane_position_phase (lane_position_phase)
  );

  word_release_ctrl u_word_release_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_top),
    .lane_up       (lane_up),
    .word_ready    (word_ready),
    .join_lane     (dsk_load),
    .join_block    (dsk_block),
    .join_new_grid (new_grid),
    .word_release  (word_release),
    .block_time    (block_time)
  );

  // AIDING AND RECORDS
  aiding_table u_aiding_table (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_top),
    .aid_valid    (aid_valid),
    .aid_ready    (aid_ready),
    .aid_data     (aid_data),
    .read_request (aid_read_request),
    .read_address (aid_read_address),
    .read_ack     (aid_read_ack),
    .read_rate    (aid_read_rate),
    .aid_count    (aid_count)
  );

  meas_collector u_meas_collector (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_top),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0]),
    .beat_ready (beat_ready[0]),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data),
    .meas_count (meas_count),
    .level      (meas_level),
    .level_most (meas_level_most),
    .most_write (meas_most_write)
  );

  // PARTITION 0
  column_stage #(
    .PARTITION (2'd0),
    .LAST      (1'b0)
  ) u_column0 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n_top),
    .test_mode               (test_mode),
    .reset_n_in              (core_rst_n_central),
    .epoch_strobe            (epoch_strobe),
    .dsk_load                (dsk_load[0]),
    .dsk_base                (dsk_base),
    .dsk_block               (dsk_block),
    .word_release            (word_release[0]),
    .lane_up                 (lane_up[0]),
    .lane_phase_valid        (lane_phase_valid[0]),
    .lane_count              (lane_count[0]),
    .lane_phase              (lane_phase[0]),
    .word_ready              (word_ready[0]),
    .aid_read_request        (aid_read_request[0]),
    .aid_read_address        (aid_read_address[0]),
    .aid_read_ack            (aid_read_ack[0]),
    .aid_read_rate           (aid_read_rate),
    .south_beat_valid        (beat_valid[1]),
    .south_beat_data         (beat_data[1]),
    .south_beat_ready        (beat_ready[1]),
    .north_beat_valid        (beat_valid[0]),
    .north_beat_data         (beat_data[0]),
    .north_beat_ready        (beat_ready[0]),
    .request_valid           (cfg_valid[0]),
    .request_write           (cfg_write[0]),
    .request_partition       (cfg_partition[0]),
    .request_address         (cfg_address[0]),
    .request_data            (cfg_data[0]),
    .south_request_valid     (cfg_valid[1]),
    .south_request_write     (cfg_write[1]),
    .south_request_partition (cfg_partition[1]),
    .south_request_address   (cfg_address[1]),
    .south_request_data      (cfg_data[1]),
    .south_answer_valid      (answer_valid[1]),
    .south_answer_data       (answer_data[1]),
    .answer_valid            (answer_valid[0]),
    .answer_data             (answer_data[0]),
    .part_core_rst_n         (part_core_rst_n[0]),
    .part_epoch_strobe       (part_epoch_strobe[0]),
    .part_dsk_load           (part_dsk_load[0]),
    .part_dsk_base           (part_dsk_base[0]),
    .part_dsk_block          (part_dsk_block[0]),
    .part_word_release       (part_word_release[0]),
    .part_lane_up            (part_lane_up[0]),
    .part_lane_phase_valid   (part_lane_phase_valid[0]),
    .part_lane_count         (part_lane_count[0]),
    .part_lane_phase         (part_lane_phase[0]),
    .part_word_ready         (part_word_ready[0]),
    .part_aid_req            (part_aid_req[0]),
    .part_aid_chan           (part_aid_chan[0]),
    .part_aid_ack            (part_aid_ack[0]),
    .part_aid_rate           (part_aid_rate[0]),
    .part_meas_valid         (part_meas_valid[0]),
    .part_meas_data          (part_meas_data[0]),
    .part_meas_ready         (part_meas_ready[0]),
    .part_cfg_valid          (part_cfg_valid[0]),
    .part_cfg_write          (part_cfg_write[0]),
    .part_cfg_addr           (part_cfg_addr[0]),
    .part_cfg_wdata          (part_cfg_wdata[0]),
    .part_cfg_done           (part_cfg_done[0]),
    .part_cfg_rdata          (part_cfg_rdata[0])
  );

  trk_part u_part0 (
    .lane_clk         (lane_clk0),
    .lane_rst_n       (lane_rst_n0),
    .lane_data        (lane_data0),
    .core_clk         (core_clk),
    .core_rst_n       (part_core_rst_n[0]),
    .epoch_strobe     (part_epoch_strobe[0]),
    .lane_count       (part_lane_count[0]),
    .lane_phase       (part_lane_phase[0]),
    .lane_phase_valid (part_lane_phase_valid[0]),
    .lane_up          (part_lane_up[0]),
    .dsk_load         (part_dsk_load[0]),
    .dsk_base         (part_dsk_base[0]),
    .dsk_block        (part_dsk_block[0]),
    .word_ready       (part_word_ready[0]),
    .word_release     (part_word_release[0]),
    .aid_req          (part_aid_req[0]),
    .aid_chan         (part_aid_chan[0]),
    .aid_ack          (part_aid_ack[0]),
    .aid_rate         (part_aid_rate[0]),
    .meas_valid       (part_meas_valid[0]),
    .meas_data        (part_meas_data[0]),
    .meas_ready       (part_meas_ready[0]),
    .cfg_valid        (part_cfg_valid[0]),
    .cfg_write        (part_cfg_write[0]),
    .cfg_addr         (part_cfg_addr[0]),
    .cfg_wdata        (part_cfg_wdata[0]),
    .cfg_done         (part_cfg_done[0]),
    .cfg_rdata        (part_cfg_rdata[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0+:5]),
    .scan_out         (scan_out[0+:5])
  );

  // PARTITION 1
  column_stage #(
    .PARTITION (2'd1),
    .LAST      (1'b0)
  ) u_column1 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n_top),
    .test_mode               (test_mode),
    .reset_n_in              (core_rst_n_central),
    .epoch_strobe            (epoch_strobe),
    .dsk_load                (dsk_load[1]),
    .dsk_base                (dsk_base),
    .dsk_block               (dsk_block),
    .word_release            (word_release[1]),
    .lane_up                 (lane_up[1]),
    .lane_phase_valid        (lane_phase_valid[1]),
    .lane_count              (lane_count[1]),
    .lane_phase              (lane_phase[1]),
    .word_ready              (word_ready[1]),
    .aid_read_request        (aid_read_request[1]),
    .aid_read_address        (aid_read_address[1]),
    .aid_read_ack            (aid_read_ack[1]),
    .aid_read_rate           (aid_read_rate),
    .south_beat_valid        (beat_valid[2]),
    .south_beat_data         (beat_data[2]),
    .south_beat_ready        (beat_ready[2]),
    .north_beat_valid        (beat_valid[1]),
    .north_beat_data         (beat_data[1]),
    .north_beat_ready        (beat_ready[1]),
    .request_valid           (cfg_valid[1]),
    .request_write           (cfg_write[1]),
    .request_partition       (cfg_partition[1]),
    .request_address         (cfg_address[1]),
    .request_data            (cfg_data[1]),
    .south_request_valid     (cfg_valid[2]),
    .south_request_write     (cfg_write[2]),
    .south_request_partition (cfg_partition[2]),
    .south_request_address   (cfg_address[2]),
    .south_request_data      (cfg_data[2]),
    .south_answer_valid      (answer_valid[2]),
    .south_answer_data       (answer_data[2]),
    .answer_valid            (answer_valid[1]),
    .answer_data             (answer_data[1]),
    .part_core_rst_n         (part_core_rst_n[1]),
    .part_epoch_strobe       (part_epoch_strobe[1]),
    .part_dsk_load           (part_dsk_load[1]),
    .part_dsk_base           (part_dsk_base[1]),
    .part_dsk_block          (part_dsk_block[1]),
    .part_word_release       (part_word_release[1]),
    .part_lane_up            (part_lane_up[1]),
    .part_lane_phase_valid   (part_lane_phase_valid[1]),
    .part_lane_count         (part_lane_count[1]),
    .part_lane_phase         (part_lane_phase[1]),
    .part_word_ready         (part_word_ready[1]),
    .part_aid_req            (part_aid_req[1]),
    .part_aid_chan           (part_aid_chan[1]),
    .part_aid_ack            (part_aid_ack[1]),
    .part_aid_rate           (part_aid_rate[1]),
    .part_meas_valid         (part_meas_valid[1]),
    .part_meas_data          (part_meas_data[1]),
    .part_meas_ready         (part_meas_ready[1]),
    .part_cfg_valid          (part_cfg_valid[1]),
    .part_cfg_write          (part_cfg_write[1]),
    .part_cfg_addr           (part_cfg_addr[1]),
    .part_cfg_wdata          (part_cfg_wdata[1]),
    .part_cfg_done           (part_cfg_done[1]),
    .part_cfg_rdata          (part_cfg_rdata[1])
  );

  trk_part u_part1 (
    .lane_clk         (lane_clk1),
    .lane_rst_n       (lane_rst_n1),
    .lane_data        (lane_data1),
    .core_clk         (core_clk),
    .core_rst_n       (part_core_rst_n[1]),
    .epoch_strobe     (part_epoch_strobe[1]),
    .lane_count       (part_lane_count[1]),
    .lane_phase       (part_lane_phase[1]),
    .lane_phase_valid (part_lane_phase_valid[1]),
    .lane_up          (part_lane_up[1]),
    .dsk_load         (part_dsk_load[1]),
    .dsk_base         (part_dsk_base[1]),
    .dsk_block        (part_dsk_block[1]),
    .word_ready       (part_word_ready[1]),
    .word_release     (part_word_release[1]),
    .aid_req          (part_aid_req[1]),
    .aid_chan         (part_aid_chan[1]),
    .aid_ack          (part_aid_ack[1]),
    .aid_rate         (part_aid_rate[1]),
    .meas_valid       (part_meas_valid[1]),
    .meas_data        (part_meas_data[1]),
    .meas_ready       (part_meas_ready[1]),
    .cfg_valid        (part_cfg_valid[1]),
    .cfg_write        (part_cfg_write[1]),
    .cfg_addr         (part_cfg_addr[1]),
    .cfg_wdata        (part_cfg_wdata[1]),
    .cfg_done         (part_cfg_done[1]),
    .cfg_rdata        (part_cfg_rdata[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5+:5]),
    .scan_out         (scan_out[5+:5])
  );

  // PARTITION 2
  column_stage #(
    .PARTITION (2'd2),
    .LAST      (1'b0)
  ) u_column2 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n_top),
    .test_mode               (test_mode),
    .reset_n_in              (core_rst_n_central),
    .epoch_strobe            (epoch_strobe),
    .dsk_load                (dsk_load[2]),
    .dsk_base                (dsk_base),
    .dsk_block               (dsk_block),
    .word_release            (word_release[2]),
    .lane_up                 (lane_up[2]),
    .lane_phase_valid        (lane_phase_valid[2]),
    .lane_count              (lane_count[2]),
    .lane_phase              (lane_phase[2]),
    .word_ready              (word_ready[2]),
    .aid_read_request        (aid_read_request[2]),
    .aid_read_address        (aid_read_address[2]),
    .aid_read_ack            (aid_read_ack[2]),
    .aid_read_rate           (aid_read_rate),
    .south_beat_valid        (beat_valid[3]),
    .south_beat_data         (beat_data[3]),
    .south_beat_ready        (beat_ready[3]),
    .north_beat_valid        (beat_valid[2]),
    .north_beat_data         (beat_data[2]),
    .north_beat_ready        (beat_ready[2]),
    .request_valid           (cfg_valid[2]),
    .request_write           (cfg_write[2]),
    .request_partition       (cfg_partition[2]),
    .request_address         (cfg_address[2]),
    .request_data            (cfg_data[2]),
    .south_request_valid     (cfg_valid[3]),
    .south_request_write     (cfg_write[3]),
    .south_request_partition (cfg_partition[3]),
    .south_request_address   (cfg_address[3]),
    .south_request_data      (cfg_data[3]),
    .south_answer_valid      (answer_valid[3]),
    .south_answer_data       (answer_data[3]),
    .answer_valid            (answer_valid[2]),
    .answer_data             (answer_data[2]),
    .part_core_rst_n         (part_core_rst_n[2]),
    .part_epoch_strobe       (part_epoch_strobe[2]),
    .part_dsk_load           (part_dsk_load[2]),
    .part_dsk_base           (part_dsk_base[2]),
    .part_dsk_block          (part_dsk_block[2]),
    .part_word_release       (part_word_release[2]),
    .part_lane_up            (part_lane_up[2]),
    .part_lane_phase_valid   (part_lane_phase_valid[2]),
    .part_lane_count         (part_lane_count[2]),
    .part_lane_phase         (part_lane_phase[2]),
    .part_word_ready         (part_word_ready[2]),
    .part_aid_req            (part_aid_req[2]),
    .part_aid_chan           (part_aid_chan[2]),
    .part_aid_ack            (part_aid_ack[2]),
    .part_aid_rate           (part_aid_rate[2]),
    .part_meas_valid         (part_meas_valid[2]),
    .part_meas_data          (part_meas_data[2]),
    .part_meas_ready         (part_meas_ready[2]),
    .part_cfg_valid          (part_cfg_valid[2]),
    .part_cfg_write          (part_cfg_write[2]),
    .part_cfg_addr           (part_cfg_addr[2]),
    .part_cfg_wdata          (part_cfg_wdata[2]),
    .part_cfg_done           (part_cfg_done[2]),
    .part_cfg_rdata          (part_cfg_rdata[2])
  );

  trk_part u_part2 (
    .lane_clk         (lane_clk2),
    .lane_rst_n       (lane_rst_n2),
    .lane_data        (lane_data2),
    .core_clk         (core_clk),
    .core_rst_n       (part_core_rst_n[2]),
    .epoch_strobe     (part_epoch_strobe[2]),
    .lane_count       (part_lane_count[2]),
    .lane_phase       (part_lane_phase[2]),
    .lane_phase_valid (part_lane_phase_valid[2]),
    .lane_up          (part_lane_up[2]),
    .dsk_load         (part_dsk_load[2]),
    .dsk_base         (part_dsk_base[2]),
    .dsk_block        (part_dsk_block[2]),
    .word_ready       (part_word_ready[2]),
    .word_release     (part_word_release[2]),
    .aid_req          (part_aid_req[2]),
    .aid_chan         (part_aid_chan[2]),
    .aid_ack          (part_aid_ack[2]),
    .aid_rate         (part_aid_rate[2]),
    .meas_valid       (part_meas_valid[2]),
    .meas_data        (part_meas_data[2]),
    .meas_ready       (part_meas_ready[2]),
    .cfg_valid        (part_cfg_valid[2]),
    .cfg_write        (part_cfg_write[2]),
    .cfg_addr         (part_cfg_addr[2]),
    .cfg_wdata        (part_cfg_wdata[2]),
    .cfg_done         (part_cfg_done[2]),
    .cfg_rdata        (part_cfg_rdata[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[10+:5]),
    .scan_out         (scan_out[10+:5])
  );

  // PARTITION 3
  column_stage #(
    .PARTITION (2'd3),
    .LAST      (1'b1)
  ) u_column3 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n_top),
    .test_mode               (test_mode),
    .reset_n_in              (core_rst_n_central),
    .epoch_strobe            (epoch_strobe),
    .dsk_load                (dsk_load[3]),
    .dsk_base                (dsk_base),
    .dsk_block               (dsk_block),
    .word_release            (word_release[3]),
    .lane_up                 (lane_up[3]),
    .lane_phase_valid        (lane_phase_valid[3]),
    .lane_count              (lane_count[3]),
    .lane_phase              (lane_phase[3]),
    .word_ready              (word_ready[3]),
    .aid_read_request        (aid_read_request[3]),
    .aid_read_address        (aid_read_address[3]),
    .aid_read_ack            (aid_read_ack[3]),
    .aid_read_rate           (aid_read_rate),
    .south_beat_valid        (1'b0),
    .south_beat_data         ('0),
    .south_beat_ready        (),
    .north_beat_valid        (beat_valid[3]),
    .north_beat_data         (beat_data[3]),
    .north_beat_ready        (beat_ready[3]),
    .request_valid           (cfg_valid[3]),
    .request_write           (cfg_write[3]),
    .request_partition       (cfg_partition[3]),
    .request_address         (cfg_address[3]),
    .request_data            (cfg_data[3]),
    .south_request_valid     (),
    .south_request_write     (),
    .south_request_partition (),
    .south_request_address   (),
    .south_request_data      (),
    .south_answer_valid      (1'b0),
    .south_answer_data       ('0),
    .answer_valid            (answer_valid[3]),
    .answer_data             (answer_data[3]),
    .part_core_rst_n         (part_core_rst_n[3]),
    .part_epoch_strobe       (part_epoch_strobe[3]),
    .part_dsk_load           (part_dsk_load[3]),
    .part_dsk_base           (part_dsk_base[3]),
    .part_dsk_block          (part_dsk_block[3]),
    .part_word_release       (part_word_release[3]),
    .part_lane_up            (part_lane_up[3]),
    .part_lane_phase_valid   (part_lane_phase_valid[3]),
    .part_lane_count         (part_lane_count[3]),
    .part_lane_phase         (part_lane_phase[3]),
    .part_word_ready         (part_word_ready[3]),
    .part_aid_req            (part_aid_req[3]),
    .part_aid_chan           (part_aid_chan[3]),
    .part_aid_ack            (part_aid_ack[3]),
    .part_aid_rate           (part_aid_rate[3]),
    .part_meas_valid         (part_meas_valid[3]),
    .part_meas_data          (part_meas_data[3]),
    .part_meas_ready         (part_meas_ready[3]),
    .part_cfg_valid          (part_cfg_valid[3]),
    .part_cfg_write          (part_cfg_write[3]),
    .part_cfg_addr           (part_cfg_addr[3]),
    .part_cfg_wdata          (part_cfg_wdata[3]),
    .part_cfg_done           (part_cfg_done[3]),
    .part_cfg_rdata          (part_cfg_rdata[3])
  );

  trk_part u_part3 (
    .lane_clk         (lane_clk3),
    .lane_rst_n       (lane_rst_n3),
    .lane_data        (lane_data3),
    .core_clk         (core_clk),
    .core_rst_n       (part_core_rst_n[3]),
    .epoch_strobe     (part_epoch_strobe[3]),
    .lane_count       (part_lane_count[3]),
    .lane_phase       (part_lane_phase[3]),
    .lane_phase_valid (part_lane_phase_valid[3]),
    .lane_up          (part_lane_up[3]),
    .dsk_load         (part_dsk_load[3]),
    .dsk_base         (part_dsk_base[3]),
    .dsk_block        (part_dsk_block[3]),
    .word_ready       (part_word_ready[3]),
    .word_release     (part_word_release[3]),
    .aid_req          (part_aid_req[3]),
    .aid_chan         (part_aid_chan[3]),
    .aid_ack          (part_aid_ack[3]),
    .aid_rate         (part_aid_rate[3]),
    .meas_valid       (part_meas_valid[3]),
    .meas_data        (part_meas_data[3]),
    .meas_ready       (part_meas_ready[3]),
    .cfg_valid        (part_cfg_valid[3]),
    .cfg_write        (part_cfg_write[3]),
    .cfg_addr         (part_cfg_addr[3]),
    .cfg_wdata        (part_cfg_wdata[3]),
    .cfg_done         (part_cfg_done[3]),
    .cfg_rdata        (part_cfg_rdata[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15+:5]),
    .scan_out         (scan_out[15+:5])
  );

  // TOP SCAN CHAINS
  // The flow stitches chains 20 and 21 (core_clk) and 22 (axi_clk) through the top's own registers
  assign scan_out[22:20] = 3'd0;

endmodule
