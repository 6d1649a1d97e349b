module reset_sync #(
  parameter bit SYNC_COPY = 1'b1
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic pin_n,
  output logic sync_n
);

  logic [1:0] pin_stage;
  logic [1:0] sync_stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      pin_stage <= 2'b00;
    end else begin
      pin_stage <= {pin_stage[0], 1'b1};
    end
  end

  // fully synchronous copy for the rest of the domain
  if (SYNC_COPY) begin : gen_sync
    always_ff @(posedge clk) begin
      sync_stage <= {sync_stage[0], pin_stage[1]};
    end
  end else begin : gen_no_sync
    assign sync_stage = pin_stage;
  end

  assign pin_n = test_mode ? rst_pin_n : pin_stage[1];
  assign sync_n = test_mode ? rst_pin_n : sync_stage[1];

endmodule
