module read_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_req_valid,
  input  logic [4*LANES-1:0]    lane_req_bank,
  input  logic [8*LANES-1:0]    lane_req_addr,
  output logic [LANES-1:0]      lane_credit,
  output logic [LANES-1:0]      lane_word_valid,
  output logic [32*LANES-1:0]   lane_word_data,
  input  logic [15:0]           claim,
  output logic [15:0]           bank_read_valid,
  output logic [127:0]          bank_read_addr,
  input  logic [511:0]          bank_read_data
);

  // retry slots: the oldest request of each lane competes, so a lane is
  // granted in issue order
  logic [LANES-1:0]   candidate_valid;
  logic [15:0]        candidate_banks [LANES];
  logic [3:0]         candidate_bank [LANES];
  logic [7:0]         candidate_addr [LANES];
  logic [LANES-1:0]   granted;

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_slot
    logic        head_valid;
    logic        tail_valid;
    logic [11:0] head;
    logic [15:0] head_banks;
    logic [11:0] tail;
    logic [11:0] incoming;
    logic [15:0] incoming_banks;
    logic [11:0] refill;
    logic [15:0] refill_banks;

    // the head bank is also kept decoded, so that the arbiters see a
    // register bit rather than a compare behind the slot state
    assign incoming = {lane_req_bank[4 * lane +: 4], lane_req_addr[8 * lane +: 8]};
    assign incoming_banks = lane_req_valid[lane] ? (16'd1 << lane_req_bank[4 * lane +: 4]) : 16'd0;
    assign candidate_valid[lane] = head_valid || lane_req_valid[lane];
    assign candidate_banks[lane] = head_valid ? head_banks : incoming_banks;
    assign candidate_bank[lane] = head_valid ? head[11:8] : incoming[11:8];
    assign candidate_addr[lane] = head_valid ? head[7:0] : incoming[7:0];

    // next head when the current one leaves or the slot is empty
    assign refill = tail_valid ? tail : incoming;
    assign refill_banks = tail_valid ? (16'd1 << tail[11:8]) : incoming_banks;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        head_valid <= tail_valid || (head_valid && lane_req_valid[lane])
                   || (!granted[lane] && (head_valid || lane_req_valid[lane]));
        tail_valid <= (tail_valid && !granted[lane])
                   || (head_valid && !tail_valid && lane_req_valid[lane] && !granted[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!head_valid || granted[lane]) begin
        head <= refill;
        head_banks <= refill_banks;
      end
      if (!tail_valid) begin
        tail <= incoming;
      end
    end

    // a lane holds two credits, so its slot never takes a third request
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(lane_req_valid[lane] && tail_valid));
        assert (!(tail_valid && !head_valid));
      end
    end
  end

  // bank arbiters, round robin over the lanes; a bank being filled grants none
  logic [LANES-1:0] grant [16];

  for (genvar bank = 0; bank < 16; bank++) begin : gen_arbiter
    logic [LANES-1:0] request;
    logic [LANES-1:0] above_last;
    logic [LANES-1:0] masked;
    logic [7:0]       addr;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
      assign request[lane] = candidate_banks[lane][bank] && !claim[bank];
    end

    // both searches run side by side, the one above the last grant wins
    assign masked = request & above_last;
    assign grant[bank] = lowest(masked) | (lowest(request) & {LANES{masked == '0}});

    // pointer moves past the granted lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last <= '0;
      end else if (request != '0) begin
        above_last <= lanes_above(grant[bank]);
      end
    end

    always_comb begin
      addr = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        addr = addr | ({8{grant[bank][lane]}} & candidate_addr[lane]);
      end
    end

    // grant register and bank address at the centre
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read_valid[bank] <= 1'b0;
      end else begin
        bank_read_valid[bank] <= (request != '0);
      end
    end

    always_ff @(posedge clk) begin
      bank_read_addr[8 * bank +: 8] <= addr;
    end
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 16; bank++) begin
      granted = granted | grant[bank];
    end
  end

  // credits back through a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= granted;
    end
  end

  // return path: grant, bank register, macro output, return register
  logic [LANES-1:0] return_valid [3];
  logic [3:0]       return_bank [3][LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[0] <= '0;
      return_valid[1] <= '0;
      return_valid[2] <= '0;
      lane_word_valid <= '0;
    end else begin
      return_valid[0] <= granted;
      return_valid[1] <= return_valid[0];
      return_valid[2] <= return_valid[1];
      lane_word_valid <= return_valid[2];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_return
    always_ff @(posedge clk) begin
      return_bank[0][lane] <= candidate_bank[lane];
      return_bank[1][lane] <= return_bank[0][lane];
      return_bank[2][lane] <= return_bank[1][lane];
    end

    always_ff @(posedge clk) begin
      lane_word_data[32 * lane +: 32] <= bank_read_data[32 * return_bank[2][lane] +: 32];
    end
  end

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] requests);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane - 1] | requests[lane - 1];
    end
    lowest = requests & ~below;
  endfunction

  function automatic logic [LANES-1:0] lanes_above(input logic [LANES-1:0] one_hot);
    lanes_above[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      lanes_above[lane] = lanes_above[lane - 1] | one_hot[lane - 1];
    end
  endfunction

endmodule
