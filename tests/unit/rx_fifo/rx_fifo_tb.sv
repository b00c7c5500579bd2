`timescale 1ps / 1ps

module rx_fifo_tb;

  localparam int RX_HALF_NOMINAL = 32552;
  localparam int RX_HALF_FAST = 16276;
  localparam int CORE_HALF = 4340;
  localparam int MAX_SAMPLES = 1 << 20;

  logic        clk_rx = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [23:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [31:0] sample_index;
  logic        sample_dropped;
  logic        rx_in_reset;

  int rx_half = RX_HALF_NOMINAL;

  initial begin
    #($urandom_range(20000, 1));
    forever #(rx_half) clk_rx = ~clk_rx;
  end

  always #(CORE_HALF) clk_core = ~clk_core;

  // the core's reset_sync, as the top gives it
  logic core_rst_n;

  reset_sync core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  rx_fifo dut (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_rst_n     (core_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_index   (sample_index),
    .sample_dropped (sample_dropped),
    .rx_in_reset    (rx_in_reset)
  );

  // every sample carries its sequence number, spread over all 24 bits
  function automatic logic [23:0] encode(input int sequence_number);
    logic [23:0] value;
    value = 24'(sequence_number);
    return {value[11:0], value[23:12] ^ 12'ha5c};
  endfunction

  function automatic int decode(input logic [11:0] high, input logic [11:0] low);
    return int'({low ^ 12'ha5c, high});
  endfunction

  bit accepted [MAX_SAMPLES];
  int sent = 0;
  int valid_percent = 100;
  bit sending = 1'b0;
  int rx_quiet_edges = 0;

  int failed = 0;
  int passed = 0;

  int accepted_count = 0;
  int delivered_count = 0;
  int dropped_count = 0;
  int last_delivered = -1;
  int first_after_reset = -1;
  bit awaiting_first = 1'b1;
  int expected_index = 0;
  int cycles_since_valid = 100;
  int core_core_high = 0;
  int resets = 0;
  longint rx_edge_time [MAX_SAMPLES];
  longint latency_min = 0;
  longint latency_max = 0;
  bit measure_latency = 1'b0;
  int output_changes = 0;
  int changes_between_edges = 0;

  // the write side's own release of rst_rx_n, on the second clk_rx edge with the port high
  bit rx_port_held = 1'b1;
  int rx_port_edges = 0;
  int core_held_edges = 0;
  int core_free_edges = 0;
  bit hold_before_edge = 1'b0;

  task automatic fail(input string message);
    if (failed < 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
    failed++;
  endtask

  task automatic restart_expectations();
    awaiting_first = 1'b1;
    expected_index = 0;
  endtask

  // a reset of either side clears the write side, which then takes samples
  // from the third rising clk_rx edge after both resets are high
  always @(negedge rst_rx_n or negedge rst_core_n) begin
    rx_quiet_edges = 0;
    first_after_reset = -1;
    resets++;
  end

  // a core reset clears the read side at once
  always @(negedge rst_core_n) begin
    restart_expectations();
  end

  always @(negedge rst_rx_n) begin
    rx_port_held = 1'b1;
    rx_port_edges = 0;
  end

  always @(negedge clk_rx) begin
    rx_valid = sending && ($urandom_range(99) < valid_percent) && (sent < MAX_SAMPLES);
    rx_data = rx_valid ? encode(sent) : 24'($urandom);
  end

  always @(posedge clk_rx) begin
    if (rst_rx_n && rx_port_edges < 2) begin
      rx_port_edges++;
      rx_port_held = rx_port_edges < 2;
    end
    if (rx_valid) begin
      rx_edge_time[sent] = $time;
      if (rx_quiet_edges >= 2 && rst_rx_n && rst_core_n) begin
        accepted[sent] = 1'b1;
        accepted_count++;
        if (first_after_reset < 0) begin
          first_after_reset = sent;
        end
      end
      sent++;
    end
    if (rst_rx_n && rst_core_n) begin
      rx_quiet_edges++;
    end else begin
      rx_quiet_edges = 0;
    end
  end

  // samples read before the core has seen rx_in_reset still belong to the old
  // stream, and from the first edge that sees it the read side is held.
  always @(posedge clk_core) begin
    core_held_edges = rx_port_held ? core_held_edges + 1 : 0;
    core_free_edges = rx_port_held ? 0 : core_free_edges + 1;
    core_core_high = rst_core_n ? core_core_high + 1 : 0;
    if (rx_in_reset && !hold_before_edge) begin
      restart_expectations();
    end
    hold_before_edge = rx_in_reset;
  end

  // a receive reset moves the write pointer back to 0, which no write does except from
  // 4'b1000. The jump must reach the read side at least one cycle after rx_in_reset,
  // because on silicon the pointer's first stages can resolve an edge earlier than
  // the indication's.
  logic [3:0] pointer_before = '0;
  logic       indication_before = 1'b0;
  int         reset_jumps = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && core_core_high > 2) begin
      if (dut.write_gray_core == 4'd0 && pointer_before != 4'd0 && pointer_before != 4'b1000) begin
        reset_jumps++;
        if (!(rx_in_reset && indication_before)) begin
          fail("write pointer cleared by a receive reset reached the read side less than a cycle after rx_in_reset");
        end
      end
    end
    pointer_before = dut.write_gray_core;
    indication_before = rx_in_reset;
  end

  // core-side outputs change only on a rising clk_core edge, except at a core reset
  always @(sample_valid or sample_index or sample_dropped or sample_i or sample_q) begin
    if (rst_core_n && core_core_high > 0) begin
      output_changes++;
      if ($time % (2 * CORE_HALF) != CORE_HALF) begin
        changes_between_edges++;
        fail($sformatf("core-side output changed %0d ps after a clk_core edge", ($time + CORE_HALF) % (2 * CORE_HALF)));
      end
    end
  end

  // outputs are looked at in the middle of each core cycle
  always @(negedge clk_core) begin
    int number;
    cycles_since_valid++;

    if (!rst_core_n && (sample_valid || sample_dropped)) begin
      fail("output pulse during a core reset");
    end
    if (hold_before_edge && (sample_valid || sample_dropped)) begin
      fail("output pulse after rx_in_reset was seen");
    end

    if (!rst_core_n && rx_in_reset) begin
      fail("rx_in_reset high during a core reset");
    end else if (rst_core_n && core_core_high >= 2 && core_held_edges >= 2 && !rx_in_reset) begin
      fail("rx_in_reset low while the write side is held by rst_rx_n");
    end else if (rst_core_n && core_core_high >= 2 && core_free_edges >= 2 && rx_in_reset) begin
      fail("rx_in_reset high after the write side left reset");
    end

    if (sample_dropped) begin
      dropped_count++;
    end

    if (sample_valid) begin
      number = decode(sample_i, sample_q);
      if (cycles_since_valid < 4) begin
        fail($sformatf("samples %0d cycles apart", cycles_since_valid));
      end
      cycles_since_valid = 0;
      if (number < 0 || number >= sent || !accepted[number]) begin
        fail($sformatf("sample %0d was never accepted", number));
      end else if (number <= last_delivered) begin
        fail($sformatf("sample %0d after %0d, out of order or repeated", number, last_delivered));
      end else if (awaiting_first && number != first_after_reset) begin
        fail($sformatf("first sample after reset is %0d, expected %0d", number, first_after_reset));
      end else if (sample_index != 32'(expected_index)) begin
        fail($sformatf("sample %0d has index %0d, expected %0d", number, sample_index, expected_index));
      end else begin
        passed++;
        if (measure_latency) begin
          latency_min = (latency_min == 0 || $time - rx_edge_time[number] < latency_min) ? $time - rx_edge_time[number]
                                                                                         : latency_min;
          latency_max = ($time - rx_edge_time[number] > latency_max) ? $time - rx_edge_time[number] : latency_max;
        end
      end
      awaiting_first = 1'b0;
      if (number > last_delivered) begin
        last_delivered = number;
      end
      expected_index++;
      delivered_count++;
    end
  end

  task automatic random_reset();
    int choice;
    choice = $urandom_range(2);
    if (choice != 1) begin
      rst_rx_n = 1'b0;
    end
    if (choice != 0) begin
      #($urandom_range(3000000, 1));
      rst_core_n = 1'b0;
    end
    #($urandom_range(3000000, 100));
    rst_rx_n = 1'b1;
    #($urandom_range(200000, 1));
    rst_core_n = 1'b1;
  endtask

  task automatic drain();
    sending = 1'b0;
    #(10000000);
  endtask

  initial begin
    int seed;
    int window_accepted;
    int window_delivered;
    int window_dropped;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    #(123457);
    rst_rx_n = 1'b1;
    #(54321);
    rst_core_n = 1'b1;
    #(1000000);

    // nominal rate with resets of either side in mid-traffic
    sending = 1'b1;
    measure_latency = 1'b1;
    for (int burst = 0; burst < 40; burst++) begin
      valid_percent = (burst % 3 == 0) ? 100 : $urandom_range(100, 60);
      #($urandom_range(20000000, 2000000));
      if (burst % 2 == 1) begin
        random_reset();
      end else begin
        rst_rx_n = 1'b0;
        #($urandom_range(4000, 1));
        rst_rx_n = 1'b1;
      end
    end

    // rst_rx_n asserted at phases across the clk_core cycle, the last 50 ps before an edge
    for (int phase = 0; phase < 18; phase++) begin
      valid_percent = 100;
      #($urandom_range(5000000, 2000000));
      @(posedge clk_core);
      #((phase < 17) ? 50 + phase * (2 * CORE_HALF - 100) / 16 : 2 * CORE_HALF - 50);
      rst_rx_n = 1'b0;
      #((phase % 2 == 0) ? $urandom_range(3000, 1) : $urandom_range(3000000, 10000));
      rst_rx_n = 1'b1;
    end
    measure_latency = 1'b0;
    drain();
    $display("delivery %0.2f to %0.2f clk_core cycles after the clk_rx edge that registers the sample",
             real'(latency_min - CORE_HALF) / real'(2 * CORE_HALF), real'(latency_max - CORE_HALF) / real'(2 * CORE_HALF));
    if (dropped_count != 0) begin
      fail($sformatf("%0d drops at the nominal rate", dropped_count));
    end

    // twice the nominal rate overruns the reads, so every drop must be counted
    window_accepted = accepted_count;
    window_delivered = delivered_count;
    window_dropped = dropped_count;
    rx_half = RX_HALF_FAST;
    valid_percent = 100;
    sending = 1'b1;
    #(300000000);
    drain();
    window_accepted = accepted_count - window_accepted;
    window_delivered = delivered_count - window_delivered;
    window_dropped = dropped_count - window_dropped;
    if (window_dropped == 0 || window_accepted != window_delivered + window_dropped) begin
      fail($sformatf("overrun: %0d accepted, %0d delivered, %0d dropped",
                     window_accepted, window_delivered, window_dropped));
    end else begin
      passed++;
      $display("overrun: %0d accepted, %0d delivered, %0d dropped", window_accepted, window_delivered,
               window_dropped);
    end

    // overrun and resets together
    sending = 1'b1;
    for (int burst = 0; burst < 10; burst++) begin
      #($urandom_range(20000000, 1000000));
      random_reset();
    end
    drain();

    $display("%0d samples sent, %0d accepted, %0d delivered, %0d dropped, %0d resets",
             sent, accepted_count, delivered_count, dropped_count, resets);
    $display("%0d core-side output changes, %0d of them between clk_core edges", output_changes, changes_between_edges);
    $display("%0d write pointer jumps to 0 by a receive reset", reset_jumps);
    $display("rx_fifo_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
