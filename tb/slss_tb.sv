module slss_tb #(
  parameter int BIN_LANES = 5
);

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] WINDOW_PERIOD = 12'h008;
  localparam logic [11:0] WINDOW_LENGTH = 12'h00C;
  localparam logic [11:0] SEARCH_THRESHOLD = 12'h010;
  localparam logic [11:0] SEARCH_SHIFT = 12'h014;
  localparam logic [11:0] EMPTY_WINDOWS = 12'h018;
  localparam logic [11:0] COMMAND = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] CONFIRM_COUNT = 12'h024;
  localparam logic [11:0] RESULT_COUNT = 12'h028;
  localparam logic [11:0] ERROR_COUNT = 12'h02C;
  localparam logic [11:0] LAST_HEADER_LO = 12'h030;
  localparam logic [11:0] LAST_HEADER_HI = 12'h034;
  localparam logic [11:0] LAST_PAYLOAD_LO = 12'h038;
  localparam logic [11:0] LAST_PAYLOAD_HI = 12'h03C;
  localparam logic [11:0] SEARCH_CYCLES = 12'h100;
  localparam logic [11:0] SEARCH_SAMPLES = 12'h104;
  localparam logic [11:0] SEARCH_CANDIDATES = 12'h108;

  // STATUS fields
  localparam int RESULT_SENT = 0;
  localparam int RESULT_DROPPED = 1;
  localparam int ABORTED = 2;
  localparam int SAMPLE_DROPPED = 3;
  localparam int CRC_FAILED = 4;
  localparam int CONFIRM_DROPPED = 5;
  localparam int SEARCH_OVERRUN = 6;
  localparam int SUBFRAME_ACTIVE = 10;
  localparam int RESULT_HELD = 11;
  localparam int CORE_RESET = 16;
  localparam logic [31:0] STICKY = 32'h0000_007F;
  localparam logic [31:0] LIVE = 32'h0000_F300;
  localparam logic [31:0] ACTIVE = 32'(1) << SUBFRAME_ACTIVE;
  localparam logic [31:0] HELD = 32'(1) << RESULT_HELD;

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_ACQUISITION = 2'd1;
  localparam logic [1:0] MODE_BETWEEN = 2'd2;
  localparam logic [1:0] MODE_WINDOW = 2'd3;

  localparam logic [3:0] GATE_SEARCH = 4'b0001;
  localparam logic [3:0] GATE_CAPTURE = 4'b0010;
  localparam logic [3:0] GATE_DEMOD = 4'b0100;
  localparam logic [3:0] GATE_DECODER = 4'b1000;
  localparam logic [3:0] GATES_ALL = 4'b1111;

  // ID of release 1.3 as built
  localparam logic [15:0] ID_CODE = 16'h534C;
  localparam logic [3:0] METAL_REVISION = 4'd0;
  localparam logic [3:0] LAYER_REVISION = 4'd3;
  localparam logic [31:0] ID_VALUE = {ID_CODE, METAL_REVISION, LAYER_REVISION, 8'(BIN_LANES)};

  // lane count of expected.hex; other counts read expected_N.hex
  localparam int MODEL_LANES = 5;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RAW_PER_MS = 15360;
  localparam int SUBFRAME_DECIMATED = 1920;
  localparam int LATENCY_LIMIT = 11520;
  localparam real SEARCH_CYCLE_LIMIT = 60.0;

  localparam int SAMPLE_WORDS = 1 << 17;
  localparam int ARRIVAL_WORDS = 1 << 18;
  localparam int BEAT_WORDS = 16;
  localparam int RESULT_WORDS = 16;
  localparam int STROBE_WORDS = 16;
  localparam int AXI_WAIT_LIMIT = 4000;

  // ports
  logic clk_core;
  logic clk_axi;
  logic clk_rx;
  logic clk_scan;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_rx_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [23:0] rx_data;
  logic rx_valid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready;
  logic res_tlast;
  logic sf_strobe;

  // The sign-off runs and the netlist runs take the design as it stands, so
  // only a build that defines BENCH_BIN_LANES passes the lane count on.
`ifdef BENCH_BIN_LANES
  slss #(
    .BIN_LANES(BIN_LANES)
  ) dut (.*);
`else
  slss dut (.*);
`endif

  string test_name = "workload";
  int errors = 0;
  real period_ns = 8.680;
  real rx_period_ns = 65.104;
  real rx_phase_ns = 13.021;

  // clocks
  // clk_axi toggles in the same step as the rising edge of clk_core, so the
  // two are edge-aligned exactly as the divider outside the block makes them
  function automatic real core_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.680;
    return period;
  endfunction

  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    period_ns = core_period();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #20.0;
      clk_scan = ~clk_scan;
    end
  end

  int unsigned core_cycle = 0;
  int unsigned axi_edge = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_axi)
    axi_edge <= axi_edge + 1;

  function automatic logic [31:0] live(input logic [1:0] mode, input logic [3:0] gates);
    return {16'd0, gates, 2'b00, mode, 8'd0};
  endfunction

  function automatic logic [31:0] status_bit(input int position);
    return 32'(1) << position;
  endfunction

  // checks
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL at %0d ns, cycle %0d: %s", $time, core_cycle, message);
  endfunction

  function automatic void check_word(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s: every check passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d checks failed", test_name, errors);
    end
    $finish;
  endtask

  real watchdog_ms = 8.0;

  initial begin
    #1.0;
    #(watchdog_ms * 1.0e6);
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ms));
    finish_run();
  end

  // sample stream
  // after its case file the stream loops over the noise file, so it never
  // stops unless a run stops it
  logic [31:0] case_samples [SAMPLE_WORDS];
  logic [31:0] noise_samples [SAMPLE_WORDS];
  int case_length = 0;
  int noise_length = 0;
  int stream_position = 0;
  int noise_position = 0;
  bit stream_on = 1'b0;
  int unsigned rx_taken = 0;
  int unsigned arrival [ARRIVAL_WORDS];

  always @(posedge clk_rx) begin
    if (rx_valid && rx_taken < ARRIVAL_WORDS)
      arrival[rx_taken] = core_cycle;
    if (rx_valid)
      rx_taken = rx_taken + 1;

    if (stream_on && stream_position < case_length) begin
      rx_valid <= 1'b1;
      rx_data <= case_samples[stream_position][23:0];
      stream_position = stream_position + 1;
    end else if (stream_on && noise_length > 0) begin
      rx_valid <= 1'b1;
      rx_data <= noise_samples[noise_position][23:0];
      noise_position = (noise_position + 1) % noise_length;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= 24'h0;
    end
  end

  // While rx_pace is set, clk_rx rises a quarter period after a clk_core edge
  // and stays high for two cycles, so each sample reaches the core in a known
  // cycle and eight spacings of at least 4 cycles give the exact spacing of
  // the decimated samples.
  int rx_pace [8] = '{default: 0};
  int rx_early_pace [8] = '{default: 0};
  int rx_early_group = -1;

  function automatic int rx_spacing(input int unsigned index);
    if (rx_early_group >= 0 && index > 0 && int'((index - 1) / 8) == rx_early_group)
      return rx_early_pace[(index - 1) % 8];
    return rx_pace[index % 8];
  endfunction

  initial begin
    int spacing;
    real low_ns;
    clk_rx = 1'b0;
    #(rx_phase_ns);
    low_ns = rx_period_ns / 2.0;
    forever begin
      spacing = rx_spacing(rx_taken);
      if (spacing == 0) begin
        #(low_ns);
        clk_rx = 1'b1;
        #(rx_period_ns / 2.0);
        clk_rx = 1'b0;
        low_ns = rx_period_ns / 2.0;
      end else begin
        repeat (spacing - 2)
          @(posedge clk_core);
        #(period_ns / 4.0);
        clk_rx = 1'b1;
        repeat (2)
          @(posedge clk_core);
        #(period_ns / 4.0);
        clk_rx = 1'b0;

        // a free edge after paced ones keeps at least the nominal period
        low_ns = rx_period_ns - 2.0 * period_ns;
      end
    end
  end

  function automatic int file_length(ref logic [31:0] words [SAMPLE_WORDS]);
    for (int line = 0; line < SAMPLE_WORDS; line++)
      if (words[line] == 32'hFFFF_FFFF)
        return line;
    return SAMPLE_WORDS;
  endfunction

  // results
  logic [63:0] expected_beats [BEAT_WORDS];
  int expected_results = 0;

  logic [63:0] result_header [RESULT_WORDS];
  logic [63:0] result_payload [RESULT_WORDS];
  int unsigned result_shown [RESULT_WORDS];
  bit result_whole [RESULT_WORDS];
  int results = 0;
  int payload_beats = 0;
  int unsigned strobe_cycle [STROBE_WORDS];
  int strobes = 0;

  function automatic string expected_file(input string name);
    if (BIN_LANES == MODEL_LANES)
      return $sformatf("tests/cases/%s/expected.hex", name);
    return $sformatf("tests/cases/%s/expected_%0d.hex", name, BIN_LANES);
  endfunction

  task automatic load_case(input string name);
    foreach (case_samples[line])
      case_samples[line] = 32'hFFFF_FFFF;
    foreach (expected_beats[beat])
      expected_beats[beat] = '1;
    $readmemh($sformatf("tests/cases/%s/rx.hex", name), case_samples);
    $readmemh(expected_file(name), expected_beats);
    case_length = file_length(case_samples);
    expected_results = 0;
    while (2 * expected_results + 1 < BEAT_WORDS && expected_beats[2 * expected_results] != '1)
      expected_results = expected_results + 1;
    if (case_length == 0)
      fail($sformatf("case %s has no samples", name));
    $display("case %s: %0d raw samples, %0d results expected", name, case_length, expected_results);
  endtask

  task automatic load_noise();
    foreach (noise_samples[line])
      noise_samples[line] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/no_signal/rx.hex", noise_samples);
    noise_length = file_length(noise_samples);
    if (noise_length == 0)
      fail("no_signal has no samples to pad the stream with");
  endtask

  // stream monitor
  logic [1:0] ready_mode = 2'd0;
  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_NEVER = 2'd1;
  localparam logic [1:0] READY_HEADER_ONLY = 2'd2;
  localparam logic [1:0] READY_RANDOM = 2'd3;

  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  int unsigned shown_cycle = 0;
  bit header_open = 1'b0;
  bit strobe_before = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stalled = 1'b0;
      header_open = 1'b0;
      strobe_before = 1'b0;
    end else begin
      if (res_tvalid && !stalled)
        shown_cycle = core_cycle;
      if (stalled && (!res_tvalid || res_tdata !== stalled_data || res_tlast !== stalled_last))
        fail("a stalled result beat changed before it was taken");

      if (res_tvalid && res_tready) begin
        stalled = 1'b0;
        if (!res_tlast) begin
          if (res_tdata[63:60] != 4'hA)
            fail($sformatf("header beat 0x%h lacks the tag 0xA", res_tdata));
          if (res_tdata[20:16] != 5'd0)
            fail($sformatf("header beat 0x%h has bits [20:16] set", res_tdata));
          if (header_open)
            fail("a header beat followed a header beat with no core reset between them");
          if (results < RESULT_WORDS) begin
            result_header[results] = res_tdata;
            result_shown[results] = shown_cycle;
            result_whole[results] = 1'b0;
          end
          results = results + 1;
          header_open = 1'b1;
        end else begin
          payload_beats = payload_beats + 1;
          if (!header_open)
            fail("a payload beat came without its header beat");
          else if (results <= RESULT_WORDS) begin
            result_payload[results - 1] = res_tdata;
            result_whole[results - 1] = 1'b1;
          end
          header_open = 1'b0;
        end
      end else if (res_tvalid) begin
        stalled = 1'b1;
        stalled_data = res_tdata;
        stalled_last = res_tlast;
      end else begin
        stalled = 1'b0;
      end

      if (sf_strobe && strobe_before)
        fail("sf_strobe is high for more than one cycle");
      if (sf_strobe && strobes < STROBE_WORDS)
        strobe_cycle[strobes] = core_cycle;
      if (sf_strobe)
        strobes = strobes + 1;
      strobe_before = sf_strobe;
    end

    case (ready_mode)
      READY_ALWAYS: res_tready <= 1'b1;
      READY_NEVER: res_tready <= 1'b0;
      READY_HEADER_ONLY: res_tready <= !(res_tvalid && res_tready && !res_tlast) && res_tready;
      default: res_tready <= 1'(($urandom & 3) != 0);
    endcase
  end

  // axi master
  // the master drives and samples 1 ns after each clk_axi edge, so a value
  // read there is the one that the next edge will see
  localparam real AXI_SKEW_NS = 1.0;

  bit axi_strict = 1'b1;
  int axi_hold = 0;
  int unsigned read_taken = 0;
  real axi_tick_time = -1.0;

  task automatic axi_tick();
    @(posedge clk_axi);
    #(AXI_SKEW_NS);
    axi_tick_time = $realtime;
  endtask

  task automatic axi_align();
    if ($realtime != axi_tick_time)
      axi_tick();
  endtask

  // address and data go out after their own delays in clk_axi cycles
  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response);
    int edges;
    bit address_done;
    bit data_done;
    bit take_address;
    bit take_data;
    int held;

    axi_align();
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    while (!(address_done && data_done)) begin
      if (edges == address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (edges == data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      take_address = s_axi_awvalid && s_axi_awready;
      take_data = s_axi_wvalid && s_axi_wready;
      if (axi_strict && s_axi_awvalid && !s_axi_awready)
        fail($sformatf("write of 0x%03h: awready low with no write pending", address));
      if (axi_strict && s_axi_wvalid && !s_axi_wready)
        fail($sformatf("write of 0x%03h: wready low with no write data pending", address));
      axi_tick();
      edges = edges + 1;
      if (take_address) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (edges > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of 0x%03h was never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end

    edges = 0;
    held = 0;
    s_axi_bready = (axi_hold == 0);
    while (!(s_axi_bvalid && s_axi_bready)) begin
      if (s_axi_bvalid) begin
        if (s_axi_awready || s_axi_wready)
          fail($sformatf("write of 0x%03h: awready or wready high while its response waits", address));
        held = held + 1;
        if (held > axi_hold) begin
          s_axi_bready = 1'b1;
          continue;
        end
      end
      axi_tick();
      edges = edges + 1;
      if (edges > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of 0x%03h got no response", address));
        s_axi_bready = 1'b1;
        response = 2'bxx;
        return;
      end
    end
    if (axi_strict && axi_hold == 0 && edges != 1)
      fail($sformatf("write of 0x%03h: bvalid rose %0d edges after the handshake, not on the next edge",
                     address, edges));
    response = s_axi_bresp;
    axi_tick();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_write_timed(address, data, strobe, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int edges;
    int held;
    bit take;

    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    if (axi_strict && !s_axi_arready)
      fail($sformatf("read of 0x%03h: arready low with no read pending", address));
    edges = 0;
    do begin
      take = s_axi_arready;
      axi_tick();
      edges = edges + 1;
      if (edges > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h was never accepted", address));
        s_axi_arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end while (!take);
    s_axi_arvalid = 1'b0;
    read_taken = rx_taken;

    edges = 0;
    held = 0;
    s_axi_rready = (axi_hold == 0);
    while (!(s_axi_rvalid && s_axi_rready)) begin
      if (axi_strict && !s_axi_rvalid && s_axi_arready)
        fail($sformatf("read of 0x%03h: arready high while its data is pending", address));
      if (s_axi_rvalid) begin
        if (s_axi_arready)
          fail($sformatf("read of 0x%03h: arready high while its data waits", address));
        if (held > 0 && s_axi_rdata !== data)
          fail($sformatf("read of 0x%03h: data changed while rready was low", address));
        data = s_axi_rdata;
        held = held + 1;
        if (held > axi_hold) begin
          s_axi_rready = 1'b1;
          continue;
        end
      end
      axi_tick();
      edges = edges + 1;
      if (edges > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h got no data", address));
        s_axi_rready = 1'b1;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    if (axi_strict && axi_hold == 0 && edges != 1)
      fail($sformatf("read of 0x%03h: rvalid rose %0d edges after the handshake, not on the next edge",
                     address, edges));
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, not OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d, not OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // counts in register order
  task automatic expect_counts(input int accepted, input int confirm_dropped, input int sent, input int result_dropped,
                               input int aborted, input int sample_dropped, input string what);
    expect_register(CONFIRM_COUNT, '1, {16'(confirm_dropped), 16'(accepted)}, {what, ", CONFIRM_COUNT"});
    expect_register(RESULT_COUNT, '1, {16'(result_dropped), 16'(sent)}, {what, ", RESULT_COUNT"});
    expect_register(ERROR_COUNT, '1, {16'(sample_dropped), 16'(aborted)}, {what, ", ERROR_COUNT"});
  endtask

  task automatic expect_sticky(input logic [6:0] sticky, input string what);
    expect_register(STATUS, STICKY, {25'd0, sticky}, {what, ", sticky STATUS bits"});
  endtask

  task automatic expect_live(input logic [1:0] mode, input logic [3:0] gates, input string what);
    expect_register(STATUS, LIVE, live(mode, gates), {what, ", MODE and GATES"});
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    int unsigned start;
    start = core_cycle;
    while (payload_beats < count && core_cycle - start < limit)
      @(posedge clk_core);
    if (payload_beats < count)
      fail($sformatf("%s: %0d of %0d results after %0d cycles", what, payload_beats, count, limit));
  endtask

  // subframe end from a header beat
  function automatic int unsigned last_raw(input logic [63:0] header);
    return 8 * (int'(header[44:21]) + SUBFRAME_DECIMATED) - 1;
  endfunction

  function automatic int unsigned latency_of(input int index);
    int unsigned last;
    last = last_raw(result_header[index]);
    if (last >= rx_taken || last >= ARRIVAL_WORDS)
      return 32'hFFFF_FFFF;
    return result_shown[index] - arrival[last];
  endfunction

  task automatic check_result(input int index, input int beat, input string what);
    if (index >= results) begin
      fail($sformatf("%s: result %0d never came", what, index));
      return;
    end
    $display("%s: header 0x%h, payload 0x%h, %0d cycles after the last sample", what, result_header[index],
             result_payload[index], latency_of(index));
    check_word({what, " header"}, result_header[index], expected_beats[beat]);
    if (!result_whole[index])
      fail($sformatf("%s: result %0d has no payload beat", what, index));
    else
      check_word({what, " payload"}, result_payload[index], expected_beats[beat + 1]);
    if (latency_of(index) == 32'hFFFF_FFFF)
      fail($sformatf("%s: the subframe's last sample has not arrived at the pins", what));
    else if (latency_of(index) > LATENCY_LIMIT)
      fail($sformatf("%s: result left %0d cycles after the subframe's last sample, over %0d",
                     what, latency_of(index), LATENCY_LIMIT));
  endtask

  task automatic check_last(input logic [63:0] header, input logic [63:0] payload, input string what);
    expect_register(LAST_HEADER_LO, '1, header[31:0], what);
    expect_register(LAST_HEADER_HI, '1, header[63:32], what);
    expect_register(LAST_PAYLOAD_LO, '1, payload[31:0], what);
    expect_register(LAST_PAYLOAD_HI, '1, payload[63:32], what);
  endtask

  // resets and set-up
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_rx_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rx_valid = 1'b0;
    rx_data = 24'd0;
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    res_tready = 1'b1;
    #103.7;
    rst_rx_n = 1'b1;
    #21.9;
    rst_axi_n = 1'b1;
    #17.3;
    rst_core_n = 1'b1;
    repeat (12)
      @(posedge clk_axi);
  endtask

  task automatic configure(input int period, input int length, input int empty);
    write_register(WINDOW_PERIOD, period);
    write_register(WINDOW_LENGTH, length);
    write_register(EMPTY_WINDOWS, empty);
    expect_register(WINDOW_PERIOD, '1, period & 32'hFF, "window period");
    expect_register(WINDOW_LENGTH, '1, length & 32'hF, "window length");
  endtask

  task automatic set_enable(input bit enable);
    write_register(CTRL, {31'd0, enable});
  endtask

  // Runs that replay a case many times start it at line 5,120, which still
  // leaves more than a search window of noise ahead of the subframe. The
  // model gives the same beats from there, with the subframe start 640 lower.
  localparam int REPLAY_LINE = 5120;
  int first_line = 0;

  task automatic start_stream(input string name);
    load_case(name);
    for (int result = 0; result < expected_results; result++)
      expected_beats[2 * result][44:21] = expected_beats[2 * result][44:21] - 24'(first_line / 8);
    stream_position = first_line;
    rx_taken = 0;
    @(posedge clk_rx);
    stream_on = 1'b1;
  endtask

  // stops the stream and restarts the raw count with rst_rx_n alone, with no
  // sample near the reset, so that raw index 0 is the next file line
  task automatic quiet_rx_restart();
    stream_on = 1'b0;
    repeat (4)
      @(posedge clk_rx);
    #7.3;
    rst_rx_n = 1'b0;
    repeat (3)
      @(posedge clk_rx);
    #11.9;
    rst_rx_n = 1'b1;
    repeat (8)
      @(posedge clk_rx);
  endtask

  // register access
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("%s: write to 0x%03h answered %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: read of 0x%03h answered %0d, expected %0d", what, address, response, expected_response));
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // writable registers and their fields
  function automatic logic [11:0] writable_address(input int register);
    case (register)
      0: return CTRL;
      1: return WINDOW_PERIOD;
      2: return WINDOW_LENGTH;
      3: return SEARCH_THRESHOLD;
      4: return SEARCH_SHIFT;
      default: return EMPTY_WINDOWS;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(input int register);
    case (register)
      0: return 32'h1;
      1: return 32'hFF;
      3: return 32'hFFFF;
      default: return 32'hF;
    endcase
  endfunction

  // one byte lane cleared among set ones, then set among cleared ones
  task automatic byte_strobes(input logic [11:0] address, input logic [31:0] mask, input int lane);
    logic [3:0] strobe;
    logic [31:0] bits;
    string what;
    strobe = 4'(1 << lane);
    bits = 32'hFF << (8 * lane);
    what = $sformatf("0x%03h with wstrb 0x%h", address, strobe);
    expect_write(address, '1, 4'hF, OKAY, what);
    expect_write(address, 32'd0, strobe, OKAY, what);
    expect_read(address, mask & ~bits, OKAY, {what, " clearing its byte"});
    expect_write(address, 32'd0, 4'hF, OKAY, what);
    expect_write(address, '1, strobe, OKAY, what);
    expect_read(address, mask & bits, OKAY, {what, " setting its byte"});
  endtask

  // a second read address waits while the first read's data is pending
  task automatic back_to_back_reads(input logic [11:0] first, input logic [31:0] first_value,
                                    input logic [11:0] second, input logic [31:0] second_value);
    axi_align();
    s_axi_rready = 1'b1;
    s_axi_araddr = first;
    s_axi_arvalid = 1'b1;
    if (!s_axi_arready)
      fail("back-to-back reads: arready low with no read pending");
    axi_tick();

    // the master keeps arvalid high with the next address
    s_axi_araddr = second;
    for (int edges = 1; edges <= 2; edges++) begin
      if (s_axi_arready)
        fail($sformatf("back-to-back reads: arready high %0d edges after a read address was taken", edges));
      if (edges == 2 && (!s_axi_rvalid || s_axi_rdata !== first_value))
        fail($sformatf("back-to-back reads: first data 0x%08h with rvalid %b, expected 0x%08h", s_axi_rdata,
                       s_axi_rvalid, first_value));
      axi_tick();
    end
    if (!s_axi_arready || s_axi_rvalid)
      fail("back-to-back reads: arready is not high, or rvalid not low, after the data was accepted");
    axi_tick();
    s_axi_arvalid = 1'b0;
    if (s_axi_arready)
      fail("back-to-back reads: arready high on the edge after the second address was taken");
    axi_tick();
    if (!s_axi_rvalid || s_axi_rdata !== second_value)
      fail($sformatf("back-to-back reads: second data 0x%08h with rvalid %b, expected 0x%08h", s_axi_rdata,
                     s_axi_rvalid, second_value));
    axi_tick();
  endtask

  // each field of ID on its own, so that a miss names the field
  task automatic check_id(input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ID, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of ID answered %0d, not OKAY", what, response));
    if (data[31:16] !== ID_CODE)
      fail($sformatf("%s: ID [31:16] reads 0x%04h, expected 0x%04h", what, data[31:16], ID_CODE));
    if (data[15:12] !== METAL_REVISION)
      fail($sformatf("%s: ID [15:12] metal revision reads %0d, expected %0d", what, data[15:12], METAL_REVISION));
    if (data[11:8] !== LAYER_REVISION)
      fail($sformatf("%s: ID [11:8] all-layer revision reads %0d, expected %0d", what, data[11:8], LAYER_REVISION));
    if (data[7:0] !== 8'(BIN_LANES))
      fail($sformatf("%s: ID [7:0] BIN_LANES reads %0d, expected %0d", what, data[7:0], BIN_LANES));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    // reset values
    check_id("ID after reset");
    expect_read(CTRL, 32'd0, OKAY, "CTRL reset value");
    expect_read(WINDOW_PERIOD, 32'd160, OKAY, "WINDOW_PERIOD reset value");
    expect_read(WINDOW_LENGTH, 32'd3, OKAY, "WINDOW_LENGTH reset value");
    expect_read(SEARCH_THRESHOLD, 32'h2000, OKAY, "SEARCH_THRESHOLD reset value");
    expect_read(SEARCH_SHIFT, 32'd0, OKAY, "SEARCH_SHIFT reset value");
    expect_read(EMPTY_WINDOWS, 32'd3, OKAY, "EMPTY_WINDOWS reset value");
    expect_read(COMMAND, 32'd0, OKAY, "COMMAND");
    expect_read(STATUS, 32'd0, OKAY, "STATUS reset value");
    for (int address = CONFIRM_COUNT; address <= LAST_PAYLOAD_HI; address += 4)
      expect_read(12'(address), 32'd0, OKAY, "core-side reset value");
    for (int address = SEARCH_CYCLES; address <= SEARCH_CANDIDATES; address += 4)
      expect_read(12'(address), 32'd0, OKAY, "search counter reset value");

    // reserved bits read 0
    expect_write(WINDOW_PERIOD, '1, 4'hF, OKAY, "WINDOW_PERIOD");
    expect_read(WINDOW_PERIOD, 32'hFF, OKAY, "WINDOW_PERIOD reserved bits");
    expect_write(WINDOW_LENGTH, '1, 4'hF, OKAY, "WINDOW_LENGTH");
    expect_read(WINDOW_LENGTH, 32'hF, OKAY, "WINDOW_LENGTH reserved bits");
    expect_write(SEARCH_THRESHOLD, '1, 4'hF, OKAY, "SEARCH_THRESHOLD");
    expect_read(SEARCH_THRESHOLD, 32'hFFFF, OKAY, "SEARCH_THRESHOLD reserved bits");
    expect_write(SEARCH_SHIFT, '1, 4'hF, OKAY, "SEARCH_SHIFT");
    expect_read(SEARCH_SHIFT, 32'hF, OKAY, "SEARCH_SHIFT reserved bits");
    expect_write(EMPTY_WINDOWS, '1, 4'hF, OKAY, "EMPTY_WINDOWS");
    expect_read(EMPTY_WINDOWS, 32'hF, OKAY, "EMPTY_WINDOWS reserved bits");

    // byte strobes
    expect_write(SEARCH_THRESHOLD, 32'h0000_1234, 4'hF, OKAY, "SEARCH_THRESHOLD");
    expect_write(SEARCH_THRESHOLD, 32'hAAAA_55CC, 4'b0010, OKAY, "SEARCH_THRESHOLD byte 1");
    expect_read(SEARCH_THRESHOLD, 32'h0000_5534, OKAY, "SEARCH_THRESHOLD after a byte 1 write");
    expect_write(SEARCH_THRESHOLD, 32'h0000_0077, 4'b0000, OKAY, "SEARCH_THRESHOLD with no strobe");
    expect_read(SEARCH_THRESHOLD, 32'h0000_5534, OKAY, "SEARCH_THRESHOLD after a write with no strobe");

    // each byte strobe alone on every writable register
    for (int register = 0; register < 6; register++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte_strobes(writable_address(register), writable_mask(register), lane);
      end
    end

    // a write whose address or data waits must not act on the previous
    // write's register, so both orders follow a write of another register
    expect_write(SEARCH_THRESHOLD, 32'h0000_1234, 4'hF, OKAY, "SEARCH_THRESHOLD");
    axi_write_timed(WINDOW_LENGTH, 32'h0000_AB07, 4'hF, 4, 0, write_response);
    expect_read(WINDOW_LENGTH, 32'd7, OKAY, "WINDOW_LENGTH written data first");
    expect_read(SEARCH_THRESHOLD, 32'h0000_1234, OKAY, "SEARCH_THRESHOLD after a data-first write elsewhere");
    expect_write(WINDOW_PERIOD, 32'h0000_CD21, 4'hF, OKAY, "WINDOW_PERIOD");
    axi_write_timed(SEARCH_THRESHOLD, 32'h0000_0056, 4'b0001, 0, 4, write_response);
    expect_read(SEARCH_THRESHOLD, 32'h0000_1256, OKAY, "SEARCH_THRESHOLD written address first with byte 0 alone");
    expect_read(WINDOW_PERIOD, 32'h0000_0021, OKAY, "WINDOW_PERIOD after an address-first write elsewhere");
    axi_write_timed(SEARCH_SHIFT, 32'h0000_EF0F, 4'b0011, 3, 0, write_response);
    expect_read(SEARCH_SHIFT, 32'hF, OKAY, "SEARCH_SHIFT written data first");
    expect_read(SEARCH_THRESHOLD, 32'h0000_1256, OKAY, "SEARCH_THRESHOLD after a data-first write elsewhere");

    // address bits [1:0] are ignored
    expect_write(WINDOW_PERIOD | 12'h3, 32'd17, 4'hF, OKAY, "WINDOW_PERIOD at byte 3");
    expect_read(WINDOW_PERIOD | 12'h1, 32'd17, OKAY, "WINDOW_PERIOD at byte 1");

    // read-only and unmapped addresses
    expect_write(ID, '1, 4'hF, SLVERR, "write of ID");
    check_id("ID after a write");
    expect_write(STATUS, '1, 4'hF, SLVERR, "write of STATUS");
    expect_write(RESULT_COUNT, '1, 4'hF, SLVERR, "write of RESULT_COUNT");
    expect_write(LAST_PAYLOAD_HI, '1, 4'hF, SLVERR, "write of LAST_PAYLOAD_HI");
    expect_read(STATUS, 32'd0, OKAY, "STATUS after a write");
    expect_read(RESULT_COUNT, 32'd0, OKAY, "RESULT_COUNT after a write");
    expect_read(LAST_PAYLOAD_HI, 32'd0, OKAY, "LAST_PAYLOAD_HI after a write");
    expect_read(12'h040, 32'd0, SLVERR, "unmapped 0x040");
    expect_read(12'h0FC, 32'd0, SLVERR, "unmapped 0x0FC");
    expect_read(12'h10C, 32'd0, SLVERR, "unmapped 0x10C");
    expect_read(12'h800, 32'd0, SLVERR, "unmapped 0x800");
    expect_read(12'hFFC, 32'd0, SLVERR, "unmapped 0xFFC");
    expect_write(12'h040, '1, 4'hF, SLVERR, "unmapped 0x040");
    expect_write(12'h10C, '1, 4'hF, SLVERR, "unmapped 0x10C");
    expect_write(SEARCH_CYCLES, '1, 4'hF, SLVERR, "write of SEARCH_CYCLES");
    expect_write(SEARCH_CANDIDATES, '1, 4'hF, SLVERR, "write of SEARCH_CANDIDATES");
    expect_write(12'hFFC, '1, 4'hF, SLVERR, "unmapped 0xFFC");
    expect_write(COMMAND, 32'h3, 4'b1110, OKAY, "COMMAND without byte 0");
    expect_read(COMMAND, 32'd0, OKAY, "COMMAND after a write");

    // address and data in either order
    axi_write_timed(WINDOW_LENGTH, 32'd5, 4'hF, 0, 3, write_response);
    expect_read(WINDOW_LENGTH, 32'd5, OKAY, "WINDOW_LENGTH written address first");
    axi_write_timed(WINDOW_LENGTH, 32'd6, 4'hF, 4, 0, write_response);
    expect_read(WINDOW_LENGTH, 32'd6, OKAY, "WINDOW_LENGTH written data first");

    // a write and a read of one address taken on one edge
    axi_align();
    fork
      axi_write(SEARCH_SHIFT, 32'd9, 4'hF, write_response);
      axi_read(SEARCH_SHIFT, data, read_response);
    join
    if (data !== 32'hF)
      fail($sformatf("a read taken with a write of one address returned 0x%0h, not the old value 0xF", data));
    expect_read(SEARCH_SHIFT, 32'd9, OKAY, "SEARCH_SHIFT after the write");

    // back-to-back writes
    for (int value = 1; value <= 4; value++)
      expect_write(EMPTY_WINDOWS, value, 4'hF, OKAY, "back-to-back writes");
    expect_read(EMPTY_WINDOWS, 32'd4, OKAY, "EMPTY_WINDOWS after back-to-back writes");

    // back-to-back reads
    back_to_back_reads(EMPTY_WINDOWS, 32'd4, ID, ID_VALUE);
    back_to_back_reads(ID, ID_VALUE, SEARCH_THRESHOLD, 32'h0000_1256);

    // responses held by the master
    axi_hold = 6;
    expect_read(ID, ID_VALUE, OKAY, "ID read with rready held low");
    expect_write(WINDOW_PERIOD, 32'd33, 4'hF, OKAY, "WINDOW_PERIOD written with bready held low");
    axi_hold = 0;
    expect_read(WINDOW_PERIOD, 32'd33, OKAY, "WINDOW_PERIOD after a held response");

    // enable and disable
    set_enable(1'b1);
    wait_core(20);
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "enabled");
    set_enable(1'b0);
    wait_core(20);
    expect_live(MODE_OFF, 4'd0, "disabled");
    expect_sticky(7'd0, "after enable and disable");
    expect_counts(0, 0, 0, 0, 0, 0, "after enable and disable");

    run_search_settings();
  endtask

  // SEARCH_SHIFT 2 with the highest threshold that still confirms the case,
  // then the next threshold up, which leaves one candidate and no confirmation
  task automatic run_search_settings();
    write_register(SEARCH_THRESHOLD, 32'h9F27);
    write_register(SEARCH_SHIFT, 32'd2);
    quiet_rx_restart();
    run_decode("search_settings");

    set_enable(1'b0);
    quiet_rx_restart();
    write_register(COMMAND, 32'h3);
    write_register(SEARCH_THRESHOLD, 32'h9F28);
    results = 0;
    payload_beats = 0;
    strobes = 0;
    begin_case("search_settings", 160, 3, 3);
    wait_raw(last_raw(expected_beats[0]) + 1 + 8 * 200);
    if (results != 0 || strobes != 0)
      fail($sformatf("search_settings: %0d results and %0d strobes above the highest threshold", results, strobes));
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "search_settings, threshold 0x9F28");
    expect_counts(0, 0, 0, 0, 0, 0, "search_settings, threshold 0x9F28");
    expect_register(SEARCH_CANDIDATES, '1, candidates_of("search_settings") & 32'hFFFF_0000 | 32'd1,
                    "search_settings: one candidate and no confirmation at threshold 0x9F28");
    expect_sticky(7'd0, "search_settings, threshold 0x9F28");
  endtask

  // waits and polls
  int poll_gap = 16;

  task automatic wait_raw(input int unsigned count);
    while (rx_taken < count)
      @(posedge clk_rx);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    int unsigned start;
    start = core_cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: STATUS is 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                       what, status, limit, value, mask));
        return;
      end
      wait_core(poll_gap);
    end
  endtask

  // results awaited with STATUS polled for the full-load window
  real full_load_from_ns = 0.0;

  task automatic wait_results_polling(input int count, input int limit, input string what);
    logic [31:0] status;
    int unsigned start;
    start = core_cycle;
    while (payload_beats < count && core_cycle - start < limit) begin
      read_status(status);
      if (status[15:12] == GATES_ALL && full_load_from_ns == 0.0)
        full_load_from_ns = $realtime;
      wait_core(poll_gap);
    end
    if (payload_beats < count)
      fail($sformatf("%s: %0d of %0d results after %0d cycles", what, payload_beats, count, limit));
  endtask

  task automatic begin_case(input string name, input int period, input int length, input int empty);
    logic [31:0] status;
    configure(period, length, empty);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200, "acquisition after ENABLE", status);
    start_stream(name);
  endtask

  // sf_strobe marks the end of the stored subframe as the search estimated
  // it, which lies within the cyclic prefix of the refined end
  task automatic check_strobe(input int strobe, input logic [63:0] header, input string what);
    int unsigned end_cycle;
    int unsigned slack;
    if (strobe >= strobes) begin
      fail($sformatf("%s: sf_strobe %0d never came", what, strobe));
      return;
    end
    end_cycle = arrival[last_raw(header)];
    slack = 16 * 60 + 120;
    if (strobe_cycle[strobe] + slack < end_cycle || strobe_cycle[strobe] > end_cycle + slack)
      fail($sformatf("%s: sf_strobe at cycle %0d, the subframe's last sample arrived at cycle %0d",
                     what, strobe_cycle[strobe], end_cycle));
  endtask

  task automatic print_latency(input int index);
    $display("FIGURE result_latency_cycles %0d", latency_of(index));
  endtask

  // candidates of each case and the metric of its last accepted
  // confirmation, from the search of the reference model
  function automatic logic [31:0] candidates_of(input string name);
    case (name)
      "workload": return {16'd28668, 16'd2};
      "offset_high": return {16'd39564, 16'd2};
      "offset_low": return {16'd34635, 16'd2};
      "crc_fail": return {16'd37843, 16'd3};
      "payload2": return {16'd24709, 16'd2};
      "low_snr": return {16'd17153, 16'd2};
      "low_snr_lane3": return {16'd12519, 16'd2};
      "low_snr_lane7": return {16'd16597, 16'd2};
      "low_snr_lane0": return {16'd12678, 16'd2};
      "low_snr_lane6": return {16'd10512, 16'd2};
      "traceback_start": return {16'd12880, 16'd2};
      "traceback_run_in": return {16'd14968, 16'd2};
      "metric_hold": return {16'd17719, 16'd2};
      "search_settings": return {16'd41324, 16'd2};
      "adjacent": return {16'd21034, 16'd4};
      "mid_period": return {16'd37465, 16'd3};
      "offset_alias": return {16'd45487, 16'd3};
      "hold_pair": return {16'd20233, 16'd3};
      "store_resume": return BIN_LANES == 13 ? {16'd45690, 16'd5} : {16'd45690, 16'd4};
      default: return 32'd0;
    endcase
  endfunction

  task automatic expect_candidates(input string name, input string what);
    expect_register(SEARCH_CANDIDATES, '1, candidates_of(name), {what, ", SEARCH_CANDIDATES"});
  endtask

  // one result from its own case, compared whole
  task automatic decode_one(input string name, input int limit);
    logic [31:0] status;
    wait_results_polling(1, limit, name);
    check_result(0, 0, name);
    check_strobe(0, expected_beats[0], name);
    print_latency(0);
    wait_status(LIVE | ACTIVE | HELD, live(MODE_BETWEEN, 4'd0), 2000, {name, ": regions close after the result"},
                status);
    check_last(expected_beats[0], expected_beats[1], {name, ", last result"});
  endtask

  // a command, and a read accepted with its response
  task automatic command_then_read(input logic [31:0] command, input logic [11:0] address, output logic [31:0] data);
    int edges;
    axi_align();
    s_axi_awaddr = COMMAND;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = command;
    s_axi_wstrb = 4'h1;
    s_axi_wvalid = 1'b1;
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    edges = 0;
    while (!s_axi_bvalid && edges < 20) begin
      axi_tick();
      edges = edges + 1;
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    if (!s_axi_arready || !s_axi_bvalid)
      fail("command write: no response, or arready low, when the read was presented");
    axi_tick();
    s_axi_arvalid = 1'b0;
    axi_tick();
    if (!s_axi_rvalid)
      fail("read after a command: no data on the edge after the address");
    data = s_axi_rdata;
    axi_tick();
  endtask

  // sustained workload
  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] evaluated;
    real ratio;
    real idle_from_ns;
    int unsigned end_raw;

    begin_case("workload", 160, 3, 3);
    wait_results_polling(1, 200000, "workload");
    check_result(0, 0, "workload");
    check_strobe(0, expected_beats[0], "workload");
    print_latency(0);
    end_raw = last_raw(expected_beats[0]);
    if (full_load_from_ns == 0.0)
      fail("workload: the four gates were never seen open together");
    $display("FIGURE full_load_from_ns %0.0f", full_load_from_ns);
    $display("FIGURE full_load_to_ns %0.0f", (real'(arrival[end_raw]) + 0.5) * period_ns);

    // idle between windows
    wait_status(LIVE | ACTIVE | HELD, live(MODE_BETWEEN, 4'd0), 2000, "workload: regions close after the result",
                status);
    idle_from_ns = $realtime;
    repeat (100) begin
      wait_core(112);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_BETWEEN, 4'd0))
        fail($sformatf("workload: STATUS 0x%08h while idle between windows", status));
    end
    $display("FIGURE idle_from_ns %0.0f", idle_from_ns);
    $display("FIGURE idle_to_ns %0.0f", $realtime);

    expect_counts(1, 0, 1, 0, 0, 0, "workload");
    expect_candidates("workload", "workload");
    expect_sticky(7'(1 << RESULT_SENT), "workload");
    check_last(expected_beats[0], expected_beats[1], "workload, last result");
    if (results != 1 || strobes != 1)
      fail($sformatf("workload: %0d results and %0d strobes, expected one of each", results, strobes));

    // search throughput
    read_register(SEARCH_CYCLES, cycles);
    read_register(SEARCH_SAMPLES, evaluated);
    if (evaluated == 0) begin
      fail("workload: SEARCH_SAMPLES reads 0");
    end else begin
      ratio = real'(cycles) / real'(evaluated);
      $display("search region open %0d cycles for %0d evaluated samples", cycles, evaluated);
      $display("FIGURE search_cycles_per_sample %0.3f", ratio);
      if (ratio > SEARCH_CYCLE_LIMIT)
        fail($sformatf("workload: %0.3f search cycles a sample, over %0.0f", ratio, SEARCH_CYCLE_LIMIT));
    end
    if (evaluated + 128 + 2 < (end_raw + 1) / 8 || evaluated > (end_raw + 1) / 8 + 192 + 2)
      fail($sformatf("workload: SEARCH_SAMPLES %0d, the subframe ends at decimated sample %0d", evaluated,
                     (end_raw + 1) / 8));
  endtask

  // noise alone
  task automatic run_no_signal();
    logic [31:0] status;
    begin_case("no_signal", 160, 3, 3);
    while (stream_position < case_length) begin
      wait_core(1024);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD | STICKY)) != live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE))
        fail($sformatf("no_signal: STATUS 0x%08h during the search", status));
    end
    if (results != 0 || strobes != 0)
      fail($sformatf("no_signal: %0d results and %0d strobes from noise", results, strobes));
    expect_counts(0, 0, 0, 0, 0, 0, "no_signal");
    expect_sticky(7'd0, "no_signal");
    check_last(64'd0, 64'd0, "no_signal, last result");

    // enable cleared and set again
    set_enable(1'b0);
    wait_status(LIVE, live(MODE_OFF, 4'd0), 100, "no_signal: off after ENABLE is cleared", status);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 40,
                "no_signal: acquisition after ENABLE is set", status);
  endtask

  // one subframe decoded and compared whole
  task automatic run_decode(input string name);
    logic [6:0] sticky;
    begin_case(name, 160, 3, 3);
    decode_one(name, 200000);
    expect_counts(1, 0, 1, 0, 0, 0, name);
    expect_candidates(name, name);
    sticky = 7'(1 << RESULT_SENT);
    if (!expected_beats[0][59])
      sticky = sticky | 7'(1 << CRC_FAILED);
    expect_sticky(sticky, name);
    if (results != 1 || strobes != 1)
      fail($sformatf("%s: %0d results and %0d strobes, expected one of each", name, results, strobes));
  endtask

  // two subframes near the search's limit follow, each from a fresh raw count
  task automatic run_payload2();
    run_decode("payload2");
    write_register(COMMAND, 32'h3);
    expect_counts(0, 0, 0, 0, 0, 0, "payload2 after both commands in one write");
    expect_sticky(7'd0, "payload2 after both commands in one write");
    run_after_restart("low_snr");
    run_after_restart("low_snr_lane3");
    run_after_restart("low_snr_lane7");
  endtask

  // a strong subframe at a range edge, then a weak one whose ID the first or
  // seventh secondary detection lane decides
  task automatic run_offset(input string name, input string low_snr_name);
    run_decode(name);
    run_after_restart(low_snr_name);
  endtask

  task automatic run_after_restart(input string name);
    set_enable(1'b0);
    quiet_rx_restart();
    write_register(COMMAND, 32'h3);
    results = 0;
    payload_beats = 0;
    strobes = 0;
    run_decode(name);
  endtask

  // crc failure, with random back-pressure, and the commands
  task automatic run_crc_fail();
    logic [31:0] data;
    ready_mode = READY_RANDOM;
    begin_case("crc_fail", 160, 3, 3);
    decode_one("crc_fail", 200000);
    if (result_header[0][59])
      fail("crc_fail: the header reports crc_ok");
    expect_counts(1, 0, 1, 0, 0, 0, "crc_fail");
    expect_candidates("crc_fail", "crc_fail");
    expect_sticky(7'(1 << RESULT_SENT) | 7'(1 << CRC_FAILED), "crc_fail");
    command_then_read(32'h1, STATUS, data);
    if ((data & STICKY) != 0)
      fail($sformatf("crc_fail: STATUS 0x%08h read with the response of CLEAR_STATUS", data));
    expect_counts(1, 0, 1, 0, 0, 0, "crc_fail after CLEAR_STATUS");
    command_then_read(32'h2, RESULT_COUNT, data);
    if (data != 0)
      fail($sformatf("crc_fail: RESULT_COUNT 0x%08h read with the response of CLEAR_COUNTERS", data));
    expect_counts(0, 0, 0, 0, 0, 0, "crc_fail after CLEAR_COUNTERS");
    expect_register(SEARCH_CYCLES, '1, 32'd0, "crc_fail: SEARCH_CYCLES after CLEAR_COUNTERS");
    expect_register(SEARCH_SAMPLES, '1, 32'd0, "crc_fail: SEARCH_SAMPLES after CLEAR_COUNTERS");
    expect_register(SEARCH_CANDIDATES, '1, candidates_of("crc_fail") & 32'hFFFF_0000,
                    "crc_fail: SEARCH_CANDIDATES after CLEAR_COUNTERS");
    expect_sticky(7'd0, "crc_fail after both commands");
    check_last(expected_beats[0], expected_beats[1], "crc_fail, last result after the commands");

    // three subframes near the decoder's limit, the last with its parity decoded wrong
    ready_mode = READY_ALWAYS;
    run_after_restart("traceback_start");
    run_after_restart("traceback_run_in");
    run_after_restart("metric_hold");
  endtask

  // two subframes back to back
  task automatic run_adjacent();
    logic [6:0] sticky;
    begin_case("adjacent", 1, 3, 3);
    wait_results_polling(2, 300000, "adjacent");
    check_result(0, 0, "adjacent, first");
    check_result(1, 2, "adjacent, second");
    check_strobe(0, expected_beats[0], "adjacent, first");
    check_strobe(1, expected_beats[2], "adjacent, second");
    print_latency(latency_of(1) > latency_of(0) ? 1 : 0);
    wait_core(200);
    expect_live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE, "adjacent, window open after the second result");
    expect_counts(2, 0, 2, 0, 0, 0, "adjacent");
    expect_candidates("adjacent", "adjacent");
    sticky = 7'(1 << RESULT_SENT);
    if (!expected_beats[0][59] || !expected_beats[2][59])
      sticky = sticky | 7'(1 << CRC_FAILED);
    expect_sticky(sticky, "adjacent");
    check_last(expected_beats[2], expected_beats[3], "adjacent, last result");
    if (results != 2 || strobes != 2)
      fail($sformatf("adjacent: %0d results and %0d strobes, expected two of each", results, strobes));
  endtask

  // res_tready held low across the next window
  task automatic run_backpressure();
    logic [31:0] status;
    logic [6:0] sticky;
    ready_mode = READY_NEVER;
    begin_case("adjacent", 1, 1, 3);

    // the period written during the first subframe reaches the copy when
    // the next window opens, so no window follows the second subframe
    wait_status(ACTIVE, ACTIVE, 60000, "backpressure: first subframe confirmed", status);
    write_register(WINDOW_PERIOD, 32'd160);
    expect_register(WINDOW_PERIOD, '1, 32'd160, "backpressure: WINDOW_PERIOD changes at once");

    // a threshold that no subframe passes, written once the window after the
    // first subframe has opened, must wait for the next opening
    wait_status(32'h0000_0300, live(MODE_WINDOW, 4'd0), 150000, "backpressure: window open after the first subframe",
                status);
    wait_core(200);
    write_register(SEARCH_THRESHOLD, 32'hFFFF);
    expect_register(SEARCH_THRESHOLD, '1, 32'hFFFF, "backpressure: SEARCH_THRESHOLD changes at once");

    wait_status(HELD, HELD, 150000, "backpressure: first result held", status);
    check_last(expected_beats[0], expected_beats[1], "backpressure, first result held");
    if (!res_tvalid || res_tlast || res_tdata !== expected_beats[0])
      fail("backpressure: the held header beat is not on res_tdata");

    wait_status(status_bit(RESULT_DROPPED), status_bit(RESULT_DROPPED), 150000, "backpressure: second result dropped",
                status);
    check_last(expected_beats[2], expected_beats[3], "backpressure, dropped result");
    wait_status(LIVE | ACTIVE | HELD, live(MODE_BETWEEN, 4'd0) | HELD, 20000,
                "backpressure: every region closed with the result held", status);
    wait_core(3000);
    expect_live(MODE_BETWEEN, 4'd0, "backpressure, still closed");
    expect_counts(2, 0, 0, 1, 0, 0, "backpressure, before the stream is taken");
    expect_candidates("adjacent", "backpressure");
    sticky = 7'(1 << RESULT_DROPPED);
    if (!expected_beats[0][59] || !expected_beats[2][59])
      sticky = sticky | 7'(1 << CRC_FAILED);
    expect_sticky(sticky, "backpressure, before the stream is taken");
    if (results != 0)
      fail("backpressure: a beat was taken while res_tready was low");

    ready_mode = READY_ALWAYS;
    wait_results(1, 100, "backpressure, held result");
    check_result(0, 0, "backpressure, held result");
    print_latency(0);
    check_strobe(0, expected_beats[0], "backpressure, first");
    check_strobe(1, expected_beats[2], "backpressure, second");
    wait_core(200);
    expect_counts(2, 0, 1, 1, 0, 0, "backpressure, after the stream is taken");
    expect_sticky(sticky | 7'(1 << RESULT_SENT), "backpressure, after the stream is taken");
    expect_register(STATUS, HELD, 32'd0, "backpressure: RESULT_HELD after the stream is taken");
    if (results != 1 || strobes != 2)
      fail($sformatf("backpressure: %0d results and %0d strobes, expected 1 and 2", results, strobes));
  endtask

  // breaks before and after the end of the subframe
  task automatic run_stream_break();
    logic [31:0] status;
    int unsigned end_raw;

    first_line = REPLAY_LINE;
    begin_case("stream_break", 160, 3, 3);
    end_raw = last_raw(expected_beats[0]);

    // a gap of 200 cycles during demodulation
    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
                "stream_break: demodulation under way", status);
    if (rx_taken > end_raw)
      fail("stream_break: demodulation was seen only after the subframe's end");
    stream_on = 1'b0;
    wait_core(200);
    stream_on = 1'b1;
    wait_status(LIVE | ACTIVE | HELD | status_bit(ABORTED),
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED), 2000,
                "stream_break: abort after a gap", status);
    expect_register(ERROR_COUNT, '1, 32'd1, "stream_break: one abort after a gap");
    expect_sticky(7'(1 << ABORTED), "stream_break: abort by a gap alone");
    $display("stream_break: aborted by a gap at raw sample %0d", rx_taken);

    // rst_rx_n for 20 us during demodulation of a replay
    quiet_rx_restart();
    start_stream("stream_break");
    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
                "stream_break: demodulation of the replay", status);
    #3.3;
    rst_rx_n = 1'b0;
    #20000.0;
    stream_on = 1'b0;
    repeat (3)
      @(posedge clk_rx);
    #29.1;
    rst_rx_n = 1'b1;
    repeat (8)
      @(posedge clk_rx);
    wait_status(LIVE | ACTIVE | HELD | status_bit(ABORTED),
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED), 2000,
                "stream_break: abort after rst_rx_n", status);
    expect_register(ERROR_COUNT, '1, 32'd2, "stream_break: two aborts after rst_rx_n");
    expect_sticky(7'(1 << ABORTED), "stream_break: abort by rst_rx_n alone");
    $display("stream_break: aborted by rst_rx_n");
    if (results != 0 || strobes != 0)
      fail("stream_break: an aborted subframe gave a result or a strobe");

    // a replay with a gap just after the subframe's end
    start_stream("stream_break");
    wait_raw(end_raw + 1 + 8 * 16);
    stream_on = 1'b0;
    wait_core(200);
    stream_on = 1'b1;
    decode_one("stream_break", 120000);
    expect_counts(3, 0, 1, 0, 2, 0, "stream_break");
    expect_sticky(7'(1 << RESULT_SENT) | 7'(1 << ABORTED), "stream_break");
    if (results != 1 || strobes != 1)
      fail($sformatf("stream_break: %0d results and %0d strobes, expected one of each", results, strobes));

    break_while_decoding(end_raw);
    overflow_between_windows();
    overflow_while_demodulating(end_raw);
    overflow_alone();
    overrun_while_demodulating();
    overrun_spacing();
    core_reset_in_overrun();
    overrun_with_clear();
  endtask

  // free-running samples at another clk_rx period for a while
  task automatic fast_samples(input int samples, input real period);
    real nominal;
    nominal = rx_period_ns;
    @(posedge clk_rx);
    rx_period_ns = period;
    repeat (samples)
      @(posedge clk_rx);
    rx_period_ns = nominal;
  endtask

  // samples at twice the rate, faster than the receive FIFO is read
  task automatic overflow(input int samples);
    fast_samples(samples, rx_period_ns / 2.0);
  endtask

  // acquisition again from a fresh raw count, with the sticky bits cleared
  task automatic restart_acquisition();
    logic [31:0] status;
    set_enable(1'b0);
    quiet_rx_restart();
    write_register(COMMAND, 32'h1);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200, "acquisition after ENABLE", status);
  endtask

  // a gap after the demapper's first LLR write and before the subframe's end
  task automatic break_while_decoding(input int unsigned end_raw);
    logic [31:0] status;
    restart_acquisition();
    start_stream("stream_break");
    wait_status(live(2'd0, GATE_DECODER) | ACTIVE, live(2'd0, GATE_DECODER) | ACTIVE, 200000,
                "stream_break: decoder region awake", status);
    if (rx_taken + 8 > end_raw)
      fail("stream_break: the decoder region was seen awake only after the subframe's end");
    $display("stream_break: gap with the decoder region awake at raw sample %0d, %0d before the end", rx_taken,
             end_raw - rx_taken);
    stream_on = 1'b0;
    wait_core(200);
    stream_on = 1'b1;
    wait_status(LIVE | ACTIVE | HELD | STICKY,
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED), 2000,
                "stream_break: abort with the decoder region awake", status);
    wait_core(3000);
    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
                    live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED),
                    "stream_break: demodulation and decoder gates stay closed after the abort");
    expect_counts(4, 0, 1, 0, 3, 0, "stream_break, abort with the decoder region awake");
    if (results != 1 || strobes != 1)
      fail("stream_break: a subframe aborted while decoding gave a result or a strobe");
  endtask

  // receive FIFO overflow during demodulation
  task automatic overflow_while_demodulating(input int unsigned end_raw);
    logic [31:0] status;
    logic [31:0] counts;
    restart_acquisition();
    start_stream("stream_break");
    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
                "stream_break: demodulation before an overflow", status);
    if (rx_taken + 800 > end_raw)
      fail("stream_break: demodulation was seen only near the subframe's end");
    overflow(400);
    wait_status(LIVE | ACTIVE | HELD | STICKY,
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED) |
                status_bit(SEARCH_OVERRUN), 2000, "stream_break: abort after an overflow", status);
    read_register(ERROR_COUNT, counts);
    $display("stream_break: %0d samples dropped of 400 at twice the rate", counts[31:16]);
    if (counts[15:0] != 16'd4)
      fail($sformatf("stream_break: abort count %0d after an overflow, expected 4", counts[15:0]));
    expect_register(CONFIRM_COUNT, '1, 32'd6, "stream_break: CONFIRM_COUNT after an overflow");
    expect_register(RESULT_COUNT, '1, 32'd2, "stream_break: RESULT_COUNT after an overflow");
    if (counts[31:16] == 16'd0 || counts[31:16] > 16'd400)
      fail($sformatf("stream_break: %0d samples dropped of 400 sent at twice the rate", counts[31:16]));
    if (results != 1 || strobes != 1)
      fail("stream_break: a subframe aborted by an overflow gave a result or a strobe");
    wait_core(3000);
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "stream_break, gates after an overflow");
  endtask

  // counts read before a step, for the changes that it must make
  task automatic read_counts(output logic [31:0] confirms, output logic [31:0] sent, output logic [31:0] errors_now);
    read_register(CONFIRM_COUNT, confirms);
    read_register(RESULT_COUNT, sent);
    read_register(ERROR_COUNT, errors_now);
  endtask

  task automatic expect_count_change(input logic [31:0] confirms, input logic [31:0] sent, input logic [31:0] aborts,
                                     input int accepted, input int results_sent, input int aborted, input string what);
    expect_register(CONFIRM_COUNT, '1, confirms + 32'(accepted), {what, ", CONFIRM_COUNT"});
    expect_register(RESULT_COUNT, '1, sent + 32'(results_sent), {what, ", RESULT_COUNT"});
    expect_register(ERROR_COUNT, 32'h0000_FFFF, aborts + 32'(aborted), {what, ", abort count"});
  endtask

  function automatic void clear_monitor();
    results = 0;
    payload_beats = 0;
    strobes = 0;
  endfunction

  // returns after the clk_rx edge that leaves rx_taken at this place in its
  // group of eight
  task automatic wait_phase(input int phase);
    do begin
      @(posedge clk_rx);
      #0.1;
    end while (rx_taken % 8 != phase);
  endtask

  // The burst at 10 ns starts once raw sample 8k + 7 is written into the
  // receive FIFO and fills it within about four reads, so the drop comes
  // before eight more samples can make an early decimated sample.
  task automatic overflow_alone();
    logic [31:0] status;
    logic [31:0] confirms;
    logic [31:0] sent;
    logic [31:0] counts;
    logic [31:0] after;
    restart_acquisition();
    clear_monitor();
    start_stream("stream_break");
    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
                "stream_break: demodulation before a short overflow", status);
    read_counts(confirms, sent, counts);
    wait_phase(0);
    fast_samples(32, 10.0);
    wait_status(LIVE | ACTIVE | HELD | STICKY,
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED),
                2000, "stream_break: abort by a short overflow alone", status);
    wait_core(3000);
    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
                    live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED),
                    "stream_break: a short overflow leaves the search without an overrun");
    expect_count_change(confirms, sent, counts, 0, 0, 1, "stream_break, short overflow");
    read_register(ERROR_COUNT, after);
    $display("stream_break: %0d samples dropped of 32 at 10 ns", after[31:16] - counts[31:16]);
    if (after[31:16] == counts[31:16] || after[31:16] - counts[31:16] > 16'd32)
      fail($sformatf("stream_break: %0d samples counted dropped of 32 sent at 10 ns", after[31:16] - counts[31:16]));
    if (results != 0 || strobes != 0)
      fail("stream_break: a subframe aborted by a short overflow gave a result or a strobe");
  endtask

  // a replay that starts in the running stream at a raw index that is a
  // multiple of 8, with the expected subframe start moved by as much
  task automatic replay_in_stream(input string name, output int unsigned base);
    load_case(name);
    wait_phase(7);
    stream_position = first_line;
    base = rx_taken + 1;
    expected_beats[0][44:21] = expected_beats[0][44:21] + 24'(base / 8) - 24'(first_line / 8);
    $display("%s: replayed from raw sample %0d", name, base);
  endtask

  // At 1.5 times the rate every decimated sample is still evaluated. At 1.75
  // times the search is overrun while the receive FIFO still keeps up, so the
  // overrun alone aborts the subframe.
  task automatic overrun_while_demodulating();
    logic [31:0] status;
    logic [31:0] confirms;
    logic [31:0] sent;
    logic [31:0] counts;
    int unsigned base;
    restart_acquisition();
    clear_monitor();
    start_stream("stream_break");
    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
                "stream_break: demodulation before samples above the rate", status);
    read_counts(confirms, sent, counts);
    fast_samples(800, rx_period_ns / 1.5);
    expect_register(STATUS, ACTIVE | STICKY, ACTIVE,
                    "stream_break: samples at 1.5 times the rate keep the subframe and overrun nothing");
    fast_samples(1600, rx_period_ns / 1.75);
    wait_status(LIVE | ACTIVE | HELD | STICKY,
                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SEARCH_OVERRUN),
                2000, "stream_break: abort by an overrun alone", status);
    expect_register(ERROR_COUNT, '1, counts + 32'd1,
                    "stream_break: one abort and no dropped sample at 1.75 times the rate");
    expect_register(CONFIRM_COUNT, '1, confirms, "stream_break: no confirmation above the rate");
    expect_register(RESULT_COUNT, '1, sent, "stream_break: no result above the rate");
    if (results != 0 || strobes != 0)
      fail("stream_break: a subframe aborted by an overrun gave a result or a strobe");

    // the rate right again, with no reset
    replay_in_stream("stream_break", base);
    decode_one("stream_break, at the rate again after an overrun", 400000);
    expect_count_change(confirms, sent, counts, 1, 1, 1, "stream_break, decode after an overrun");
    expect_sticky(7'(1 << RESULT_SENT) | 7'(1 << ABORTED) | 7'(1 << SEARCH_OVERRUN),
                  "stream_break, decode after an overrun");
    if (results != 1 || strobes != 1)
      fail($sformatf("stream_break: %0d results and %0d strobes after an overrun, expected one of each", results,
                     strobes));
  endtask

  // decimated samples exactly 39 cycles apart, the least that the search
  // takes, decode as at the nominal rate, and 38 cycles overrun the search
  task automatic overrun_spacing();
    logic [31:0] status;
    logic [31:0] confirms;
    logic [31:0] sent;
    logic [31:0] counts;
    restart_acquisition();
    clear_monitor();
    read_counts(confirms, sent, counts);
    rx_pace = '{5, 5, 5, 5, 5, 5, 5, 4};
    start_stream("stream_break");
    decode_one("stream_break, decimated samples 39 cycles apart", 200000);
    expect_count_change(confirms, sent, counts, 1, 1, 0, "stream_break, 39 cycles apart");
    expect_register(ERROR_COUNT, 32'hFFFF_0000, counts, "stream_break: no dropped sample at 39 cycles apart");
    expect_sticky(7'(1 << RESULT_SENT), "stream_break, 39 cycles apart");
    if (results != 1 || strobes != 1)
      fail($sformatf("stream_break: %0d results and %0d strobes at 39 cycles apart, expected one of each", results,
                     strobes));

    // one cycle less, with no subframe in progress
    set_enable(1'b0);
    wait_status(LIVE, live(MODE_OFF, 4'd0), 100, "stream_break: off before 38 cycles apart", status);
    rx_pace = '{5, 5, 5, 5, 5, 5, 4, 4};
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200,
                "stream_break: acquisition at 38 cycles apart", status);
    wait_status(status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN), 20000,
                "stream_break: overrun at 38 cycles apart", status);
    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
                    live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(RESULT_SENT) |
                    status_bit(SEARCH_OVERRUN), "stream_break: 38 cycles apart with no subframe in progress");
    expect_count_change(confirms, sent, counts, 1, 1, 0, "stream_break, 38 cycles apart");
  endtask

  // nominal pacing, 60 cycles a decimated sample
  task automatic pace_nominal();
    rx_pace = '{8, 7, 8, 7, 8, 7, 8, 7};
  endtask

  // Called just after the edge that takes the first sample of a group of
  // eight. The next eight edges come within total cycles, and due is the cycle
  // of the last of them, which writes an early phase 7 sample into the FIFO.
  task automatic early_group(input int total, output int unsigned due);
    for (int step = 0; step < 8; step++)
      rx_early_pace[step] = total / 8 + int'(step < total % 8);
    rx_early_group = int'((rx_taken - 1) / 8);
    due = core_cycle + total;
  endtask

  // window of 128 decimated samples refilled after a flush, with margin
  localparam int REFILL_RAW = 1120;

  // rst_core_n alone with SEARCH_OVERRUN set and an early sample in flight;
  // after the release every sample comes early, and none of the first 128 may
  // overrun the search
  task automatic core_reset_in_overrun();
    logic [31:0] status;
    int unsigned due;
    int unsigned released;
    pace_nominal();
    wait_raw(rx_taken + REFILL_RAW);
    expect_register(STATUS, status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN),
                    "stream_break: SEARCH_OVERRUN before rst_core_n");
    wait_phase(1);
    early_group(34, due);
    while (core_cycle < due + 14)
      @(posedge clk_core);
    #3.1;
    rst_core_n = 1'b0;
    rx_pace = '{5, 5, 5, 5, 5, 5, 4, 4};
    #400.0;
    @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    released = rx_taken;
    repeat (10)
      @(posedge clk_axi);
    expect_register(STATUS, STICKY | status_bit(CORE_RESET), 32'd0,
                    "stream_break: STATUS after rst_core_n in an overrun");
    expect_counts(0, 0, 0, 0, 0, 0, "stream_break, after rst_core_n in an overrun");
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200,
                "stream_break: acquisition after rst_core_n in an overrun", status);
    wait_raw(released + 8 * 100);
    expect_sticky(7'd0, "stream_break: 100 early decimated samples after rst_core_n");
    wait_status(status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN), 20000,
                "stream_break: overrun again after rst_core_n", status);
  endtask

  // The clear acts a fixed number of cycles after its write and the overrun a
  // fixed number after the early edge, but neither delay is specified to the
  // cycle. The writes therefore step one cycle at a time across a range that
  // holds their meeting, and the bit must read set up to some offset, the
  // clear in the overrun's own cycle included, and clear after it.
  localparam int CLEAR_FIRST = 5;
  localparam int CLEAR_LAST = 18;

  task automatic overrun_with_clear();
    logic [31:0] status;
    logic [1:0] response;
    int unsigned due;
    int unsigned performed;
    int axi_parity;
    bit set_at [CLEAR_LAST + 1];
    int boundary;

    // the groups of eight follow the raw index, which restarts with the receive path
    restart_acquisition();
    pace_nominal();
    start_stream("no_signal");
    axi_tick();
    axi_parity = int'(core_cycle % 2);
    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
      write_register(COMMAND, 32'h1);
      expect_sticky(7'd0, $sformatf("stream_break: cleared before the overrun at offset %0d", offset));
      wait_raw(rx_taken + REFILL_RAW);

      // the write is performed on a clk_axi edge, so the group takes one
      // cycle more when the offset needs the other phase
      wait_phase(1);
      if (int'((core_cycle + 34 + offset) % 2) == axi_parity)
        early_group(34, due);
      else
        early_group(35, due);
      performed = due + offset;
      axi_tick();
      while (core_cycle + 4 < performed)
        axi_tick();
      if (core_cycle + 4 != performed)
        fail($sformatf("stream_break: CLEAR_STATUS cannot be placed at offset %0d", offset));
      axi_write(COMMAND, 32'h1, 4'hF, response);
      wait_core(200);
      read_status(status);
      set_at[offset] = status[SEARCH_OVERRUN];
      $display("stream_break: CLEAR_STATUS %0d cycles after the early edge leaves SEARCH_OVERRUN %0d", offset,
               status[SEARCH_OVERRUN]);
    end

    boundary = CLEAR_FIRST - 1;
    while (boundary < CLEAR_LAST && set_at[boundary + 1])
      boundary = boundary + 1;
    if (boundary < CLEAR_FIRST)
      fail("stream_break: SEARCH_OVERRUN reads clear after the earliest CLEAR_STATUS of the sweep");
    if (boundary == CLEAR_LAST)
      fail("stream_break: SEARCH_OVERRUN reads set after the latest CLEAR_STATUS of the sweep");
    for (int offset = boundary + 1; offset <= CLEAR_LAST; offset++)
      if (set_at[offset])
        fail($sformatf("stream_break: SEARCH_OVERRUN set after a CLEAR_STATUS %0d cycles after the early edge, clear at %0d",
                       offset, boundary + 1));
    pace_nominal();
  endtask

  // window seen open or closed within 4 raw samples after the one due
  task automatic expect_window_change(input int unsigned due, input bit open, input string what);
    logic [31:0] status;
    int unsigned taken;
    bit changed;
    changed = 1'b0;
    while (!changed) begin
      read_status_taken(status, taken);
      changed = (status[9:8] == MODE_WINDOW) == open;
      if (changed && taken <= due)
        fail($sformatf("%s before raw sample %0d arrived at the pins", what, due));
      if (!changed && taken > due + 4) begin
        fail($sformatf("%s not seen at raw sample %0d, due at %0d", what, taken, due));
        break;
      end
    end
    $display("%s at raw sample %0d, due at %0d", what, taken, due);
  endtask

  // an overflow between windows delays the next window by the samples lost,
  // and EMPTY_WINDOWS 0 ends tracking after one empty window
  task automatic overflow_between_windows();
    logic [31:0] status;
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    int unsigned window;
    int unsigned dropped;

    write_register(WINDOW_PERIOD, 32'd3);
    write_register(WINDOW_LENGTH, 32'd1);
    write_register(EMPTY_WINDOWS, 32'd0);
    restart_acquisition();
    results = 0;
    payload_beats = 0;
    strobes = 0;
    start_stream("stream_break");
    decode_one("stream_break, EMPTY_WINDOWS 0", 200000);

    read_register(ERROR_COUNT, counts_before);
    overflow(300);
    wait_core(100);
    read_register(ERROR_COUNT, counts_after);
    dropped = counts_after[31:16] - counts_before[31:16];
    $display("stream_break: %0d samples dropped of 300 between windows", dropped);
    if (dropped == 0)
      fail("stream_break: no sample dropped by an overflow between windows");
    if (counts_after[15:0] != counts_before[15:0])
      fail("stream_break: an overflow with no subframe in progress aborted one");
    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
                    live(MODE_BETWEEN, 4'd0) | status_bit(RESULT_SENT) | status_bit(SAMPLE_DROPPED),
                    "stream_break: tracking after an overflow between windows");

    // the window timer counts delivered samples
    window = 8 * int'(expected_beats[0][44:21]) + 2 * RAW_PER_MS + dropped;
    while (rx_taken + 64 < window) begin
      wait_core(512);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_BETWEEN, 4'd0))
        fail($sformatf("stream_break: STATUS 0x%08h between windows", status));
    end
    expect_window_change(window, 1'b1, "stream_break: window open after an overflow");
    expect_live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE, "stream_break, window after an overflow");
    while (rx_taken + 64 < window + RAW_PER_MS) begin
      wait_core(512);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE))
        fail($sformatf("stream_break: STATUS 0x%08h in the window", status));
    end
    expect_window_change(window + RAW_PER_MS, 1'b0, "stream_break: empty window closed with EMPTY_WINDOWS 0");
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "stream_break, acquisition after one empty window");
    expect_register(ERROR_COUNT, '1, counts_after, "stream_break: ERROR_COUNT after the empty window");
    expect_register(CONFIRM_COUNT, '1, 32'd5, "stream_break: CONFIRM_COUNT after the empty window");
    expect_register(RESULT_COUNT, '1, 32'd2, "stream_break: RESULT_COUNT after the empty window");
    if (results != 1 || strobes != 1)
      fail($sformatf("stream_break: %0d results and %0d strobes with EMPTY_WINDOWS 0, expected one of each",
                     results, strobes));
  endtask

  // realignment counts_after a subframe found by continuous search
  task automatic read_status_taken(output logic [31:0] status, output int unsigned taken);
    read_register(STATUS, status);
    taken = read_taken;
  endtask

  task automatic run_mid_period();
    logic [31:0] status;
    int unsigned taken;
    int unsigned window;
    int unsigned close;
    bit opened;

    begin_case("mid_period", 3, 1, 1);
    decode_one("mid_period", 300000);
    window = (8 * int'(expected_beats[0][44:21]) + 2 * RAW_PER_MS) % (1 << 27);
    close = window + RAW_PER_MS;

    // every gate stays closed until the realigned window
    while (rx_taken + 64 < window) begin
      wait_core(512);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_BETWEEN, 4'd0))
        fail($sformatf("mid_period: STATUS 0x%08h between windows", status));
    end

    // the delay of the receive FIFO is not specified, so the window may be
    // seen open up to 4 samples after its first one reaches the pins
    opened = 1'b0;
    while (!opened) begin
      read_status_taken(status, taken);
      opened = status[9:8] == MODE_WINDOW;
      if (opened && taken <= window)
        fail($sformatf("mid_period: window open before raw sample %0d arrived", window));
      if (!opened && taken > window + 4) begin
        fail($sformatf("mid_period: window still closed at raw sample %0d, due at %0d", taken, window));
        break;
      end
    end
    $display("mid_period: window seen open at raw sample %0d, due at %0d", taken, window);
    expect_live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE, "mid_period, realigned window");

    // the register changes at once, its copy only at the next opening
    write_register(WINDOW_LENGTH, 32'd2);
    expect_register(WINDOW_LENGTH, '1, 32'd2, "mid_period: WINDOW_LENGTH changes at once");

    // one empty window returns the block to acquisition at its close
    while (rx_taken + 64 < close) begin
      wait_core(512);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE))
        fail($sformatf("mid_period: STATUS 0x%08h in the window", status));
    end
    opened = 1'b1;
    while (opened) begin
      read_status_taken(status, taken);
      opened = status[9:8] == MODE_WINDOW;
      if (!opened && taken < close)
        fail($sformatf("mid_period: window closed before raw sample %0d arrived", close - 1));
      if (opened && taken > close + 4) begin
        fail($sformatf("mid_period: window still open at raw sample %0d, due to close at %0d", taken, close));
        break;
      end
    end
    $display("mid_period: window seen closed at raw sample %0d, due at %0d", taken, close);
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "mid_period, acquisition after an empty window");
    expect_counts(1, 0, 1, 0, 0, 0, "mid_period");
    expect_candidates("mid_period", "mid_period");
    expect_sticky(7'(1 << RESULT_SENT), "mid_period");
    if (results != 1 || strobes != 1)
      fail($sformatf("mid_period: %0d results and %0d strobes, expected one of each", results, strobes));
  endtask

  // resets alone
  function automatic bit readies();
    return s_axi_awready || s_axi_wready || s_axi_arready;
  endfunction

  function automatic bit all_readies();
    return s_axi_awready && s_axi_wready && s_axi_arready;
  endfunction

  task automatic first_read(output logic [31:0] data);
    logic [1:0] response;
    axi_strict = 1'b0;
    axi_read(STATUS, data, response);
    axi_strict = 1'b1;
    if (response !== OKAY)
      fail($sformatf("first read after a reset answered %0d", response));
  endtask

  // called just after the release or the core's own release edge
  task automatic expect_readies_on(input int count, input string what);
    repeat (count - 1)
      @(posedge clk_axi);
    #(AXI_SKEW_NS);
    if (readies())
      fail($sformatf("%s: a ready is high before clk_axi edge %0d", what, count));
    @(posedge clk_axi);
    #(AXI_SKEW_NS);
    if (!all_readies())
      fail($sformatf("%s: the readies are not high after clk_axi edge %0d", what, count));
  endtask

  task automatic rx_reset(input real assert_ns, input real hold_ns, input real release_ns, input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] errors_before;
    read_register(ERROR_COUNT, errors_before);
    read_status(status);
    @(posedge clk_rx);
    #(assert_ns);
    rst_rx_n = 1'b0;
    #(hold_ns);
    @(posedge clk_rx);
    #(release_ns);
    rst_rx_n = 1'b1;
    read_register(STATUS, data);
    if ((data & STICKY) != (status & STICKY) || data[9:8] != status[9:8])
      fail($sformatf("%s: STATUS 0x%08h after rst_rx_n, 0x%08h before", what, data, status));
    expect_register(ERROR_COUNT, '1, errors_before, {what, ": no abort and no dropped sample"});
    $display("%s: done", what);
  endtask

  // rst_core_n alone, with a STATUS read on edge read_edge after the
  // assertion and a write on the first. read_edge 0 takes the read on the
  // edge before the assertion, and assert_ns then places the assertion between
  // the clk_core edge inside that clk_axi cycle and the edge that registers
  // the data, where a bit that is not cleared at once still shows.
  task automatic core_reset(input int read_edge, input real assert_ns, input real hold_ns, input real release_ns,
                            input logic [3:0] empty_windows, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    int read_at;
    bit take_read;
    bit take_write;
    bit write_taken;
    int edge_count;

    axi_align();
    read_at = -1;
    if (read_edge == 0) begin
      s_axi_araddr = STATUS;
      s_axi_arvalid = 1'b1;
      if (!s_axi_arready)
        fail($sformatf("%s: arready low before the assertion", what));
      axi_tick();
      s_axi_arvalid = 1'b0;
      read_at = 0;
    end
    s_axi_awaddr = EMPTY_WINDOWS;
    s_axi_wdata = {28'd0, empty_windows};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = STATUS;
    s_axi_arvalid = (read_edge == 1);
    #(assert_ns);
    rst_core_n = 1'b0;

    write_taken = 1'b0;
    for (edge_count = 1; edge_count <= 4; edge_count++) begin
      take_read = s_axi_arvalid && s_axi_arready;
      take_write = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      if (s_axi_arvalid && !s_axi_arready)
        fail($sformatf("%s: arready low on edge %0d after the assertion", what, edge_count));
      axi_tick();
      if (take_read) begin
        read_at = edge_count;
        s_axi_arvalid = 1'b0;
      end
      if (take_write) begin
        write_taken = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_at >= 0 && edge_count == read_at + 1) begin
        expected = (read_at >= 2) ? status_bit(CORE_RESET) : 32'd0;
        if (!s_axi_rvalid)
          fail($sformatf("%s: no read data on the edge after the address", what));
        else if (s_axi_rdata !== expected)
          fail($sformatf("%s: STATUS read on edge %0d after the assertion returns 0x%08h, expected 0x%08h",
                         what, read_at, s_axi_rdata, expected));
      end
      if (edge_count == 3 && readies())
        fail($sformatf("%s: readies high after the third clk_axi edge of the reset", what));
      if (edge_count + 1 == read_edge)
        s_axi_arvalid = 1'b1;
    end
    if (read_at != read_edge)
      fail($sformatf("%s: the read was taken on edge %0d after the assertion, not %0d", what, read_at, read_edge));
    if (!write_taken)
      fail($sformatf("%s: the write was not taken after the assertion", what));
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // held in reset
    repeat (4) begin
      axi_tick();
      if (readies())
        fail($sformatf("%s: a ready is high while the core is in reset", what));
      if (res_tvalid || sf_strobe)
        fail($sformatf("%s: res_tvalid or sf_strobe high while the core is in reset", what));
    end
    #(hold_ns);
    @(posedge clk_core);
    #(release_ns);
    rst_core_n = 1'b1;

    // release
    fork
      first_read(data);
      begin
        @(posedge clk_core);
        @(posedge clk_core);
        expect_readies_on(3, what);
      end
    join
    if (data[CORE_RESET] || (data & STICKY) != 0)
      fail($sformatf("%s: STATUS 0x%08h on the first read after the release", what, data));

    expect_counts(0, 0, 0, 0, 0, 0, {what, ", counters after the reset"});
    check_last(64'd0, 64'd0, {what, ", last result after the reset"});
    expect_register(EMPTY_WINDOWS, '1, {28'd0, empty_windows}, {what, ": a write taken after the assertion"});
    expect_register(CTRL, '1, 32'd1, {what, ": CTRL kept"});
    expect_register(WINDOW_PERIOD, '1, 32'd200, {what, ": WINDOW_PERIOD kept"});
    expect_register(WINDOW_LENGTH, '1, 32'd5, {what, ": WINDOW_LENGTH kept"});
    wait_status(LIVE | ACTIVE | HELD, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200,
                {what, ": acquisition after the release"}, data);
    $display("%s: done", what);
  endtask

  // rst_axi_n alone with an address or read data pending
  task automatic axi_reset(input bit read_pending, input real assert_ns, input real hold_ns, input real release_ns,
                           input string what);
    logic [31:0] data;
    logic [31:0] confirms;
    logic [31:0] sent;
    logic [31:0] status;

    read_register(CONFIRM_COUNT, confirms);
    read_register(RESULT_COUNT, sent);
    read_status(status);

    axi_align();
    if (read_pending) begin
      s_axi_rready = 1'b0;
      s_axi_araddr = CONFIRM_COUNT;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = WINDOW_LENGTH;
      s_axi_awvalid = 1'b1;
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    axi_tick();
    if (read_pending && !s_axi_rvalid)
      fail($sformatf("%s: no read data to hold", what));
    #(assert_ns);
    rst_axi_n = 1'b0;
    #0.5;
    if (readies() || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("%s: a ready or valid is high right after rst_axi_n is asserted", what));
    s_axi_rready = 1'b1;
    #(hold_ns);
    @(posedge clk_axi);
    #(release_ns);
    rst_axi_n = 1'b1;
    fork
      first_read(data);
      expect_readies_on(5, what);
    join
    if ((data & STICKY) != (status & STICKY))
      fail($sformatf("%s: sticky STATUS bits 0x%02h after the reset, 0x%02h before", what, data & STICKY,
                     status & STICKY));
    if (s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("%s: a response of the cleared transfer came after the release", what));

    // reset values, and no command from the cleared toggles
    expect_read(CTRL, 32'd0, OKAY, {what, ", CTRL"});
    expect_read(WINDOW_PERIOD, 32'd160, OKAY, {what, ", WINDOW_PERIOD"});
    expect_read(WINDOW_LENGTH, 32'd3, OKAY, {what, ", WINDOW_LENGTH"});
    expect_read(EMPTY_WINDOWS, 32'd3, OKAY, {what, ", EMPTY_WINDOWS"});
    wait_core(100);
    expect_register(CONFIRM_COUNT, '1, confirms, {what, ": CONFIRM_COUNT kept"});
    expect_register(RESULT_COUNT, '1, sent, {what, ": RESULT_COUNT kept"});
    expect_register(STATUS, STICKY, status, {what, ": sticky bits kept"});
    wait_status(LIVE, live(MODE_OFF, 4'd0), 200, {what, ": off after the reset"}, data);
    $display("%s: done", what);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int unsigned start;

    configure(200, 5, 6);
    write_register(COMMAND, 32'h3);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200, "resets: acquisition", data);
    start_stream("payload2");

    // each reset alone in mid-traffic, at different phases
    wait_raw(700);
    rx_reset(5.9, 310.0, 23.3, "rst_rx_n, first");
    wait_raw(rx_taken + 600);
    rx_reset(47.2, 1190.0, 61.0, "rst_rx_n, second");
    wait_raw(rx_taken + 600);
    core_reset(1, 3.7, 430.0, 1.9, 4'd7, "rst_core_n with a read on the first edge");
    wait_raw(rx_taken + 600);
    core_reset(2, 12.9, 990.0, 6.1, 4'd8, "rst_core_n with a read on the second edge");
    wait_raw(rx_taken + 600);
    core_reset(0, 12.2, 610.0, 4.4, 4'd10, "rst_core_n with its data registered after the assertion");

    // a decode from a clean start of the raw count
    quiet_rx_restart();
    first_line = REPLAY_LINE;
    start_stream("payload2");
    decode_one("resets, payload2", 200000);
    expect_counts(1, 0, 1, 0, 0, 0, "resets, after the decode");

    // both toggles are at 1 from the first command
    axi_reset(1'b0, 4.4, 270.0, 9.8, "rst_axi_n with an address pending");
    axi_reset(1'b1, 13.1, 880.0, 2.6, "rst_axi_n with read data pending");
    write_register(COMMAND, 32'h2);
    expect_counts(0, 0, 0, 0, 0, 0, "resets, CLEAR_COUNTERS after rst_axi_n");
    expect_sticky(7'(1 << RESULT_SENT),
                  "resets, CLEAR_COUNTERS leaves STATUS");

    // a core reset between the two beats of a result
    configure(200, 5, 6);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200, "resets: acquisition again", data);
    quiet_rx_restart();
    ready_mode = READY_HEADER_ONLY;
    start_stream("payload2");
    start = core_cycle;
    while (!(results == 2 && res_tvalid && res_tlast) && core_cycle - start < 200000)
      @(posedge clk_core);
    if (results != 2)
      fail("resets: the header beat of the second decode never came");
    else
      check_word("resets, header before the cut", result_header[1], expected_beats[0]);
    core_reset(3, 7.6, 520.0, 3.3, 4'd9, "rst_core_n between the beats");
    ready_mode = READY_ALWAYS;
    wait_core(1000);
    if (payload_beats != 1)
      fail("resets: a payload beat came after the core reset cut its result");
    expect_register(STATUS, HELD, 32'd0, "resets: RESULT_HELD after the cut");
  endtask

  // CTRL 0 while the window is open, with WINDOW_LENGTH above WINDOW_PERIOD, so
  // that every opening comes while the window before it is still open
  task automatic run_stop_merged();
    logic [31:0] status;
    int unsigned taken;
    int unsigned opening;
    int unsigned close;
    int unsigned next_opening;
    bit open;

    write_register(SEARCH_SHIFT, 32'd6);
    first_line = REPLAY_LINE;
    begin_case("stream_break", 2, 3, 3);
    wait_results_polling(1, 200000, "stop_merged");
    check_result(0, 0, "stop_merged");
    check_strobe(0, expected_beats[0], "stop_merged");
    wait_core(2000);
    expect_register(STATUS, LIVE | ACTIVE | HELD, live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE),
                    "stop_merged: tracking with the window open before CTRL 0");

    // The realigned window opens on raw sample 8 s + 15,360, right after the
    // subframe, or on the next sample if that one has passed, so the window's
    // end is allowed 4 samples beyond the bench's usual 4 for the FIFO.
    opening = 8 * int'(expected_beats[0][44:21]) + RAW_PER_MS;
    close = opening + 3 * RAW_PER_MS;
    next_opening = opening + 4 * RAW_PER_MS;
    set_enable(1'b0);
    $display("stop_merged: CTRL 0 at raw sample %0d, window opened at %0d, due to close at %0d", rx_taken, opening,
             close);

    // the window runs to its end
    while (rx_taken + 64 < close) begin
      wait_core(500);
      read_status(status);
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_WINDOW, GATE_SEARCH | GATE_CAPTURE))
        fail($sformatf("stop_merged: STATUS 0x%08h in the window after CTRL 0", status));
    end
    open = 1'b1;
    while (open) begin
      read_status_taken(status, taken);
      open = status[9:8] == MODE_WINDOW;
      if (!open && taken < close)
        fail($sformatf("stop_merged: window closed at raw sample %0d, before its end at %0d", taken, close));
      if (open && taken > close + 8) begin
        fail($sformatf("stop_merged: STATUS 0x%08h at raw sample %0d, still open after its end at %0d", status,
                       taken, close));
        break;
      end
    end
    if (open)
      return;
    $display("stop_merged: window seen closed at raw sample %0d, due at %0d", taken, close);

    // off, and no later opening
    while (rx_taken < next_opening + 8) begin
      if ((status & (LIVE | ACTIVE | HELD)) != live(MODE_OFF, 4'd0)) begin
        fail($sformatf("stop_merged: STATUS 0x%08h at raw sample %0d after the window's end", status, taken));
        break;
      end
      wait_core(500);
      read_status_taken(status, taken);
    end
    expect_counts(1, 0, 1, 0, 0, 0, "stop_merged");
    expect_sticky(expected_beats[0][59] ? 7'(1 << RESULT_SENT) : 7'(1 << RESULT_SENT) | 7'(1 << CRC_FAILED),
                  "stop_merged");
    check_last(expected_beats[0], expected_beats[1], "stop_merged, last result");
    if (results != 1 || strobes != 1)
      fail($sformatf("stop_merged: %0d results and %0d strobes, expected one of each", results, strobes));
  endtask

  // The first decimated sample after a reopening needs 32 raw samples of the
  // new run with the last at phase 7. Their first comes after the write that
  // reopens, and 31 nominal spacings take at least 232 cycles, so with the
  // front end's 10 cycles the count starts at least 243 cycles after the
  // write. The latest start allows 20 cycles from the write to the flush, a
  // first sample 8 cycles later and 38 spacings of 285 cycles to phase 7.
  localparam int REOPEN_CYCLES = 60;
  localparam int COUNT_CYCLES = 4000;
  localparam int STARTUP_MIN = 243;
  localparam int STARTUP_MAX = 323;
  localparam int CLEAR_READ_CYCLES = 24;
  int unsigned axi_parity = 0;

  // ENABLE cleared for 60 cycles in acquisition, with the write performed at
  // the offset from the arrival of raw sample 8d + 1 at the pins
  task automatic clear_and_reopen(input int offset);
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] cycles_before;
    logic [31:0] cycles_closed;
    logic [31:0] cycles_after;
    logic [31:0] samples_before;
    logic [31:0] samples_closed;
    logic [31:0] samples_after;
    int unsigned index;
    int unsigned due;
    int unsigned performed;
    int unsigned reopened;
    string what;

    // a write is performed only on a clk_axi edge, so one group of 61 cycles
    // moves the arrivals to the other phase when the offset needs it
    wait_phase(0);
    if ((core_cycle + rx_pace[0] + rx_pace[1] + offset) % 2 != axi_parity) begin
      rx_pace[1] = rx_pace[1] + 1;
      wait_phase(2);
      pace_nominal();
      wait_phase(0);
    end
    index = rx_taken + 1;
    due = core_cycle + rx_pace[0] + rx_pace[1];
    performed = due + offset;
    axi_tick();
    what = $sformatf("search_count, clear %0d cycles after raw sample %0d at the pins", performed - due, index);
    while (core_cycle + 10 < performed)
      axi_tick();
    if (core_cycle + 10 != performed)
      fail($sformatf("%s: the clear cannot be placed", what));

    // SEARCH_CYCLES is registered on the edge that performs the clear
    read_register(SEARCH_SAMPLES, samples_before);
    fork
      axi_write(CTRL, 32'd0, 4'hF, response);
      read_register(SEARCH_CYCLES, cycles_before);
    join
    while (core_cycle + 4 < performed + CLEAR_READ_CYCLES)
      axi_tick();
    expect_register(STATUS, LIVE | ACTIVE | HELD, live(MODE_OFF, 4'd0), {what, ": off after CTRL 0"});
    read_register(SEARCH_CYCLES, cycles_closed);
    read_register(SEARCH_SAMPLES, samples_closed);
    if (arrival[index] != due)
      fail($sformatf("%s: the sample arrived at cycle %0d, not %0d", what, arrival[index], due));

    reopened = performed + REOPEN_CYCLES;
    while (core_cycle + 4 < reopened)
      axi_tick();
    if (core_cycle + 4 != reopened)
      fail($sformatf("%s: the reopening cannot be placed", what));
    write_register(CTRL, 32'd1);
    while (core_cycle + 4 < reopened + COUNT_CYCLES)
      axi_tick();
    read_register(SEARCH_CYCLES, cycles_after);
    read_register(SEARCH_SAMPLES, samples_after);
    expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, {what, ", after the reopening"});

    $display("%s: SEARCH_CYCLES grew by %0d, %0d of them after the reopening; SEARCH_SAMPLES by %0d and %0d", what,
             cycles_after - cycles_before, cycles_after - cycles_closed, samples_after - samples_before,
             samples_after - samples_closed);
    if (cycles_closed - cycles_before > CLEAR_READ_CYCLES)
      fail($sformatf("%s: SEARCH_CYCLES grew by %0d between the clear and a read that shows the block off", what,
                     cycles_closed - cycles_before));
    if (cycles_after - cycles_closed > COUNT_CYCLES - STARTUP_MIN + 1)
      fail($sformatf("%s: SEARCH_CYCLES grew by %0d in the %0d cycles after the reopening, at most %0d with the front end's start-up left out",
                     what, cycles_after - cycles_closed, COUNT_CYCLES, COUNT_CYCLES - STARTUP_MIN + 1));
    if (cycles_after - cycles_closed < COUNT_CYCLES - STARTUP_MAX - 1)
      fail($sformatf("%s: SEARCH_CYCLES grew by %0d in the %0d cycles after the reopening, at least %0d expected",
                     what, cycles_after - cycles_closed, COUNT_CYCLES, COUNT_CYCLES - STARTUP_MAX - 1));

    // one sample at most every 60 cycles from the earliest first sample
    if (samples_after - samples_closed > (COUNT_CYCLES - STARTUP_MIN) / 60 + 1)
      fail($sformatf("%s: SEARCH_SAMPLES grew by %0d after the reopening, at most %0d samples of the new run",
                     what, samples_after - samples_closed, (COUNT_CYCLES - STARTUP_MIN) / 60 + 1));
    if (samples_closed - samples_before > 1)
      fail($sformatf("%s: SEARCH_SAMPLES grew by %0d around the clear", what, samples_closed - samples_before));
  endtask

  // every offset up to 7 cycles, where the clear meets the arrival of the
  // sample, then every 8 cycles through the rest of the decimated period
  task automatic run_search_count();
    write_register(SEARCH_SHIFT, 32'd2);
    pace_nominal();
    begin_case("no_signal", 160, 3, 3);
    axi_tick();
    axi_parity = core_cycle % 2;
    for (int offset = 0; offset < 60; offset += (offset < 8) ? 1 : 8) begin
      wait_raw(rx_taken + REFILL_RAW);
      clear_and_reopen(offset);
    end
    expect_counts(0, 0, 0, 0, 0, 0, "search_count");
    expect_sticky(7'd0, "search_count");
  endtask

  // register settings from case.txt, which lists them as NAME VALUE pairs
  // after this prefix
  task automatic case_settings(input string name, output int period, output int length, output int empty);
    string prefix;
    string line;
    string words [$];
    string word;
    int file;
    int value;
    bit found;
    period = 160;
    length = 3;
    empty = 3;
    prefix = "registers at reset values except ";
    found = 1'b0;
    file = $fopen($sformatf("tests/cases/%s/case.txt", name), "r");
    if (file == 0) begin
      fail($sformatf("case %s has no case.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 25 && line.substr(0, 24) == "registers at reset values")
        found = 1'b1;
      if (line.len() <= prefix.len() || line.substr(0, prefix.len() - 1) != prefix)
        continue;
      word = "";
      for (int position = prefix.len(); position < line.len(); position++) begin
        if (line[position] == "," || line[position] == " " || line[position] == "\n") begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(line[position])};
        end
      end
      if (word.len() > 0)
        words.push_back(word);
    end
    $fclose(file);
    if (!found)
      fail($sformatf("case %s: case.txt gives no register settings", name));
    if (words.size() % 2 != 0)
      fail($sformatf("case %s: a register setting in case.txt has no value", name));

    for (int pair = 0; pair + 1 < words.size(); pair += 2) begin
      if (words[pair + 1].len() > 2 && words[pair + 1].substr(0, 1) == "0x")
        value = words[pair + 1].substr(2, words[pair + 1].len() - 1).atohex();
      else
        value = words[pair + 1].atoi();
      $display("case %s: %s %0d", name, words[pair], value);
      case (words[pair])
        "WINDOW_PERIOD": period = value;
        "WINDOW_LENGTH": length = value;
        "EMPTY_WINDOWS": empty = value;
        "SEARCH_THRESHOLD": write_register(SEARCH_THRESHOLD, value);
        "SEARCH_SHIFT": write_register(SEARCH_SHIFT, value);
        default: fail($sformatf("case %s: case.txt sets %s, which is no register", name, words[pair]));
      endcase
    end
  endtask

  // one result of a case under the registers that its case.txt lists
  task automatic run_listed_settings(input string name);
    logic [6:0] sticky;
    int period;
    int length;
    int empty;
    case_settings(name, period, length, empty);
    begin_case(name, period, length, empty);
    decode_one(name, 200000);
    expect_counts(1, 0, 1, 0, 0, 0, name);
    expect_candidates(name, name);
    sticky = 7'(1 << RESULT_SENT);
    if (!expected_beats[0][59])
      sticky = sticky | 7'(1 << CRC_FAILED);
    expect_sticky(sticky, name);
    if (results != 1 || strobes != 1)
      fail($sformatf("%s: %0d results and %0d strobes, expected one of each", name, results, strobes));
  endtask

  // Results are awaited up to this decimated index, past the latest result
  // that the subframe's own confirmation (c 2,101) could give, c + 1,772 + 192.
  localparam int RESUME_QUIET = 4300;

  // lone primary symbols of root 26 freeze the store, which resumes after the
  // subframe's own primary symbols, so the subframe's confirmation is dropped
  task automatic run_store_resume();
    logic [31:0] status;
    logic [6:0] sticky;
    int period;
    int length;
    int empty;
    check_id("store_resume");
    case_settings("store_resume", period, length, empty);
    configure(period, length, empty);
    write_register(COMMAND, 32'h3);
    set_enable(1'b1);
    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200, "acquisition after ENABLE", status);
    start_stream("store_resume");
    if (expected_results != 1)
      fail($sformatf("store_resume: %0d expected results in %s, not 1", expected_results,
                     expected_file("store_resume")));

    wait_results_polling(1, 200000, "store_resume");
    check_result(0, 0, "store_resume");
    check_strobe(0, expected_beats[0], "store_resume");
    print_latency(0);

    wait_raw(8 * RESUME_QUIET);
    if (results != 1 || strobes != 1)
      fail($sformatf("store_resume: %0d results and %0d strobes up to decimated index %0d, expected one of each",
                     results, strobes, RESUME_QUIET));
    for (int index = 1; index < results && index < RESULT_WORDS; index++)
      $display("store_resume: further result %0d, header 0x%h", index, result_header[index]);
    expect_register(STATUS, ACTIVE, 32'd0, "store_resume: no subframe in progress at the end");
    expect_counts(1, 1, 1, 0, 0, 0, "store_resume");
    expect_candidates("store_resume", "store_resume");
    sticky = 7'(1 << RESULT_SENT) | 7'(1 << CONFIRM_DROPPED);
    if (!expected_beats[0][59])
      sticky = sticky | 7'(1 << CRC_FAILED);
    expect_sticky(sticky, "store_resume");
    check_last(expected_beats[0], expected_beats[1], "store_resume, last result");
  endtask

  // main
  // An entry can name several tests, separated by commas, so that the bench
  // stays within its twelve runs. Each test starts from a fresh power-on.
  string tests [$];

  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        if (position > first)
          tests.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
    end
  endfunction

  task automatic fresh_start();
    stream_on = 1'b0;
    first_line = 0;
    ready_mode = READY_ALWAYS;
    rx_pace = '{default: 0};
    rx_early_group = -1;
    axi_hold = 0;
    clear_monitor();
    repeat (4)
      @(posedge clk_rx);
  endtask

  function automatic bit wants(input string name);
    foreach (tests[index])
      if (tests[index] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  int tests_started = 0;

  task automatic start_test(input string name);
    test_name = name;

    // the workload takes its samples at exactly 60 core cycles a decimated
    // sample, as the clocks of the modem do, so that the search figure is
    // not skewed by the rounding of the two periods
    rx_period_ns = (name == "workload") ? 7.5 * core_period() : 65.104;
    $display("test %s, clk_core %0.3f ns", name, period_ns);
    if (tests_started > 0)
      fresh_start();
    tests_started = tests_started + 1;
    power_on();
    load_noise();
  endtask

  // The tests of an entry run in the order below. Each is called from one
  // place, because the C++ compile of the bench took many times longer with a
  // loop around the whole dispatch.
  initial begin
    string list;
    string known [$];
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_tests(list);
    watchdog_ms = 0.0;
    foreach (tests[index])
      watchdog_ms = watchdog_ms + (tests[index] == "stream_break" ? 24.0 : 8.0);
    known = '{"workload", "no_signal", "search_count", "registers", "offset_high", "offset_alias", "hold_pair",
              "offset_low", "crc_fail", "payload2", "adjacent", "backpressure", "stream_break", "mid_period",
              "stop_merged", "resets", "store_resume"};
    foreach (tests[index]) begin
      bit found;
      found = 1'b0;
      foreach (known[name])
        if (known[name] == tests[index])
          found = 1'b1;
      if (!found)
        fail($sformatf("no test named %s", tests[index]));
    end

    if (wants("workload")) begin
      start_test("workload");
      run_workload();
    end
    if (wants("no_signal")) begin
      start_test("no_signal");
      run_no_signal();
    end
    if (wants("search_count")) begin
      start_test("search_count");
      run_search_count();
    end
    if (wants("registers")) begin
      start_test("registers");
      run_registers();
    end
    if (wants("offset_high")) begin
      start_test("offset_high");
      run_offset("offset_high", "low_snr_lane0");
    end
    if (wants("offset_alias")) begin
      start_test("offset_alias");
      run_listed_settings("offset_alias");
    end
    if (wants("hold_pair")) begin
      start_test("hold_pair");
      run_listed_settings("hold_pair");
    end
    if (wants("offset_low")) begin
      start_test("offset_low");
      run_offset("offset_low", "low_snr_lane6");
    end
    if (wants("crc_fail")) begin
      start_test("crc_fail");
      run_crc_fail();
    end
    if (wants("payload2")) begin
      start_test("payload2");
      run_payload2();
    end
    if (wants("adjacent")) begin
      start_test("adjacent");
      run_adjacent();
    end
    if (wants("store_resume")) begin
      start_test("store_resume");
      run_store_resume();
    end
    if (wants("backpressure")) begin
      start_test("backpressure");
      run_backpressure();
    end
    if (wants("stream_break")) begin
      start_test("stream_break");
      run_stream_break();
    end
    if (wants("mid_period")) begin
      start_test("mid_period");
      run_mid_period();
    end
    if (wants("stop_merged")) begin
      start_test("stop_merged");
      run_stop_merged();
    end
    if (wants("resets")) begin
      start_test("resets");
      run_resets();
    end
    test_name = list;
    finish_run();
  end

endmodule
