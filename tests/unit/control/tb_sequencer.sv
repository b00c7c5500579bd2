`timescale 1ns / 1ps

module tb_sequencer;

  localparam real HALF_CORE = 4.34;
  localparam int SAMPLE_SPACING = 4;
  localparam int SAMPLES_PER_MS = 15360;
  localparam int PERIOD_MS = 4;
  localparam int LENGTH_MS = 3;
  localparam int EMPTY_LIMIT = 2;
  localparam int DEMOD_TAIL = 8000;
  localparam int DECODE_CYCLES = 1500;
  localparam int STORE_READS = 64;

  localparam int SEARCH = 0;
  localparam int CAPTURE = 1;
  localparam int DEMOD = 2;
  localparam int DECODER = 3;

  logic clk_core = 1'b0;

  initial begin
    forever begin
      #(HALF_CORE);
      clk_core = ~clk_core;
    end
  end

  int core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // testbench drives reach the design 1 ns late, so a drive on a clock edge never races that edge
  logic        rst_core_n = 1'b0;
  logic        ctrl_enable = 1'b0;
  logic        res_tready = 1'b1;
  logic        sample_valid = 1'b0;
  logic [31:0] sample_index = '0;
  logic        sample_dropped = 1'b0;
  logic        rx_in_reset = 1'b0;
  logic [7:0]  period_setting = 8'(PERIOD_MS);
  logic [3:0]  length_setting = 4'(LENGTH_MS);

  logic        dut_rst_n;
  logic        dut_enable;
  logic        dut_tready;
  logic        dut_sample_valid;
  logic [31:0] dut_sample_index;
  logic        dut_sample_dropped;
  logic        dut_rx_in_reset;
  logic [7:0]  dut_period;
  logic [3:0]  dut_length;

  assign #1 dut_rst_n = rst_core_n;
  assign #1 dut_enable = ctrl_enable;
  assign #1 dut_tready = res_tready;
  assign #1 dut_sample_valid = sample_valid;
  assign #1 dut_sample_index = sample_index;
  assign #1 dut_sample_dropped = sample_dropped;
  assign #1 dut_rx_in_reset = rx_in_reset;
  assign #1 dut_period = period_setting;
  assign #1 dut_length = length_setting;

  // regional gates as in the top
  logic [3:0] wake;
  logic [3:0] gate_enable;
  logic       clk_search;
  logic       clk_capture;
  logic       clk_demod;
  logic       clk_decoder;

  always_ff @(posedge clk_core or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      gate_enable <= '0;
    end else begin
      gate_enable <= wake;
    end
  end

  clock_gate u_gate_search (.clk(clk_core), .enable(gate_enable[SEARCH]), .test_enable(1'b0), .gated_clk(clk_search));
  clock_gate u_gate_capture (.clk(clk_core), .enable(gate_enable[CAPTURE]), .test_enable(1'b0), .gated_clk(clk_capture));
  clock_gate u_gate_demod (.clk(clk_core), .enable(gate_enable[DEMOD]), .test_enable(1'b0), .gated_clk(clk_demod));
  clock_gate u_gate_decoder (.clk(clk_core), .enable(gate_enable[DECODER]), .test_enable(1'b0), .gated_clk(clk_decoder));

  // sample source standing in for rx_fifo
  int  raw_delivered = 0;
  bit  source_paused = 1'b0;
  bit  drop_request = 1'b0;
  int  rx_reset_request = 0;
  int  spacing_count = 0;
  bit  restart_index = 1'b0;

  always @(posedge clk_core) begin
    sample_valid <= 1'b0;
    sample_dropped <= 1'b0;
    if (rx_reset_request > 0) begin
      rx_in_reset <= 1'b1;
      rx_reset_request <= rx_reset_request - 1;
      restart_index <= 1'b1;
      spacing_count <= 0;
    end else begin
      rx_in_reset <= 1'b0;
      if (drop_request) begin
        sample_dropped <= 1'b1;
        drop_request <= 1'b0;
      end
      if (!source_paused) begin
        if (spacing_count == SAMPLE_SPACING - 1) begin
          spacing_count <= 0;
          sample_valid <= 1'b1;
          sample_index <= restart_index ? 32'd0 : (raw_delivered == 0 ? 32'd0 : sample_index + 32'd1);
          restart_index <= 1'b0;
          raw_delivered <= raw_delivered + 1;
        end else begin
          spacing_count <= spacing_count + 1;
        end
      end
    end
  end

  // the sequencer, result buffer and capture store under test
  logic        flush;
  logic [15:0] search_threshold;
  logic [3:0]  search_shift;
  logic        confirm_valid;
  logic        confirm_root;
  logic [3:0]  confirm_lane;
  logic [23:0] confirm_index;
  logic [15:0] confirm_metric;
  logic        candidate_valid;
  logic        search_overrun;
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
  logic        demod_start;
  logic        start_root;
  logic [3:0]  start_lane;
  logic [23:0] start_index;
  logic        demod_abort;
  logic        timing_valid;
  logic [23:0] subframe_start;
  logic signed [15:0] fine_offset;
  logic        id_valid;
  logic [8:0]  n_id;
  logic        capture_done;
  logic        decoder_wake;
  logic        decoder_ready;
  logic        llr_clear;
  logic        llr_valid;
  logic [7:0]  llr_index;
  logic        llr_ready;
  logic        llr_done;
  logic        demod_busy;
  logic        result_valid;
  logic [47:0] payload;
  logic [15:0] crc_received;
  logic        crc_ok;
  logic        decoder_busy;
  logic        result_push;
  logic [63:0] result_header;
  logic [63:0] result_payload;
  logic        subframe_stored;
  logic        result_occupied;
  logic        result_sent;
  logic [15:0] status;
  logic [31:0] confirm_count;
  logic [31:0] result_count;
  logic [31:0] error_count;
  logic [31:0] candidate_count;
  logic [31:0] search_cycles;
  logic [31:0] search_samples;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        sf_strobe;

  sequencer u_sequencer (
    .clk (clk_core), .rst_n (dut_rst_n), .axi_ready (1'b1),
    .ctrl_enable (dut_enable), .window_period (dut_period), .window_length (dut_length),
    .threshold_setting (16'h1234), .shift_setting (4'd2), .empty_windows (4'(EMPTY_LIMIT)),
    .clear_status_toggle (1'b0), .clear_counters_toggle (1'b0),
    .sample_valid (dut_sample_valid), .sample_index (dut_sample_index),
    .sample_dropped (dut_sample_dropped), .rx_in_reset (dut_rx_in_reset),
    .gate_enable (gate_enable), .wake (wake),
    .flush (flush), .search_threshold (search_threshold), .search_shift (search_shift),
    .confirm_valid (confirm_valid), .confirm_root (confirm_root), .confirm_lane (confirm_lane),
    .confirm_index (confirm_index), .confirm_metric (confirm_metric), .candidate_valid (candidate_valid),
    .search_sample (search_valid), .search_overrun (search_overrun),
    .freeze_arm (freeze_arm), .freeze_last (freeze_last), .freeze_release (freeze_release), .frozen (frozen),
    .store_start (store_start), .store_restart (store_restart),
    .demod_start (demod_start), .start_root (start_root), .start_lane (start_lane), .start_index (start_index),
    .demod_abort (demod_abort), .timing_valid (timing_valid), .subframe_start (subframe_start),
    .fine_offset (fine_offset), .id_valid (id_valid), .n_id (n_id), .capture_done (capture_done),
    .decoder_wake (decoder_wake), .llr_done (llr_done), .demod_busy (demod_busy), .decoder_ready (decoder_ready),
    .result_valid (result_valid), .payload (payload), .crc_received (crc_received), .crc_ok (crc_ok),
    .decoder_busy (decoder_busy),
    .result_push (result_push), .result_header (result_header), .result_payload (result_payload),
    .subframe_stored (subframe_stored), .result_occupied (result_occupied), .result_sent (result_sent),
    .status (status), .confirm_count (confirm_count), .result_count (result_count),
    .error_count (error_count), .candidate_count (candidate_count),
    .search_cycles (search_cycles), .search_samples (search_samples)
  );

  result_out u_result_out (
    .clk (clk_core), .rst_n (dut_rst_n),
    .result_push (result_push), .result_header (result_header), .result_payload (result_payload),
    .result_occupied (result_occupied), .result_sent (result_sent), .subframe_stored (subframe_stored),
    .res_tdata (res_tdata), .res_tvalid (res_tvalid), .res_tlast (res_tlast), .res_tready (dut_tready),
    .sf_strobe (sf_strobe)
  );

  // front end stand-in: every eighth raw sample once 32 are held, value derived from the index,
  // with filter_delay more gated edges of latency, which a flush empties
  localparam int FILTER_STAGES = 16;

  logic        front_end_valid;
  logic        search_valid;
  logic        dec_valid;
  logic [23:0] dec_index;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  int          filter_held;
  int          filter_delay = 0;
  logic        filter_valid;
  logic [23:0] filter_index;
  logic        pipe_valid [FILTER_STAGES];
  logic [23:0] pipe_index [FILTER_STAGES];

  assign front_end_valid = dut_sample_valid & ~flush;
  assign search_valid = dec_valid & ~flush;

  always_ff @(posedge clk_capture or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      filter_held <= 0;
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= 1'b0;
      if (flush) begin
        filter_held <= 0;
      end else if (front_end_valid) begin
        if (filter_held < 32) begin
          filter_held <= filter_held + 1;
        end
        if (filter_held >= 31 && dut_sample_index[2:0] == 3'd7) begin
          filter_valid <= 1'b1;
          filter_index <= dut_sample_index[26:3];
        end
      end
    end
  end

  always_ff @(posedge clk_capture or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      for (int stage = 0; stage < FILTER_STAGES; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= filter_valid & ~flush;
      pipe_index[0] <= filter_index;
      for (int stage = 1; stage < FILTER_STAGES; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1] & ~flush;
        pipe_index[stage] <= pipe_index[stage - 1];
      end
    end
  end

  assign dec_valid = (filter_delay == 0) ? filter_valid : pipe_valid[filter_delay - 1];
  assign dec_index = (filter_delay == 0) ? filter_index : pipe_index[filter_delay - 1];
  assign dec_i = dec_index[15:0];
  assign dec_q = ~dec_index[15:0];

  capture u_capture (
    .clk (clk_capture), .rst_n (dut_rst_n), .region_en (gate_enable[CAPTURE]),
    .dec_valid (dec_valid), .dec_index (dec_index), .dec_i (dec_i), .dec_q (dec_q),
    .freeze_arm (freeze_arm), .freeze_last (freeze_last), .freeze_release (freeze_release), .frozen (frozen),
    .stored_valid (stored_valid), .stored_index (stored_index), .store_start (store_start),
    .store_restart (store_restart),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  // scripted sync subframes, by decimated start index
  typedef struct {
    int          timing_shift;
    logic [8:0]  identity;
    logic        root;
    logic [3:0]  lane;
    logic [47:0] bits;
    logic        crc_good;
    int          tail;
  } subframe_t;

  subframe_t script [int];

  task automatic schedule(input int start, input int timing_shift, input logic [8:0] identity);
    subframe_t entry;
    entry.timing_shift = timing_shift;
    entry.identity = identity;
    entry.root = identity[0];
    entry.lane = 4'(identity % 9);
    entry.bits = {identity, 39'(start)};
    entry.crc_good = (identity % 5) != 0;
    entry.tail = DEMOD_TAIL;
    script[start] = entry;
  endtask

  // search stand-in: confirms a scripted subframe at the end of its second primary symbol
  int search_held;

  always_ff @(posedge clk_search or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      search_held <= 0;
      confirm_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      confirm_valid <= 1'b0;
      candidate_valid <= 1'b0;
      if (flush) begin
        search_held <= 0;
      end else if (search_valid) begin
        if (search_held < 128) begin
          search_held <= search_held + 1;
        end
        if (search_held >= 127 && script.exists(int'(dec_index) - 274)) begin
          candidate_valid <= 1'b1;
        end
        if (search_held >= 127 && script.exists(int'(dec_index) - 411)) begin
          confirm_valid <= 1'b1;
          confirm_index <= dec_index - 24'd264;
          confirm_root <= script[int'(dec_index) - 411].root;
          confirm_lane <= script[int'(dec_index) - 411].lane;
          confirm_metric <= 16'(dec_index);
        end
      end
    end
  end

  // search overrun on the next search sample when asked for
  bit overrun_request = 1'b0;
  int overruns_given = 0;

  assign search_overrun = search_valid & overrun_request;

  always @(posedge clk_core) begin
    if (search_overrun && gate_enable[SEARCH]) begin
      overrun_request <= 1'b0;
      overruns_given <= overruns_given + 1;
    end
  end

  // demodulator stand-in
  typedef enum {DEMOD_IDLE, DEMOD_TIMING, DEMOD_STORE, DEMOD_READ, DEMOD_TAIL_WAIT, DEMOD_WAKE, DEMOD_LLR} demod_state_t;

  demod_state_t demod_state;
  int           demod_counter;
  int           demod_first;
  int           demod_reads;
  int           demod_returned;
  int           read_base;
  int           current_start;
  int           aborts_seen = 0;
  int           store_start_seen;
  logic [23:0]  rd_addr_index;
  logic [31:0]  expected_reads [$];

  always_ff @(posedge clk_demod or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      demod_state <= DEMOD_IDLE;
      demod_busy <= 1'b0;
      timing_valid <= 1'b0;
      id_valid <= 1'b0;
      capture_done <= 1'b0;
      decoder_wake <= 1'b0;
      llr_clear <= 1'b0;
      llr_valid <= 1'b0;
      llr_done <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      timing_valid <= 1'b0;
      id_valid <= 1'b0;
      capture_done <= 1'b0;
      llr_clear <= 1'b0;
      llr_done <= 1'b0;

      if (rd_valid) begin
        check(expected_reads.size() > 0, "unexpected store read data");
        if (expected_reads.size() > 0) begin
          check(rd_data == expected_reads[0],
                $sformatf("store read 0x%08h, expected 0x%08h", rd_data, expected_reads[0]));
          void'(expected_reads.pop_front());
        end
        demod_returned <= demod_returned + 1;
      end

      if (demod_abort) begin
        aborts_seen++;
        demod_state <= DEMOD_IDLE;
        demod_busy <= 1'b0;
        decoder_wake <= 1'b0;
        llr_valid <= 1'b0;
        rd_req <= 1'b0;
      end else begin
        case (demod_state)
          DEMOD_IDLE: begin
            if (demod_start) begin
              demod_first <= int'(start_index) - 147;
              current_start <= int'(start_index) - 147;
              check(script.exists(int'(start_index) - 147), "start for an unscripted subframe");
              demod_busy <= 1'b1;
              demod_counter <= 100;
              demod_state <= DEMOD_TIMING;
            end
          end

          DEMOD_TIMING: begin
            demod_counter <= demod_counter - 1;
            if (demod_counter == 0) begin
              timing_valid <= 1'b1;
              subframe_start <= 24'(demod_first + script[demod_first].timing_shift);
              fine_offset <= 16'(script[demod_first].identity) - 16'sd100;
              demod_state <= DEMOD_STORE;
            end
          end

          DEMOD_STORE: begin
            if (stored_valid && $signed(stored_index - 24'(demod_first)) >= 1781) begin
              id_valid <= 1'b1;
              n_id <= script[demod_first].identity;
              read_base <= ($signed(store_start - 24'(demod_first)) > 0) ? int'(store_start) : demod_first;
              store_start_seen <= int'(store_start);
              demod_reads <= 0;
              demod_returned <= 0;
              demod_state <= DEMOD_READ;
            end
          end

          DEMOD_READ: begin
            if (rd_req && rd_gnt) begin
              expected_reads.push_back({rd_addr_index[15:0], ~rd_addr_index[15:0]});
              demod_reads <= demod_reads + 1;
              if (demod_reads == STORE_READS - 1) begin
                rd_req <= 1'b0;
              end else begin
                rd_addr <= 11'(read_base + demod_reads + 1);
                rd_addr_index <= 24'(read_base + demod_reads + 1);
              end
            end else if (!rd_req && demod_reads == 0) begin
              rd_req <= 1'b1;
              rd_addr <= 11'(read_base);
              rd_addr_index <= 24'(read_base);
            end
            if (demod_returned == STORE_READS) begin
              demod_counter <= script[demod_first].tail;
              demod_state <= DEMOD_TAIL_WAIT;
            end
          end

          DEMOD_TAIL_WAIT: begin
            demod_counter <= demod_counter - 1;
            if (demod_counter == 0) begin
              capture_done <= 1'b1;
              decoder_wake <= 1'b1;
              demod_state <= DEMOD_WAKE;
            end
          end

          DEMOD_WAKE: begin
            if (decoder_ready) begin
              llr_clear <= 1'b1;
              llr_valid <= 1'b1;
              llr_index <= 8'd0;
              demod_state <= DEMOD_LLR;
            end
          end

          DEMOD_LLR: begin
            if (llr_valid && llr_ready) begin
              llr_index <= llr_index + 8'd1;
              if (llr_index == 8'd5) begin
                llr_valid <= 1'b0;
                llr_done <= 1'b1;
                decoder_wake <= 1'b0;
                demod_busy <= 1'b0;
                demod_state <= DEMOD_IDLE;
              end
            end
          end

          default: demod_state <= DEMOD_IDLE;
        endcase
      end
    end
  end

  // decoder stand-in
  int decoder_counter;
  int llrs_taken;
  int decoding_start;

  always_ff @(posedge clk_decoder or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      llr_ready <= 1'b0;
      decoder_busy <= 1'b0;
      result_valid <= 1'b0;
      llrs_taken <= 0;
    end else begin
      llr_ready <= 1'b1;
      result_valid <= 1'b0;
      llrs_taken <= (llr_clear ? 0 : llrs_taken) + ((llr_valid && llr_ready) ? 1 : 0);
      if (llr_done) begin
        check(llrs_taken == 6, $sformatf("decoder took %0d soft bits", llrs_taken));
        decoder_busy <= 1'b1;
        decoder_counter <= DECODE_CYCLES;
        decoding_start <= current_start;
      end else if (decoder_busy) begin
        decoder_counter <= decoder_counter - 1;
        if (decoder_counter == 0) begin
          decoder_busy <= 1'b0;
          result_valid <= 1'b1;
          payload <= script[decoding_start].bits;
          crc_received <= 16'(decoding_start);
          crc_ok <= script[decoding_start].crc_good;
        end
      end
    end
  end

  // the gated regions must never be clocked while their stand-ins could be mid-handshake
  always @(posedge clk_core) begin
    if (dut_rst_n && !gate_enable[DECODER]) begin
      check(!(llr_valid && gate_enable[DEMOD]), "soft bits offered with the decoder region closed");
    end
  end

  // stream receiver
  typedef struct {
    logic [63:0] header;
    logic [63:0] body;
  } result_t;

  result_t     results [$];
  logic [63:0] pending_header;
  bit          header_seen = 1'b0;
  int          strobe_count = 0;
  int          last_strobe_cycle;
  int          last_strobe_raw;

  always @(posedge clk_core) begin
    if (res_tvalid && dut_tready) begin
      if (!res_tlast) begin
        check(!header_seen, "header beat without payload");
        check(res_tdata[63:60] == 4'hA, "header tag missing");
        pending_header = res_tdata;
        header_seen = 1'b1;
      end else begin
        check(header_seen, "payload without header");
        results.push_back('{header: pending_header, body: res_tdata});
        header_seen = 1'b0;
      end
    end
    if (sf_strobe) begin
      strobe_count++;
      last_strobe_cycle = core_cycle;
      last_strobe_raw = int'(sample_index);
    end
  end

  // window openings seen at the search wake
  int window_opens [$];
  int window_closes [$];
  bit wake_before = 1'b0;

  always @(posedge clk_core) begin
    wake_before <= wake[SEARCH];
    if (wake[SEARCH] && !wake_before) begin
      window_opens.push_back(int'(u_sequencer.last_index));
    end
    if (!wake[SEARCH] && wake_before) begin
      window_closes.push_back(int'(u_sequencer.last_index));
    end
  end

  // waiting tasks
  task automatic wait_raw(input int index);
    while (int'(sample_index) < index || raw_delivered == 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_results(input int count, input int limit_cycles);
    int waited = 0;
    while (results.size() < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(results.size() >= count, $sformatf("only %0d results, expected %0d", results.size(), count));
  endtask

  task automatic check_result(input int index, input int start);
    logic [63:0] header;
    logic [63:0] body;
    subframe_t entry;
    entry = script[start];
    if (index >= results.size()) begin
      check(1'b0, $sformatf("result %0d missing", index));
      return;
    end
    header = results[index].header;
    body = results[index].body;
    check(header[63:60] == 4'hA, "tag");
    check(header[59] == entry.crc_good, $sformatf("crc_ok %0d for subframe %0d", header[59], start));
    check(header[58] == entry.root, "root");
    check(header[57:49] == entry.identity, $sformatf("N_ID_SL %0d, expected %0d", header[57:49], entry.identity));
    check(header[48:45] == entry.lane, "lane");
    check(header[44:21] == 24'(start + entry.timing_shift),
          $sformatf("subframe start %0d, expected %0d", header[44:21], start + entry.timing_shift));
    check(header[20:16] == 5'd0, "zero field");
    check($signed(header[15:0]) == $signed(16'(entry.identity) - 16'sd100), "fine offset");
    check(body == {entry.bits, 16'(start)}, $sformatf("payload beat 0x%016h", body));
  endtask

  task automatic expect_window_open(input int index, input int expected, input string name);
    check(window_opens.size() > index, $sformatf("%s did not open", name));
    if (window_opens.size() > index) begin
      check(window_opens[index] == expected,
            $sformatf("%s opened on raw sample %0d, expected %0d", name, window_opens[index], expected));
    end
  endtask

  task automatic wait_off(input int limit_cycles);
    int waited = 0;
    while (status[9:8] != 2'd0 && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // SEARCH_CYCLES and SEARCH_SAMPLES must hold from a reopening until the first search
  // sample after the flush that follows it
  bit watch_reopening = 1'b0;
  bit flushed_since_reopening = 1'b0;
  int stale_samples = 0;
  int reopen_cycles;
  int reopen_samples;

  always @(posedge clk_core) begin
    if (watch_reopening) begin
      if (search_cycles != reopen_cycles || search_samples != reopen_samples) begin
        check(1'b0, $sformatf("search counters moved from %0d and %0d to %0d and %0d before the first sample after the flush",
                              reopen_cycles, reopen_samples, search_cycles, search_samples));
        watch_reopening = 1'b0;
      end else if (flush) begin
        flushed_since_reopening = 1'b1;
      end else if (search_valid && u_sequencer.region_clocked[SEARCH]) begin
        if (flushed_since_reopening) begin
          watch_reopening = 1'b0;
        end else begin
          stale_samples++;
        end
      end
    end
  end

  function automatic int realign_target(input int start);
    return 8 * start + (PERIOD_MS - 1) * SAMPLES_PER_MS;
  endfunction

  initial begin
    int start_a;
    int start_b;
    int start_b2;
    int start_c;
    int start_d;
    int start_e;
    int start_f;
    int start_h;
    int start_j;
    int start_k;
    int start_l;
    int open_w1;
    int open_w2;
    int open_w3;
    int open_w4;
    int open_w5;
    int open_w6;
    int open_w7;
    int open_w8;
    int start_m;
    int start_n;
    int reference;
    int results_before;
    real cycles_per_sample;

    repeat (5) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_core);
    check(status[9:8] == 2'd0 && wake == 4'd0, "not off after reset");

    // acquisition and the first subframe, with a refined start 2 samples late
    start_a = 400;
    schedule(start_a, 2, 9'd17);
    script[start_a].tail = 100;
    ctrl_enable = 1'b1;
    repeat (8) @(posedge clk_core);
    check(status[9:8] == 2'd1, "not in acquisition after enable");
    check(wake[SEARCH] && wake[CAPTURE] && !wake[DEMOD] && !wake[DECODER], "acquisition wakes the wrong regions");
    check(search_threshold == 16'h1234 && search_shift == 4'd2, "copies not loaded at the start of acquisition");

    wait_raw(8 * (start_a + 1800) + 64);
    wait (demod_state == DEMOD_WAKE || demod_state == DEMOD_LLR || demod_state == DEMOD_IDLE);
    check(strobe_count == 0 && freeze_arm, "store released before it froze");
    wait_raw(8 * (start_a + 1919) + 64);
    check(strobe_count == 1, $sformatf("%0d subframe strobes after the first subframe", strobe_count));
    check(!freeze_arm, "store not released after it froze");
    check(last_strobe_raw >= 8 * (start_a + 1919) + 7 && last_strobe_raw <= 8 * (start_a + 1919) + 8,
          $sformatf("sf_strobe at raw sample %0d", last_strobe_raw));
    check(status[9], "not tracking after the first stored subframe");
    wait_results(1, 40000);
    check_result(0, start_a);
    repeat (20) @(posedge clk_core);
    check(status[9:8] == 2'd2 && wake == 4'd0 && status[15:12] == 4'd0, "regions open after the result");
    check(confirm_count[15:0] == 16'd1 && result_count[15:0] == 16'd1, "counts after the first subframe");
    check(candidate_count == {16'(start_a + 411), 16'd1}, $sformatf("candidate register 0x%08h", candidate_count));
    cycles_per_sample = real'(search_cycles) / real'(search_samples);
    check(cycles_per_sample > 31.9 && cycles_per_sample <= 32.0,
          $sformatf("search open %0d cycles for %0d samples", search_cycles, search_samples));

    // first window realigned on the refined start, with a confirmation while busy and a subframe right after
    reference = start_a + 2;
    open_w1 = realign_target(reference);
    start_b = reference + PERIOD_MS * 1920;
    start_c = start_b + 300;
    start_b2 = start_b + 1920;
    schedule(start_b, 0, 9'd101);
    schedule(start_c, 0, 9'd102);
    schedule(start_b2, 0, 9'd103);
    wait_raw(open_w1 + 8);
    expect_window_open(1, open_w1, "window 1");
    check(status[9:8] == 2'd3, "window 1 not open");
    wait_raw(open_w1 + LENGTH_MS * SAMPLES_PER_MS + 8);
    check(wake[SEARCH], "window 1 closed while its subframe is processed");
    wait_results(3, 40000);
    check_result(1, start_b);
    check_result(2, start_b2);
    check(store_start_seen > start_b2, $sformatf("store for B2 resumed at %0d, not after %0d", store_start_seen, start_b2));
    repeat (20) @(posedge clk_core);
    check(window_closes.size() >= 2 && window_closes[window_closes.size() - 1] > open_w1 + LENGTH_MS * SAMPLES_PER_MS,
          "window 1 did not stay open past its length");
    check(confirm_count == {16'd1, 16'd3}, $sformatf("confirm counts 0x%08h after the busy confirmation", confirm_count));
    check(status[5] == 1'b1, "CONFIRM_DROPPED not set");

    // second window: a gap in the stream before the end aborts the subframe
    open_w2 = realign_target(start_b2);
    start_d = start_b2 + PERIOD_MS * 1920;
    schedule(start_d, 0, 9'd203);
    wait_raw(8 * (start_d + 1000));
    check(u_sequencer.active && u_sequencer.freeze_arm, "subframe D not in progress");
    source_paused = 1'b1;
    repeat (200) @(posedge clk_core);
    source_paused = 1'b0;
    repeat (10) @(posedge clk_core);
    check(aborts_seen == 1, "demodulator stand-in did not see the abort");
    check(error_count[15:0] == 16'd1 && status[2], "abort not counted or flagged");
    check(!frozen && !freeze_arm, "store still held after the abort");
    check(status[9:8] == 2'd3, "tracking window lost after the abort");
    expect_window_open(2, open_w2, "window 2");
    repeat (50) @(posedge clk_core);
    check(!wake[DEMOD], "demodulation region open after the abort");

    // third window follows the second by one period, and its result is held by the receiver
    open_w3 = open_w2 + PERIOD_MS * SAMPLES_PER_MS;
    start_e = start_d + PERIOD_MS * 1920;
    schedule(start_e, -1, 9'd55);
    wait_raw(open_w3 + 8);
    expect_window_open(3, open_w3, "window 3");
    check(status[9:8] == 2'd3, "window 3 not open");
    res_tready = 1'b0;
    wait_raw(8 * (start_e + 1919) + 64);
    results_before = results.size();
    while (!res_tvalid) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    check(status[11] && result_count[15:0] == 16'd3, "result of E not held");

    // fourth window: its result finds the buffer full and is dropped, and every region closes
    open_w4 = realign_target(start_e - 1);
    start_f = start_e - 1 + PERIOD_MS * 1920;
    schedule(start_f, 0, 9'd77);
    wait_raw(open_w4 + 8);
    expect_window_open(4, open_w4, "window 4");
    wait_raw(8 * (start_f + 1919) + 8 * 400);
    check(result_count[31:16] == 16'd1 && status[1], "result of F not dropped");
    check(result_header[57:49] == 9'd77, "last header is not the dropped result");
    wait_raw(open_w4 + LENGTH_MS * SAMPLES_PER_MS + 8);
    check(wake == 4'd0 && status[9:8] == 2'd2 && status[11], "regions not closed while a result is held");
    res_tready = 1'b1;
    repeat (10) @(posedge clk_core);
    check(results.size() == results_before + 1, "held result not delivered");
    check_result(results_before, start_e);

    // two empty windows, then back to acquisition
    open_w5 = realign_target(start_f);
    open_w6 = open_w5 + PERIOD_MS * SAMPLES_PER_MS;
    wait_raw(open_w6 + 8);
    expect_window_open(5, open_w5, "window 5");
    expect_window_open(6, open_w6, "window 6");
    check(status[9:8] == 2'd3, "window 6 not open");
    wait_raw(open_w6 + LENGTH_MS * SAMPLES_PER_MS + 8);
    check(status[9:8] == 2'd1 && wake[SEARCH], "not back in acquisition after two empty windows");
    check(window_opens.size() == 7, "regions closed on the return to acquisition");

    // a subframe found in acquisition closes its regions after its result
    start_h = (open_w6 + LENGTH_MS * SAMPLES_PER_MS) / 8 + 600;
    schedule(start_h, 0, 9'd120);
    results_before = results.size();
    wait_raw(8 * (start_h + 1919) + 8 * 300);
    wait_results(results_before + 1, 40000);
    check_result(results_before, start_h);
    repeat (20) @(posedge clk_core);
    check(status[9:8] == 2'd2 && wake == 4'd0, "regions open after the result found in acquisition");

    // clearing the enable in a window lets it run to its end
    open_w7 = realign_target(start_h);
    wait_raw(open_w7 + 80);
    expect_window_open(7, open_w7, "window 7");
    check(status[9:8] == 2'd3, "window 7 not open");
    ctrl_enable = 1'b0;
    repeat (100) @(posedge clk_core);
    check(status[9:8] == 2'd3 && wake[SEARCH], "window closed early when the enable was cleared");
    wait_raw(open_w7 + LENGTH_MS * SAMPLES_PER_MS + 8);
    check(status[9:8] == 2'd0 && wake == 4'd0, "not off after the window with the enable cleared");

    // a dropped sample before the end aborts in acquisition
    ctrl_enable = 1'b1;
    start_j = int'(sample_index) / 8 + 300;
    schedule(start_j, 0, 9'd44);
    wait_raw(8 * (start_j + 900));
    check(u_sequencer.active, "subframe J not in progress");
    drop_request = 1'b1;
    repeat (20) @(posedge clk_core);
    check(error_count == {16'd1, 16'd2}, $sformatf("error counts 0x%08h after the dropped sample", error_count));
    check(aborts_seen == 2, "second abort not seen by the demodulator");

    // a search overrun before the end aborts, flushes and sets SEARCH_OVERRUN
    start_l = int'(sample_index) / 8 + 300;
    schedule(start_l, 0, 9'd48);
    wait_raw(8 * (start_l + 900));
    check(u_sequencer.active, "subframe L not in progress");
    check(!status[6], "SEARCH_OVERRUN set before an overrun");
    overrun_request = 1'b1;
    wait (overruns_given == 1);
    repeat (20) @(posedge clk_core);
    check(status[6], "SEARCH_OVERRUN not set after an overrun");
    check(error_count == {16'd1, 16'd3}, $sformatf("error counts 0x%08h after the overrun", error_count));
    check(aborts_seen == 3, "abort after the overrun not seen by the demodulator");
    check(!frozen && !freeze_arm && !u_sequencer.active, "subframe L still held after the overrun");
    check(status[9:8] == 2'd1 && wake[SEARCH], "not searching in acquisition after the overrun");

    // a receive reset after the end keeps the stored subframe
    start_k = int'(sample_index) / 8 + 400;
    schedule(start_k, 0, 9'd66);
    results_before = results.size();
    wait_raw(8 * (start_k + 1919) + 80);
    check(strobe_count == 7, $sformatf("%0d subframe strobes before the receive reset", strobe_count));
    rx_reset_request = 100;
    repeat (300) @(posedge clk_core);
    wait_results(results_before + 1, 40000);
    check_result(results_before, start_k);
    check(error_count[15:0] == 16'd3, "receive reset after the end aborted the subframe");

    repeat (10) @(posedge clk_core);
    check(confirm_count == {16'd1, 16'd10}, $sformatf("final confirm counts 0x%08h", confirm_count));
    check(result_count == {16'd1, 16'd6}, $sformatf("final result counts 0x%08h", result_count));

    // with the window length at least the period the windows merge, and a cleared enable
    // still turns the block off once the open window's length has run out
    ctrl_enable = 1'b0;
    wait_off(8 * SAMPLES_PER_MS * SAMPLE_SPACING);
    check(status[9:8] == 2'd0, "not off before the merged windows");
    // the receive reset restarted the raw index, so the earlier subframes would come again
    script.delete();
    length_setting = 4'(PERIOD_MS + 1);
    ctrl_enable = 1'b1;
    start_m = int'(sample_index) / 8 + 300;
    schedule(start_m, 0, 9'd91);
    results_before = results.size();
    wait_raw(8 * (start_m + 1919) + 8 * 300);
    wait_results(results_before + 1, 40000);
    check_result(results_before, start_m);
    open_w8 = realign_target(start_m);
    wait_raw(open_w8 + PERIOD_MS * SAMPLES_PER_MS + SAMPLES_PER_MS / 2);
    check(status[9:8] == 2'd3 && window_opens[window_opens.size() - 1] == open_w8,
          "windows with the length over the period did not merge");
    ctrl_enable = 1'b0;
    wait_raw(open_w8 + PERIOD_MS * SAMPLES_PER_MS + (PERIOD_MS + 1) * SAMPLES_PER_MS + 200);
    check(status[9:8] == 2'd0 && wake == 4'd0 && status[15:12] == 4'd0,
          $sformatf("MODE %0d and GATES 0x%h after the merged window ran out with the enable cleared",
                    status[9:8], status[15:12]));

    // a period of 0 opens on every sample, and the cleared enable still ends the window
    wait_off(8 * SAMPLES_PER_MS * SAMPLE_SPACING);
    period_setting = 8'd0;
    length_setting = 4'd1;
    ctrl_enable = 1'b1;
    start_n = int'(sample_index) / 8 + 300;
    schedule(start_n, 0, 9'd92);
    results_before = results.size();
    wait_raw(8 * (start_n + 1919) + 8 * 300);
    wait_results(results_before + 1, 40000);
    check_result(results_before, start_n);
    repeat (2000) @(posedge clk_core);
    check(status[9:8] == 2'd3, "no window open with a period of 0");
    ctrl_enable = 1'b0;
    reference = int'(sample_index);
    wait_raw(reference + SAMPLES_PER_MS + 200);
    check(status[9:8] == 2'd0 && wake == 4'd0 && status[15:12] == 4'd0,
          $sformatf("MODE %0d and GATES 0x%h a window length after the enable was cleared with a period of 0",
                    status[9:8], status[15:12]));
    period_setting = 8'(PERIOD_MS);
    length_setting = 4'(LENGTH_MS);

    // a decimated sample still in the front end when acquisition turns off comes out on the
    // first gated edges after the next start, before the flush. The search counters start
    // with the first sample after that flush.
    wait_off(8 * SAMPLES_PER_MS * SAMPLE_SPACING);
    filter_delay = 12;
    ctrl_enable = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      wait_raw(int'(sample_index) + 200);
      while (!(dut_sample_valid && dut_sample_index[2:0] == 3'd7)) @(posedge clk_core);
      repeat (phase) @(posedge clk_core);
      ctrl_enable = 1'b0;
      repeat (60) @(posedge clk_core);
      check(status[9:8] == 2'd0 && wake == 4'd0, "acquisition did not turn off");
      reopen_cycles = int'(search_cycles);
      reopen_samples = int'(search_samples);
      flushed_since_reopening = 1'b0;
      watch_reopening = 1'b1;
      ctrl_enable = 1'b1;
      repeat (400) @(posedge clk_core);
      check(!watch_reopening, "no search sample after the flush that follows the reopening");
      watch_reopening = 1'b0;
    end
    $display("%0d decimated samples left in the front end reached the search before the flush", stale_samples);
    check(stale_samples > 0, "no sample was left in the front end across a reopening");
    filter_delay = 0;

    if (errors == 0) begin
      $display("PASS tb_sequencer");
    end else begin
      $display("FAIL tb_sequencer with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(60ms);
    $display("FAIL tb_sequencer timed out");
    $finish;
  end

endmodule
