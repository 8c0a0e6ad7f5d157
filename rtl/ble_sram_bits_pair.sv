module ble_sram_bits_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  csb,
  input  logic [3:0]  web,
  input  logic [39:0] addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [3:0]  selected;
  logic [9:0]  bank_addr;
  logic [9:0]  selected_addr [4];
  logic        access;
  logic        write;
  logic        half;
  logic [8:0]  word;
  logic [3:0]  byte_write;
  logic [31:0] macro_dout [2];
  logic [3:0]  read_issued;
  logic        read_half;

  // request of the four banks
  // Every writer drives one address to all the banks it selects, so the
  // selected addresses are ORed together. Old row a of bank b is byte b of
  // word a/2 in macro a mod 2.
  assign selected = ~csb;
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign selected_addr[bank] = selected[bank] ? addr[10*bank +: 10] : 10'd0;
  end
  assign bank_addr  = selected_addr[0] | selected_addr[1] | selected_addr[2] | selected_addr[3];
  assign access     = |selected;
  assign write      = |(selected & ~web);
  assign half       = bank_addr[0];
  assign word       = bank_addr[9:1];
  assign byte_write = selected & ~web;

  // one row and one direction a cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) selected[bank] |-> addr[10*bank +: 10] == bank_addr && web[bank] == !write);
  end

  // carriers 0 to 3 of each group
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_0 (
    .clk0   (clk),
    .csb0   (!(access && !half)),
    .web0   (!write),
    .wmask0 (byte_write),
    .addr0  (word),
    .din0   (din),
    .dout0  (macro_dout[0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // carriers 4 to 7 of each group
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_1 (
    .clk0   (clk),
    .csb0   (!(access && half)),
    .web0   (!write),
    .wmask0 (byte_write),
    .addr0  (word),
    .din0   (din),
    .dout0  (macro_dout[1]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // read data leaves the macro after the falling edge, so it is captured here,
  // each bank's byte only when that bank was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 4'd0;
    end else begin
      read_issued <= selected & web;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_half <= half;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_issued[bank]) begin
        dout[8*bank +: 8] <= macro_dout[read_half][8*bank +: 8];
      end
    end
  end

endmodule
