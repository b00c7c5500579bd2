module slss #(
  parameter int BIN_LANES = 5
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_rx,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_rx_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [23:0] rx_data,
  input  logic        rx_valid,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  output logic        sf_strobe
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // clock roots
  logic core_clock;
  logic axi_clock;
  logic rx_clock;

  clock_mux u_mux_core (
    .functional_clk (clk_core),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_mux_axi (
    .functional_clk (clk_axi),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (axi_clock)
  );

  clock_mux u_mux_rx (
    .functional_clk (clk_rx),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk_out        (rx_clock)
  );

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_ready;

  reset_sync u_reset_core (
    .clk         (core_clock),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_reset_axi (
    .clk         (axi_clock),
    .async_rst_n (rst_axi_n),
    .sync_rst_n  (axi_rst_n)
  );

  // the register side's reset as seen by the core
  reset_sync u_reset_axi_core (
    .clk         (core_clock),
    .async_rst_n (rst_axi_n),
    .sync_rst_n  (axi_ready)
  );

  // regional clock gates
  logic [3:0] wake;
  logic       gate_enable_search;
  logic       gate_enable_capture;
  logic       gate_enable_demod;
  logic       gate_enable_decoder;
  logic       clk_search;
  logic       clk_capture;
  logic       clk_demod;
  logic       clk_decoder;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable_search <= 1'b0;
      gate_enable_capture <= 1'b0;
      gate_enable_demod <= 1'b0;
      gate_enable_decoder <= 1'b0;
    end else begin
      gate_enable_search <= wake[0];
      gate_enable_capture <= wake[1];
      gate_enable_demod <= wake[2];
      gate_enable_decoder <= wake[3];
    end
  end

  clock_gate u_gate_search (
    .clk         (core_clock),
    .enable      (gate_enable_search),
    .test_enable (scan_en),
    .gated_clk   (clk_search)
  );

  clock_gate u_gate_capture (
    .clk         (core_clock),
    .enable      (gate_enable_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  clock_gate u_gate_demod (
    .clk         (core_clock),
    .enable      (gate_enable_demod),
    .test_enable (scan_en),
    .gated_clk   (clk_demod)
  );

  clock_gate u_gate_decoder (
    .clk         (core_clock),
    .enable      (gate_enable_decoder),
    .test_enable (scan_en),
    .gated_clk   (clk_decoder)
  );

  // receive FIFO
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [31:0] sample_index;
  logic        sample_dropped;
  logic        rx_in_reset;

  rx_fifo u_rx_fifo (
    .clk_rx         (rx_clock),
    .rst_rx_n       (rst_rx_n),
    .clk_core       (core_clock),
    .rst_core_n     (rst_core_n),
    .core_rst_n     (core_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_index   (sample_index),
    .sample_dropped (sample_dropped),
    .rx_in_reset    (rx_in_reset)
  );

  // front end
  logic        flush;
  logic [3:0]  search_shift;
  logic        front_end_valid;
  logic        dec_valid;
  logic [23:0] dec_index;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic [3:0]  search_i;
  logic [3:0]  search_q;

  // a sample that meets a flush is dropped, so the filter restarts cleanly
  assign front_end_valid = sample_valid & ~flush;

  front_end u_front_end (
    .clk          (clk_capture),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .search_shift (search_shift),
    .sample_valid (front_end_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_index (sample_index),
    .dec_valid    (dec_valid),
    .dec_index    (dec_index),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .search_i     (search_i),
    .search_q     (search_q)
  );

  // capture store
  logic        freeze_arm;
  logic [23:0] freeze_last;
  logic        freeze_release;
  logic        frozen;
  logic        stored_valid;
  logic [23:0] stored_index;
  logic [23:0] store_start;
  logic        store_restart;
  logic        rd_req;
  logic [10:0] rd_addr;
  logic        rd_gnt;
  logic        rd_valid;
  logic [31:0] rd_data;

  capture u_capture (
    .clk            (clk_capture),
    .rst_n          (core_rst_n),
    .region_en      (gate_enable_capture),
    .dec_valid      (dec_valid),
    .dec_index      (dec_index),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .freeze_arm     (freeze_arm),
    .freeze_last    (freeze_last),
    .freeze_release (freeze_release),
    .frozen         (frozen),
    .stored_valid   (stored_valid),
    .stored_index   (stored_index),
    .store_start    (store_start),
    .store_restart  (store_restart),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // search
  logic [15:0] search_threshold;
  logic        search_valid;
  logic        confirm_valid;
  logic        confirm_root;
  logic [3:0]  confirm_lane;
  logic [23:0] confirm_index;
  logic [15:0] confirm_metric;
  logic        candidate_valid;
  logic        search_overrun;

  assign search_valid = dec_valid & ~flush;

  search #(
    .BIN_LANES (BIN_LANES)
  ) u_search (
    .clk             (clk_search),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .threshold       (search_threshold),
    .dec_valid       (search_valid),
    .dec_index       (dec_index),
    .search_i        (search_i),
    .search_q        (search_q),
    .confirm_valid   (confirm_valid),
    .confirm_root    (confirm_root),
    .confirm_lane    (confirm_lane),
    .confirm_index   (confirm_index),
    .confirm_metric  (confirm_metric),
    .candidate_valid (candidate_valid),
    .overrun         (search_overrun)
  );

  // demodulation
  logic               demod_start;
  logic               start_root;
  logic [3:0]         start_lane;
  logic [23:0]        start_index;
  logic               demod_abort;
  logic               timing_valid;
  logic [23:0]        subframe_start;
  logic signed [15:0] fine_offset;
  logic               id_valid;
  logic [8:0]         n_id;
  logic               capture_done;
  logic               decoder_wake;
  logic               decoder_ready;
  logic               llr_clear;
  logic               llr_valid;
  logic [7:0]         llr_index;
  logic signed [5:0]  llr_value;
  logic               llr_ready;
  logic               llr_done;
  logic               demod_busy;

  demod #(
    .BIN_LANES (BIN_LANES)
  ) u_demod (
    .clk            (clk_demod),
    .rst_n          (core_rst_n),
    .region_en      (gate_enable_demod),
    .start          (demod_start),
    .start_root     (start_root),
    .start_lane     (start_lane),
    .start_index    (start_index),
    .abort          (demod_abort),
    .stored_valid   (stored_valid),
    .stored_index   (stored_index),
    .store_start    (store_start),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .timing_valid   (timing_valid),
    .subframe_start (subframe_start),
    .fine_offset    (fine_offset),
    .id_valid       (id_valid),
    .n_id           (n_id),
    .capture_done   (capture_done),
    .decoder_wake   (decoder_wake),
    .decoder_ready  (decoder_ready),
    .llr_clear      (llr_clear),
    .llr_valid      (llr_valid),
    .llr_index      (llr_index),
    .llr_value      (llr_value),
    .llr_ready      (llr_ready),
    .llr_done       (llr_done),
    .busy           (demod_busy)
  );

  // decoder
  logic        result_valid;
  logic [47:0] payload;
  logic [15:0] crc_received;
  logic        crc_ok;
  logic        decoder_busy;

  decoder u_decoder (
    .clk          (clk_decoder),
    .rst_n        (core_rst_n),
    .region_en    (gate_enable_decoder),
    .abort          (demod_abort),
    .llr_clear    (llr_clear),
    .llr_valid    (llr_valid),
    .llr_index    (llr_index),
    .llr_value    (llr_value),
    .llr_ready    (llr_ready),
    .llr_done     (llr_done),
    .result_valid (result_valid),
    .payload      (payload),
    .crc_received (crc_received),
    .crc_ok       (crc_ok),
    .busy         (decoder_busy)
  );

  // sequencer
  logic        ctrl_enable;
  logic [7:0]  window_period;
  logic [3:0]  window_length;
  logic [15:0] threshold_setting;
  logic [3:0]  shift_setting;
  logic [3:0]  empty_windows;
  logic        clear_status_toggle;
  logic        clear_counters_toggle;
  logic        result_push;
  logic [63:0] result_header;
  logic [63:0] result_payload;
  logic        subframe_stored;
  logic        result_occupied;
  logic        result_sent;
  logic [15:0] core_status;
  logic [31:0] confirm_count;
  logic [31:0] result_count;
  logic [31:0] error_count;
  logic [31:0] candidate_count;
  logic [31:0] search_cycles;
  logic [31:0] search_samples;

  sequencer u_sequencer (
    .clk                   (core_clock),
    .rst_n                 (core_rst_n),
    .axi_ready             (axi_ready),
    .ctrl_enable           (ctrl_enable),
    .window_period         (window_period),
    .window_length         (window_length),
    .threshold_setting     (threshold_setting),
    .shift_setting         (shift_setting),
    .empty_windows         (empty_windows),
    .clear_status_toggle   (clear_status_toggle),
    .clear_counters_toggle (clear_counters_toggle),
    .sample_valid          (sample_valid),
    .sample_index          (sample_index),
    .sample_dropped        (sample_dropped),
    .rx_in_reset           (rx_in_reset),
    .gate_enable           ({gate_enable_decoder, gate_enable_demod, gate_enable_capture, gate_enable_search}),
    .wake                  (wake),
    .flush                 (flush),
    .search_threshold      (search_threshold),
    .search_shift          (search_shift),
    .confirm_valid         (confirm_valid),
    .confirm_root          (confirm_root),
    .confirm_lane          (confirm_lane),
    .confirm_index         (confirm_index),
    .confirm_metric        (confirm_metric),
    .candidate_valid       (candidate_valid),
    .search_sample         (search_valid),
    .search_overrun        (search_overrun),
    .freeze_arm            (freeze_arm),
    .freeze_last           (freeze_last),
    .freeze_release        (freeze_release),
    .frozen                (frozen),
    .store_start           (store_start),
    .store_restart         (store_restart),
    .demod_start           (demod_start),
    .start_root            (start_root),
    .start_lane            (start_lane),
    .start_index           (start_index),
    .demod_abort           (demod_abort),
    .timing_valid          (timing_valid),
    .subframe_start        (subframe_start),
    .fine_offset           (fine_offset),
    .id_valid              (id_valid),
    .n_id                  (n_id),
    .capture_done          (capture_done),
    .decoder_wake          (decoder_wake),
    .llr_done              (llr_done),
    .demod_busy            (demod_busy),
    .decoder_ready         (decoder_ready),
    .result_valid          (result_valid),
    .payload               (payload),
    .crc_received          (crc_received),
    .crc_ok                (crc_ok),
    .decoder_busy          (decoder_busy),
    .result_push           (result_push),
    .result_header         (result_header),
    .result_payload        (result_payload),
    .subframe_stored       (subframe_stored),
    .result_occupied       (result_occupied),
    .result_sent           (result_sent),
    .status                (core_status),
    .confirm_count         (confirm_count),
    .result_count          (result_count),
    .error_count           (error_count),
    .candidate_count       (candidate_count),
    .search_cycles         (search_cycles),
    .search_samples        (search_samples)
  );

  // result stream
  result_out u_result_out (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .result_push     (result_push),
    .result_header   (result_header),
    .result_payload  (result_payload),
    .result_occupied (result_occupied),
    .result_sent     (result_sent),
    .subframe_stored (subframe_stored),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tready      (res_tready),
    .sf_strobe       (sf_strobe)
  );

  // AXI4-Lite registers
  logic        write_enable;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;
  logic        core_in_reset;

  axi_slave u_axi_slave (
    .clk           (axi_clock),
    .rst_n         (axi_rst_n),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_word     (read_word),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  reg_file #(
    .BIN_LANES (BIN_LANES)
  ) u_reg_file (
    .clk                   (axi_clock),
    .rst_n                 (axi_rst_n),
    .write_enable          (write_enable),
    .write_word            (write_word),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .write_error           (write_error),
    .read_word             (read_word),
    .read_data             (read_data),
    .read_error            (read_error),
    .core_in_reset         (core_in_reset),
    .core_status           (core_status),
    .confirm_count         (confirm_count),
    .result_count          (result_count),
    .error_count           (error_count),
    .candidate_count       (candidate_count),
    .search_cycles         (search_cycles),
    .search_samples        (search_samples),
    .last_header           (result_header),
    .last_payload          (result_payload),
    .ctrl_enable           (ctrl_enable),
    .window_period         (window_period),
    .window_length         (window_length),
    .search_threshold      (threshold_setting),
    .search_shift          (shift_setting),
    .empty_windows         (empty_windows),
    .clear_status_toggle   (clear_status_toggle),
    .clear_counters_toggle (clear_counters_toggle)
  );

endmodule
