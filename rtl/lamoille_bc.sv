// Four-aperture PPM beam combiner.
module lamoille_bc (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic         rst_n,

  input  logic [63:0]  ap0_tdata,
  input  logic         ap0_tvalid,
  input  logic         ap0_tuser,
  input  logic [63:0]  ap1_tdata,
  input  logic         ap1_tvalid,
  input  logic         ap1_tuser,
  input  logic [63:0]  ap2_tdata,
  input  logic         ap2_tvalid,
  input  logic         ap2_tuser,
  input  logic [63:0]  ap3_tdata,
  input  logic         ap3_tvalid,
  input  logic         ap3_tuser,

  output logic [159:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tuser,

  input  logic         aclk,
  input  logic         aresetn,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
