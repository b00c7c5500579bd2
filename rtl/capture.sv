module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_en,
  input  logic        dec_valid,
  input  logic [23:0] dec_index,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,
  input  logic        freeze_arm,
  input  logic [23:0] freeze_last,
  input  logic        freeze_release,
  output logic        frozen,
  output logic        stored_valid,
  output logic [23:0] stored_index,
  output logic [23:0] store_start,
  output logic        store_restart,
  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  // store
  logic        store;
  logic        run_broken;
  logic        run_continues;
  logic        run_full;
  logic [3:0]  write_select;
  logic [8:0]  write_word;
  logic [31:0] write_data;

  assign store = dec_valid & ~frozen;
  // the next stored sample starts a new run and becomes store_start
  assign store_restart = run_broken;
  assign run_continues = stored_valid & ~run_broken & (dec_index == stored_index + 24'd1);
  // the run fills all 2048 words, so its next sample overwrites store_start
  assign run_full = (stored_index - store_start) == 24'd2047;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      stored_valid <= 1'b0;
      stored_index <= '0;
      store_start <= '0;
      run_broken <= 1'b1;
      frozen <= 1'b0;
    end else begin
      write_select <= store ? (4'b0001 << dec_index[10:9]) : 4'b0000;

      if (store) begin
        stored_valid <= 1'b1;
        stored_index <= dec_index;
      end

      // store_start is the oldest index that the store holds
      if (store && !run_continues) begin
        store_start <= dec_index;
      end else if (store && run_full) begin
        store_start <= store_start + 24'd1;
      end

      if (freeze_release) begin
        run_broken <= 1'b1;
      end else if (store) begin
        run_broken <= 1'b0;
      end

      if (freeze_release) begin
        frozen <= 1'b0;
      end else if (store && freeze_arm && dec_index == freeze_last) begin
        frozen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_word <= dec_index[8:0];
      write_data <= {dec_i, dec_q};
    end
  end

  // read port, where a write to the same SRAM wins
  logic [1:0]  read_bank;
  logic [3:0]  read_select;
  logic        read_held;
  logic [1:0]  read_bank_held;
  logic [1:0]  read_bank_late;
  logic        read_late;
  logic [31:0] sram_data [4];
  logic [31:0] pin_data [4];

  assign read_bank = rd_addr[10:9];
  assign rd_gnt = rd_req & ~write_select[read_bank];
  assign read_select = rd_gnt ? (4'b0001 << read_bank) : 4'b0000;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_512x32 u_sram (
      .clk        (clk),
      .region_en  (region_en),
      .select     (write_select[bank] | read_select[bank]),
      .write      (write_select[bank]),
      .address    (write_select[bank] ? write_word : rd_addr[8:0]),
      .write_data (write_data),
      .read_data  (sram_data[bank])
    );

    // read register at the macro pins
    always_ff @(posedge clk) begin
      pin_data[bank] <= sram_data[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_late <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_held <= rd_gnt;
      read_late <= read_held;
      rd_valid <= read_late;
    end
  end

  // second register at the channel mouth
  always_ff @(posedge clk) begin
    read_bank_held <= read_bank;
    read_bank_late <= read_bank_held;
    if (read_late) begin
      rd_data <= pin_data[read_bank_late];
    end
  end

endmodule
