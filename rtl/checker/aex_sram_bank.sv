// Bank row store on one 128x64 register file, every bit written on a write.
module aex_sram_bank
  import aex_pkg::*;
(
  input  logic                read_clk,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [63:0]         read_data,
  input  logic                write_clk,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [63:0]         write_data
);

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_row),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_row),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
