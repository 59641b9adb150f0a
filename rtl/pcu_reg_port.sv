// ============================================================================
// pcu_reg_port.sv : register port, shadow registers and read data
// ============================================================================

module pcu_reg_port
  import pcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration transfer
  output cfg_t        shadow,
  output cfg_t        reset_values,
  input  logic        commit_ready,
  output logic        commit,
  input  logic        transfer_busy,

  input  logic [31:0] range_culls
);

  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_STATUS      = 14'h0001;
  localparam logic [13:0] ADDR_COMMIT      = 14'h0002;
  localparam logic [13:0] ADDR_FX          = 14'h0004;
  localparam logic [13:0] ADDR_FY          = 14'h0005;
  localparam logic [13:0] ADDR_CX          = 14'h0006;
  localparam logic [13:0] ADDR_CY          = 14'h0007;
  localparam logic [13:0] ADDR_NEAR        = 14'h0008;
  localparam logic [13:0] ADDR_SCREEN      = 14'h0009;
  localparam logic [13:0] ADDR_RANGE_CULLS = 14'h000A;

  localparam logic [31:0] BLOCK_ID    = 32'h5043_5501;
  localparam logic [31:0] RESET_FX    = 32'h4448_0000;
  localparam logic [31:0] RESET_FY    = 32'h4448_0000;
  localparam logic [31:0] RESET_CX    = 32'h4470_0000;
  localparam logic [31:0] RESET_CY    = 32'h4407_0000;
  localparam logic [31:0] RESET_NEAR  = 32'h3E4C_CCCD;
  localparam logic [12:0] RESET_WIDTH  = 13'd1920;
  localparam logic [12:0] RESET_HEIGHT = 13'd1080;

  logic [13:0] word_addr;
  logic        commit_write;
  logic        accept;

  assign word_addr    = reg_addr[15:2];
  assign commit_write = reg_we & (word_addr == ADDR_COMMIT);

  // An ordinary access is acknowledged at the first edge that sees it. A
  // COMMIT waits until the transfer state machine can take it.
  assign accept = reg_req & ~reg_ack & (~commit_write | commit_ready);
  assign commit = accept & commit_write;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  // One clock gate per register, open for a write to it and during reset
  localparam int SHADOWS = 6;

  logic [SHADOWS-1:0] shadow_load;
  logic [SHADOWS-1:0] shadow_clk;

  always_comb begin
    for (int r = 0; r < SHADOWS; r++) begin
      shadow_load[r] = ~rst_n | (accept & reg_we & (word_addr == ADDR_FX + 14'(r)));
    end
  end

  for (genvar r = 0; r < SHADOWS; r++) begin : g_shadow_gate
    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load[r]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[r])
    );
  end

  logic [31:0] shadow_fx;
  logic [31:0] shadow_fy;
  logic [31:0] shadow_cx;
  logic [31:0] shadow_cy;
  logic [31:0] shadow_near;
  logic [12:0] shadow_width;
  logic [12:0] shadow_height;

  always_ff @(posedge shadow_clk[0]) begin
    shadow_fx <= rst_n ? reg_wdata : RESET_FX;
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_fy <= rst_n ? reg_wdata : RESET_FY;
  end

  always_ff @(posedge shadow_clk[2]) begin
    shadow_cx <= rst_n ? reg_wdata : RESET_CX;
  end

  always_ff @(posedge shadow_clk[3]) begin
    shadow_cy <= rst_n ? reg_wdata : RESET_CY;
  end

  always_ff @(posedge shadow_clk[4]) begin
    shadow_near <= rst_n ? reg_wdata : RESET_NEAR;
  end

  always_ff @(posedge shadow_clk[5]) begin
    shadow_width  <= rst_n ? reg_wdata[12:0] : RESET_WIDTH;
    shadow_height <= rst_n ? reg_wdata[28:16] : RESET_HEIGHT;
  end

  assign shadow.fx     = shadow_fx;
  assign shadow.fy     = shadow_fy;
  assign shadow.cx     = shadow_cx;
  assign shadow.cy     = shadow_cy;
  assign shadow.near   = shadow_near;
  assign shadow.width  = shadow_width;
  assign shadow.height = shadow_height;

  assign reset_values.fx     = RESET_FX;
  assign reset_values.fy     = RESET_FY;
  assign reset_values.cx     = RESET_CX;
  assign reset_values.cy     = RESET_CY;
  assign reset_values.near   = RESET_NEAR;
  assign reset_values.width  = RESET_WIDTH;
  assign reset_values.height = RESET_HEIGHT;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (word_addr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_value = {31'd0, transfer_busy};
      end
      ADDR_FX: begin
        read_value = shadow.fx;
      end
      ADDR_FY: begin
        read_value = shadow.fy;
      end
      ADDR_CX: begin
        read_value = shadow.cx;
      end
      ADDR_CY: begin
        read_value = shadow.cy;
      end
      ADDR_NEAR: begin
        read_value = shadow.near;
      end
      ADDR_SCREEN: begin
        read_value = {3'd0, shadow.height, 3'd0, shadow.width};
      end
      ADDR_RANGE_CULLS: begin
        read_value = range_culls;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= accept;
      reg_rdata <= (accept && !reg_we) ? read_value : '0;
    end
  end

endmodule
