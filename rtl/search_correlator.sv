module search_correlator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              load,
  input  logic [3:0]        load_tag,
  input  logic [127:0]      segment_samples,
  output logic              sum_valid,
  output logic [3:0]        sum_tag,
  output logic signed [9:0] sum_re,
  output logic signed [9:0] sum_im,
  output logic signed [8:0] low_re,
  output logic signed [8:0] low_im,
  output logic signed [8:0] high_re,
  output logic signed [8:0] high_im
);

  // taps are looked up while the window loads the segment register
  logic [15:0]       tap_re_negative;
  logic [15:0]       tap_im_negative;
  logic signed [5:0] tap_low_sum;
  logic signed [4:0] tap_low_difference;
  logic signed [5:0] tap_high_sum;
  logic signed [4:0] tap_high_difference;

  search_taps u_taps (
    .select          (load_tag),
    .re_negative     (tap_re_negative),
    .im_negative     (tap_im_negative),
    .low_sum         (tap_low_sum),
    .low_difference  (tap_low_difference),
    .high_sum        (tap_high_sum),
    .high_difference (tap_high_difference)
  );

  logic              segment_valid;
  logic [3:0]        segment_tag;
  logic [15:0]       re_negative;
  logic [15:0]       im_negative;
  logic signed [5:0] low_sum;
  logic signed [4:0] low_difference;
  logic signed [5:0] high_sum;
  logic signed [4:0] high_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= load && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      segment_tag <= load_tag;
      re_negative <= tap_re_negative;
      im_negative <= tap_im_negative;
      low_sum <= tap_low_sum;
      low_difference <= tap_low_difference;
      high_sum <= tap_high_sum;
      high_difference <= tap_high_difference;
    end
  end

  // a negative tap inverts the sample, and the counts add the missing ones
  logic [63:0] i_by_re;
  logic [63:0] q_by_im;
  logic [63:0] q_by_re;
  logic [63:0] i_by_im;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      i_by_re[4 * k +: 4] = segment_samples[8 * k + 4 +: 4] ^ {4{re_negative[k]}};
      q_by_im[4 * k +: 4] = segment_samples[8 * k +: 4] ^ {4{im_negative[k]}};
      q_by_re[4 * k +: 4] = segment_samples[8 * k +: 4] ^ {4{re_negative[k]}};
      i_by_im[4 * k +: 4] = segment_samples[8 * k + 4 +: 4] ^ {4{im_negative[k]}};
    end
  end

  // eight signed 4-bit terms as a pairwise tree
  function automatic logic signed [6:0] sum_of_eight(logic [31:0] terms);
    logic signed [3:0] left;
    logic signed [3:0] right;
    logic signed [4:0] pair [4];
    logic signed [5:0] quad [2];
    for (int n = 0; n < 4; n++) begin
      left = terms[8 * n +: 4];
      right = terms[8 * n + 4 +: 4];
      pair[n] = 5'(left) + 5'(right);
    end
    for (int n = 0; n < 2; n++) begin
      quad[n] = 6'(pair[2 * n]) + 6'(pair[2 * n + 1]);
    end
    return 7'(quad[0]) + 7'(quad[1]);
  endfunction

  // stage 1: half-segment sums
  logic                     half_valid;
  logic [3:0]               half_tag;
  logic signed [6:0]        i_by_re_low;
  logic signed [6:0]        i_by_re_high;
  logic signed [6:0]        q_by_im_low;
  logic signed [6:0]        q_by_im_high;
  logic signed [6:0]        q_by_re_low;
  logic signed [6:0]        q_by_re_high;
  logic signed [6:0]        i_by_im_low;
  logic signed [6:0]        i_by_im_high;
  logic signed [5:0]        half_low_sum;
  logic signed [4:0]        half_low_difference;
  logic signed [5:0]        half_high_sum;
  logic signed [4:0]        half_high_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= segment_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    half_tag <= segment_tag;
    i_by_re_low <= sum_of_eight(i_by_re[31:0]);
    i_by_re_high <= sum_of_eight(i_by_re[63:32]);
    q_by_im_low <= sum_of_eight(q_by_im[31:0]);
    q_by_im_high <= sum_of_eight(q_by_im[63:32]);
    q_by_re_low <= sum_of_eight(q_by_re[31:0]);
    q_by_re_high <= sum_of_eight(q_by_re[63:32]);
    i_by_im_low <= sum_of_eight(i_by_im[31:0]);
    i_by_im_high <= sum_of_eight(i_by_im[63:32]);
    half_low_sum <= low_sum;
    half_low_difference <= low_difference;
    half_high_sum <= high_sum;
    half_high_difference <= high_difference;
  end

  // stage 2: S = sum of x conj(tap) over the segment, and H over each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= half_tag;
    sum_re <= 10'(i_by_re_low) + 10'(i_by_re_high) + 10'(q_by_im_low) + 10'(q_by_im_high)
      + 10'(half_low_sum) + 10'(half_high_sum);
    sum_im <= 10'(q_by_re_low) + 10'(q_by_re_high) - 10'(i_by_im_low) - 10'(i_by_im_high)
      + 10'(half_low_difference) + 10'(half_high_difference);
    low_re <= 9'(i_by_re_low) + 9'(q_by_im_low) + 9'(half_low_sum);
    low_im <= 9'(q_by_re_low) - 9'(i_by_im_low) + 9'(half_low_difference);
    high_re <= 9'(i_by_re_high) + 9'(q_by_im_high) + 9'(half_high_sum);
    high_im <= 9'(q_by_re_high) - 9'(i_by_im_high) + 9'(half_high_difference);
  end

endmodule
