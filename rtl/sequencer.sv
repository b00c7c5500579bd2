module sequencer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               axi_ready,
  input  logic               ctrl_enable,
  input  logic [7:0]         window_period,
  input  logic [3:0]         window_length,
  input  logic [15:0]        threshold_setting,
  input  logic [3:0]         shift_setting,
  input  logic [3:0]         empty_windows,
  input  logic               clear_status_toggle,
  input  logic               clear_counters_toggle,

  input  logic               sample_valid,
  input  logic [31:0]        sample_index,
  input  logic               sample_dropped,
  input  logic               rx_in_reset,

  input  logic [3:0]         gate_enable,
  output logic [3:0]         wake,

  output logic               flush,
  output logic [15:0]        search_threshold,
  output logic [3:0]         search_shift,
  input  logic               confirm_valid,
  input  logic               confirm_root,
  input  logic [3:0]         confirm_lane,
  input  logic [23:0]        confirm_index,
  input  logic [15:0]        confirm_metric,
  input  logic               candidate_valid,
  input  logic               search_sample,
  input  logic               search_overrun,

  output logic               freeze_arm,
  output logic [23:0]        freeze_last,
  output logic               freeze_release,
  input  logic               frozen,
  input  logic [23:0]        store_start,
  input  logic               store_restart,

  output logic               demod_start,
  output logic               start_root,
  output logic [3:0]         start_lane,
  output logic [23:0]        start_index,
  output logic               demod_abort,
  input  logic               timing_valid,
  input  logic [23:0]        subframe_start,
  input  logic signed [15:0] fine_offset,
  input  logic               id_valid,
  input  logic [8:0]         n_id,
  input  logic               capture_done,
  input  logic               decoder_wake,
  input  logic               llr_done,
  input  logic               demod_busy,
  output logic               decoder_ready,

  input  logic               result_valid,
  input  logic [47:0]        payload,
  input  logic [15:0]        crc_received,
  input  logic               crc_ok,
  input  logic               decoder_busy,

  output logic               result_push,
  output logic [63:0]        result_header,
  output logic [63:0]        result_payload,
  output logic               subframe_stored,
  input  logic               result_occupied,
  input  logic               result_sent,

  output logic [15:0]        status,
  output logic [31:0]        confirm_count,
  output logic [31:0]        result_count,
  output logic [31:0]        error_count,
  output logic [31:0]        candidate_count,
  output logic [31:0]        search_cycles,
  output logic [31:0]        search_samples
);

  localparam int SEARCH = 0;
  localparam int CAPTURE = 1;
  localparam int DEMOD = 2;
  localparam int DECODER = 3;

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_WAIT = 2'd2;
  localparam logic [1:0] MODE_WINDOW = 2'd3;

  localparam logic [26:0] SAMPLES_PER_MS = 27'd15360;
  localparam logic [23:0] PSSS_OFFSET = 24'd147;
  localparam logic [23:0] LAST_SAMPLE_OFFSET = 24'd1772;

  // region clock state
  logic [3:0] region_clocked;
  logic [3:0] region_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_clocked <= '0;
      region_open <= '0;
    end else begin
      region_clocked <= gate_enable;
      region_open <= region_clocked;
    end
  end

  assign decoder_ready = wake[DECODER] & region_open[DECODER];

  // control register copies
  logic        enable_seen;
  logic [7:0]  period_copy;
  logic [3:0]  length_copy;
  logic [3:0]  empty_copy;
  logic        load_copies;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= ctrl_enable & axi_ready;
    end
  end

  // a copy loaded as rst_axi_n asserts may take either value of each field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_copy <= 8'd160;
      length_copy <= 4'd3;
      empty_copy <= 4'd3;
    end else if (load_copies && axi_ready) begin
      period_copy <= window_period;
      length_copy <= window_length;
      empty_copy <= empty_windows;
    end
  end

  // the search settings load one cycle after the other copies, with the values
  // of the same cycle, so the load decision, which waits for samples and
  // confirmations from across the die, drives one flip-flop
  logic        load_search;
  logic [15:0] threshold_sample;
  logic [3:0]  shift_sample;

  always_ff @(posedge clk) begin
    threshold_sample <= threshold_setting;
    shift_sample <= shift_setting;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_search <= 1'b0;
      search_threshold <= 16'h2000;
      search_shift <= 4'd0;
    end else begin
      load_search <= load_copies && axi_ready;
      if (load_search) begin
        search_threshold <= threshold_sample;
        search_shift <= shift_sample;
      end
    end
  end

  // commands
  logic [1:0] command_settle;
  logic       commands_armed;
  logic       clear_status;
  logic       clear_counters;

  // edges are looked for only once the toggle copies have settled after a release,
  // and the arm is one flop, so a clear that meets an assertion of rst_axi_n
  // reaches every counter and sticky bit or none of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_settle <= '0;
      commands_armed <= 1'b0;
    end else begin
      command_settle <= {command_settle[0], axi_ready};
      commands_armed <= command_settle[1] & axi_ready;
    end
  end

  sequencer_command u_clear_status (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (commands_armed),
    .toggle (clear_status_toggle),
    .fire   (clear_status)
  );

  sequencer_command u_clear_counters (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (commands_armed),
    .toggle (clear_counters_toggle),
    .fire   (clear_counters)
  );

  // stream breaks: a receiver reset, a dropped sample, a gap and a search overrun
  logic       overrun_seen;
  logic       rx_reset_seen;
  logic       stream_live;
  logic [6:0] gap_count;
  logic       gap_break;
  logic       stream_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset_seen <= 1'b0;
      stream_live <= 1'b0;
      gap_count <= '0;
    end else begin
      rx_reset_seen <= rx_in_reset;
      if (sample_valid) begin
        stream_live <= 1'b1;
      end else if (stream_break) begin
        stream_live <= 1'b0;
      end
      if (sample_valid) begin
        gap_count <= '0;
      end else if (gap_count != 7'd119) begin
        gap_count <= gap_count + 7'd1;
      end
    end
  end

  assign gap_break = stream_live & ~sample_valid & (gap_count == 7'd119);
  assign overrun_seen = region_clocked[SEARCH] & search_overrun;
  assign stream_break = (rx_in_reset & ~rx_reset_seen) | sample_dropped | gap_break | overrun_seen;

  // unit events, valid only in a cycle that follows a gated edge
  logic confirm_seen;
  logic candidate_seen;
  logic frozen_seen;
  logic timing_seen;
  logic id_seen;
  logic capture_done_seen;
  logic llr_done_seen;
  logic result_seen;
  logic demod_idle;
  logic decoder_idle;
  logic decoder_wanted;

  assign confirm_seen = region_clocked[SEARCH] & confirm_valid;
  assign candidate_seen = region_clocked[SEARCH] & candidate_valid;
  assign frozen_seen = region_clocked[CAPTURE] & frozen;
  assign timing_seen = region_clocked[DEMOD] & timing_valid;
  assign id_seen = region_clocked[DEMOD] & id_valid;
  assign capture_done_seen = region_clocked[DEMOD] & capture_done;
  assign llr_done_seen = region_clocked[DEMOD] & llr_done;
  assign decoder_wanted = region_clocked[DEMOD] & decoder_wake;
  assign demod_idle = region_clocked[DEMOD] & ~demod_busy;
  assign result_seen = region_clocked[DECODER] & result_valid;
  assign decoder_idle = region_clocked[DECODER] & ~decoder_busy;

  // subframe processing
  logic [1:0] mode;
  logic       window_mode;
  logic       flush_pending;
  logic       active;
  logic       stored;
  logic       start_pending;
  logic       decoding;
  logic       accept;
  logic [23:0] primary_relative;
  logic       primary_held;
  logic       confirm_dropped;
  logic       stored_now;
  logic       abort_now;
  logic       result_now;
  logic       release_now;
  logic       start_now;
  logic       decoding_next;
  logic       in_progress;
  logic       capture_finished;
  logic       reads_finished;

  // the store stays armed until it has frozen and the demodulator has read it, in either order
  assign window_mode = (mode == MODE_ACQUIRE) | (mode == MODE_WINDOW);
  assign in_progress = active | freeze_arm;
  // the store holds the primary windows of a confirmation, which start at confirm_index,
  // only if its run began at or before that index and goes on (24-bit modular comparison);
  // a confirmation without them is dropped
  assign primary_relative = confirm_index - store_start;
  assign primary_held = ~store_restart & ~primary_relative[23];
  assign accept = confirm_seen & primary_held & window_mode & ~in_progress & ~flush_pending & ~flush & ~stream_break;
  assign confirm_dropped = confirm_seen & ~accept;
  assign stored_now = freeze_arm & ~stored & frozen_seen;
  assign abort_now = stream_break & in_progress & ~stored & ~frozen_seen;
  assign result_now = result_seen & active & ~abort_now;
  assign reads_finished = capture_finished | capture_done_seen;
  assign release_now = freeze_arm & ((reads_finished & (stored | stored_now)) | abort_now);
  assign start_now = start_pending & ~abort_now & wake[DEMOD] & region_open[DEMOD];
  assign decoding_next = ((llr_done_seen & active) | (decoding & ~result_seen)) & ~abort_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stored <= 1'b0;
      start_pending <= 1'b0;
      decoding <= 1'b0;
      freeze_arm <= 1'b0;
      capture_finished <= 1'b0;
      freeze_release <= 1'b0;
      demod_start <= 1'b0;
      demod_abort <= 1'b0;
      subframe_stored <= 1'b0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end else if (result_now || abort_now) begin
        active <= 1'b0;
      end

      if (accept) begin
        stored <= 1'b0;
      end else if (stored_now) begin
        stored <= 1'b1;
      end

      if (accept) begin
        start_pending <= 1'b1;
      end else if (start_now || abort_now) begin
        start_pending <= 1'b0;
      end

      decoding <= decoding_next;

      if (accept) begin
        freeze_arm <= 1'b1;
      end else if (release_now) begin
        freeze_arm <= 1'b0;
      end

      if (accept || release_now) begin
        capture_finished <= 1'b0;
      end else if (capture_done_seen && freeze_arm) begin
        capture_finished <= 1'b1;
      end

      freeze_release <= release_now;
      demod_start <= start_now;
      demod_abort <= abort_now & wake[DEMOD] & region_open[DEMOD];
      subframe_stored <= stored_now;
    end
  end

  // confirmation and demodulator results
  logic [23:0]        start_estimate;
  logic [23:0]        subframe_first;
  logic signed [15:0] offset_estimate;
  logic [8:0]         identity;
  logic [15:0]        accepted_metric;

  assign start_estimate = confirm_index - PSSS_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_root <= 1'b0;
      start_lane <= '0;
      start_index <= '0;
      freeze_last <= '0;
      subframe_first <= '0;
      offset_estimate <= '0;
      identity <= '0;
      accepted_metric <= '0;
    end else begin
      if (accept) begin
        start_root <= confirm_root;
        start_lane <= confirm_lane;
        start_index <= confirm_index;
        freeze_last <= confirm_index + LAST_SAMPLE_OFFSET;
        accepted_metric <= confirm_metric;
      end

      if (accept) begin
        subframe_first <= start_estimate;
      end else if (timing_seen && active) begin
        subframe_first <= subframe_start;
      end

      if (accept) begin
        offset_estimate <= '0;
      end else if (timing_seen && active) begin
        offset_estimate <= fine_offset;
      end

      if (accept) begin
        identity <= '0;
      end else if (id_seen && active) begin
        identity <= n_id;
      end
    end
  end

  // result assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_push <= 1'b0;
      result_header <= '0;
      result_payload <= '0;
    end else begin
      result_push <= result_now;
      if (result_now) begin
        result_header <= {4'hA, crc_ok, start_root, identity, start_lane, subframe_first, 5'd0, offset_estimate};
        result_payload <= {payload, crc_received};
      end
    end
  end

  // window timer in raw samples
  logic        sample_stage_a;
  logic        sample_stage_b;
  logic [26:0] last_index;
  logic [21:0] open_count;
  logic [17:0] close_count;
  logic        window_expired;
  logic        window_full;
  logic [3:0]  empty_count;
  logic        realign_pending;
  logic        reload_counters;
  logic        tracking;
  logic        open_due;
  logic        close_due;
  logic        close_now;
  logic [21:0] period_samples;
  logic [17:0] length_samples;
  logic [21:0] period_samples_held;
  logic [26:0] period_less_one;
  logic [26:0] realign_base;
  logic [26:0] realign_distance;
  logic [21:0] realign_count;

  // with the enable seen at 0 no window opens, so an open window runs out and closes
  assign tracking = (mode == MODE_WAIT) | (mode == MODE_WINDOW);
  assign open_due = sample_stage_a & tracking & enable_seen & ~realign_pending & (open_count == '0);
  assign close_due = sample_stage_a & (mode == MODE_WINDOW) & ~window_expired & (close_count == '0);
  assign close_now = (mode == MODE_WINDOW) & window_expired & ~in_progress & ~accept & ~open_due;

  // P x 15,360 = P x 2^14 - P x 2^10
  assign period_samples = {period_copy, 14'd0} - {4'd0, period_copy, 10'd0};
  assign length_samples = {length_copy, 14'd0} - {4'd0, length_copy, 10'd0};

  always_ff @(posedge clk) begin
    period_samples_held <= period_samples;
    period_less_one <= {5'd0, period_samples_held} - SAMPLES_PER_MS;
    realign_base <= {subframe_first, 3'd0} + period_less_one;
  end

  assign realign_distance = realign_base - last_index;

  // the distance is negative when the target sample has passed, and then the next sample opens
  always_comb begin
    if (realign_distance[26]) begin
      realign_count = '0;
    end else if (|realign_distance[25:22]) begin
      realign_count = '1;
    end else begin
      realign_count = realign_distance[21:0];
    end
  end

  // samples arrive at most once in 4 cycles, so stage a decides and stage b reloads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage_a <= 1'b0;
      sample_stage_b <= 1'b0;
      last_index <= '0;
    end else begin
      sample_stage_a <= sample_valid;
      sample_stage_b <= sample_stage_a;
      if (sample_valid) begin
        last_index <= sample_index[26:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
      close_count <= '0;
    end else begin
      if (sample_stage_b && realign_pending) begin
        open_count <= realign_count;
      end else if (reload_counters) begin
        open_count <= period_samples;
      end else if (sample_valid && tracking && open_count != '0) begin
        open_count <= open_count - 22'd1;
      end

      if (reload_counters) begin
        close_count <= length_samples;
      end else if (sample_valid && mode == MODE_WINDOW && close_count != '0) begin
        close_count <= close_count - 18'd1;
      end
    end
  end

  // mode
  logic [1:0] mode_next;
  logic       opening;
  logic       expired_next;
  logic       full_next;
  logic [3:0] empty_next;
  logic [3:0] empty_after;

  assign empty_after = empty_count + 4'd1;

  always_comb begin
    mode_next = mode;
    load_copies = 1'b0;
    opening = 1'b0;
    expired_next = window_expired | close_due;
    full_next = window_full | stored_now;
    empty_next = empty_count;

    case (mode)
      MODE_OFF: begin
        if (enable_seen) begin
          mode_next = MODE_ACQUIRE;
          load_copies = 1'b1;
        end
      end

      MODE_ACQUIRE: begin
        if (stored_now) begin
          mode_next = MODE_WINDOW;
          expired_next = 1'b1;
        end else if (!in_progress && !accept) begin
          if (!enable_seen) begin
            mode_next = MODE_OFF;
          end else begin
            load_copies = 1'b1;
          end
        end
      end

      MODE_WAIT: begin
        if (!enable_seen) begin
          mode_next = MODE_OFF;
        end else if (open_due) begin
          mode_next = MODE_WINDOW;
          opening = 1'b1;
        end
      end

      MODE_WINDOW: begin
        if (open_due) begin
          opening = 1'b1;
        end else if (close_now) begin
          full_next = 1'b0;
          if (!enable_seen) begin
            mode_next = MODE_OFF;
          end else if (window_full) begin
            mode_next = MODE_WAIT;
            empty_next = '0;
          end else if (empty_after >= empty_copy) begin
            mode_next = MODE_ACQUIRE;
            empty_next = '0;
          end else begin
            mode_next = MODE_WAIT;
            empty_next = empty_after;
          end
        end
      end
    endcase

    if (opening) begin
      load_copies = 1'b1;
      expired_next = 1'b0;
    end

    if (mode_next == MODE_OFF) begin
      expired_next = 1'b0;
      full_next = 1'b0;
      empty_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_OFF;
      window_expired <= 1'b0;
      window_full <= 1'b0;
      empty_count <= '0;
      reload_counters <= 1'b0;
      realign_pending <= 1'b0;
    end else begin
      mode <= mode_next;
      window_expired <= expired_next;
      window_full <= full_next;
      empty_count <= empty_next;
      reload_counters <= opening;
      if (stored_now) begin
        realign_pending <= 1'b1;
      end else if (sample_stage_b || mode_next == MODE_OFF) begin
        realign_pending <= 1'b0;
      end
    end
  end

  // region wake and flush
  logic window_mode_next;
  logic flush_now;

  assign window_mode_next = (mode_next == MODE_ACQUIRE) | (mode_next == MODE_WINDOW);
  assign flush_now = flush_pending & (&wake[CAPTURE:SEARCH]) & (&region_open[CAPTURE:SEARCH]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '0;
      flush <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      wake[SEARCH] <= window_mode_next;
      wake[CAPTURE] <= window_mode_next | (freeze_arm & ~release_now) | accept;
      wake[DEMOD] <= (active & ~result_now & ~abort_now) | accept | (wake[DEMOD] & ~demod_idle);
      wake[DECODER] <= decoder_wanted | decoding_next | (wake[DECODER] & ~decoder_idle);
      flush <= flush_now;
      if (window_mode_next && (!window_mode || (stream_break && window_mode))) begin
        flush_pending <= 1'b1;
      end else if (flush_now || !window_mode_next) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // status
  logic [6:0] sticky;
  logic       result_dropped;

  assign result_dropped = result_push & result_occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (clear_status ? 7'd0 : sticky)
              | {overrun_seen, confirm_dropped, result_now & ~crc_ok, sample_dropped, abort_now, result_dropped, result_sent};
    end
  end

  assign status = {gate_enable[DECODER], gate_enable[DEMOD], gate_enable[CAPTURE], gate_enable[SEARCH],
                   result_occupied, in_progress, mode, 1'b0, sticky};

  // event counters
  sequencer_counter u_confirm_accepted (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (accept),
    .count     (confirm_count[15:0])
  );

  sequencer_counter u_confirm_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (confirm_dropped),
    .count     (confirm_count[31:16])
  );

  sequencer_counter u_result_sent (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (result_sent),
    .count     (result_count[15:0])
  );

  sequencer_counter u_result_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (result_dropped),
    .count     (result_count[31:16])
  );

  sequencer_counter u_aborted (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (abort_now),
    .count     (error_count[15:0])
  );

  sequencer_counter u_sample_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (sample_dropped),
    .count     (error_count[31:16])
  );

  sequencer_counter u_candidates (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (candidate_seen),
    .count     (candidate_count[15:0])
  );

  assign candidate_count[31:16] = accepted_metric;

  // search throughput, from the first sample after the flush that follows the
  // opening, so a decimated sample left in the front end at the last close is not
  // counted
  logic search_flushed;
  logic search_counting;
  logic search_taken;
  logic search_busy;

  assign search_taken = region_clocked[SEARCH] & search_flushed & search_sample;
  assign search_busy = region_clocked[SEARCH] & (search_counting | search_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_flushed <= 1'b0;
      search_counting <= 1'b0;
    end else begin
      if (!region_clocked[SEARCH]) begin
        search_flushed <= 1'b0;
      end else if (flush) begin
        search_flushed <= 1'b1;
      end
      search_counting <= search_busy;
    end
  end

  sequencer_counter #(
    .WIDTH (32)
  ) u_search_cycles (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (search_busy),
    .count     (search_cycles)
  );

  sequencer_counter #(
    .WIDTH (32)
  ) u_search_samples (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_counters),
    .increment (search_taken),
    .count     (search_samples)
  );

  // An overrun breaks the stream in its own cycle and sets SEARCH_OVERRUN in the next. In
  // a window mode with the capture region clocked, the break sets flush_pending and the
  // flush follows two cycles after the overrun, which clears the search's busy flag.
  overrun_break : assert property (@(posedge clk) !rst_n || !overrun_seen || stream_break)
    else $error("a search overrun did not break the stream");

  overrun_status : assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || !$past(overrun_seen) || sticky[6])
    else $error("SEARCH_OVERRUN not set in the cycle after an overrun");

  overrun_flush : assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || !$past(rst_n, 2)
    || !($past(overrun_seen, 2) && $past(window_mode_next, 2) && $past(region_clocked[CAPTURE], 2)) || flush)
    else $error("no flush two cycles after a search overrun");

  // wake latency: enable flop in cycle 1, region open in cycle 3
  for (genvar region = 0; region < 4; region++) begin : g_wake_check
    wake_to_enable : assert property (@(posedge clk)
      !rst_n || !($past(wake[region]) && !$past(wake[region], 2)) || gate_enable[region])
      else $error("gate enable %0d did not follow its wake", region);

    wake_to_open : assert property (@(posedge clk)
      !rst_n || !($past(wake[region]) && $past(wake[region], 2) && $past(wake[region], 3) && !$past(wake[region], 4))
      || region_open[region])
      else $error("region %0d not open 3 cycles after its wake", region);
  end

endmodule
