module rx_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx_n,        // raw port
  input  logic        clk_core,
  input  logic        rst_core_n,      // raw port
  input  logic        core_rst_n,      // clk_core, the core's reset_sync
  input  logic [23:0] rx_data,         // {I[11:0], Q[11:0]}
  input  logic        rx_valid,
  output logic        sample_valid,    // clk_core, pulse
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [31:0] sample_index,    // raw index of this sample
  output logic        sample_dropped,  // clk_core, pulse, one per dropped sample
  output logic        rx_in_reset      // clk_core, level, synchronized
);

  logic             reset_source_n;
  logic             rx_side_rst_n;
  logic             rx_port_rst_n;
  logic             core_side_rst_n;

  logic             input_valid;
  logic [23:0]      input_data;
  logic [7:0][23:0] storage;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_gray_rx;
  logic             full;
  logic             drop_toggle;

  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_sync;
  logic [3:0]       write_gray_core;
  logic             empty;
  logic [1:0]       cooldown;
  logic             read_enable;
  logic             drop_toggle_sync;
  logic             drop_toggle_core;
  logic             drop_seen;
  logic [23:0]      read_word;

  // either reset holds the write side, and only rst_core_n resets the read side
  assign reset_source_n = rst_rx_n & rst_core_n;

  reset_sync u_rx_reset (
    .clk         (clk_rx),
    .async_rst_n (reset_source_n),
    .sync_rst_n  (rx_side_rst_n)
  );

  reset_sync u_rx_port_reset (
    .clk         (clk_rx),
    .async_rst_n (rst_rx_n),
    .sync_rst_n  (rx_port_rst_n)
  );

  // the read side shares the core's reset_sync, whose twin here synthesis would merge
  assign core_side_rst_n = core_rst_n;

  // write side
  always_ff @(posedge clk_rx or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    input_data <= rx_data;
  end

  assign write_binary_next = write_binary + 4'd1;
  assign full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};

  always_ff @(posedge clk_rx or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      drop_toggle  <= 1'b0;
    end else if (input_valid) begin
      if (full) begin
        drop_toggle <= ~drop_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (input_valid & ~full) begin
      storage[write_binary[2:0]] <= input_data;
    end
  end

  // crossings
  for (genvar position = 0; position < 4; position++) begin : g_pointer_sync
    sync_cell u_write_pointer (
      .clk      (clk_core),
      .rst_n    (core_side_rst_n),
      .data_in  (write_gray[position]),
      .data_out (write_gray_sync[position])
    );

    sync_cell u_read_pointer (
      .clk      (clk_rx),
      .rst_n    (rx_side_rst_n),
      .data_in  (read_gray[position]),
      .data_out (read_gray_rx[position])
    );
  end

  sync_cell u_drop (
    .clk      (clk_core),
    .rst_n    (core_side_rst_n),
    .data_in  (drop_toggle),
    .data_out (drop_toggle_sync)
  );

  // the write pointer and the drop toggle take one stage more than rx_in_reset,
  // so after a receive reset the read side is held before it can see a pointer
  // captured in mid-change
  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      write_gray_core  <= '0;
      drop_toggle_core <= 1'b0;
    end else begin
      write_gray_core  <= write_gray_sync;
      drop_toggle_core <= drop_toggle_sync;
    end
  end

  // the flag follows the write side's own release of rst_rx_n, so it also
  // catches a pulse shorter than a clk_core cycle
  sync_cell u_rx_in_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (~rx_port_rst_n),
    .data_out (rx_in_reset)
  );

  // read side, one sample at most every 4 cycles, held cleared while rx_in_reset is high
  assign empty            = read_gray == write_gray_core;
  assign read_enable      = ~rx_in_reset & ~empty & (cooldown == 2'd0);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      read_binary    <= '0;
      read_gray      <= '0;
      cooldown       <= '0;
      sample_valid   <= 1'b0;
      // all ones, so that the first sample after a reset gets index 0
      sample_index   <= '1;
      drop_seen      <= 1'b0;
      sample_dropped <= 1'b0;
    end else if (rx_in_reset) begin
      read_binary    <= '0;
      read_gray      <= '0;
      cooldown       <= '0;
      sample_valid   <= 1'b0;
      sample_index   <= '1;
      drop_seen      <= drop_toggle_core;
      sample_dropped <= 1'b0;
    end else begin
      sample_valid   <= read_enable;
      drop_seen      <= drop_toggle_core;
      sample_dropped <= drop_toggle_core ^ drop_seen;
      if (read_enable) begin
        read_binary  <= read_binary_next;
        read_gray    <= read_binary_next ^ (read_binary_next >> 1);
        cooldown     <= 2'd3;
        sample_index <= sample_index + 32'd1;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  // storage words are read only behind the synchronized write pointer
  assign read_word = storage[read_binary[2:0]];

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (read_enable) begin
      sample_i <= read_word[23:12];
      sample_q <= read_word[11:0];
    end
  end

  // the front end's shared multiplier needs four cycles between samples
  always_ff @(posedge clk_core) begin
    if (core_side_rst_n) begin
      sample_spacing : assert (!(sample_valid & ($past(sample_valid, 1) | $past(sample_valid, 2) | $past(sample_valid, 3))))
        else $error("rx_fifo: samples closer than 4 cycles");
    end
  end

endmodule
