module ble_sram_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csb,
  input  logic        web,
  input  logic        wmask,
  input  logic [9:0]  addr,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic [7:0] macro_dout;
  logic        read_issued;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // read data leaves the macro after the falling edge, so it is captured here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= !csb && web;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

endmodule
