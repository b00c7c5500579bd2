module search_lane_pair_split #(
  parameter int OFFSET = 4
) (
  input  logic               clk,
  input  logic [2:0]         sum_segment,
  input  logic               accumulate,
  input  logic               first,
  input  logic [63:0]        low_re_by,
  input  logic [63:0]        low_im_by,
  input  logic [127:0]       high_re_by,
  input  logic [127:0]       high_im_by,
  input  logic               hold_load,
  output logic signed [11:0] hold_re_up,
  output logic signed [11:0] hold_im_up,
  output logic signed [11:0] hold_re_down,
  output logic signed [11:0] hold_im_down
);

  // 127 cos(2 pi k / 32) rounded, and the sine is the cosine eight steps back
  function automatic int cosine(logic [4:0] angle);
    case (angle)
      5'd0: return 127;
      5'd1, 5'd31: return 125;
      5'd2, 5'd30: return 117;
      5'd3, 5'd29: return 106;
      5'd4, 5'd28: return 90;
      5'd5, 5'd27: return 71;
      5'd6, 5'd26: return 49;
      5'd7, 5'd25: return 25;
      5'd9, 5'd23: return -25;
      5'd10, 5'd22: return -49;
      5'd11, 5'd21: return -71;
      5'd12, 5'd20: return -90;
      5'd13, 5'd19: return -106;
      5'd14, 5'd18: return -117;
      5'd15, 5'd17: return -125;
      5'd16: return -127;
      default: return 0;
    endcase
  endfunction

  // code {negative, magnitude} with magnitudes 0, 25, 49, 71, 90, 106, 117, 125, 127 as 0 to 8
  function automatic logic [4:0] factor_code(int value);
    int magnitude;
    logic [3:0] code;
    magnitude = value < 0 ? -value : value;
    case (magnitude)
      25: code = 4'd1;
      49: code = 4'd2;
      71: code = 4'd3;
      90: code = 4'd4;
      106: code = 4'd5;
      117: code = 4'd6;
      125: code = 4'd7;
      127: code = 4'd8;
      default: code = 4'd0;
    endcase
    return {value < 0, code};
  endfunction

  // each half turns on its own, by 2 h m (low) and 2 h m + h (high) 32nds of a cycle
  function automatic logic [39:0] segment_codes(logic high, logic use_sine);
    logic [39:0] codes;
    logic [4:0] angle;
    for (int m = 0; m < 8; m++) begin
      angle = 5'(2 * OFFSET * m + (high ? OFFSET : 0));
      codes[5 * m +: 5] = factor_code(use_sine ? cosine(angle - 5'd8) : cosine(angle));
    end
    return codes;
  endfunction

  localparam logic [39:0] LOW_COSINE_CODES = segment_codes(1'b0, 1'b0);
  localparam logic [39:0] LOW_SINE_CODES = segment_codes(1'b0, 1'b1);
  localparam logic [39:0] HIGH_COSINE_CODES = segment_codes(1'b1, 1'b0);
  localparam logic [39:0] HIGH_SINE_CODES = segment_codes(1'b1, 1'b1);

  // the low half has even angles only, so its codes are 2, 4, 6 and 8
  function automatic logic signed [15:0] low_scaled(logic [3:0] code, logic [63:0] by);
    case (code)
      4'd2: return by[0 +: 16];
      4'd4: return by[16 +: 16];
      4'd6: return by[32 +: 16];
      4'd8: return by[48 +: 16];
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [15:0] high_scaled(logic [3:0] code, logic [127:0] by);
    case (code)
      4'd1: return by[0 +: 16];
      4'd2: return by[16 +: 16];
      4'd3: return by[32 +: 16];
      4'd4: return by[48 +: 16];
      4'd5: return by[64 +: 16];
      4'd6: return by[80 +: 16];
      4'd7: return by[96 +: 16];
      4'd8: return by[112 +: 16];
      default: return '0;
    endcase
  endfunction

  // H x COS and H x SIN of both halves are selected and registered per pair,
  // beside the multiples, so that no merged code register drives a wide select
  // into the term adders, and a negative factor is stored inverted with its carry
  logic [4:0]         low_cosine_code;
  logic [4:0]         low_sine_code;
  logic [4:0]         high_cosine_code;
  logic [4:0]         high_sine_code;
  logic signed [15:0] low_cosine_re;
  logic signed [15:0] low_cosine_im;
  logic signed [15:0] low_sine_re;
  logic signed [15:0] low_sine_im;
  logic signed [15:0] high_cosine_re;
  logic signed [15:0] high_cosine_im;
  logic signed [15:0] high_sine_re;
  logic signed [15:0] high_sine_im;
  logic               low_cosine_carry;
  logic               low_sine_carry;
  logic               high_cosine_carry;
  logic               high_sine_carry;

  assign low_cosine_code = LOW_COSINE_CODES[5 * sum_segment +: 5];
  assign low_sine_code = LOW_SINE_CODES[5 * sum_segment +: 5];
  assign high_cosine_code = HIGH_COSINE_CODES[5 * sum_segment +: 5];
  assign high_sine_code = HIGH_SINE_CODES[5 * sum_segment +: 5];

  always_ff @(posedge clk) begin
    low_cosine_re <= low_scaled(low_cosine_code[3:0], low_re_by) ^ {16{low_cosine_code[4]}};
    low_cosine_im <= low_scaled(low_cosine_code[3:0], low_im_by) ^ {16{low_cosine_code[4]}};
    low_sine_re <= low_scaled(low_sine_code[3:0], low_re_by) ^ {16{low_sine_code[4]}};
    low_sine_im <= low_scaled(low_sine_code[3:0], low_im_by) ^ {16{low_sine_code[4]}};
    high_cosine_re <= high_scaled(high_cosine_code[3:0], high_re_by) ^ {16{high_cosine_code[4]}};
    high_cosine_im <= high_scaled(high_cosine_code[3:0], high_im_by) ^ {16{high_cosine_code[4]}};
    high_sine_re <= high_scaled(high_sine_code[3:0], high_re_by) ^ {16{high_sine_code[4]}};
    high_sine_im <= high_scaled(high_sine_code[3:0], high_im_by) ^ {16{high_sine_code[4]}};
    low_cosine_carry <= low_cosine_code[4];
    low_sine_carry <= low_sine_code[4];
    high_cosine_carry <= high_cosine_code[4];
    high_sine_carry <= high_sine_code[4];
  end

  // a subtracted term is the complement of the stored one and of its carry
  function automatic logic signed [17:0] signed_sum(logic signed [15:0] low_cosine_term, logic low_cosine_bit,
                                                    logic signed [15:0] low_sine_term, logic low_sine_bit,
                                                    logic signed [15:0] high_cosine_term, logic high_cosine_bit,
                                                    logic signed [15:0] high_sine_term, logic high_sine_bit);
    logic [2:0] carries;
    carries = 3'(low_cosine_bit) + 3'(low_sine_bit) + 3'(high_cosine_bit) + 3'(high_sine_bit);
    return 18'(low_cosine_term) + 18'(low_sine_term) + 18'(high_cosine_term) + 18'(high_sine_term)
      + 18'(carries);
  endfunction

  // lane +OFFSET: (re C + im S, im C - re S) of both halves
  logic signed [17:0] term_re_up;
  logic signed [17:0] term_im_up;
  logic signed [19:0] accumulator_re_up;
  logic signed [19:0] accumulator_im_up;

  always_ff @(posedge clk) begin
    term_re_up <= signed_sum(low_cosine_re, low_cosine_carry, low_sine_im, low_sine_carry,
                             high_cosine_re, high_cosine_carry, high_sine_im, high_sine_carry);
    term_im_up <= signed_sum(low_cosine_im, low_cosine_carry, ~low_sine_re, !low_sine_carry,
                             high_cosine_im, high_cosine_carry, ~high_sine_re, !high_sine_carry);
  end

  // first selects after the adder, away from the carry path
  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator_re_up <= first ? 20'(term_re_up) : accumulator_re_up + 20'(term_re_up);
      accumulator_im_up <= first ? 20'(term_im_up) : accumulator_im_up + 20'(term_im_up);
    end
  end

  // C >> 8 for the power units
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_re_up <= accumulator_re_up[19:8];
      hold_im_up <= accumulator_im_up[19:8];
    end
  end

  // lane -OFFSET: the sines change sign
  logic signed [17:0] term_re_down;
  logic signed [17:0] term_im_down;
  logic signed [19:0] accumulator_re_down;
  logic signed [19:0] accumulator_im_down;

  always_ff @(posedge clk) begin
    term_re_down <= signed_sum(low_cosine_re, low_cosine_carry, ~low_sine_im, !low_sine_carry,
                               high_cosine_re, high_cosine_carry, ~high_sine_im, !high_sine_carry);
    term_im_down <= signed_sum(low_cosine_im, low_cosine_carry, low_sine_re, low_sine_carry,
                               high_cosine_im, high_cosine_carry, high_sine_re, high_sine_carry);
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator_re_down <= first ? 20'(term_re_down) : accumulator_re_down + 20'(term_re_down);
      accumulator_im_down <= first ? 20'(term_im_down) : accumulator_im_down + 20'(term_im_down);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_re_down <= accumulator_re_down[19:8];
      hold_im_down <= accumulator_im_down[19:8];
    end
  end

endmodule
