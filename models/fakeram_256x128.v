// Simulation model of the kit macro fakeram_256x128, in which a write replaces the word
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
