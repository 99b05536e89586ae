// Register file macro model

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_register;

  assign rdata_out = read_register;

  // Read, held while ren_in is low
  // A write to the read address at the same edge gives X, because the macro does not define that case.
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        read_register <= 64'bx;
      else
        read_register <= memory[raddr_in];
    end

  // Write under the bit mask
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
