module search_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        decide,
  input  logic [15:0] metric,
  input  logic        root,
  input  logic [3:0]  lane,
  input  logic [23:0] start_index,
  input  logic [15:0] threshold,
  input  logic        check_pass,
  input  logic [15:0] repeat_metric,
  output logic        check_active,
  output logic        check_root,
  output logic [3:0]  check_lane,
  output logic        candidate_valid,
  output logic        confirm_valid,
  output logic        confirm_root,
  output logic [3:0]  confirm_lane,
  output logic [23:0] confirm_index,
  output logic [15:0] confirm_metric
);

  localparam int BLOCKERS = 8;
  localparam int SPAN = 64;

  // evaluated windows since the flush, modulo 256
  logic [7:0] position;

  // blocker list, strictly decreasing
  logic        blocker_valid [BLOCKERS];
  logic [15:0] blocker_value [BLOCKERS];
  logic [7:0]  blocker_position [BLOCKERS];

  // tentative candidate
  logic        tentative_valid;
  logic [15:0] tentative_metric;
  logic        tentative_root;
  logic [3:0]  tentative_lane;
  logic [23:0] tentative_index;
  logic [7:0]  tentative_position;

  // candidates waiting for their repeat check, 0 the oldest
  logic        pending_valid [2];
  logic [15:0] pending_metric [2];
  logic        pending_root [2];
  logic [3:0]  pending_lane [2];
  logic [23:0] pending_index [2];
  logic [7:0]  pending_position [2];

  // confirmed candidate of largest score, emitted 256 windows after the first
  logic        held_valid;
  logic [16:0] held_score;
  logic [15:0] held_metric;
  logic        held_root;
  logic [3:0]  held_lane;
  logic [23:0] held_index;
  logic [7:0]  held_position;

  // state flags, registered because decisions are at least 56 cycles apart
  logic [7:0] head_distance;
  logic       head_last;
  logic       expire;
  logic       tentative_due;
  logic       held_due;

  assign head_distance = position - pending_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_active <= 1'b0;
      head_last <= 1'b0;
      expire <= 1'b0;
      tentative_due <= 1'b0;
      held_due <= 1'b0;
    end else begin
      check_active <= pending_valid[0] && head_distance >= 8'd136 && head_distance <= 8'd138;
      head_last <= pending_valid[0] && head_distance == 8'd138;
      expire <= blocker_valid[0] && 8'(position - blocker_position[0]) > 8'(SPAN);
      tentative_due <= tentative_valid && 8'(position - tentative_position) == 8'(SPAN);
      held_due <= held_valid && position == held_position;
    end
  end

  // repeat check of the oldest candidate
  logic confirm;
  logic retire;

  assign check_root = pending_root[0];
  assign check_lane = pending_lane[0];
  assign confirm = check_active && check_pass;
  assign retire = confirm || head_last;

  // confirmation hold; the position wraps back to the held one 256 windows later
  logic [16:0] score;
  logic        take;

  assign score = 17'(pending_metric[0]) + 17'(repeat_metric);
  assign take = confirm && (!held_valid || score > held_score);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (flush) begin
      held_valid <= 1'b0;
    end else if (decide) begin
      held_valid <= !held_due && (held_valid || take);
    end
  end

  always_ff @(posedge clk) begin
    if (decide && take) begin
      held_score <= score;
      held_metric <= pending_metric[0];
      held_root <= pending_root[0];
      held_lane <= pending_lane[0];
      held_index <= pending_index[0];
    end
    if (decide && confirm && !held_valid) begin
      held_position <= position;
    end
  end

  // blockers after the oldest has left
  logic        shifted_valid [BLOCKERS];
  logic [15:0] shifted_value [BLOCKERS];
  logic [7:0]  shifted_position [BLOCKERS];

  always_comb begin
    for (int n = 0; n < BLOCKERS - 1; n++) begin
      shifted_valid[n] = expire ? blocker_valid[n + 1] : blocker_valid[n];
      shifted_value[n] = expire ? blocker_value[n + 1] : blocker_value[n];
      shifted_position[n] = expire ? blocker_position[n + 1] : blocker_position[n];
    end
    shifted_valid[BLOCKERS - 1] = !expire && blocker_valid[BLOCKERS - 1];
    shifted_value[BLOCKERS - 1] = blocker_value[BLOCKERS - 1];
    shifted_position[BLOCKERS - 1] = blocker_position[BLOCKERS - 1];
  end

  // candidate decision
  logic above;
  logic accept;
  logic emit;

  assign above = metric >= threshold;
  assign accept = above && (!shifted_valid[0] || metric > shifted_value[0]);
  assign emit = !accept && tentative_due;

  // blocker update
  logic keep [BLOCKERS];
  logic insert [BLOCKERS];
  logic full;

  always_comb begin
    for (int n = 0; n < BLOCKERS; n++) begin
      keep[n] = shifted_valid[n] && (!above || shifted_value[n] > metric);
    end
    insert[0] = above && !keep[0];
    for (int n = 1; n < BLOCKERS; n++) begin
      insert[n] = above && keep[n - 1] && !keep[n];
    end
  end

  assign full = keep[BLOCKERS - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < BLOCKERS; n++) begin
        blocker_valid[n] <= 1'b0;
      end
    end else if (flush) begin
      for (int n = 0; n < BLOCKERS; n++) begin
        blocker_valid[n] <= 1'b0;
      end
    end else if (decide) begin
      for (int n = 0; n < BLOCKERS; n++) begin
        blocker_valid[n] <= keep[n] || insert[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      for (int n = 0; n < BLOCKERS; n++) begin
        if (keep[n] && above && full && n == BLOCKERS - 1) begin
          blocker_value[n] <= shifted_value[n];
          blocker_position[n] <= position;
        end else if (keep[n]) begin
          blocker_value[n] <= shifted_value[n];
          blocker_position[n] <= shifted_position[n];
        end else begin
          blocker_value[n] <= metric;
          blocker_position[n] <= position;
        end
      end
    end
  end

  // tentative candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      tentative_valid <= 1'b0;
    end else if (flush) begin
      position <= '0;
      tentative_valid <= 1'b0;
    end else if (decide) begin
      position <= position + 8'd1;
      if (accept) begin
        tentative_valid <= 1'b1;
      end else if (emit) begin
        tentative_valid <= 1'b0;
      end
    end
  end

  // the queue takes a decision one cycle late, which is safe as decisions are
  // at least 56 cycles apart and an emitted candidate stays in the tentative
  // registers, so the metric comparisons no longer reach the queue
  logic queue_update;
  logic queue_retire;
  logic queue_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_update <= 1'b0;
      queue_retire <= 1'b0;
      queue_emit <= 1'b0;
    end else begin
      queue_update <= decide && !flush;
      queue_retire <= retire;
      queue_emit <= emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
    end else if (flush) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
    end else if (queue_update) begin
      if (queue_retire) begin
        pending_valid[0] <= pending_valid[1] || queue_emit;
        pending_valid[1] <= pending_valid[1] && queue_emit;
      end else if (queue_emit) begin
        pending_valid[0] <= 1'b1;
        pending_valid[1] <= pending_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && accept) begin
      tentative_metric <= metric;
      tentative_root <= root;
      tentative_lane <= lane;
      tentative_index <= start_index;
      tentative_position <= position;
    end
  end

  // queue shift and push
  logic [1:0] push_slot;

  always_comb begin
    if (queue_retire) begin
      push_slot = pending_valid[1] ? 2'd1 : 2'd0;
    end else begin
      push_slot = pending_valid[0] ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_update) begin
      if (queue_retire) begin
        pending_metric[0] <= pending_metric[1];
        pending_root[0] <= pending_root[1];
        pending_lane[0] <= pending_lane[1];
        pending_index[0] <= pending_index[1];
        pending_position[0] <= pending_position[1];
      end
      for (int n = 0; n < 2; n++) begin
        if (queue_emit && push_slot == 2'(n)) begin
          pending_metric[n] <= tentative_metric;
          pending_root[n] <= tentative_root;
          pending_lane[n] <= tentative_lane;
          pending_index[n] <= tentative_index;
          pending_position[n] <= tentative_position;
        end
      end
    end
  end

  // ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      confirm_valid <= 1'b0;
      confirm_root <= 1'b0;
      confirm_lane <= '0;
      confirm_index <= '0;
      confirm_metric <= '0;
    end else begin
      candidate_valid <= decide && emit && !flush;
      confirm_valid <= decide && held_due && !flush;
      if (decide && held_due && !flush) begin
        confirm_root <= take ? pending_root[0] : held_root;
        confirm_lane <= take ? pending_lane[0] : held_lane;
        confirm_index <= take ? pending_index[0] : held_index;
        confirm_metric <= take ? pending_metric[0] : held_metric;
      end
    end
  end

  // two candidates are always more than 64 windows apart, so two entries suffice
  pending_overflow : assert property (@(posedge clk)
    !(queue_update && queue_emit && !queue_retire && pending_valid[1]))
    else $error("search: a third candidate while two wait for their repeat check");

endmodule
