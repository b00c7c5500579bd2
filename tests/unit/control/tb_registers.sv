`timescale 1ns / 1ps

module tb_registers;

  localparam real HALF_CORE = 4.34;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_EMPTY = 12'h018;
  localparam logic [11:0] ADDR_COMMAND = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_CONFIRM_COUNT = 12'h024;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h028;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_HEADER_LO = 12'h030;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h100;
  localparam logic [11:0] ADDR_SEARCH_SAMPLES = 12'h104;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h108;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, with clk_axi rising on every other clk_core rising edge
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    forever begin
      #(HALF_CORE);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(HALF_CORE);
      clk_core = 1'b0;
    end
  end

  int core_cycle = 0;
  int axi_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_axi) axi_cycle <= axi_cycle + 1;

  // control cluster as wired in the top
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_ready;

  reset_sync u_reset_core (.clk(clk_core), .async_rst_n(rst_core_n), .sync_rst_n(core_rst_n));
  reset_sync u_reset_axi (.clk(clk_axi), .async_rst_n(rst_axi_n), .sync_rst_n(axi_rst_n));
  reset_sync u_reset_axi_core (.clk(clk_core), .async_rst_n(rst_axi_n), .sync_rst_n(axi_ready));

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  // the DUT sees every drive 1 ns late, so a drive on a clock edge never races that edge
  logic [11:0] dut_awaddr;
  logic        dut_awvalid;
  logic [31:0] dut_wdata;
  logic [3:0]  dut_wstrb;
  logic        dut_wvalid;
  logic        dut_bready;
  logic [11:0] dut_araddr;
  logic        dut_arvalid;
  logic        dut_rready;
  logic        dut_sample_dropped;

  assign #1 dut_awaddr = awaddr;
  assign #1 dut_awvalid = awvalid;
  assign #1 dut_wdata = wdata;
  assign #1 dut_wstrb = wstrb;
  assign #1 dut_wvalid = wvalid;
  assign #1 dut_bready = bready;
  assign #1 dut_araddr = araddr;
  assign #1 dut_arvalid = arvalid;
  assign #1 dut_rready = rready;
  assign #1 dut_sample_dropped = sample_dropped;

  logic        write_enable;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;
  logic        core_in_reset;

  logic        ctrl_enable;
  logic [7:0]  window_period;
  logic [3:0]  window_length;
  logic [15:0] threshold_setting;
  logic [3:0]  shift_setting;
  logic [3:0]  empty_windows;
  logic        clear_status_toggle;
  logic        clear_counters_toggle;

  logic [15:0] core_status;
  logic [31:0] confirm_count;
  logic [31:0] result_count;
  logic [31:0] error_count;
  logic [31:0] candidate_count;
  logic [31:0] search_cycles;
  logic [31:0] search_samples;
  logic [63:0] result_header;
  logic [63:0] result_payload;
  logic [3:0]  wake;
  logic [3:0]  gate_enable;
  logic        sample_dropped = 1'b0;

  axi_slave u_axi_slave (
    .clk (clk_axi), .rst_n (axi_rst_n), .core_rst_n (core_rst_n), .core_in_reset (core_in_reset),
    .s_axi_awaddr (dut_awaddr), .s_axi_awvalid (dut_awvalid), .s_axi_awready (awready),
    .s_axi_wdata (dut_wdata), .s_axi_wstrb (dut_wstrb), .s_axi_wvalid (dut_wvalid), .s_axi_wready (wready),
    .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (dut_bready),
    .s_axi_araddr (dut_araddr), .s_axi_arvalid (dut_arvalid), .s_axi_arready (arready),
    .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (dut_rready),
    .write_enable (write_enable), .write_word (write_word), .write_data (write_data),
    .write_strobe (write_strobe), .write_error (write_error),
    .read_word (read_word), .read_data (read_data), .read_error (read_error)
  );

  reg_file #(.BIN_LANES (9)) u_reg_file (
    .clk (clk_axi), .rst_n (axi_rst_n),
    .write_enable (write_enable), .write_word (write_word), .write_data (write_data),
    .write_strobe (write_strobe), .write_error (write_error),
    .read_word (read_word), .read_data (read_data), .read_error (read_error),
    .core_in_reset (core_in_reset), .core_status (core_status),
    .confirm_count (confirm_count), .result_count (result_count), .error_count (error_count),
    .candidate_count (candidate_count), .search_cycles (search_cycles),
    .search_samples (search_samples), .last_header (result_header), .last_payload (result_payload),
    .ctrl_enable (ctrl_enable), .window_period (window_period), .window_length (window_length),
    .search_threshold (threshold_setting), .search_shift (shift_setting), .empty_windows (empty_windows),
    .clear_status_toggle (clear_status_toggle), .clear_counters_toggle (clear_counters_toggle)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= '0;
    end else begin
      gate_enable <= wake;
    end
  end

  sequencer u_sequencer (
    .clk (clk_core), .rst_n (core_rst_n), .axi_ready (axi_ready),
    .ctrl_enable (ctrl_enable), .window_period (window_period), .window_length (window_length),
    .threshold_setting (threshold_setting), .shift_setting (shift_setting), .empty_windows (empty_windows),
    .clear_status_toggle (clear_status_toggle), .clear_counters_toggle (clear_counters_toggle),
    .sample_valid (1'b0), .sample_index ('0), .sample_dropped (dut_sample_dropped), .rx_in_reset (1'b0),
    .gate_enable (gate_enable), .wake (wake),
    .flush (), .search_threshold (), .search_shift (),
    .confirm_valid (1'b0), .confirm_root (1'b0), .confirm_lane ('0), .confirm_index ('0),
    .confirm_metric ('0), .candidate_valid (1'b0), .search_sample (1'b0), .search_overrun (1'b0),
    .freeze_arm (), .freeze_last (), .freeze_release (), .frozen (1'b0),
    .store_start ('0), .store_restart (1'b0),
    .demod_start (), .start_root (), .start_lane (), .start_index (), .demod_abort (),
    .timing_valid (1'b0), .subframe_start ('0), .fine_offset ('0), .id_valid (1'b0), .n_id ('0),
    .capture_done (1'b0), .decoder_wake (1'b0), .llr_done (1'b0), .demod_busy (1'b0),
    .decoder_ready (),
    .result_valid (1'b0), .payload ('0), .crc_received ('0), .crc_ok (1'b0), .decoder_busy (1'b0),
    .result_push (), .result_header (result_header), .result_payload (result_payload),
    .subframe_stored (), .result_occupied (1'b0), .result_sent (1'b0),
    .status (core_status), .confirm_count (confirm_count), .result_count (result_count),
    .error_count (error_count), .candidate_count (candidate_count),
    .search_cycles (search_cycles), .search_samples (search_samples)
  );

  // checking
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // AXI master, one transfer of each kind at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      if (awvalid && awready) begin
        address_done = 1'b1;
        awvalid <= 1'b0;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        wvalid <= 1'b0;
      end
      waited++;
      if (waited > 200) begin
        check(1'b0, "write address or data never accepted");
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        response = 2'bxx;
        return;
      end
    end
    bready <= 1'b1;
    do begin
      @(posedge clk_axi);
    end while (!(bvalid && bready));
    response = bresp;
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    araddr <= address;
    arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > 200) begin
        check(1'b0, "read address never accepted");
        arvalid <= 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end while (!(arvalid && arready));
    arvalid <= 1'b0;
    rready <= 1'b1;
    do begin
      @(posedge clk_axi);
    end while (!(rvalid && rready));
    data = rdata;
    response = rresp;
    rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string name);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data === expected && response === expected_response,
          $sformatf("%s read 0x%08h %0d, expected 0x%08h %0d", name, data, response, expected, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response, input string name);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response === expected_response, $sformatf("%s write response %0d, expected %0d", name, response, expected_response));
  endtask

  task automatic drop_samples(input int count);
    repeat (count) begin
      @(posedge clk_core);
      sample_dropped <= 1'b1;
      @(posedge clk_core);
      sample_dropped <= 1'b0;
      repeat (3) @(posedge clk_core);
    end
  endtask

  task automatic release_resets();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    #(100);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (10) @(posedge clk_axi);
  endtask

  // readies must stay low while either domain is in reset
  always @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      check(!awready && !wready && !arready, "ready high during the register reset");
    end
  end

  // reads in flight across a core reset
  int          assert_edge;
  int          ready_edges;
  logic [31:0] window_data [int];

  task automatic core_reset_during_reads(input real phase, input int reads_before, input int parity);
    logic [31:0] data;
    logic [1:0] response;
    int accepted_edge;
    int accepted_last;
    int relative;

    accepted_last = -100;
    window_data.delete();
    fork
      begin
        #(phase);
        rst_core_n = 1'b0;
        assert_edge = axi_cycle;
      end
      begin
        // back-to-back reads of STATUS and ERROR_COUNT until the slave stops accepting
        for (int read = 0; read < reads_before + 12; read++) begin
          araddr <= ((read + parity) % 2 == 0) ? ADDR_STATUS : ADDR_ERROR_COUNT;
          arvalid <= 1'b1;
          accepted_edge = -1;
          for (int edge_count = 0; edge_count < 8; edge_count++) begin
            @(posedge clk_axi);
            if (arready) begin
              accepted_edge = axi_cycle + 1;
              break;
            end
          end
          arvalid <= 1'b0;
          if (accepted_edge < 0) begin
            break;
          end
          rready <= 1'b1;
          do begin
            @(posedge clk_axi);
          end while (!rvalid);
          rready <= 1'b0;
          relative = accepted_edge - assert_edge;
          if (!rst_core_n && relative >= 0) begin
            window_data[relative] = rdata;
            $display("read accepted on clk_axi edge %0d after rst_core_n asserted: 0x%08h", relative, rdata);
            if (((read + parity) % 2) == 0) begin
              check(rdata[15:0] == 16'd0, $sformatf("STATUS core fields 0x%04h after core reset", rdata[15:0]));
              check(rdata[16] == (relative >= 2), $sformatf("CORE_RESET %0d on edge %0d after assertion", rdata[16], relative));
            end else begin
              check(rdata == 32'd0, $sformatf("ERROR_COUNT 0x%08h after core reset", rdata));
            end
            accepted_last = relative;
          end
        end
      end
    join
    check(accepted_last <= 3, $sformatf("read accepted on edge %0d after the core reset", accepted_last));
    check(!arready && !awready && !wready, "readies high with the core in reset");
  endtask

  // the edges on which an event and a clear are sampled
  int event_edge;
  int clear_edge;

  always @(posedge clk_core) begin
    if (dut_sample_dropped) begin
      event_edge <= core_cycle;
    end
    if (u_sequencer.clear_counters) begin
      clear_edge <= core_cycle;
    end
  end

  // the command arm and both fires may change only on a rising clk_core edge, outside a
  // core reset, so that an assertion of rst_axi_n meets every counter and sticky bit in
  // the same cycle.
  realtime last_core_rise = 0.0;
  int      command_signal_changes = 0;
  int      command_changes_between_edges = 0;

  always @(posedge clk_core) last_core_rise = $realtime;

  always @(u_sequencer.commands_armed or u_sequencer.clear_counters or u_sequencer.clear_status) begin
    if (rst_core_n && core_rst_n) begin
      command_signal_changes++;
      if ($realtime != last_core_rise) begin
        command_changes_between_edges++;
        check(1'b0, $sformatf("command arm or fire changed %0.3f ns after a clk_core edge", $realtime - last_core_rise));
      end
    end
  end

  // every fire sampled by the counters, in clk_core cycles after its toggle changed
  realtime toggle_time = 0.0;
  int      fire_offsets [$];
  int      status_fires = 0;
  int      counter_fires = 0;

  always @(posedge clk_core) begin
    if (u_sequencer.clear_counters) begin
      counter_fires++;
      fire_offsets.push_back(int'(($realtime - toggle_time) / (2.0 * HALF_CORE)));
    end
    if (u_sequencer.clear_status) begin
      status_fires++;
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int kept_count;
    int fired_trials;
    int kept_trials;

    release_resets();

    // reset values
    expect_read(ADDR_ID, 32'h534C_0309, OKAY, "ID");
    expect_read(ADDR_CTRL, 32'd0, OKAY, "CTRL");
    expect_read(ADDR_PERIOD, 32'd160, OKAY, "WINDOW_PERIOD");
    expect_read(ADDR_LENGTH, 32'd3, OKAY, "WINDOW_LENGTH");
    expect_read(ADDR_THRESHOLD, 32'h2000, OKAY, "SEARCH_THRESHOLD");
    expect_read(ADDR_SHIFT, 32'd0, OKAY, "SEARCH_SHIFT");
    expect_read(ADDR_EMPTY, 32'd3, OKAY, "EMPTY_WINDOWS");
    expect_read(ADDR_COMMAND, 32'd0, OKAY, "COMMAND");
    expect_read(ADDR_STATUS, 32'd0, OKAY, "STATUS");
    expect_read(ADDR_ERROR_COUNT, 32'd0, OKAY, "ERROR_COUNT");
    expect_read(ADDR_HEADER_LO, 32'd0, OKAY, "LAST_HEADER_LO");
    expect_read(ADDR_SEARCH_CYCLES, 32'd0, OKAY, "SEARCH_CYCLES");
    expect_read(ADDR_SEARCH_SAMPLES, 32'd0, OKAY, "SEARCH_SAMPLES");
    expect_read(ADDR_CANDIDATES, 32'd0, OKAY, "SEARCH_CANDIDATES");
    expect_read(12'h040, 32'd0, SLVERR, "unmapped 0x040");
    expect_read(12'h0FC, 32'd0, SLVERR, "unmapped 0x0FC");
    expect_read(12'h10C, 32'd0, SLVERR, "unmapped 0x10C");
    expect_read(12'hFFC, 32'd0, SLVERR, "unmapped 0xFFC");
    expect_read(12'h00B, 32'd160, OKAY, "unaligned WINDOW_PERIOD");

    // writes and strobes
    expect_write(ADDR_PERIOD, 32'h1234_5678, 4'b0001, OKAY, "WINDOW_PERIOD");
    expect_read(ADDR_PERIOD, 32'h78, OKAY, "WINDOW_PERIOD after write");
    expect_write(ADDR_THRESHOLD, 32'h0000_AB11, 4'b0010, OKAY, "SEARCH_THRESHOLD upper byte");
    expect_read(ADDR_THRESHOLD, 32'hAB00, OKAY, "SEARCH_THRESHOLD after upper byte");
    expect_write(ADDR_THRESHOLD, 32'hFFFF_FF3C, 4'b1111, OKAY, "SEARCH_THRESHOLD full");
    expect_read(ADDR_THRESHOLD, 32'hFF3C, OKAY, "SEARCH_THRESHOLD after full write");
    expect_write(ADDR_LENGTH, 32'h0000_0007, 4'b0000, OKAY, "WINDOW_LENGTH without strobes");
    expect_read(ADDR_LENGTH, 32'd3, OKAY, "WINDOW_LENGTH unchanged");
    expect_write(ADDR_ID, 32'hFFFF_FFFF, 4'b1111, SLVERR, "ID");
    expect_read(ADDR_ID, 32'h534C_0309, OKAY, "ID unchanged");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, SLVERR, "STATUS");
    expect_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, 4'b1111, SLVERR, "ERROR_COUNT");
    expect_write(12'h200, 32'hFFFF_FFFF, 4'b1111, SLVERR, "unmapped");
    expect_write(ADDR_SEARCH_CYCLES, 32'hFFFF_FFFF, 4'b1111, SLVERR, "SEARCH_CYCLES");
    expect_read(ADDR_ERROR_COUNT, 32'd0, OKAY, "ERROR_COUNT unchanged");

    // address before data, data before address
    @(posedge clk_axi);
    awaddr <= ADDR_SHIFT;
    awvalid <= 1'b1;
    do @(posedge clk_axi); while (!awready);
    awvalid <= 1'b0;
    repeat (3) @(posedge clk_axi);
    check(!bvalid, "response before the data");
    wdata <= 32'h5;
    wstrb <= 4'b0001;
    wvalid <= 1'b1;
    do @(posedge clk_axi); while (!wready);
    wvalid <= 1'b0;
    bready <= 1'b1;
    do @(posedge clk_axi); while (!bvalid);
    bready <= 1'b0;
    expect_read(ADDR_SHIFT, 32'h5, OKAY, "SEARCH_SHIFT address first");
    wdata <= 32'h9;
    wstrb <= 4'b0001;
    wvalid <= 1'b1;
    do @(posedge clk_axi); while (!wready);
    wvalid <= 1'b0;
    repeat (3) @(posedge clk_axi);
    check(!bvalid, "response before the address");
    awaddr <= ADDR_SHIFT;
    awvalid <= 1'b1;
    do @(posedge clk_axi); while (!awready);
    awvalid <= 1'b0;
    bready <= 1'b1;
    do @(posedge clk_axi); while (!bvalid);
    bready <= 1'b0;
    expect_read(ADDR_SHIFT, 32'h9, OKAY, "SEARCH_SHIFT data first");

    // write and read of one address accepted together return the old value
    @(posedge clk_axi);
    awaddr <= ADDR_PERIOD;
    wdata <= 32'h55;
    wstrb <= 4'b1111;
    araddr <= ADDR_PERIOD;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    arvalid <= 1'b1;
    @(posedge clk_axi);
    check(awready && wready && arready, "readies not high together");
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b1;
    rready <= 1'b1;
    @(posedge clk_axi);
    @(posedge clk_axi);
    check(bvalid && rvalid, "responses to the concurrent pair not in the same cycle");
    check(rdata == 32'h78, $sformatf("concurrent read returned 0x%08h, expected the old 0x78", rdata));
    bready <= 1'b0;
    rready <= 1'b0;
    expect_read(ADDR_PERIOD, 32'h55, OKAY, "WINDOW_PERIOD after the concurrent pair");

    // sticky status and counters
    drop_samples(5);
    repeat (4) @(posedge clk_axi);
    expect_read(ADDR_ERROR_COUNT, 32'h0005_0000, OKAY, "ERROR_COUNT after 5 drops");
    expect_read(ADDR_STATUS, 32'h0000_0008, OKAY, "STATUS after drops");
    expect_write(ADDR_COMMAND, 32'h1, 4'b0001, OKAY, "CLEAR_STATUS");
    expect_read(ADDR_STATUS, 32'h0000_0000, OKAY, "STATUS after CLEAR_STATUS");
    expect_read(ADDR_ERROR_COUNT, 32'h0005_0000, OKAY, "ERROR_COUNT after CLEAR_STATUS");
    expect_write(ADDR_COMMAND, 32'h2, 4'b0010, OKAY, "CLEAR_COUNTERS without byte 0");
    expect_read(ADDR_ERROR_COUNT, 32'h0005_0000, OKAY, "ERROR_COUNT after a strobed-out command");
    expect_write(ADDR_COMMAND, 32'h2, 4'b0001, OKAY, "CLEAR_COUNTERS");
    expect_read(ADDR_ERROR_COUNT, 32'h0, OKAY, "ERROR_COUNT after CLEAR_COUNTERS");

    // a clear meeting an event: the event survives when it is in the clear's cycle or later
    for (int offset = 0; offset < 12; offset++) begin
      drop_samples(3);
      @(posedge clk_core);
      event_edge = -1;
      clear_edge = -1;
      fork
        expect_write(ADDR_COMMAND, 32'h2, 4'b0001, OKAY, "CLEAR_COUNTERS sweep");
        begin
          @(posedge clk_axi iff (wvalid && wready));
          repeat (offset) @(posedge clk_core);
          sample_dropped <= 1'b1;
          @(posedge clk_core);
          sample_dropped <= 1'b0;
        end
      join
      repeat (4) @(posedge clk_axi);
      axi_read(ADDR_ERROR_COUNT, data, response);
      check(data[31:16] == ((event_edge >= clear_edge) ? 16'd1 : 16'd0),
            $sformatf("clear at %0d and event at %0d left %0d", clear_edge, event_edge, data[31:16]));
      check(clear_edge >= 0 && event_edge >= 0, "clear or event not seen");
      if (event_edge == clear_edge) begin
        $display("clear and event met in core cycle %0d, count %0d", clear_edge, data[31:16]);
      end
      expect_write(ADDR_COMMAND, 32'h2, 4'b0001, OKAY, "CLEAR_COUNTERS");
    end

    // core reset alone in mid-traffic, at several phases
    expect_write(ADDR_PERIOD, 32'h21, 4'b0001, OKAY, "WINDOW_PERIOD before core reset");
    expect_write(ADDR_CTRL, 32'h1, 4'b0001, OKAY, "CTRL enable");
    for (int trial = 0; trial < 12; trial++) begin
      drop_samples(2);
      core_reset_during_reads(20.0 + 3.1 * (trial / 2), 2, trial % 2);
      #(57.0 + 5.3 * trial);
      rst_core_n = 1'b1;
      // an access in the first cycle after the release waits for the readies
      @(posedge core_rst_n);
      araddr <= ADDR_PERIOD;
      arvalid <= 1'b1;
      ready_edges = 0;
      do begin
        @(posedge clk_axi);
        ready_edges++;
      end while (!arready);
      arvalid <= 1'b0;
      rready <= 1'b1;
      do @(posedge clk_axi); while (!rvalid);
      rready <= 1'b0;
      check(rdata == 32'h21, $sformatf("WINDOW_PERIOD 0x%08h after core reset", rdata));
      check(ready_edges == 4, $sformatf("first read accepted on clk_axi edge %0d after the core release", ready_edges));
      expect_read(ADDR_CTRL, 32'h1, OKAY, "CTRL kept over core reset");
      repeat (20) @(posedge clk_core);
      expect_read(ADDR_STATUS, 32'h0000_3100, OKAY, "STATUS acquisition after core reset");
    end

    // an odd number of commands, then each reset alone issues nothing
    expect_write(ADDR_COMMAND, 32'h3, 4'b0001, OKAY, "both commands");
    if (!clear_counters_toggle || !clear_status_toggle) begin
      expect_write(ADDR_COMMAND, {30'd0, !clear_counters_toggle, !clear_status_toggle}, 4'b0001, OKAY,
                   "commands to make both counts odd");
    end
    check(clear_counters_toggle && clear_status_toggle, "command toggles not both set");
    for (int trial = 0; trial < 4; trial++) begin
      rst_core_n = 1'b0;
      #(40.0 + 4.3 * trial);
      rst_core_n = 1'b1;
      @(posedge clk_core iff core_rst_n);
      sample_dropped <= 1'b1;
      @(posedge clk_core);
      sample_dropped <= 1'b0;
      repeat (40) @(posedge clk_core);
      expect_read(ADDR_ERROR_COUNT, 32'h0001_0000, OKAY, "ERROR_COUNT after core reset with the toggle set");
      expect_read(ADDR_STATUS, 32'h0000_3108, OKAY, "STATUS after core reset with the toggle set");
    end
    drop_samples(2);
    expect_read(ADDR_ERROR_COUNT, 32'h0003_0000, OKAY, "ERROR_COUNT before register reset");

    // register reset alone in mid-traffic
    fork
      begin
        #(33.3);
        rst_axi_n = 1'b0;
      end
      begin
        axi_read(ADDR_PERIOD, data, response);
      end
    join_any
    disable fork;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
    bready <= 1'b0;
    drop_samples(1);
    #(70.0);
    rst_axi_n = 1'b1;
    araddr <= ADDR_ERROR_COUNT;
    arvalid <= 1'b1;
    ready_edges = 0;
    do begin
      @(posedge clk_axi);
      ready_edges++;
    end while (!arready);
    arvalid <= 1'b0;
    rready <= 1'b1;
    do @(posedge clk_axi); while (!rvalid);
    rready <= 1'b0;
    check(rdata == 32'h0004_0000, $sformatf("ERROR_COUNT 0x%08h after register reset", rdata));
    check(ready_edges == 6, $sformatf("first read accepted on clk_axi edge %0d after the register release", ready_edges));
    expect_read(ADDR_PERIOD, 32'd160, OKAY, "WINDOW_PERIOD default after register reset");
    expect_read(ADDR_CTRL, 32'd0, OKAY, "CTRL default after register reset");
    repeat (10) @(posedge clk_core);
    expect_read(ADDR_STATUS, 32'h0000_0008, OKAY, "STATUS off and sticky kept after register reset");

    // a command after both resets still acts once
    expect_write(ADDR_COMMAND, 32'h2, 4'b0001, OKAY, "CLEAR_COUNTERS after resets");
    expect_read(ADDR_ERROR_COUNT, 32'h0, OKAY, "ERROR_COUNT cleared after resets");
    drop_samples(1);
    repeat (40) @(posedge clk_core);
    expect_read(ADDR_ERROR_COUNT, 32'h0001_0000, OKAY, "ERROR_COUNT counts after the clear");

    // rst_axi_n asserted at every third of a clk_core cycle from the write of both commands
    // until after they fire: every counter and sticky bit is cleared on one edge or kept
    fired_trials = 0;
    kept_trials = 0;
    for (int trial = 0; trial < 15; trial++) begin
      drop_samples(2);
      repeat (4) @(posedge clk_axi);
      axi_read(ADDR_ERROR_COUNT, data, response);
      kept_count = int'(data[31:16]);
      expect_read(ADDR_STATUS, 32'h0000_0008, OKAY, "STATUS before the commands");
      counter_fires = 0;
      status_fires = 0;
      fire_offsets.delete();
      fork
        begin
          axi_write(ADDR_COMMAND, 32'h3, 4'b0001, response);
        end
      join_none
      @(clear_counters_toggle or clear_status_toggle);
      toggle_time = $realtime;
      #(0.3 + 2.0 * HALF_CORE * trial / 3.0);
      rst_axi_n = 1'b0;
      repeat (6) @(posedge clk_core);
      disable fork;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      #(30.0);
      rst_axi_n = 1'b1;
      repeat (12) @(posedge clk_core);
      axi_read(ADDR_ERROR_COUNT, data, response);
      check(counter_fires <= 1 && status_fires == counter_fires,
            $sformatf("trial %0d: CLEAR_COUNTERS fired %0d times and CLEAR_STATUS %0d times", trial, counter_fires,
                      status_fires));
      foreach (fire_offsets[index]) begin
        check(fire_offsets[index] == 3,
              $sformatf("trial %0d: a clear fired %0d cycles after its toggle changed", trial, fire_offsets[index]));
      end
      if (counter_fires == 1) begin
        fired_trials++;
        check(data == 32'd0, $sformatf("trial %0d: ERROR_COUNT 0x%08h after the clear", trial, data));
        expect_read(ADDR_STATUS, 32'h0000_0000, OKAY, "STATUS after the clear before the register reset");
      end else begin
        kept_trials++;
        check(data == {16'(kept_count), 16'd0},
              $sformatf("trial %0d: ERROR_COUNT 0x%08h, kept 0x%04h", trial, data, kept_count));
        expect_read(ADDR_STATUS, 32'h0000_0008, OKAY, "STATUS kept by the register reset");
      end
    end
    $display("register reset around both commands: %0d trials cleared, %0d kept, %0d of %0d arm and fire changes between clk_core edges",
             fired_trials, kept_trials, command_changes_between_edges, command_signal_changes);
    check(fired_trials > 0 && kept_trials > 0, "the sweep did not reach both outcomes");

    if (errors == 0) begin
      $display("PASS tb_registers");
    end else begin
      $display("FAIL tb_registers with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL tb_registers timed out");
    $finish;
  end

endmodule
