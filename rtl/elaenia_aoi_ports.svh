  // clock, resets, test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // live pixels
  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,

  // reference
  input  logic [63:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  input  logic        s_ref_tlast,
  input  logic        s_ref_tuser,
  output logic        s_ref_tready,

  // defect records
  output logic [63:0] m_def_tdata,
  output logic        m_def_tvalid,
  output logic        m_def_tlast,
  input  logic        m_def_tready,

  // registers, on clk_ctl
  input  logic        s_csr_awvalid,
  output logic        s_csr_awready,
  input  logic [7:0]  s_csr_awaddr,
  input  logic        s_csr_wvalid,
  output logic        s_csr_wready,
  input  logic [31:0] s_csr_wdata,
  input  logic [3:0]  s_csr_wstrb,
  output logic        s_csr_bvalid,
  input  logic        s_csr_bready,
  output logic [1:0]  s_csr_bresp,
  input  logic        s_csr_arvalid,
  output logic        s_csr_arready,
  input  logic [7:0]  s_csr_araddr,
  output logic        s_csr_rvalid,
  input  logic        s_csr_rready,
  output logic [31:0] s_csr_rdata,
  output logic [1:0]  s_csr_rresp,

  // control phase
  output logic        ctl_phase
