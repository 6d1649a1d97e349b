module axi_regs (
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         axi_pin_n,
  input  logic         core_rst_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  output logic         start_req,
  input  logic         start_ack,
  input  logic         done_req,
  output logic         done_ack,
  input  logic         core_busy,
  output logic         cfg_pooled,
  output logic [5:0]   cfg_groups_minus_1,
  output logic [43:0]  cfg_map_height,
  output logic [43:0]  cfg_map_width,
  input  logic [31:0]  count_cycles,
  input  logic [31:0]  count_points,
  input  logic [31:0]  count_boxes
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_MAP_P2 = 10'h004;
  localparam logic [9:0] ADDR_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_POINTS = 10'h009;
  localparam logic [9:0] ADDR_BOXES = 10'h00A;
  localparam logic [9:0] ADDR_ID = 10'h00B;
  localparam logic [31:0] ID_VALUE = 32'h5241_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [10:0] MAP_DEFAULT = 11'd256;
  localparam logic [10:0] MAP_LIMIT = 11'd1024;

  logic        running;
  logic        aw_ready_reg;
  logic        w_ready_reg;
  logic        ar_ready_reg;
  logic        b_valid_reg;
  logic        r_valid_reg;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [9:0]  ar_word;
  logic        write_fire;
  logic        read_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        start_wait;
  logic        start_write;
  logic        start_busy;
  logic        status_done;
  logic        status_ignored;
  logic        irq_enable;
  logic [10:0] write_height;
  logic [10:0] write_width;
  logic [31:0] read_value;

  assign running = rst_n & core_rst_n;

  // The asynchronous reset only gates the pins. The handshakes use the registers, since
  // the domain's own flops are cleared two edges later by the synchronous copy.
  assign s_axi_awready = aw_ready_reg & axi_pin_n;
  assign s_axi_wready = w_ready_reg & axi_pin_n;
  assign s_axi_arready = ar_ready_reg & axi_pin_n;
  assign s_axi_bvalid = b_valid_reg & axi_pin_n;
  assign s_axi_rvalid = r_valid_reg & axi_pin_n;
  assign aw_fire = s_axi_awvalid & aw_ready_reg;
  assign w_fire = s_axi_wvalid & w_ready_reg;
  assign ar_fire = s_axi_arvalid & ar_ready_reg;

  // write address and data holding
  assign write_fire = aw_held & w_held & ~b_valid_reg & ~start_wait;
  assign aw_held_next = (aw_held & ~write_fire) | aw_fire;
  assign w_held_next = (w_held & ~write_fire) | w_fire;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_ready_reg <= 1'b0;
      w_ready_reg <= 1'b0;
      aw_word <= '0;
      w_data <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      aw_ready_reg <= running & ~aw_held_next;
      w_ready_reg <= running & ~w_held_next;
      if (aw_fire) begin
        aw_word <= s_axi_awaddr[11:2];
      end
      if (w_fire) begin
        w_data <= s_axi_wdata;
      end
    end
  end

  // start decision
  assign start_busy = core_busy | start_req | start_ack;
  assign start_write = write_fire & (aw_word == ADDR_CTRL) & w_data[0];

  // map sizes are clamped as written
  always_comb begin
    write_height = w_data[10:0];
    if (write_height == 11'd0) begin
      write_height = 11'd1;
    end else if (write_height > MAP_LIMIT) begin
      write_height = MAP_LIMIT;
    end
    write_width = w_data[26:16];
    if (write_width == 11'd0) begin
      write_width = 11'd1;
    end else if (write_width > MAP_LIMIT) begin
      write_width = MAP_LIMIT;
    end
  end

  // configuration registers
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      cfg_pooled <= 1'b0;
      cfg_groups_minus_1 <= '0;
      irq_enable <= 1'b0;
      cfg_map_height <= {4{MAP_DEFAULT}};
      cfg_map_width <= {4{MAP_DEFAULT}};
    end else if (write_fire) begin
      if (aw_word == ADDR_CONFIG) begin
        cfg_pooled <= w_data[0];
        cfg_groups_minus_1 <= w_data[13:8];
      end
      if (aw_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= w_data[0];
      end
      for (int level = 0; level < 4; level++) begin
        if (aw_word == ADDR_MAP_P2 + 10'(level)) begin
          cfg_map_height[11*level +: 11] <= write_height;
          cfg_map_width[11*level +: 11] <= write_width;
        end
      end
    end
  end

  // start transfer and write response
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      start_wait <= 1'b0;
      b_valid_reg <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (b_valid_reg && s_axi_bready) begin
        b_valid_reg <= 1'b0;
      end
      if (start_wait) begin
        if (!core_rst_n) begin
          start_req <= 1'b0;
          start_wait <= 1'b0;
          b_valid_reg <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else if (start_ack) begin
          start_req <= 1'b0;
          start_wait <= 1'b0;
          b_valid_reg <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
        end
      end else if (write_fire) begin
        if (start_write && !core_rst_n) begin
          b_valid_reg <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else if (start_write && !start_busy) begin
          start_req <= 1'b1;
          start_wait <= 1'b1;
        end else begin
          b_valid_reg <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
        end
      end
    end
  end

  // done transfer, status and interrupt
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      done_ack <= 1'b0;
      status_done <= 1'b0;
      status_ignored <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_fire && aw_word == ADDR_STATUS) begin
        if (w_data[1]) begin
          status_done <= 1'b0;
        end
        if (w_data[2]) begin
          status_ignored <= 1'b0;
        end
      end
      if (start_write && core_rst_n && start_busy) begin
        status_ignored <= 1'b1;
      end
      if (!core_rst_n) begin
        done_ack <= 1'b0;
      end else if (done_req && !done_ack) begin
        done_ack <= 1'b1;
        status_done <= 1'b1;
      end else if (!done_req) begin
        done_ack <= 1'b0;
      end
      irq <= status_done & irq_enable;
    end
  end

  // read channel
  assign read_fire = ar_held & ~r_valid_reg;
  assign ar_held_next = (ar_held & ~read_fire) | ar_fire;

  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_STATUS: read_value = {29'd0, status_ignored, status_done, core_busy};
      ADDR_CONFIG: read_value = {18'd0, cfg_groups_minus_1, 7'd0, cfg_pooled};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      ADDR_CYCLES: read_value = count_cycles;
      ADDR_POINTS: read_value = count_points;
      ADDR_BOXES: read_value = count_boxes;
      ADDR_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
    for (int level = 0; level < 4; level++) begin
      if (ar_word == ADDR_MAP_P2 + 10'(level)) begin
        read_value = {5'd0, cfg_map_width[11*level +: 11], 5'd0, cfg_map_height[11*level +: 11]};
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      ar_ready_reg <= 1'b0;
      ar_word <= '0;
      r_valid_reg <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      ar_held <= ar_held_next;
      ar_ready_reg <= running & ~ar_held_next;
      if (ar_fire) begin
        ar_word <= s_axi_araddr[11:2];
      end
      if (r_valid_reg && s_axi_rready) begin
        r_valid_reg <= 1'b0;
      end
      if (read_fire) begin
        r_valid_reg <= 1'b1;
        s_axi_rdata <= read_value;
      end
    end
  end

  assign s_axi_rresp = RESP_OKAY;

endmodule
