package dss_model;

  localparam int FRAME_WIDTH = 256;
  localparam int FRAME_HEIGHT = 64;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 64;
  localparam int MAP_LINES = 13;
  localparam int MAP_SAMPLES = 25;
  localparam int GRID_X = 17;
  localparam int GRID_Y = 5;
  localparam int KERNEL_TAPS = 9;
  localparam int SLOTS = 4;
  localparam int SHOT_WORDS = 256;
  localparam int MAX_DOSE = 30;

  // same packing as the core's configuration word, k0 in the low byte
  typedef struct packed {
    logic [3:0]  lane_blank;
    logic [3:0]  lane_mirror;
    logic        blank;
    logic        mirror;
    logic [7:0]  gain;
    logic [15:0] base;
    logic [15:0] numerator;
    logic [7:0]  k4;
    logic [7:0]  k3;
    logic [7:0]  k2;
    logic [7:0]  k1;
    logic [7:0]  k0;
  } config_t;

  typedef logic [15:0] density_map_t [MAP_LINES][MAP_SAMPLES];
  typedef logic [3:0]  coverage_t [FRAME_HEIGHT][FRAME_WIDTH];
  typedef logic [15:0] factor_grid_t [GRID_Y][GRID_X];
  typedef logic [4:0]  dose_t [FRAME_HEIGHT][FRAME_WIDTH];
  typedef logic [63:0] shot_t [SHOT_WORDS];

  function automatic config_t reset_config();
    config_t c;
    c.k0 = 8'd68;
    c.k1 = 8'd56;
    c.k2 = 8'd28;
    c.k3 = 8'd8;
    c.k4 = 8'd2;
    c.numerator = 16'h1000;
    c.base = 16'h1000;
    c.gain = 8'd0;
    c.mirror = 1'b0;
    c.blank = 1'b0;
    c.lane_mirror = 4'd0;
    c.lane_blank = 4'd0;
    return c;
  endfunction

  // w[t] = k[|t - 4|]
  function automatic longint unsigned kernel_weight(config_t c, int t);
    int distance;
    distance = (t < 4) ? 4 - t : t - 4;
    case (distance)
      0: return longint'(c.k0);
      1: return longint'(c.k1);
      2: return longint'(c.k2);
      3: return longint'(c.k3);
      default: return longint'(c.k4);
    endcase
  endfunction

  function automatic longint unsigned clamp16(longint unsigned value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic logic [4:0] beam_dose(logic [3:0] coverage, longint unsigned factor, logic blank);
    longint unsigned dose;
    if (blank)
      return 5'd0;
    dose = (longint'(coverage) * factor + 1024) >> 11;
    return (dose > MAX_DOSE) ? 5'(MAX_DOSE) : 5'(dose);
  endfunction

  // pass 0 is pass A = ceil(d / 2), pass 1 is pass B = floor(d / 2)
  function automatic logic [3:0] pass_value(logic [4:0] dose, int pass);
    return (pass == 0) ? 4'((dose + 5'd1) >> 1) : 4'(dose >> 1);
  endfunction

  // one frame and its map under one configuration; the factors follow the map's
  // configuration and the doses and slots the lanes' one
  class dss_reference;
    coverage_t    coverage;
    density_map_t density;
    config_t      factor_config;
    config_t      lane_config;
    factor_grid_t factor;
    dose_t        dose;
    shot_t        shots [2][LANES];

    // loops run over flat indices, so that the simulator keeps them as loops
    function void compute_factors();
      longint unsigned h [MAP_LINES][GRID_X];
      longint unsigned v;
      longint unsigned sum;
      longint unsigned den;
      int i;
      int k;
      int gy;
      int gx;

      for (int point = 0; point < MAP_LINES * GRID_X; point++) begin
        i = point / GRID_X;
        k = point % GRID_X;
        sum = 0;
        for (int t = 0; t < KERNEL_TAPS; t++)
          sum += kernel_weight(factor_config, t) * longint'(density[i][k + t]);
        h[i][k] = clamp16((sum + 128) >> 8);
      end

      for (int point = 0; point < GRID_Y * GRID_X; point++) begin
        gy = point / GRID_X;
        gx = point % GRID_X;
        sum = 0;
        for (int t = 0; t < KERNEL_TAPS; t++)
          sum += kernel_weight(factor_config, t) * h[gy + t][gx];
        v = clamp16((sum + 128) >> 8);
        den = longint'(factor_config.base) + ((longint'(factor_config.gain) * v) >> 8);
        if (den == 0)
          factor[gy][gx] = 16'hffff;
        else
          factor[gy][gx] = 16'(clamp16((longint'(factor_config.numerator) * 4096) / den));
      end
    endfunction

    // bilinear factor of beam (x, y), unity at 4096
    function longint unsigned interpolated_factor(int x, int y);
      int gx0;
      int gy0;
      longint unsigned fx;
      longint unsigned fy;
      longint unsigned v0;
      longint unsigned v1;
      longint unsigned h;

      gx0 = x >> 4;
      gy0 = y >> 4;
      fx = longint'(x % 16);
      fy = longint'(y % 16);
      v0 = longint'(factor[gy0][gx0]) * (16 - fy) + longint'(factor[gy0 + 1][gx0]) * fy;
      v1 = longint'(factor[gy0][gx0 + 1]) * (16 - fy) + longint'(factor[gy0 + 1][gx0 + 1]) * fy;
      h = v0 * (16 - fx) + v1 * fx;
      return (h + 128) >> 8;
    endfunction

    // a lane is mirrored or blanked by the all-lane bit or by its own
    function void compute_doses();
      int x;
      int y;
      bit blanked [LANES];
      for (int lane = 0; lane < LANES; lane++)
        blanked[lane] = lane_config.blank || lane_config.lane_blank[lane];
      for (int beam = 0; beam < FRAME_HEIGHT * FRAME_WIDTH; beam++) begin
        y = beam / FRAME_WIDTH;
        x = beam % FRAME_WIDTH;
        dose[y][x] = beam_dose(coverage[y][x], interpolated_factor(x, y), blanked[x / LANE_WIDTH]);
      end
    endfunction

    // word 4y + s holds slot s of lane row y, bit i is beam i (63 - i mirrored)
    function void compute_shots();
      int pass;
      int lane;
      int word;
      int i;
      int x;
      logic [3:0] value;
      bit mirrored [LANES];
      for (lane = 0; lane < LANES; lane++)
        mirrored[lane] = lane_config.mirror || lane_config.lane_mirror[lane];
      for (int position = 0; position < 2 * LANES * SHOT_WORDS * LANE_WIDTH; position++) begin
        i = position % LANE_WIDTH;
        word = (position / LANE_WIDTH) % SHOT_WORDS;
        lane = (position / (LANE_WIDTH * SHOT_WORDS)) % LANES;
        pass = position / (LANE_WIDTH * SHOT_WORDS * LANES);
        x = mirrored[lane] ? LANE_WIDTH - 1 - i : i;
        value = pass_value(dose[word / SLOTS][LANE_WIDTH * lane + x], pass);
        shots[pass][lane][word][i] = value[word % SLOTS];
      end
    endfunction

    function void compute();
      compute_factors();
      compute_doses();
      compute_shots();
    endfunction
  endclass

endpackage
