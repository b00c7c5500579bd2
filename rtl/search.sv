module search #(
  parameter int BIN_LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [15:0] threshold,
  input  logic        dec_valid,
  input  logic [23:0] dec_index,
  input  logic [3:0]  search_i,
  input  logic [3:0]  search_q,
  output logic        confirm_valid,
  output logic        confirm_root,
  output logic [3:0]  confirm_lane,
  output logic [23:0] confirm_index,
  output logic [15:0] confirm_metric,
  output logic        candidate_valid,
  output logic        overrun
);

  localparam int HALF = (BIN_LANES - 1) / 2;
  localparam int UNIT_A = (BIN_LANES + 1) / 2;
  localparam int UNIT_B = BIN_LANES - UNIT_A;

  // lane pairs from this offset rotate each half segment
  localparam int SPLIT_OFFSET = 4;

  // window and energy
  logic         window_ready;
  logic [14:0]  energy;
  logic         evaluate;
  logic         loading;
  logic [3:0]   pass;
  logic [127:0] segment_samples;

  assign evaluate = dec_valid && !flush && window_ready;

  search_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .sample_valid    (dec_valid),
    .sample_i        (search_i),
    .sample_q        (search_q),
    .window_ready    (window_ready),
    .energy          (energy),
    .segment_load    (loading),
    .segment         (pass[2:0]),
    .segment_samples (segment_samples)
  );

  // evaluation control
  logic        busy;
  logic        level_start;
  logic [23:0] start_index;
  logic [15:0] threshold_value;
  logic        decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      pass <= '0;
      level_start <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      loading <= 1'b0;
      pass <= '0;
      level_start <= 1'b0;
    end else begin
      level_start <= evaluate;
      if (evaluate) begin
        busy <= 1'b1;
      end else if (decide) begin
        busy <= 1'b0;
      end
      if (evaluate) begin
        loading <= 1'b1;
        pass <= '0;
      end else if (loading) begin
        loading <= pass != 4'd15;
        pass <= pass + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      start_index <= dec_index - 24'd127;
      threshold_value <= threshold;
    end
  end

  // threshold x energy for the repeat check
  logic [29:0] level;

  search_level u_level (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (level_start),
    .threshold (threshold_value),
    .energy    (energy),
    .level     (level)
  );

  // segment and half-segment sums, root 26 then root 37
  logic              sum_valid;
  logic [3:0]        sum_tag;
  logic signed [9:0] sum_re;
  logic signed [9:0] sum_im;
  logic signed [8:0] low_re;
  logic signed [8:0] low_im;
  logic signed [8:0] high_re;
  logic signed [8:0] high_im;

  search_correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .load            (loading),
    .load_tag        (pass),
    .segment_samples (segment_samples),
    .sum_valid       (sum_valid),
    .sum_tag         (sum_tag),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .low_re          (low_re),
    .low_im          (low_im),
    .high_re         (high_re),
    .high_im         (high_im)
  );

  // multiples shared by every lane
  logic               multiple_valid;
  logic [3:0]         multiple_tag;
  logic signed [15:0] re_by_49;
  logic signed [15:0] re_by_90;
  logic signed [15:0] re_by_117;
  logic signed [15:0] re_by_127;
  logic signed [15:0] im_by_49;
  logic signed [15:0] im_by_90;
  logic signed [15:0] im_by_117;
  logic signed [15:0] im_by_127;
  logic [63:0]        low_re_by;
  logic [63:0]        low_im_by;
  logic [127:0]       high_re_by;
  logic [127:0]       high_im_by;

  search_multiples u_multiples (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .sum_valid      (sum_valid),
    .sum_tag        (sum_tag),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .low_re         (low_re),
    .low_im         (low_im),
    .high_re        (high_re),
    .high_im        (high_im),
    .multiple_valid (multiple_valid),
    .multiple_tag   (multiple_tag),
    .re_by_49       (re_by_49),
    .re_by_90       (re_by_90),
    .re_by_117      (re_by_117),
    .re_by_127      (re_by_127),
    .im_by_49       (im_by_49),
    .im_by_90       (im_by_90),
    .im_by_117      (im_by_117),
    .im_by_127      (im_by_127),
    .low_re_by      (low_re_by),
    .low_im_by      (low_im_by),
    .high_re_by     (high_re_by),
    .high_im_by     (high_im_by)
  );

  // bin lanes
  logic                    accumulate;
  logic                    first;
  logic                    last;
  logic                    term_root;
  logic                    hold_load;
  logic                    hold_root;
  logic [12*UNIT_A-1:0]    lane_re_a;
  logic [12*UNIT_A-1:0]    lane_im_a;
  logic [12*UNIT_B-1:0]    lane_re_b;
  logic [12*UNIT_B-1:0]    lane_im_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      term_root <= 1'b0;
      hold_load <= 1'b0;
      hold_root <= 1'b0;
    end else begin
      accumulate <= multiple_valid && !flush;
      first <= multiple_tag[2:0] == 3'd0;
      last <= multiple_tag[2:0] == 3'd7;
      term_root <= multiple_tag[3];
      hold_load <= accumulate && last && !flush;
      hold_root <= term_root;
    end
  end

  logic signed [11:0] hold_re [BIN_LANES];
  logic signed [11:0] hold_im [BIN_LANES];

  // lane HALF + p tests +p bins, lane HALF - p tests -p bins
  for (genvar p = 0; p <= HALF; p++) begin : g_pair
    logic signed [11:0] hold_re_down;
    logic signed [11:0] hold_im_down;

    if (p < SPLIT_OFFSET) begin : g_whole
      search_lane_pair #(
        .OFFSET (p)
      ) u_pair (
        .clk          (clk),
        .sum_segment  (sum_tag[2:0]),
        .accumulate   (accumulate),
        .first        (first),
        .re_by_49     (re_by_49),
        .re_by_90     (re_by_90),
        .re_by_117    (re_by_117),
        .re_by_127    (re_by_127),
        .im_by_49     (im_by_49),
        .im_by_90     (im_by_90),
        .im_by_117    (im_by_117),
        .im_by_127    (im_by_127),
        .hold_load    (hold_load),
        .hold_re_up   (hold_re[HALF + p]),
        .hold_im_up   (hold_im[HALF + p]),
        .hold_re_down (hold_re_down),
        .hold_im_down (hold_im_down)
      );
    end else begin : g_split
      search_lane_pair_split #(
        .OFFSET (p)
      ) u_pair (
        .clk          (clk),
        .sum_segment  (sum_tag[2:0]),
        .accumulate   (accumulate),
        .first        (first),
        .low_re_by    (low_re_by),
        .low_im_by    (low_im_by),
        .high_re_by   (high_re_by),
        .high_im_by   (high_im_by),
        .hold_load    (hold_load),
        .hold_re_up   (hold_re[HALF + p]),
        .hold_im_up   (hold_im[HALF + p]),
        .hold_re_down (hold_re_down),
        .hold_im_down (hold_im_down)
      );
    end

    if (p > 0) begin : g_down
      assign hold_re[HALF - p] = hold_re_down;
      assign hold_im[HALF - p] = hold_im_down;
    end
  end

  for (genvar l = 0; l < BIN_LANES; l++) begin : g_lane
    if (l < UNIT_A) begin : g_unit_a
      assign lane_re_a[12 * l +: 12] = hold_re[l];
      assign lane_im_a[12 * l +: 12] = hold_im[l];
    end else begin : g_unit_b
      assign lane_re_b[12 * (l - UNIT_A) +: 12] = hold_re[l];
      assign lane_im_b[12 * (l - UNIT_A) +: 12] = hold_im[l];
    end
  end

  // lane stream into the two power units, one lane of each a cycle
  logic       stream_valid;
  logic       stream_root;
  logic [2:0] stream_index;
  logic       stream_first;
  logic       stream_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_root <= 1'b0;
      stream_index <= '0;
    end else if (flush) begin
      stream_valid <= 1'b0;
      stream_root <= 1'b0;
      stream_index <= '0;
    end else if (hold_load) begin
      stream_valid <= 1'b1;
      stream_root <= hold_root;
      stream_index <= '0;
    end else if (stream_valid) begin
      stream_valid <= stream_index != 3'(UNIT_A - 1);
      stream_index <= stream_index + 3'd1;
    end
  end

  assign stream_first = stream_valid && stream_index == '0 && !stream_root;
  assign stream_last = stream_valid && stream_index == 3'(UNIT_A - 1) && stream_root;

  logic        check_active;
  logic        check_enable;
  logic        check_root;
  logic [3:0]  check_lane;
  logic        done_a;
  logic [21:0] best_power_a;
  logic [21:0] best_power_b;
  logic        best_root_a;
  logic        best_root_b;
  logic [3:0]  best_lane_a;
  logic [3:0]  best_lane_b;
  logic        check_pass_a;
  logic        check_pass_b;
  logic [21:0] repeat_power_a;
  logic [21:0] repeat_power_b;

  // an empty window has the metric 0, which passes only a zero threshold
  assign check_enable = check_active && (energy != '0 || threshold_value == '0);

  search_power #(
    .BASE  (0),
    .COUNT (UNIT_A)
  ) u_power_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .stream_valid (stream_valid),
    .stream_first (stream_first),
    .stream_last  (stream_last),
    .stream_root  (stream_root),
    .stream_index (stream_index),
    .lane_re      (lane_re_a),
    .lane_im      (lane_im_a),
    .level        (level),
    .check_enable (check_enable),
    .check_root   (check_root),
    .check_lane   (check_lane),
    .done         (done_a),
    .best_power   (best_power_a),
    .best_root    (best_root_a),
    .best_lane    (best_lane_a),
    .check_pass   (check_pass_a),
    .repeat_power (repeat_power_a)
  );

  search_power #(
    .BASE  (UNIT_A),
    .COUNT (UNIT_B)
  ) u_power_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .stream_valid (stream_valid),
    .stream_first (stream_first),
    .stream_last  (stream_last),
    .stream_root  (stream_root),
    .stream_index (stream_index),
    .lane_re      (lane_re_b),
    .lane_im      (lane_im_b),
    .level        (level),
    .check_enable (check_enable),
    .check_root   (check_root),
    .check_lane   (check_lane),
    .done         (),
    .best_power   (best_power_b),
    .best_root    (best_root_b),
    .best_lane    (best_lane_b),
    .check_pass   (check_pass_b),
    .repeat_power (repeat_power_b)
  );

  // best of both units, a tie going to root 26 and then to the lower lane
  logic        take_b;
  logic        best_valid;
  logic [21:0] best_power;
  logic        best_root;
  logic [3:0]  best_lane;
  logic        check_pass;
  logic [21:0] repeat_power;

  assign take_b = best_power_b > best_power_a || (best_power_b == best_power_a && best_root_a && !best_root_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= done_a && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (done_a) begin
      best_power <= take_b ? best_power_b : best_power_a;
      best_root <= take_b ? best_root_b : best_root_a;
      best_lane <= take_b ? best_lane_b : best_lane_a;
      check_pass <= check_pass_a || check_pass_b;
      repeat_power <= repeat_power_b > repeat_power_a ? repeat_power_b : repeat_power_a;
    end
  end

  // normalized metric of the best lane
  logic [15:0] metric;

  search_divider u_divider (
    .clk    (clk),
    .rst_n  (rst_n),
    .flush  (flush),
    .start  (best_valid),
    .power  (best_power),
    .energy (energy),
    .done   (decide),
    .metric (metric)
  );

  // metric of the strongest repeat lane, for the confirmation hold
  logic [15:0] repeat_metric;

  search_divider u_repeat_divider (
    .clk    (clk),
    .rst_n  (rst_n),
    .flush  (flush),
    .start  (best_valid),
    .power  (repeat_power),
    .energy (energy),
    .done   (),
    .metric (repeat_metric)
  );

  // candidate selection and repeat check
  search_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .decide          (decide),
    .metric          (metric),
    .root            (best_root),
    .lane            (best_lane),
    .start_index     (start_index),
    .threshold       (threshold_value),
    .check_pass      (check_pass),
    .repeat_metric   (repeat_metric),
    .check_active    (check_active),
    .check_root      (check_root),
    .check_lane      (check_lane),
    .candidate_valid (candidate_valid),
    .confirm_valid   (confirm_valid),
    .confirm_root    (confirm_root),
    .confirm_lane    (confirm_lane),
    .confirm_index   (confirm_index),
    .confirm_metric  (confirm_metric)
  );

  // A sample that comes while the one before is still evaluated is an overrun: the
  // sequencer breaks the stream on it, and the flush that follows clears busy. Samples at
  // the specified rate come at least 56 cycles apart, and an evaluation takes at most 43.
  assign overrun = dec_valid && !flush && busy;

  lane_count : assert property (@(posedge clk) BIN_LANES % 2 == 1 && BIN_LANES >= 5 && BIN_LANES <= 13)
    else $error("search: BIN_LANES must be odd, 5 to 13");

endmodule
