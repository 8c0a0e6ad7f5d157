module ble_loader_key (
  input  logic         adding,
  input  logic         chosen,
  input  logic [3:0]   load,
  input  logic [7:0]   snr,
  input  logic [7:0]   margin,
  input  logic [9:0]   level_bias,
  input  logic         notched,
  input  logic [143:0] cfg_inc,
  input  logic [143:0] cfg_req,
  output logic [7:0]   key,
  output logic [10:0]  level
);

  logic [3:0]  cost_index;
  logic [3:0]  level_index;
  logic [8:0]  cost;
  logic [8:0]  requirement;
  logic [10:0] offset;
  logic        valid;

  // a removal costs INC[b - 1], an adding INC[b]; the chosen stream is keyed at its new load
  always_comb begin
    if (adding) begin
      cost_index = chosen ? load + 4'd1 : load;
    end else begin
      cost_index = chosen ? load - 4'd2 : load - 4'd1;
    end
  end

  assign level_index = cost_index + 4'd1;
  assign cost = cfg_inc[9*cost_index +: 9];
  assign requirement = cfg_req[9*level_index +: 9];

  // snr - cost - m for a removal, cost + m - snr for an adding
  assign offset = ({2'd0, cost} ^ {11{!adding}}) + ({3'd0, margin} ^ {11{!adding}}) + ({3'd0, snr} ^ {11{adding}}) + (adding ? 11'd1 : 11'd2);

  // x of the load in the initial pass, x(b + 1) - lim when adding
  assign level = {2'd0, requirement} + {level_bias[9], level_bias} - {3'd0, snr};

  // index 15 is load 0 for a removal and load 15 for an adding, both without a key
  always_comb begin
    if (adding) begin
      valid = cost_index != 4'd15 && !notched && !(|level && !level[10]);
    end else begin
      valid = cost_index != 4'd15;
    end
    if (!valid) begin
      key = 8'hff;
    end else if ($signed(offset) < -11'sd128) begin
      key = 8'd0;
    end else if ($signed(offset) > 11'sd126) begin
      key = 8'd254;
    end else begin
      key = offset[7:0] ^ 8'h80;
    end
  end

endmodule
