module bfe_bit_bank_ram
  import bfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      write,
  input  logic [BANK_ADDR_BITS-1:0] address,
  input  logic [ENTRY_BITS-1:0]     write_data,
  output logic [ENTRY_BITS-1:0]     read_data
);

  logic [ENTRY_BITS-1:0] macro_data [MACROS_PER_BANK];

  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_macro
    logic selected;
    logic macro_clk;

    if (MACROS_PER_BANK == 1) begin : g_single
      assign selected = 1'b1;
    end else begin : g_split
      assign selected = address[BANK_ADDR_BITS-1 -: $clog2(MACROS_PER_BANK)] == m;
    end

    // the macro's clock runs only in the cycles that access it
    bfe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable & selected),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    fakeram7_256x34 u_macro (
      .clk     (macro_clk),
      .ce_in   (enable & selected),
      .we_in   (write),
      .addr_in (address[7:0]),
      .wd_in   (write_data),
      .rd_out  (macro_data[m])
    );
  end

  if (MACROS_PER_BANK == 1) begin : g_out_single
    assign read_data = macro_data[0];
  end else begin : g_out_split
    // with four lanes a bank spans two macros; the select is taken from the address of the read
    logic [$clog2(MACROS_PER_BANK)-1:0] read_select;

    always_ff @(posedge clk)
      if (enable && !write)
        read_select <= address[BANK_ADDR_BITS-1 -: $clog2(MACROS_PER_BANK)];

    assign read_data = macro_data[read_select];
  end

endmodule
