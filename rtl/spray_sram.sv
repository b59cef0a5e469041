// One 128x64 register file, read and written on clk, whole words only
module spray_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
