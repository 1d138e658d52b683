// =============================================================================
// l1_return.sv  Bank return and load completion registers
// =============================================================================
module l1_return
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load_return,
  input  logic                    from_staging,
  input  logic [WARP_W-1:0]       load_warp,
  input  logic [REG_W-1:0]        load_reg,
  input  logic [LINE_BITS-1:0]    bank_data,
  input  logic [LINE_BITS-1:0]    staged_data,

  output logic                    ret_valid,
  output logic [WARP_W-1:0]       ret_warp,
  output logic [REG_W-1:0]        ret_reg,
  output logic [LINE_BITS-1:0]    ret_data,

  output logic                    cpl_load_valid,
  output logic [WARP_W-1:0]       cpl_load_warp,
  output logic [REG_W-1:0]        cpl_load_reg
);

  // Line return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_warp  <= '0;
      ret_reg   <= '0;
      ret_data  <= '0;
    end else begin
      ret_valid <= load_return;
      if (load_return) begin
        ret_warp <= load_warp;
        ret_reg  <= load_reg;
        ret_data <= from_staging ? staged_data : bank_data;
      end
    end
  end

  // Completions
  // These are kept apart from the return registers because they leave on the
  // spine edge, while the return registers sit in the bank channels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_load_valid <= 1'b0;
      cpl_load_warp  <= '0;
      cpl_load_reg   <= '0;
    end else begin
      cpl_load_valid <= load_return;
      if (load_return) begin
        cpl_load_warp <= load_warp;
        cpl_load_reg  <= load_reg;
      end
    end
  end

endmodule
