module demod #(parameter int BIN_LANES = 9) (
  input  logic        clk, rst_n, region_en,
  input  logic        start,
  input  logic        start_root,
  input  logic [3:0]  start_lane,
  input  logic [23:0] start_index,
  input  logic        abort,
  input  logic        stored_valid,
  input  logic [23:0] stored_index,
  input  logic [23:0] store_start,
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        timing_valid,
  output logic [23:0] subframe_start,
  output logic signed [15:0] fine_offset,
  output logic        id_valid,
  output logic [8:0]  n_id,
  output logic        capture_done,
  output logic        decoder_wake,
  input  logic        decoder_ready,
  output logic        llr_clear,
  output logic        llr_valid,
  output logic [7:0]  llr_index,
  output logic signed [5:0] llr_value,
  input  logic        llr_ready,
  output logic        llr_done,
  output logic        busy
);

  localparam logic [1:0] SYMBOL = 2'd1;
  localparam logic [1:0] PAIR = 2'd2;

  localparam logic [3:0] JOB_SSSS = 4'd3;
  localparam logic [3:0] JOB_LAST = 4'd9;
  localparam logic [10:0] SSSS_SECOND = 11'd1655;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PREPARE = 4'd12;
  localparam logic [3:0] PRIMARY_WAIT = 4'd1;
  localparam logic [3:0] PRIMARY_TRANSFORM = 4'd2;
  localparam logic [3:0] PRIMARY_CORRELATE = 4'd3;
  localparam logic [3:0] TIMING = 4'd4;
  localparam logic [3:0] JOB_WAIT = 4'd5;
  localparam logic [3:0] JOB_RUN = 4'd6;
  localparam logic [3:0] UNLOAD = 4'd7;
  localparam logic [3:0] DETECT = 4'd8;
  localparam logic [3:0] HANDOVER = 4'd9;
  localparam logic [3:0] OWNED = 4'd10;
  localparam logic [3:0] FINISH = 4'd11;

  logic [3:0]  state;
  logic [3:0]  job;
  logic        root;
  logic signed [15:0] lane_step;
  logic [23:0] primary_index;
  logic        primary_symbol;
  logic        primary_phase;
  logic [2:0]  prepare_count;
  logic [23:0] window_base;
  logic [10:0] window_offset;
  logic [10:0] window_begin_offset;
  logic [8:0]  window_span;
  logic [23:0] window_first;
  logic [23:0] window_second;
  logic [23:0] window_last;
  logic [23:0] window_begin;
  logic [23:0] window_begin_relative;
  logic [23:0] window_distance;
  logic        window_stored;
  logic        window_skip;
  logic [10:0] window_position;
  logic        skip;
  logic [6:0]  unload_count;
  logic        estimates_ready;
  logic        cleared;

  logic [10:0] job_useful;
  logic [10:0] job_begin;
  logic        job_is_psbch;
  logic [1:0]  job_kind;

  logic        fft_start;
  logic        fft_done;
  logic        fft_capture_finished;
  logic        fft_product_valid;
  logic [31:0] fft_product_data;
  logic signed [15:0] fft_job_frequency;
  logic        fft_rd_select;
  logic [7:0]  fft_rd_address;
  logic        fft_wr_select;
  logic [7:0]  fft_wr_address;
  logic [31:0] fft_wr_data;

  logic        timing_start;
  logic        timing_done;
  logic [1:0]  primary_best;
  logic signed [21:0] primary_first_real;
  logic signed [21:0] primary_first_imag;
  logic signed [21:0] primary_second_real;
  logic signed [21:0] primary_second_imag;
  logic [23:0] timing_subframe_start;
  logic signed [15:0] timing_fine_offset;

  logic        primary_start;
  logic        primary_done;
  logic        sss_start;
  logic        sss_done;
  logic        sss_rd_select;
  logic [7:0]  sss_rd_address;
  logic [8:0]  sss_n_id;
  logic        correlate_valid;
  logic [31:0] correlate_data;
  logic [8:0]  correlate_index;

  logic        store_rd_select;
  logic [7:0]  store_rd_address;
  logic [31:0] store_rd_raw;
  logic [31:0] store_rd_data;
  logic        store_wr_select;
  logic [7:0]  store_wr_address;
  logic [31:0] store_wr_data;

  logic [1:0]  dmrs_pipe;
  logic [6:0]  dmrs_count [2];
  logic        dmrs_valid;
  logic [6:0]  dmrs_subcarrier;
  logic [1:0]  dmrs_symbol;

  logic        estimate_start;
  logic        estimate_done;
  logic        symbol_start;
  logic        symbol_done;
  logic        psbch_rd_select;
  logic [7:0]  psbch_rd_address;
  logic        psbch_wr_select;
  logic [7:0]  psbch_wr_address;
  logic [31:0] psbch_wr_data;

  // the abort crosses the die from the sequencer, so it is registered here
  // before it fans out and the region drops its subframe one cycle later,
  // while a copy taken on the last edge before the region closes clears only
  // idle logic when the region reopens
  logic abort_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end else begin
      abort_held <= abort;
    end
  end

  // jobs: DMRS symbols 4, 6, 9, the secondary pair 11 and 12, PSBCH symbols 0, 3, 5, 7, 8, 10
  always_comb begin
    job_begin = 11'd0;
    case (job)
      4'd0: job_useful = 11'd558;
      4'd1: job_useful = 11'd832;
      4'd2: job_useful = 11'd1244;
      4'd3: job_useful = 11'd1518;
      4'd4: job_useful = 11'd10;
      4'd5: begin
        job_useful = 11'd421;
        job_begin = 11'd412;
      end
      4'd6: begin
        job_useful = 11'd695;
        job_begin = 11'd686;
      end
      4'd7: begin
        job_useful = 11'd970;
        job_begin = 11'd960;
      end
      4'd8: begin
        job_useful = 11'd1107;
        job_begin = 11'd1098;
      end
      default: begin
        job_useful = 11'd1381;
        job_begin = 11'd1372;
      end
    endcase
  end

  assign job_is_psbch = job > JOB_SSSS;
  assign job_kind = (job == JOB_SSSS) ? PAIR : SYMBOL;
  assign window_position = primary_phase ? (primary_symbol ? 11'd137 : 11'd0) : job_useful;

  // window of the next transform, formed over five cycles so that no wide
  // sum reaches the transform or the store comparison in one cycle; the
  // primary windows start at n and n + 137
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      case (prepare_count)
        3'd0: begin
          window_base <= primary_phase ? primary_index : subframe_start;
          window_offset <= window_position;
          window_begin_offset <= job_begin;
          window_span <= (!primary_phase && job == JOB_SSSS) ? 9'd264 : 9'd127;
        end
        3'd1: begin
          window_first <= window_base + 24'(window_offset);
          window_second <= subframe_start + 24'(SSSS_SECOND);
          window_begin <= subframe_start + 24'(window_begin_offset);
        end
        3'd2: begin
          window_last <= window_first + 24'(window_span);
          window_begin_relative <= window_begin - store_start;
        end
        default: begin
        end
      endcase
    end
    window_distance <= stored_index - window_last;
    window_stored <= stored_valid && !window_distance[23];
    window_skip <= !primary_phase && job_is_psbch && window_begin_relative[23];
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= '0;
      root <= 1'b0;
      lane_step <= '0;
      primary_index <= '0;
      primary_symbol <= 1'b0;
      primary_phase <= 1'b0;
      prepare_count <= '0;
      skip <= 1'b0;
      unload_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            prepare_count <= '0;
            primary_phase <= 1'b1;
            root <= start_root;
            lane_step <= 16'(signed'(5'(start_lane) - 5'((BIN_LANES - 1) / 2))) <<< 12;
            primary_index <= start_index;
            primary_symbol <= 1'b0;
            job <= '0;
          end
        end
        PREPARE: begin
          prepare_count <= prepare_count + 3'd1;
          if (prepare_count == 3'd4) begin
            state <= primary_phase ? PRIMARY_WAIT : JOB_WAIT;
          end
        end
        PRIMARY_WAIT: begin
          if (window_stored) begin
            state <= PRIMARY_TRANSFORM;
          end
        end
        PRIMARY_TRANSFORM: begin
          if (fft_done) begin
            state <= PRIMARY_CORRELATE;
          end
        end
        PRIMARY_CORRELATE: begin
          if (primary_done) begin
            primary_symbol <= 1'b1;
            prepare_count <= '0;
            state <= primary_symbol ? TIMING : PREPARE;
          end
        end
        TIMING: begin
          if (timing_done) begin
            primary_phase <= 1'b0;
            prepare_count <= '0;
            state <= PREPARE;
          end
        end
        JOB_WAIT: begin
          if (window_skip) begin
            skip <= 1'b1;
            state <= HANDOVER;
          end else if (window_stored) begin
            skip <= 1'b0;
            state <= JOB_RUN;
          end
        end
        JOB_RUN: begin
          if (fft_done) begin
            unload_count <= '0;
            if (job == JOB_SSSS) begin
              state <= DETECT;
            end else if (job_is_psbch) begin
              state <= HANDOVER;
            end else begin
              state <= UNLOAD;
            end
          end
        end
        UNLOAD: begin
          unload_count <= unload_count + 7'd1;
          if (unload_count == 7'd73) begin
            state <= PREPARE;
            prepare_count <= '0;
            job <= job + 4'd1;
          end
        end
        DETECT: begin
          if (sss_done) begin
            state <= PREPARE;
            prepare_count <= '0;
            job <= job + 4'd1;
          end
        end
        HANDOVER: begin
          if (estimates_ready && cleared) begin
            state <= OWNED;
          end
        end
        OWNED: begin
          if (symbol_done) begin
            if (job == JOB_LAST) begin
              state <= FINISH;
            end else begin
              state <= PREPARE;
              prepare_count <= '0;
              job <= job + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // only the state is cleared, since the next start loads the rest
      if (abort_held) begin
        state <= IDLE;
      end
    end
  end

  assign busy = state != IDLE;
  assign llr_done = state == FINISH;
  assign fft_start = (state == PRIMARY_WAIT || (state == JOB_WAIT && !window_skip)) && window_stored;
  assign primary_start = state == PRIMARY_TRANSFORM && fft_done;
  assign timing_start = state == PRIMARY_CORRELATE && primary_done && primary_symbol;
  assign sss_start = state == JOB_RUN && fft_done && job == JOB_SSSS;
  assign estimate_start = state == DETECT && sss_done;
  assign symbol_start = state == HANDOVER && estimates_ready && cleared;
  assign capture_done = job == JOB_LAST && ((state == JOB_RUN && fft_capture_finished) || (state == JOB_WAIT && window_skip));

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      subframe_start <= '0;
      fine_offset <= '0;
      id_valid <= 1'b0;
      n_id <= '0;
    end else begin
      timing_valid <= state == TIMING && timing_done && !abort_held;
      id_valid <= estimate_start && !abort_held;
      if (state == TIMING && timing_done) begin
        subframe_start <= timing_subframe_start;
        fine_offset <= timing_fine_offset;
      end
      if (estimate_start) begin
        n_id <= sss_n_id;
      end
    end
  end

  // decoder hand-shake: wake with the ID, clear the LLR memory once it is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_wake <= 1'b0;
      llr_clear <= 1'b0;
      cleared <= 1'b0;
      estimates_ready <= 1'b0;
    end else if (abort_held || state == IDLE) begin
      decoder_wake <= 1'b0;
      llr_clear <= 1'b0;
      cleared <= 1'b0;
      estimates_ready <= 1'b0;
    end else begin
      if (estimate_start) begin
        decoder_wake <= 1'b1;
      end else if (state == FINISH) begin
        decoder_wake <= 1'b0;
      end
      llr_clear <= decoder_wake && decoder_ready && !cleared && !llr_clear;
      if (llr_clear) begin
        cleared <= 1'b1;
      end
      if (estimate_done) begin
        estimates_ready <= 1'b1;
      end
    end
  end

  // rotator and transform; the primary windows are rotated by the lane's offset alone
  assign fft_job_frequency = primary_phase ? lane_step : fine_offset;

  fft128 u_fft (
    .clk                 (clk),
    .rst_n               (rst_n),
    .abort               (abort_held),
    .job_start           (fft_start),
    .job_kind            (primary_phase ? SYMBOL : job_kind),
    .job_first           (window_first),
    .job_second          (window_second),
    .job_position_first  (window_position),
    .job_position_second (SSSS_SECOND),
    .job_frequency       (fft_job_frequency),
    .store_start         (store_start),
    .job_done            (fft_done),
    .capture_finished    (fft_capture_finished),
    .rd_req              (rd_req),
    .rd_addr             (rd_addr),
    .rd_gnt              (rd_gnt),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .external_valid      (correlate_valid),
    .external_data       (correlate_data),
    .external_index      (correlate_index),
    .product_valid       (fft_product_valid),
    .product_data        (fft_product_data),
    .store_rd_select     (fft_rd_select),
    .store_rd_address    (fft_rd_address),
    .store_rd_data       (store_rd_data),
    .store_wr_select     (fft_wr_select),
    .store_wr_address    (fft_wr_address),
    .store_wr_data       (fft_wr_data)
  );

  // primary correlations and the secondary search share the lanes of sss_detect
  sss_detect u_sss (
    .clk                 (clk),
    .rst_n               (rst_n),
    .abort               (abort_held),
    .root                (root),
    .primary_start       (primary_start),
    .primary_symbol      (primary_symbol),
    .primary_done        (primary_done),
    .primary_best        (primary_best),
    .primary_first_real  (primary_first_real),
    .primary_first_imag  (primary_first_imag),
    .primary_second_real (primary_second_real),
    .primary_second_imag (primary_second_imag),
    .secondary_start     (sss_start),
    .secondary_done      (sss_done),
    .n_id                (sss_n_id),
    .store_rd_select     (sss_rd_select),
    .store_rd_address    (sss_rd_address),
    .store_rd_data       (store_rd_data),
    .multiply_valid      (correlate_valid),
    .multiply_data       (correlate_data),
    .multiply_index      (correlate_index),
    .product_valid       (fft_product_valid),
    .product_data        (fft_product_data)
  );

  demod_timing u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort_held),
    .start          (timing_start),
    .lane_step      (lane_step),
    .start_index    (primary_index),
    .best           (primary_best),
    .first_real     (primary_first_real),
    .first_imag     (primary_first_imag),
    .second_real    (primary_second_real),
    .second_imag    (primary_second_imag),
    .done           (timing_done),
    .subframe_start (timing_subframe_start),
    .fine_offset    (timing_fine_offset)
  );

  // DMRS hand-over: subcarrier k of bank 0 is at (k - 36) mod 128
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmrs_pipe <= '0;
    end else if (abort_held) begin
      dmrs_pipe <= '0;
    end else begin
      dmrs_pipe <= {dmrs_pipe[0], state == UNLOAD && unload_count < 7'd72};
    end
  end

  always_ff @(posedge clk) begin
    dmrs_count[0] <= unload_count;
    dmrs_count[1] <= dmrs_count[0];
    dmrs_symbol <= job[1:0];
  end

  assign dmrs_valid = dmrs_pipe[1];
  assign dmrs_subcarrier = dmrs_count[1];

  // FFT store: port A reads, port B writes; demod_psbch owns both from symbol_start to symbol_done
  always_comb begin
    case (state)
      UNLOAD: begin
        store_rd_select = unload_count < 7'd72;
        store_rd_address = {1'b0, 7'(unload_count + 7'd92)};
      end
      DETECT, PRIMARY_CORRELATE: begin
        store_rd_select = sss_rd_select;
        store_rd_address = sss_rd_address;
      end
      OWNED: begin
        store_rd_select = psbch_rd_select;
        store_rd_address = psbch_rd_address;
      end
      default: begin
        store_rd_select = fft_rd_select;
        store_rd_address = fft_rd_address;
      end
    endcase
  end

  assign store_wr_select = (state == OWNED) ? psbch_wr_select : fft_wr_select;
  assign store_wr_address = (state == OWNED) ? psbch_wr_address : fft_wr_address;
  assign store_wr_data = (state == OWNED) ? psbch_wr_data : fft_wr_data;

  sram_dp_256x32 u_store (
    .clk           (clk),
    .region_en     (region_en),
    .read_select   (store_rd_select),
    .read_address  (store_rd_address),
    .read_data     (store_rd_raw),
    .write_select  (store_wr_select),
    .write_address (store_wr_address),
    .write_data    (store_wr_data)
  );

  // pin register of the read port
  always_ff @(posedge clk) begin
    store_rd_data <= store_rd_raw;
  end

  demod_psbch u_psbch (
    .clk              (clk),
    .rst_n            (rst_n),
    .region_en        (region_en),
    .abort            (abort_held),
    .dmrs_valid       (dmrs_valid),
    .dmrs_symbol      (dmrs_symbol),
    .dmrs_subcarrier  (dmrs_subcarrier),
    .dmrs_value       (store_rd_data),
    .estimate_start   (estimate_start),
    .n_id             (sss_n_id),
    .estimate_done    (estimate_done),
    .symbol_start     (symbol_start),
    .symbol_column    (3'(job - 4'd4)),
    .symbol_skip      (skip),
    .symbol_done      (symbol_done),
    .store_rd_select  (psbch_rd_select),
    .store_rd_address (psbch_rd_address),
    .store_rd_data    (store_rd_data),
    .store_wr_select  (psbch_wr_select),
    .store_wr_address (psbch_wr_address),
    .store_wr_data    (psbch_wr_data),
    .llr_valid        (llr_valid),
    .llr_index        (llr_index),
    .llr_value        (llr_value),
    .llr_ready        (llr_ready)
  );

  // A broadcast-channel column is skipped exactly when its first sample lies before
  // store_start. The check is made as the column leaves JOB_WAIT, because the store can
  // resume, and store_start move, once the last column's transform has read it.
  column_skip : assert property (@(posedge clk)
    !rst_n || state != JOB_WAIT || !job_is_psbch || !(window_skip || window_stored)
    || window_skip == (24'(subframe_start + 24'(job_begin) - store_start) >= 24'h80_0000))
    else $error("demod: column %0d has window_skip %0d against its first sample and store_start",
                job - 4'd4, window_skip);

endmodule
