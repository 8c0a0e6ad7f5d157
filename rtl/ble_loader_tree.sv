module ble_loader_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [6:0]  write_block,
  input  logic [13:0] write_value,
  input  logic        search,
  input  logic [1:0]  quarter,
  input  logic        mask,
  input  logic [6:0]  mask_block,
  input  logic [6:0]  read_block,
  output logic [5:0]  read_value,
  output logic [7:0]  best_key,
  output logic [6:0]  best_block
);

  // block minimum: key [13:6], group in block [5:4], stream [3:0]
  logic [13:0] minimum [128];
  logic [13:0] next_value;

  logic [7:0]  leaf_key [32];
  logic [31:0] leaf_mask;

  logic [7:0]  level1_key [16];
  logic        level1_pick [16];
  logic [7:0]  level2_key [8];
  logic        level2_pick [8];
  logic [1:0]  level2_index [8];
  logic [7:0]  level3_key [4];
  logic        level3_pick [4];
  logic [2:0]  level3_index [4];

  logic [7:0]  stage_key [4];
  logic [2:0]  stage_index [4];
  logic [1:0]  stage_quarter;
  logic        stage_valid;

  logic [7:0]  level4_key [2];
  logic        level4_pick [2];
  logic [3:0]  level4_index [2];
  logic        level5_pick;
  logic [7:0]  level5_key;
  logic [4:0]  level5_index;
  logic        take;

  logic stage_gclk;
  logic best_gclk;

  // block minima
  assign next_value = clear ? {8'hff, 6'd0} : write_value;

  for (genvar block = 0; block < 128; block++) begin : g_block
    logic        enable;
    logic        gclk;
    logic [13:0] value;

    assign enable = clear || (write && write_block == 7'(block));

    ble_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= next_value;
    end

    assign minimum[block] = value;
  end

  assign read_value = minimum[read_block][5:0];

  // one quarter of the blocks per cycle
  always_comb begin
    for (int leaf = 0; leaf < 32; leaf++) begin
      leaf_key[leaf] = minimum[{quarter, 5'(leaf)}][13:6];
      leaf_mask[leaf] = mask && mask_block == {quarter, 5'(leaf)};
    end
  end

  // the masked block always loses its first compare, so it never leaves level 1
  always_comb begin
    for (int node = 0; node < 16; node++) begin
      level1_pick[node] = leaf_mask[2*node] || (!leaf_mask[2*node+1] && leaf_key[2*node+1] < leaf_key[2*node]);
      level1_key[node] = level1_pick[node] ? leaf_key[2*node+1] : leaf_key[2*node];
    end
    for (int node = 0; node < 8; node++) begin
      level2_pick[node] = level1_key[2*node+1] < level1_key[2*node];
      level2_key[node] = level2_pick[node] ? level1_key[2*node+1] : level1_key[2*node];
      level2_index[node] = level2_pick[node] ? {1'b1, level1_pick[2*node+1]} : {1'b0, level1_pick[2*node]};
    end
    for (int node = 0; node < 4; node++) begin
      level3_pick[node] = level2_key[2*node+1] < level2_key[2*node];
      level3_key[node] = level3_pick[node] ? level2_key[2*node+1] : level2_key[2*node];
      level3_index[node] = level3_pick[node] ? {1'b1, level2_index[2*node+1]} : {1'b0, level2_index[2*node]};
    end
  end

  ble_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (search),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_key <= level3_key;
    stage_index <= level3_index;
    stage_quarter <= quarter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= search;
    end
  end

  // last two levels and the running minimum over the quarters
  always_comb begin
    for (int node = 0; node < 2; node++) begin
      level4_pick[node] = stage_key[2*node+1] < stage_key[2*node];
      level4_key[node] = level4_pick[node] ? stage_key[2*node+1] : stage_key[2*node];
      level4_index[node] = level4_pick[node] ? {1'b1, stage_index[2*node+1]} : {1'b0, stage_index[2*node]};
    end
    level5_pick = level4_key[1] < level4_key[0];
    level5_key = level5_pick ? level4_key[1] : level4_key[0];
    level5_index = level5_pick ? {1'b1, level4_index[1]} : {1'b0, level4_index[0]};
  end

  // an earlier quarter keeps a tie, so the lowest block wins
  assign take = stage_valid && (stage_quarter == 2'd0 || level5_key < best_key);

  ble_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (best_gclk)
  );

  always_ff @(posedge best_gclk) begin
    best_key <= level5_key;
    best_block <= {stage_quarter, level5_index};
  end

endmodule
