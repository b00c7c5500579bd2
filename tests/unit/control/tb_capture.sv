// Unit bench of the capture store: store_start over long runs, releases and gaps.
//
// The bench stores consecutive decimated samples, one a cycle, for more than
// 2^23 indices, so that a run outlasts half the 24-bit index range. After every
// stored sample it requires store_start to equal the oldest index that the
// store holds, max(first index of the run, stored_index - 2047), and the
// modular difference stored_index - store_start to stay below 2048. At
// chosen points it reads the word of store_start and of stored_index back and
// requires the data written with those indices. A release and a skipped index
// each start a new run.
`timescale 1ns / 1ps

module tb_capture;

  localparam int LONG_RUN = (1 << 23) + 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dec_valid = 1'b0;
  logic [23:0] dec_index = '0;
  logic [15:0] dec_i = '0;
  logic [15:0] dec_q = '0;
  logic        freeze_arm = 1'b0;
  logic [23:0] freeze_last = '0;
  logic        freeze_release = 1'b0;
  logic        frozen;
  logic        stored_valid;
  logic [23:0] stored_index;
  logic [23:0] store_start;
  logic        store_restart;
  logic        rd_req = 1'b0;
  logic [10:0] rd_addr = '0;
  logic        rd_gnt;
  logic        rd_valid;
  logic [31:0] rd_data;

  int errors = 0;
  int checks = 0;
  int unsigned run_first;

  always #4 clk = ~clk;

  capture u_capture (
    .clk (clk), .rst_n (rst_n), .region_en (1'b1),
    .dec_valid (dec_valid), .dec_index (dec_index), .dec_i (dec_i), .dec_q (dec_q),
    .freeze_arm (freeze_arm), .freeze_last (freeze_last), .freeze_release (freeze_release),
    .frozen (frozen), .stored_valid (stored_valid), .stored_index (stored_index),
    .store_start (store_start), .store_restart (store_restart),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  function automatic logic [31:0] sample_of(input logic [23:0] index);
    return {index[15:0], 8'h5a, index[23:16]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL tb_capture: %s", message);
  endtask

  // one decimated sample, then the check of store_start against the run
  task automatic put(input logic [23:0] index);
    int unsigned expected;
    int unsigned held;
    @(negedge clk);
    dec_valid = 1'b1;
    dec_index = index;
    {dec_i, dec_q} = sample_of(index);
    @(posedge clk);
    #1;
    held = int'(24'(stored_index - 24'(run_first)));
    expected = (held > 2047) ? int'(24'(stored_index - 24'd2047)) : run_first;
    checks++;
    if (stored_index !== index) fail($sformatf("stored_index %0d after storing %0d", stored_index, index));
    if (int'(store_start) != expected)
      fail($sformatf("store_start %0d at stored_index %0d, expected %0d (run from %0d)",
                     store_start, stored_index, expected, run_first));
    if (24'(stored_index - store_start) > 24'd2047)
      fail($sformatf("store_start %0d more than 2047 before stored_index %0d", store_start, stored_index));
  endtask

  // read the word of one index and compare it with the data written for that index
  // The store's write select is a register, so the read waits one idle cycle.
  task automatic read_back(input logic [23:0] index);
    bit seen;
    @(negedge clk);
    dec_valid = 1'b0;
    @(negedge clk);
    rd_req = 1'b1;
    rd_addr = index[10:0];
    #1;
    if (!rd_gnt) fail($sformatf("read of index %0d not granted", index));
    @(negedge clk);
    rd_req = 1'b0;
    seen = 1'b0;
    for (int cycle = 0; cycle < 6 && !seen; cycle++) begin
      @(posedge clk);
      #1;
      if (rd_valid) begin
        seen = 1'b1;
        if (rd_data !== sample_of(index))
          fail($sformatf("index %0d read back as %h, written as %h", index, rd_data, sample_of(index)));
      end
    end
    if (!seen) fail($sformatf("no read data for index %0d", index));
  endtask

  task automatic check_ends();
    read_back(store_start);
    read_back(stored_index);
  endtask

  int unsigned index;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (!store_restart) fail("store_restart low after reset");

    // a run that outlasts 2^23 indices, from index 100
    run_first = 100;
    for (int n = 0; n < LONG_RUN; n++) begin
      index = 100 + n;
      put(24'(index));
      if (n == 2046 || n == 2047 || n == 2048 || n == 5000 || n == (1 << 23) - 1 || n == LONG_RUN - 1)
        check_ends();
    end
    if (store_restart) fail("store_restart high in a continuing run");
    $display("tb_capture: long run to stored_index %0d, store_start %0d", stored_index, store_start);

    // freeze on the next index and release: the next sample starts a run
    freeze_arm = 1'b1;
    freeze_last = 24'(index + 1);
    put(24'(index + 1));
    @(negedge clk);
    dec_valid = 1'b0;
    freeze_arm = 1'b0;
    if (!frozen) fail("not frozen at freeze_last");
    freeze_release = 1'b1;
    @(negedge clk);
    freeze_release = 1'b0;
    if (!store_restart) fail("store_restart low after a release");
    run_first = index + 2;
    for (int n = 0; n < 3000; n++) put(24'(run_first + n));
    check_ends();

    // a skipped index starts a run across the top of the index range
    run_first = 24'hFF_FC00;
    for (int n = 0; n < 3000; n++) put(24'(run_first + n));
    check_ends();

    if (checks < LONG_RUN) fail($sformatf("only %0d checks", checks));
    if (errors == 0) $display("PASS tb_capture: %0d samples checked", checks);
    else $display("FAIL tb_capture: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
