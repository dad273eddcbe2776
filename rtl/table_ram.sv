// ---------------------------------------------------------------------------
// table_ram.sv    Single-port table SRAM with register access
// ---------------------------------------------------------------------------

module table_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] read_data
);

  logic       chip_enable;
  logic       write_enable;
  logic [7:0] address;

  // Port select, table access first
  assign chip_enable  = table_enable | read_enable;
  assign write_enable = table_enable & table_write;
  assign address      = table_enable ? table_address : read_address;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (table_write_data),
    .rd_out  (read_data)
  );

endmodule
