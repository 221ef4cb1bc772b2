// Ports of doradito_bits that both netlist testbenches drive alike
logic         mclk = 1'b0;
logic         uclk = 1'b0;
logic         hclk = 1'b0;
logic         tclk = 1'b0;

logic         mesh_req_valid = 1'b0;
logic         mesh_req_opcode = 1'b0;
logic [41:0]  mesh_req_addr = '0;
logic [7:0]   mesh_req_id = '0;
logic [255:0] mesh_req_data = '0;
logic         mesh_req_last = 1'b0;
wire          mesh_req_credit;

wire          mesh_rsp_valid;
wire          mesh_rsp_opcode;
wire  [7:0]   mesh_rsp_id;
wire  [255:0] mesh_rsp_data;
wire          mesh_rsp_last;
wire          mesh_rsp_poison;
logic         mesh_rsp_credit = 1'b0;

logic         mesh_fill_valid = 1'b0;
logic [3:0]   mesh_fill_id = '0;
logic [255:0] mesh_fill_data = '0;
logic         mesh_fill_last = 1'b0;
logic         mesh_fill_poison = 1'b0;
wire          mesh_fill_credit;

wire          mesh_mrq_valid;
wire          mesh_mrq_opcode;
wire  [41:0]  mesh_mrq_addr;
wire  [3:0]   mesh_mrq_id;
wire  [255:0] mesh_mrq_data;
wire          mesh_mrq_last;
wire          mesh_mrq_poison;
logic         mesh_mrq_credit = 1'b0;

wire  [2:0]   dfi_cmd;
wire  [3:0]   dfi_bank;
wire  [7:0]   dfi_address;
wire  [255:0] dfi_wrdata;
wire  [31:0]  dfi_wrdata_ecc;
wire          dfi_wrdata_en;
wire          dfi_rddata_en;
logic [255:0] dfi_rddata = '0;
logic [31:0]  dfi_rddata_ecc = '0;
logic         dfi_rddata_valid = 1'b0;

logic         ahb_hsel = 1'b0;
logic [11:0]  ahb_haddr = '0;
logic [1:0]   ahb_htrans = 2'd0;
logic         ahb_hwrite = 1'b0;
logic [2:0]   ahb_hsize = 3'd2;
logic [31:0]  ahb_hwdata = '0;
logic         ahb_hready = 1'b1;
wire          ahb_hreadyout;
wire  [31:0]  ahb_hrdata;
wire          ahb_hresp;
wire          err_irq;

logic [31:0]  scan_in = '0;
wire  [31:0]  scan_out;
logic         test_mode = 1'b0;
logic         test_double_pulse = 1'b0;
