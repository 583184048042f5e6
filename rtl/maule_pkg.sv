// Maule-TRG constants shared by the units
package maule_pkg;

  localparam int PIXELS = 19;
  localparam int LANES = 4;
  localparam int PAIR_BITS = 16 * PIXELS;

  // pipeline depths
  localparam int PREFILTER_LATENCY = 2;
  localparam int FIT_LATENCY = 12;
  localparam int DELAY_SUM_LATENCY = 5;
  localparam int WARMUP_PAIRS = 64;

  // pixel positions, X in half pitches, Y in rows
  localparam int PIXEL_X [PIXELS] = '{0, 2, 1, -1, -2, -1, 1, 4, 3, 2, 0, -2, -3, -4, -3, -2, 0, 2, 3};
  localparam int PIXEL_Y [PIXELS] = '{0, 0, 1, 1, 0, -1, -1, 0, 1, 2, 2, 2, 1, 0, -1, -2, -2, -2, -1};

  // axis scores: 32 cos(30k) and 32 * 2 sqrt(3) sin(30k)
  localparam int SCORE_C [6] = '{32, 28, 16, 0, -16, -28};
  localparam int SCORE_D [6] = '{0, 55, 96, 111, 96, 55};

  // projection: 64 cos(15a) and 64 sqrt(3) sin(15a)
  localparam int AXIS_CT [12] = '{64, 62, 55, 45, 32, 17, 0, -17, -32, -45, -55, -62};
  localparam int AXIS_ST [12] = '{0, 29, 55, 78, 96, 107, 111, 107, 96, 78, 55, 29};

  // register defaults
  localparam logic [10:0] DEFAULT_PIXEL_THRESHOLD = 11'd100;
  localparam logic [14:0] DEFAULT_PATCH_THRESHOLD = 15'd2000;
  localparam logic [2:0] DEFAULT_SHIFT = 3'd4;
  localparam logic [7:0] DEFAULT_MARGIN = 8'd12;
  localparam logic [7:0] DEFAULT_TRAINING = 8'hA5;

  function automatic logic [7:0] default_gradient(int hypothesis, int count);
    return 8'((2 * hypothesis - count + 1) * 8);
  endfunction

  // hexagon neighbours: axial distance 1
  function automatic bit is_neighbour(int a, int b);
    int dx;
    int dy;
    dx = PIXEL_X[a] - PIXEL_X[b];
    dy = PIXEL_Y[a] - PIXEL_Y[b];
    if (dx < 0) dx = -dx;
    if (dy < 0) dy = -dy;
    return (a != b) && (dy <= 1) && (dx + dy == 2);
  endfunction

  // pixel position along axis a, 3 fraction bits
  function automatic int pixel_projection(int pixel, int axis);
    return (PIXEL_X[pixel] * AXIS_CT[axis] + PIXEL_Y[pixel] * AXIS_ST[axis]) >>> 3;
  endfunction

endpackage
