module search_power #(
  parameter int BASE  = 0,
  parameter int COUNT = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  stream_valid,
  input  logic                  stream_first,
  input  logic                  stream_last,
  input  logic                  stream_root,
  input  logic [2:0]            stream_index,
  input  logic [12*COUNT-1:0]   lane_re,
  input  logic [12*COUNT-1:0]   lane_im,
  input  logic [29:0]           level,
  input  logic                  check_enable,
  input  logic                  check_root,
  input  logic [3:0]            check_lane,
  output logic                  done,
  output logic [21:0]           best_power,
  output logic                  best_root,
  output logic [3:0]            best_lane,
  output logic                  check_pass,
  output logic [21:0]           repeat_power
);

  function automatic logic [10:0] magnitude(logic signed [11:0] value);
    return 11'(value < 0 ? -value : value);
  endfunction

  // x^2 = sum x_i 2^2i + sum over i < j of x_i x_j 2^(i+j+1)
  function automatic logic [20:0] square(logic [10:0] value);
    logic [20:0] row;
    logic [20:0] total;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      row = '0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 11; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  // stage 1: lane select and magnitude
  logic              select_valid;
  logic              select_first;
  logic              select_last;
  logic              select_root;
  logic [3:0]        select_lane;
  logic [10:0]       select_re;
  logic [10:0]       select_im;
  logic [2:0]        index;

  assign index = stream_index < 3'(COUNT) ? stream_index : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= stream_valid && stream_index < 3'(COUNT) && !flush;
      select_first <= stream_valid && stream_first && !flush;
      select_last <= stream_valid && stream_last && !flush;
    end
  end

  always_ff @(posedge clk) begin
    select_root <= stream_root;
    select_lane <= 4'(BASE) + 4'(index);
    select_re <= magnitude(lane_re[12 * index +: 12]);
    select_im <= magnitude(lane_im[12 * index +: 12]);
  end

  // stage 2: squares
  logic              square_valid;
  logic              square_first;
  logic              square_last;
  logic              square_root;
  logic [3:0]        square_lane;
  logic              square_neighbour;
  logic [20:0]       square_re;
  logic [20:0]       square_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= select_valid && !flush;
      square_first <= select_first && !flush;
      square_last <= select_last && !flush;
    end
  end

  always_ff @(posedge clk) begin
    square_root <= select_root;
    square_lane <= select_lane;
    square_neighbour <= select_root == check_root
      && (select_lane == check_lane || select_lane + 4'd1 == check_lane || select_lane == check_lane + 4'd1);
    square_re <= square(select_re);
    square_im <= square(select_im);
  end

  // stage 3: running maxima and repeat check
  logic [21:0] power;
  logic [22:0] margin;
  logic        greater;
  logic [22:0] repeat_margin;
  logic        repeat_greater;
  logic        passes;

  assign power = 22'(square_re) + 22'(square_im);

  // power - best_power - 1 in one sum, so the comparison needs no second carry chain
  assign margin = 23'(square_re) + 23'(square_im) + ~23'(best_power);
  assign greater = !margin[22];
  assign repeat_margin = 23'(square_re) + 23'(square_im) + ~23'(repeat_power);
  assign repeat_greater = !repeat_margin[22];
  assign passes = square_valid && check_enable && square_neighbour && {power, 10'b0} >= 32'(level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      check_pass <= 1'b0;
    end else if (flush) begin
      done <= 1'b0;
      check_pass <= 1'b0;
    end else begin
      done <= square_last;
      if (square_first) begin
        check_pass <= passes;
      end else if (passes) begin
        check_pass <= 1'b1;
      end
    end
  end

  // ties keep the earlier lane and root 26
  always_ff @(posedge clk) begin
    if (square_valid && (square_first || greater)) begin
      best_power <= power;
      best_root <= square_root;
      best_lane <= square_lane;
    end
  end

  // largest power of the lanes that the repeat check reads
  always_ff @(posedge clk) begin
    if (square_valid && square_first) begin
      repeat_power <= square_neighbour ? power : '0;
    end else if (square_valid && square_neighbour && repeat_greater) begin
      repeat_power <= power;
    end
  end

endmodule
