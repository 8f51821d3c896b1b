// Goethite-EYE top level
module goethite_eye
  import goethite_pkg::*;
#(
  parameter int TIME_BINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic [8*TIME_BINS-1:0] rec_sample,
  input  logic                   rec_bit,
  input  logic                   rec_valid,
  input  logic                   trig_stop,
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [7:0]             s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   cfg_irq,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  localparam int MEAN_RAMS        = (30 * TIME_BINS + 32 + 63) / 64;
  localparam int BANKS_PER_REGION = TIME_BINS / 4;
  localparam int FIFO_DEPTH       = 8;
  localparam int POINTER_WIDTH    = $clog2(FIFO_DEPTH) + 1;

  logic core_rst;
  logic cfg_rst;
  logic stream_rst;
  logic stream_rst_core;
  logic cfg_rst_core;
  logic core_rst_cfg;

  logic                      front_west_clk;
  logic                      front_east_clk;
  logic [3:0]                bank_clk;
  logic                      mean_clk;
  logic                      readout_clk;
  logic [REGION_COUNT-1:0]   enable_request;

  logic [4*TIME_BINS-1:0]    aligned_west;
  logic [4*TIME_BINS-1:0]    aligned_east;
  logic [8*TIME_BINS-1:0]    aligned_sample;
  logic [5:0]                pattern;
  logic [2:0]                plane;
  logic                      record_count;
  logic                      record_mark;
  logic                      open_record;
  logic                      stop_record;
  logic [5:0]                east_pattern;
  logic [2:0]                east_plane;
  logic                      east_count;
  logic                      east_mark;

  logic [8*TIME_BINS-1:0]    bank_offset;
  logic [8*TIME_BINS-1:0]    bank_gain;
  logic [TIME_BINS-1:0]      bank_in_window;
  logic [TIME_BINS-1:0]      mean_in_window;
  logic                      flush;
  logic                      clear_enable;
  logic [6:0]                clear_address;
  logic [TIME_BINS-1:0]      bank_drain_enable;
  logic                      mean_drain_enable;
  logic [6:0]                drain_address;
  logic [64*TIME_BINS-1:0]   bank_drain_data;
  logic [64*MEAN_RAMS-1:0]   mean_drain_row;
  logic [TIME_BINS-1:0]      bank_mark_written;
  logic                      mean_mark_written;
  logic [TIME_BINS-1:0]      bank_saturated;
  logic [TIME_BINS-1:0]      bank_full;
  logic                      mean_row_full;

  logic [3:0]                command_toggle;
  logic [7:0]                offset_setting;
  logic [7:0]                gain_setting;
  logic [3:0]                window_first;
  logic [3:0]                window_last;
  logic                      stop_on_full;
  logic [STATUS_WIDTH-1:0]   status;
  logic [EVENT_COUNT-1:0]    core_events;
  logic [31:0]               stop_index;
  logic [31:0]               ui_count;

  logic                      fifo_write_enable;
  logic [128:0]              fifo_write_data;
  logic [POINTER_WIDTH-1:0]  fifo_write_pointer;
  logic [POINTER_WIDTH-1:0]  fifo_read_pointer;
  logic                      fifo_valid;
  logic [128:0]              fifo_data;
  logic                      fifo_pop;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  reset_sync u_stream_reset (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .rst       (stream_rst)
  );

  // Bring each reset into the domains that must see it
  reset_sync u_stream_reset_core (
    .clk       (core_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .rst       (stream_rst_core)
  );

  reset_sync u_cfg_reset_core (
    .clk       (core_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst_core)
  );

  reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_cfg)
  );

  // Gate the region clocks
  clock_regions u_clock_regions (
    .clk            (core_clk),
    .core_rst       (core_rst),
    .stream_rst     (stream_rst_core),
    .scan_en        (scan_en),
    .enable_request (enable_request),
    .front_west_clk (front_west_clk),
    .front_east_clk (front_east_clk),
    .bank_clk       (bank_clk),
    .mean_clk       (mean_clk),
    .readout_clk    (readout_clk)
  );

  // Capture and align the records
  record_input #(
    .TIME_BINS    (TIME_BINS),
    .BIT_PIPELINE (1'b1)
  ) u_front_west (
    .clk             (front_west_clk),
    .rst             (core_rst),
    .rec_sample_half (rec_sample[4*TIME_BINS-1:0]),
    .rec_bit         (rec_bit),
    .rec_valid       (rec_valid),
    .open_record     (open_record),
    .stop_record     (stop_record),
    .aligned_half    (aligned_west),
    .pattern         (pattern),
    .plane           (plane),
    .count           (record_count),
    .mark            (record_mark)
  );

  record_input #(
    .TIME_BINS    (TIME_BINS),
    .BIT_PIPELINE (1'b0)
  ) u_front_east (
    .clk             (front_east_clk),
    .rst             (core_rst),
    .rec_sample_half (rec_sample[8*TIME_BINS-1:4*TIME_BINS]),
    .rec_bit         (1'b0),
    .rec_valid       (1'b0),
    .open_record     (1'b0),
    .stop_record     (1'b0),
    .aligned_half    (aligned_east),
    .pattern         (east_pattern),
    .plane           (east_plane),
    .count           (east_count),
    .mark            (east_mark)
  );

  // Join the halves lane by lane
  for (genvar t = 0; t < TIME_BINS; t++) begin : g_lane
    assign aligned_sample[8*t +: 8] = {aligned_east[4*t +: 4], aligned_west[4*t +: 4]};
  end

  // Eye banks
  for (genvar t = 0; t < TIME_BINS; t++) begin : g_bank
    eye_bank u_bank (
      .clk          (bank_clk[t / BANKS_PER_REGION]),
      .rst          (core_rst),
      .sample       (aligned_sample[8*t +: 8]),
      .plane        (plane),
      .count        (record_count),
      .mark         (record_mark),
      .in_window    (bank_in_window[t]),
      .offset       (bank_offset[8*t +: 8]),
      .gain         (bank_gain[8*t +: 8]),
      .flush        (flush),
      .clear_en     (clear_enable),
      .clear_addr   (clear_address),
      .drain_en     (bank_drain_enable[t]),
      .drain_addr   (drain_address),
      .drain_data   (bank_drain_data[64*t +: 64]),
      .mark_written (bank_mark_written[t]),
      .saturated    (bank_saturated[t]),
      .full         (bank_full[t])
    );
  end

  // Mean table
  mean_unit #(
    .TIME_BINS (TIME_BINS)
  ) u_mean (
    .clk          (mean_clk),
    .rst          (core_rst),
    .samples      (aligned_sample),
    .pattern      (pattern),
    .count        (record_count),
    .mark         (record_mark),
    .in_window    (mean_in_window),
    .flush        (flush),
    .clear_en     (clear_enable),
    .clear_addr   (clear_address[5:0]),
    .drain_en     (mean_drain_enable),
    .drain_addr   (drain_address[5:0]),
    .drain_row    (mean_drain_row),
    .mark_written (mean_mark_written),
    .row_full     (mean_row_full)
  );

  // Commands, acquisition and drain
  readout #(
    .TIME_BINS  (TIME_BINS),
    .MEAN_RAMS  (MEAN_RAMS),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_readout (
    .clk                (core_clk),
    .readout_clk        (readout_clk),
    .bank_clk           (bank_clk),
    .mean_clk           (mean_clk),
    .rst                (core_rst),
    .cfg_rst            (cfg_rst_core),
    .stream_rst         (stream_rst_core),
    .trig_stop          (trig_stop),
    .open_record        (open_record),
    .stop_record        (stop_record),
    .front_count        (record_count),
    .front_mark         (record_mark),
    .command_toggle     (command_toggle),
    .offset_setting     (offset_setting),
    .gain_setting       (gain_setting),
    .window_first       (window_first),
    .window_last        (window_last),
    .stop_on_full       (stop_on_full),
    .status             (status),
    .events             (core_events),
    .stop_index         (stop_index),
    .ui_count           (ui_count),
    .bank_offset        (bank_offset),
    .bank_gain          (bank_gain),
    .bank_in_window     (bank_in_window),
    .mean_in_window     (mean_in_window),
    .flush              (flush),
    .clear_enable       (clear_enable),
    .clear_address      (clear_address),
    .bank_drain_enable  (bank_drain_enable),
    .mean_drain_enable  (mean_drain_enable),
    .drain_address      (drain_address),
    .bank_drain_data    (bank_drain_data),
    .mean_drain_row     (mean_drain_row),
    .bank_mark_written  (bank_mark_written),
    .mean_mark_written  (mean_mark_written),
    .bank_saturated     (bank_saturated),
    .bank_full          (bank_full),
    .mean_row_full      (mean_row_full),
    .enable_request     (enable_request),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_pointer (fifo_write_pointer),
    .fifo_read_pointer  (fifo_read_pointer)
  );

  // Stream FIFO and master
  stream_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (129)
  ) u_stream_fifo (
    .write_clk         (readout_clk),
    .write_rst         (stream_rst_core),
    .write_enable      (fifo_write_enable),
    .write_data        (fifo_write_data),
    .write_pointer     (fifo_write_pointer),
    .read_pointer_seen (fifo_read_pointer),
    .read_clk          (rd_clk),
    .read_rst          (stream_rst),
    .read_valid        (fifo_valid),
    .read_data         (fifo_data),
    .read_pop          (fifo_pop)
  );

  stream_out u_stream_out (
    .clk           (rd_clk),
    .rst           (stream_rst),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Registers
  csr #(
    .TIME_BINS (TIME_BINS)
  ) u_csr (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .core_rst       (core_rst_cfg),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .command_toggle (command_toggle),
    .offset         (offset_setting),
    .gain           (gain_setting),
    .window_first   (window_first),
    .window_last    (window_last),
    .stop_on_full   (stop_on_full),
    .status         (status),
    .core_events    (core_events),
    .stop_index     (stop_index),
    .ui_count       (ui_count)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

endmodule
