module reg_file #(
  parameter int BIN_LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [9:0]  read_word,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic        core_in_reset,
  input  logic [15:0] core_status,
  input  logic [31:0] confirm_count,
  input  logic [31:0] result_count,
  input  logic [31:0] error_count,
  input  logic [31:0] candidate_count,
  input  logic [31:0] search_cycles,
  input  logic [31:0] search_samples,
  input  logic [63:0] last_header,
  input  logic [63:0] last_payload,

  output logic        ctrl_enable,
  output logic [7:0]  window_period,
  output logic [3:0]  window_length,
  output logic [15:0] search_threshold,
  output logic [3:0]  search_shift,
  output logic [3:0]  empty_windows,
  output logic        clear_status_toggle,
  output logic        clear_counters_toggle
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_PERIOD = 10'd2;
  localparam logic [9:0] WORD_LENGTH = 10'd3;
  localparam logic [9:0] WORD_THRESHOLD = 10'd4;
  localparam logic [9:0] WORD_SHIFT = 10'd5;
  localparam logic [9:0] WORD_EMPTY = 10'd6;
  localparam logic [9:0] WORD_COMMAND = 10'd7;
  localparam logic [9:0] WORD_STATUS = 10'd8;
  localparam logic [9:0] WORD_CONFIRM_COUNT = 10'd9;
  localparam logic [9:0] WORD_RESULT_COUNT = 10'd10;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'd11;
  localparam logic [9:0] WORD_HEADER_LO = 10'd12;
  localparam logic [9:0] WORD_HEADER_HI = 10'd13;
  localparam logic [9:0] WORD_PAYLOAD_LO = 10'd14;
  localparam logic [9:0] WORD_PAYLOAD_HI = 10'd15;
  localparam logic [9:0] WORD_SEARCH_CYCLES = 10'd64;
  localparam logic [9:0] WORD_SEARCH_SAMPLES = 10'd65;
  localparam logic [9:0] WORD_CANDIDATES = 10'd66;

  localparam logic [3:0] LAYER_REVISION = 4'd3;

  // revision
  logic [3:0]  metal_revision;
  logic [31:0] identity;

  for (genvar n = 0; n < 4; n++) begin : g_metal_revision
    metal_revision_bit u_bit (
      .level (metal_revision[n])
    );
  end

  assign identity = {16'h534C, metal_revision, LAYER_REVISION, 8'(BIN_LANES)};

  // writes
  logic byte0;
  logic byte1;

  assign byte0 = write_enable & write_strobe[0];
  assign byte1 = write_enable & write_strobe[1];
  assign write_error = (write_word == WORD_ID) || (write_word > WORD_COMMAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      window_period <= 8'd160;
      window_length <= 4'd3;
      search_threshold <= 16'h2000;
      search_shift <= 4'd0;
      empty_windows <= 4'd3;
      clear_status_toggle <= 1'b0;
      clear_counters_toggle <= 1'b0;
    end else begin
      if (byte0 && write_word == WORD_CTRL) begin
        ctrl_enable <= write_data[0];
      end
      if (byte0 && write_word == WORD_PERIOD) begin
        window_period <= write_data[7:0];
      end
      if (byte0 && write_word == WORD_LENGTH) begin
        window_length <= write_data[3:0];
      end
      if (byte0 && write_word == WORD_THRESHOLD) begin
        search_threshold[7:0] <= write_data[7:0];
      end
      if (byte1 && write_word == WORD_THRESHOLD) begin
        search_threshold[15:8] <= write_data[15:8];
      end
      if (byte0 && write_word == WORD_SHIFT) begin
        search_shift <= write_data[3:0];
      end
      if (byte0 && write_word == WORD_EMPTY) begin
        empty_windows <= write_data[3:0];
      end
      if (byte0 && write_word == WORD_COMMAND) begin
        clear_status_toggle <= clear_status_toggle ^ write_data[0];
        clear_counters_toggle <= clear_counters_toggle ^ write_data[1];
      end
    end
  end

  // reads
  always_comb begin
    read_error = 1'b0;
    case (read_word)
      WORD_ID: read_data = identity;
      WORD_CTRL: read_data = {31'd0, ctrl_enable};
      WORD_PERIOD: read_data = {24'd0, window_period};
      WORD_LENGTH: read_data = {28'd0, window_length};
      WORD_THRESHOLD: read_data = {16'd0, search_threshold};
      WORD_SHIFT: read_data = {28'd0, search_shift};
      WORD_EMPTY: read_data = {28'd0, empty_windows};
      WORD_COMMAND: read_data = '0;
      WORD_STATUS: read_data = {15'd0, core_in_reset, core_status};
      WORD_CONFIRM_COUNT: read_data = confirm_count;
      WORD_RESULT_COUNT: read_data = result_count;
      WORD_ERROR_COUNT: read_data = error_count;
      WORD_HEADER_LO: read_data = last_header[31:0];
      WORD_HEADER_HI: read_data = last_header[63:32];
      WORD_PAYLOAD_LO: read_data = last_payload[31:0];
      WORD_PAYLOAD_HI: read_data = last_payload[63:32];
      WORD_SEARCH_CYCLES: read_data = search_cycles;
      WORD_SEARCH_SAMPLES: read_data = search_samples;
      WORD_CANDIDATES: read_data = candidate_count;
      default: begin
        read_data = '0;
        read_error = 1'b1;
      end
    endcase
  end

endmodule
