`timescale 1ns/1ps

package anvil_rae_tb_pkg;

  // register map
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_CONFIG     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_MAP_P2     = 12'h010;
  localparam logic [11:0] REG_CYCLES     = 12'h020;
  localparam logic [11:0] REG_POINTS     = 12'h024;
  localparam logic [11:0] REG_BOXES      = 12'h028;
  localparam logic [11:0] REG_ID         = 12'h02C;

  localparam logic [31:0] ID_VALUE       = 32'h5241_0001;
  localparam logic [31:0] MAP_RESET      = 32'h0100_0100;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_START_IGNORED = 2;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // case files
  localparam int MAX_BOXES = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FILL_REQUESTS = 4096;

  // a line of NAME.fill.hex is this struct in bits [38:0] with bit 39 clear
  typedef struct packed {
    logic [1:0] level;
    logic [9:0] row;
    logic [9:0] col;
    logic [5:0] rows;
    logic [4:0] quads;
    logic [5:0] group;
  } fill_request_t;

  // feature value of the DMA model, as the reference model defines it
  function automatic logic [7:0] feature(input int unsigned level, input int unsigned row,
                                         input int unsigned col, input int unsigned channel);
    logic [31:0] h;
    h = level * 32'h9E37_79B1 + row * 32'h85EB_CA77 + col * 32'hC2B2_AE3D + channel * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // map register field with its limits applied
  function automatic int unsigned map_extent(input logic [10:0] field);
    if (field == 0)
      return 1;
    if (field > 1024)
      return 1024;
    return field;
  endfunction

  function automatic logic [127:0] fill_beat_data(input fill_request_t request, input int unsigned map_width,
                                             input int unsigned beat);
    logic [127:0] data;
    int unsigned row;
    int unsigned col;
    row = request.row + beat / request.quads;
    data = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      col = request.col + 4 * (beat % request.quads) + pixel;
      if (col < map_width)
        for (int channel = 0; channel < 4; channel++)
          data[32 * pixel + 8 * channel +: 8] = feature(request.level, row, col, 4 * request.group + channel);
    end
    return data;
  endfunction

  // xorshift32, one state per stream so that streams do not disturb each other
  function automatic int unsigned next_random(input int unsigned state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
