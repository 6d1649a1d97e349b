module bank_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  read_valid,
  input  logic [127:0] read_addr,
  input  logic [15:0]  write_enable,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [511:0] read_data
);

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    logic       enable_q;
    logic       write_q;
    logic [7:0] addr_q;
    logic [31:0] data_q;

    // address and enable registers beside the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= read_valid[bank] || write_enable[bank];
        write_q <= write_enable[bank];
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= write_enable[bank] ? write_addr : read_addr[8 * bank +: 8];
      data_q <= write_data[32 * (bank % 4) +: 32];
    end

    sram_256x32 u_bank (
      .clk     (clk),
      .ce_in   (enable_q),
      .we_in   (write_q),
      .addr_in (addr_q),
      .wd_in   (data_q),
      .rd_out  (read_data[32 * bank +: 32])
    );

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(read_valid[bank] && write_enable[bank]));
      end
    end
  end

endmodule
