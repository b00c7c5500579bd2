module search_tb;

  parameter int BIN_LANES = 9;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic [15:0] threshold = '0;
  logic        dec_valid = 1'b0;
  logic [23:0] dec_index = '0;
  logic [3:0]  search_i = '0;
  logic [3:0]  search_q = '0;
  logic        confirm_valid;
  logic        confirm_root;
  logic [3:0]  confirm_lane;
  logic [23:0] confirm_index;
  logic [15:0] confirm_metric;
  logic        candidate_valid;
  logic        overrun;

  search #(
    .BIN_LANES (BIN_LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .threshold       (threshold),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .search_i        (search_i),
    .search_q        (search_q),
    .confirm_valid   (confirm_valid),
    .confirm_root    (confirm_root),
    .confirm_lane    (confirm_lane),
    .confirm_index   (confirm_index),
    .confirm_metric  (confirm_metric),
    .candidate_valid (candidate_valid),
    .overrun         (overrun)
  );

  always #5 clk = ~clk;

  // stimulus lines: kind (0 sample, 1 flush, 2 sample with flush, 3 reset), idle cycles before, i, q, index, threshold
  string stimulus_path;
  string log_path;
  int    stimulus;
  int    log_file;
  int    fields;
  int    kind;
  int    idle;
  int    sample_i;
  int    sample_q;
  int    index;
  int    level;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus == 0 || log_file == 0) begin
      $fatal(1, "cannot open the stimulus or the log");
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    forever begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d\n", kind, idle, sample_i, sample_q, index, level);
      if (fields != 6) begin
        break;
      end
      repeat (idle) @(posedge clk);
      #1;
      flush = kind == 1 || kind == 2;
      dec_valid = kind == 0 || kind == 2;
      rst_n = kind != 3;
      search_i = 4'(sample_i);
      search_q = 4'(sample_q);
      dec_index = 24'(index);
      threshold = 16'(level);
      @(posedge clk);
      #1;
      flush = 1'b0;
      dec_valid = 1'b0;
      rst_n = 1'b1;
    end

    repeat (200) @(posedge clk);
    $fclose(log_file);
    $finish;
  end

  // port log: pulses with the index of the last sample and the cycles since it, overruns
  // with their own sample, flushes and resets
  // A pulse is logged against the sample before its cycle, because at the minimum spacing it
  // shares that cycle with the next sample.
  logic [23:0] last_index = '0;
  int          since = 0;

  always @(posedge clk) begin
    since = since + 1;
    if (confirm_valid) begin
      $fdisplay(log_file, "confirm %0d %0d %0d %0d %0d %0d", last_index, confirm_root, confirm_lane,
                confirm_index, confirm_metric, since);
    end
    if (candidate_valid) begin
      $fdisplay(log_file, "candidate %0d %0d", last_index, since);
    end
    if (overrun) begin
      $fdisplay(log_file, "overrun %0d 0", dec_index);
    end
    if (flush || !rst_n) begin
      $fdisplay(log_file, "flush");
    end
    if (dec_valid) begin
      last_index = dec_index;
      since = 0;
    end
  end

endmodule
