module search_multiples (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               sum_valid,
  input  logic [3:0]         sum_tag,
  input  logic signed [9:0]  sum_re,
  input  logic signed [9:0]  sum_im,
  input  logic signed [8:0]  low_re,
  input  logic signed [8:0]  low_im,
  input  logic signed [8:0]  high_re,
  input  logic signed [8:0]  high_im,
  output logic               multiple_valid,
  output logic [3:0]         multiple_tag,
  output logic signed [15:0] re_by_49,
  output logic signed [15:0] re_by_90,
  output logic signed [15:0] re_by_117,
  output logic signed [15:0] re_by_127,
  output logic signed [15:0] im_by_49,
  output logic signed [15:0] im_by_90,
  output logic signed [15:0] im_by_117,
  output logic signed [15:0] im_by_127,
  output logic [63:0]        low_re_by,
  output logic [63:0]        low_im_by,
  output logic [127:0]       high_re_by,
  output logic [127:0]       high_im_by
);

  // a segment and a low half meet only the even angles of the table, a high half
  // every angle; 256 x 128 overflows 16 bits on the way, but every product fits
  function automatic logic signed [15:0] times_25(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 4) + (wide <<< 3) + wide;
  endfunction

  function automatic logic signed [15:0] times_49(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 5) + (wide <<< 4) + wide;
  endfunction

  function automatic logic signed [15:0] times_71(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 6) + (wide <<< 3) - wide;
  endfunction

  function automatic logic signed [15:0] times_90(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 6) + (wide <<< 4) + (wide <<< 3) + (wide <<< 1);
  endfunction

  function automatic logic signed [15:0] times_106(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - (wide <<< 4) - (wide <<< 2) - (wide <<< 1);
  endfunction

  function automatic logic signed [15:0] times_117(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - (wide <<< 3) - (wide <<< 1) - wide;
  endfunction

  function automatic logic signed [15:0] times_125(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - (wide <<< 1) - wide;
  endfunction

  function automatic logic signed [15:0] times_127(logic signed [9:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - wide;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiple_valid <= 1'b0;
    end else begin
      multiple_valid <= sum_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    multiple_tag <= sum_tag;
  end

  // each lane pair registers the multiples it selects; a half bus holds its factors in rising order
  assign re_by_49 = times_49(sum_re);
  assign re_by_90 = times_90(sum_re);
  assign re_by_117 = times_117(sum_re);
  assign re_by_127 = times_127(sum_re);
  assign im_by_49 = times_49(sum_im);
  assign im_by_90 = times_90(sum_im);
  assign im_by_117 = times_117(sum_im);
  assign im_by_127 = times_127(sum_im);

  assign low_re_by[0 +: 16] = times_49(10'(low_re));
  assign low_re_by[16 +: 16] = times_90(10'(low_re));
  assign low_re_by[32 +: 16] = times_117(10'(low_re));
  assign low_re_by[48 +: 16] = times_127(10'(low_re));
  assign low_im_by[0 +: 16] = times_49(10'(low_im));
  assign low_im_by[16 +: 16] = times_90(10'(low_im));
  assign low_im_by[32 +: 16] = times_117(10'(low_im));
  assign low_im_by[48 +: 16] = times_127(10'(low_im));

  assign high_re_by[0 +: 16] = times_25(10'(high_re));
  assign high_re_by[16 +: 16] = times_49(10'(high_re));
  assign high_re_by[32 +: 16] = times_71(10'(high_re));
  assign high_re_by[48 +: 16] = times_90(10'(high_re));
  assign high_re_by[64 +: 16] = times_106(10'(high_re));
  assign high_re_by[80 +: 16] = times_117(10'(high_re));
  assign high_re_by[96 +: 16] = times_125(10'(high_re));
  assign high_re_by[112 +: 16] = times_127(10'(high_re));
  assign high_im_by[0 +: 16] = times_25(10'(high_im));
  assign high_im_by[16 +: 16] = times_49(10'(high_im));
  assign high_im_by[32 +: 16] = times_71(10'(high_im));
  assign high_im_by[48 +: 16] = times_90(10'(high_im));
  assign high_im_by[64 +: 16] = times_106(10'(high_im));
  assign high_im_by[80 +: 16] = times_117(10'(high_im));
  assign high_im_by[96 +: 16] = times_125(10'(high_im));
  assign high_im_by[112 +: 16] = times_127(10'(high_im));

endmodule
