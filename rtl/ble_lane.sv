module ble_lane (
  input  logic               clk,
  input  logic        [3:0]  entry,
  input  logic        [18:0] p11,
  input  logic signed [19:0] delta,
  input  logic signed [27:0] delta150,
  input  logic signed [29:0] delta874,
  input  logic signed [19:0] qr,
  input  logic signed [29:0] qr724,
  input  logic signed [19:0] qi,
  input  logic signed [29:0] qi724,
  input  logic        [20:0] t16,
  output logic        [10:0] la,
  output logic        [10:0] ld,
  output logic        [11:0] metric
);

  function automatic logic [6:0] tlog(input logic [5:0] m);
    case (m)
      6'd0:  tlog = 7'd1;
      6'd1:  tlog = 7'd2;
      6'd2:  tlog = 7'd4;
      6'd3:  tlog = 7'd5;
      6'd4:  tlog = 7'd6;
      6'd5:  tlog = 7'd8;
      6'd6:  tlog = 7'd9;
      6'd7:  tlog = 7'd10;
      6'd8:  tlog = 7'd12;
      6'd9:  tlog = 7'd13;
      6'd10: tlog = 7'd14;
      6'd11: tlog = 7'd15;
      6'd12: tlog = 7'd16;
      6'd13: tlog = 7'd18;
      6'd14: tlog = 7'd19;
      6'd15: tlog = 7'd20;
      6'd16: tlog = 7'd21;
      6'd17: tlog = 7'd22;
      6'd18: tlog = 7'd23;
      6'd19: tlog = 7'd25;
      6'd20: tlog = 7'd26;
      6'd21: tlog = 7'd27;
      6'd22: tlog = 7'd28;
      6'd23: tlog = 7'd29;
      6'd24: tlog = 7'd30;
      6'd25: tlog = 7'd31;
      6'd26: tlog = 7'd32;
      6'd27: tlog = 7'd33;
      6'd28: tlog = 7'd34;
      6'd29: tlog = 7'd35;
      6'd30: tlog = 7'd36;
      6'd31: tlog = 7'd37;
      6'd32: tlog = 7'd38;
      6'd33: tlog = 7'd39;
      6'd34: tlog = 7'd40;
      6'd35: tlog = 7'd41;
      6'd36: tlog = 7'd42;
      6'd37: tlog = 7'd43;
      6'd38: tlog = 7'd43;
      6'd39: tlog = 7'd44;
      6'd40: tlog = 7'd45;
      6'd41: tlog = 7'd46;
      6'd42: tlog = 7'd47;
      6'd43: tlog = 7'd48;
      6'd44: tlog = 7'd49;
      6'd45: tlog = 7'd50;
      6'd46: tlog = 7'd50;
      6'd47: tlog = 7'd51;
      6'd48: tlog = 7'd52;
      6'd49: tlog = 7'd53;
      6'd50: tlog = 7'd54;
      6'd51: tlog = 7'd55;
      6'd52: tlog = 7'd55;
      6'd53: tlog = 7'd56;
      6'd54: tlog = 7'd57;
      6'd55: tlog = 7'd58;
      6'd56: tlog = 7'd58;
      6'd57: tlog = 7'd59;
      6'd58: tlog = 7'd60;
      6'd59: tlog = 7'd61;
      6'd60: tlog = 7'd61;
      6'd61: tlog = 7'd62;
      6'd62: tlog = 7'd63;
      default: tlog = 7'd64;
    endcase
  endfunction

  // codebook coefficients: ss from the rotation angle, kr and ki from the phase
  logic [1:0] kr_select;
  logic       kr_negative;
  logic [1:0] ki_select;

  always_comb begin
    kr_select   = 2'd0;
    kr_negative = 1'b0;
    ki_select   = 2'd0;
    if (entry[3:2] != 2'd0) begin
      case (entry[1:0])
        2'd0: begin
          kr_select = (entry[3:2] == 2'd2) ? 2'd3 : 2'd2;
        end
        2'd1: begin
          kr_select = (entry[3:2] == 2'd2) ? 2'd2 : 2'd1;
          ki_select = (entry[3:2] == 2'd2) ? 2'd2 : 2'd1;
        end
        2'd2: begin
          ki_select = (entry[3:2] == 2'd2) ? 2'd3 : 2'd2;
        end
        default: begin
          kr_select   = (entry[3:2] == 2'd2) ? 2'd2 : 2'd1;
          kr_negative = 1'b1;
          ki_select   = (entry[3:2] == 2'd2) ? 2'd2 : 2'd1;
        end
      endcase
    end
  end

  logic signed [31:0] ss_term;
  logic signed [31:0] kr_term;
  logic signed [31:0] ki_term;

  always_comb begin
    case (entry[3:2])
      2'd0:    ss_term = '0;
      2'd1:    ss_term = 32'(delta150);
      2'd2:    ss_term = 32'(delta) <<< 9;
      default: ss_term = 32'(delta874);
    endcase
    case (kr_select)
      2'd0:    kr_term = '0;
      2'd1:    kr_term = 32'(qr) <<< 9;
      2'd2:    kr_term = 32'(qr724);
      default: kr_term = 32'(qr) <<< 10;
    endcase
    case (ki_select)
      2'd0:    ki_term = '0;
      2'd1:    ki_term = 32'(qi) <<< 9;
      2'd2:    ki_term = 32'(qi724);
      default: ki_term = 32'(qi) <<< 10;
    endcase
  end

  // stage 1: diagonal term without the real coupling
  logic signed [31:0] partial;
  logic signed [31:0] coupling;
  logic               coupling_negative;

  always_ff @(posedge clk) begin
    partial           <= $signed({3'b000, p11, 10'd0}) + ss_term - ki_term;
    coupling          <= kr_term;
    coupling_negative <= kr_negative;
  end

  // stage 2: A >>> 10
  logic signed [31:0] a_full;
  logic signed [21:0] a_raw;

  assign a_full = coupling_negative ? partial - coupling : partial + coupling;

  always_ff @(posedge clk) begin
    a_raw <= 22'(a_full >>> 10);
  end

  // stage 3: clamp to [0, T] and add 16; t16 arrives here, two cycles after the operands
  logic signed [23:0] d_raw16;
  logic               a_negative;
  logic               a_over;
  logic        [20:0] x_a;
  logic        [20:0] x_d;

  assign d_raw16    = $signed({3'b000, t16}) - 24'(a_raw);
  assign a_negative = a_raw[21];
  assign a_over     = d_raw16[23] || (d_raw16[22:4] == '0);

  always_ff @(posedge clk) begin
    if (a_negative) begin
      x_a <= 21'd16;
      x_d <= t16;
    end else if (a_over) begin
      x_a <= t16;
      x_d <= 21'd16;
    end else begin
      x_a <= a_raw[20:0] + 21'd16;
      x_d <= d_raw16[20:0];
    end
  end

  // stage 4: leading one and the six bits below it
  logic [4:0] zeros_a;
  logic [4:0] zeros_d;
  logic [4:0] exp_a;
  logic [4:0] exp_d;
  logic [5:0] man_a;
  logic [5:0] man_d;

  always_comb begin
    zeros_a = 5'd20;
    zeros_d = 5'd20;
    for (int i = 0; i < 21; i++) begin
      if (x_a[i]) begin
        zeros_a = 5'(20 - i);
      end
      if (x_d[i]) begin
        zeros_d = 5'(20 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    exp_a <= 5'd20 - zeros_a;
    exp_d <= 5'd20 - zeros_d;
    man_a <= 6'(21'(x_a << zeros_a) >> 14);
    man_d <= 6'(21'(x_d << zeros_d) >> 14);
  end

  // stage 5: table and exponent
  logic [10:0] log_a;
  logic [10:0] log_d;

  always_ff @(posedge clk) begin
    log_a <= {exp_a, 6'd0} + 11'(tlog(man_a));
    log_d <= {exp_d, 6'd0} + 11'(tlog(man_d));
  end

  // stage 6: metric
  always_ff @(posedge clk) begin
    la     <= log_a;
    ld     <= log_d;
    metric <= {1'b0, log_a} + {1'b0, log_d};
  end

endmodule
