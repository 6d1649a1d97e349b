logic clk = 1'b0;
logic aclk = 1'b0;
logic rst_n = 1'b1;
logic aresetn = 1'b1;

logic box_valid;
logic box_ready;
logic [63:0] box_data;
logic box_last;

logic fill_req_valid;
logic fill_req_ready;
logic [1:0] fill_req_level;
logic [9:0] fill_req_row;
logic [9:0] fill_req_col;
logic [5:0] fill_req_rows;
logic [4:0] fill_req_quads;
logic [5:0] fill_req_group;
logic fill_valid;
logic fill_ready;
logic [127:0] fill_data;
logic fill_last;

logic res_valid;
logic res_ready;
logic [127:0] res_data;
logic [3:0] res_keep;
logic [7:0] res_box;
logic [5:0] res_group;
logic [7:0] res_bin;
logic res_last;

logic s_axi_awvalid;
logic s_axi_awready;
logic [11:0] s_axi_awaddr;
logic [2:0] s_axi_awprot;
logic s_axi_wvalid;
logic s_axi_wready;
logic [31:0] s_axi_wdata;
logic [3:0] s_axi_wstrb;
logic s_axi_bvalid;
logic s_axi_bready;
logic [1:0] s_axi_bresp;
logic s_axi_arvalid;
logic s_axi_arready;
logic [11:0] s_axi_araddr;
logic [2:0] s_axi_arprot;
logic s_axi_rvalid;
logic s_axi_rready;
logic [31:0] s_axi_rdata;
logic [1:0] s_axi_rresp;
logic irq;

logic test_mode = 1'b1;
logic [CHAINS-1:0] scan_in = '0;
logic [CHAINS-1:0] scan_out;

// functional inputs, packed in one order for both benches
localparam int INPUT_BITS = 269;
logic [INPUT_BITS-1:0] inputs = '0;
assign {box_valid, box_data, box_last, fill_req_ready, fill_valid, fill_data, fill_last, res_ready,
        s_axi_awvalid, s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
        s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_arprot, s_axi_rready} = inputs;

anvil_rae dut (.*);
