module decoder (
  input  logic        clk, rst_n, region_en,
  input  logic        abort,           // pulse: drop the subframe
  input  logic        llr_clear,
  input  logic        llr_valid,
  input  logic [7:0]  llr_index,
  input  logic signed [5:0] llr_value,
  output logic        llr_ready,
  input  logic        llr_done,        // start decoding
  output logic        result_valid,    // pulse
  output logic [47:0] payload,         // a0 at bit 47
  output logic [15:0] crc_received,    // p0 at bit 15
  output logic        crc_ok,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ACCUMULATE,
    DRAIN,
    FORWARD,
    SEARCH,
    TRACE,
    FINISH
  } decoder_state_t;

  localparam logic [7:0] TRELLIS_STEPS = 8'd192;

  decoder_state_t state;

  logic              clearing;
  logic              pending;
  logic [29:0]       soft_word;
  logic [7:0]        fetch_step;
  logic              fetch;
  logic              fetch_delayed;
  logic              word_ready;
  logic              branch_ready;
  logic              step_enable;
  logic              survivor_write;
  logic [7:0]        survivor_step;
  logic              forward_done;

  logic [7:0][11:0]  branch;
  logic [7:0][11:0]  branch_diff;
  logic [63:0][14:0] metric;
  logic [63:0]       decision;

  logic [5:0]        best_state;
  logic              search_done;
  logic              trace_bit_valid;
  logic              trace_bit_value;
  logic              trace_done;
  logic [6:0]        bit_count;
  logic [63:0]       decoded;
  logic [15:0]       crc_remainder;

  // the abort crosses the die from the sequencer, so it is registered here
  // before it fans out and the decoder drops its work one cycle later, while
  // a copy taken on the last edge before the region closes clears only idle
  // logic when the region reopens
  logic abort_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end else begin
      abort_held <= abort;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort_held) begin
      state <= IDLE;
    end else if (llr_clear) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (!clearing) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (llr_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pending) begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (forward_done) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_done) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (trace_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort_held) begin
      busy <= 1'b0;
    end else if (llr_clear) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

  // LLR memory
  decoder_llr_store u_llr_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_en         (region_en),
    .clear             (llr_clear),
    .clearing          (clearing),
    .accumulate_enable (state == ACCUMULATE),
    .llr_valid         (llr_valid),
    .llr_index         (llr_index),
    .llr_value         (llr_value),
    .llr_ready         (llr_ready),
    .pending           (pending),
    .fetch             (fetch),
    .fetch_word        (fetch_step[5:0]),
    .soft_word         (soft_word)
  );

  // forward pass, three times around the 64 words
  assign fetch        = (state == FORWARD) & (fetch_step != TRELLIS_STEPS);
  assign forward_done = survivor_write & (survivor_step == TRELLIS_STEPS - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step     <= '0;
      survivor_step  <= '0;
      fetch_delayed  <= 1'b0;
      word_ready     <= 1'b0;
      branch_ready   <= 1'b0;
      step_enable    <= 1'b0;
      survivor_write <= 1'b0;
    end else if (llr_clear | abort_held) begin
      fetch_delayed  <= 1'b0;
      word_ready     <= 1'b0;
      branch_ready   <= 1'b0;
      step_enable    <= 1'b0;
      survivor_write <= 1'b0;
    end else begin
      fetch_delayed  <= fetch;
      word_ready     <= fetch_delayed;
      branch_ready   <= word_ready;
      step_enable    <= branch_ready;
      survivor_write <= step_enable;
      if (state == DRAIN) begin
        fetch_step    <= '0;
        survivor_step <= '0;
      end else begin
        if (fetch) begin
          fetch_step <= fetch_step + 8'd1;
        end
        if (survivor_write) begin
          survivor_step <= survivor_step + 8'd1;
        end
      end
    end
  end

  viterbi_branch_metric u_branch_metric (
    .clk         (clk),
    .soft_word   (soft_word),
    .branch      (branch),
    .branch_diff (branch_diff)
  );

  viterbi_trellis u_trellis (
    .clk         (clk),
    .clear       (state == DRAIN),
    .step        (step_enable),
    .branch      (branch),
    .branch_diff (branch_diff),
    .metric      (metric),
    .decision    (decision)
  );

  // best final state, then traceback
  viterbi_best_state u_best_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (forward_done),
    .abort      (llr_clear | abort_held),
    .metric     (metric),
    .best_state (best_state),
    .done       (search_done)
  );

  viterbi_survivors u_survivors (
    .clk            (clk),
    .rst_n          (rst_n),
    .region_en      (region_en),
    .write          (survivor_write),
    .write_step     (survivor_step),
    .write_decision (decision),
    .start          (search_done),
    .abort          (llr_clear | abort_held),
    .start_state    (best_state),
    .bit_valid      (trace_bit_valid),
    .bit_value      (trace_bit_value),
    .done           (trace_done)
  );

  // decoded bits arrive c63 first, parity ahead of payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (search_done) begin
      bit_count <= '0;
    end else if (trace_bit_valid) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_bit_valid) begin
      decoded <= {trace_bit_value, decoded[63:1]};
    end
  end

  crc16_reverse u_crc (
    .clk       (clk),
    .clear     (search_done),
    .bit_valid (trace_bit_valid & (bit_count >= 7'd16)),
    .bit_value (trace_bit_value),
    .remainder (crc_remainder)
  );

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      payload      <= '0;
      crc_received <= '0;
      crc_ok       <= 1'b0;
    end else begin
      result_valid <= (state == FINISH) & ~llr_clear & ~abort_held;
      if ((state == FINISH) & ~llr_clear & ~abort_held) begin
        payload      <= decoded[63:16];
        crc_received <= decoded[15:0];
        crc_ok       <= (crc_remainder == decoded[15:0]);
      end
    end
  end

  // the best-state scan reads the metrics of step 191, so they hold until the next step or clear
  metric_hold : assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || $past(step_enable) || $past(state == DRAIN) || metric == $past(metric))
    else $error("decoder: a path metric changed while the trellis neither stepped nor cleared");

endmodule
