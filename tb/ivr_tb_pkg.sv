package ivr_tb_pkg;

  localparam int LUMA_TAPS [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1}
  };

  localparam int CHROMA_TAPS [8][4] = '{
    '{ 0, 64,  0,  0},
    '{-2, 58, 10, -2},
    '{-4, 54, 16, -2},
    '{-6, 46, 28, -4},
    '{-4, 36, 36, -4},
    '{-4, 28, 46, -6},
    '{-2, 16, 54, -4},
    '{-2, 10, 58, -2}
  };

  localparam int STREAM_BEATS = 384;

  typedef struct packed {
    logic [127:0] data;
    logic [18:0] user;
    logic last;
  } beat_t;

  // base picture and current view are hashes, so nothing is stored
  int unsigned content_seed = 32'h2545_f491;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] h;
    h = value ^ (value >> 33);
    h = h * 64'hff51_afd7_ed55_8ccd;
    h = h ^ (h >> 33);
    h = h * 64'hc4ce_b9fe_1a85_ec53;
    h = h ^ (h >> 33);
    return h;
  endfunction

  function automatic logic [7:0] base_byte(logic [39:0] address);
    logic [63:0] h;
    h = mix({content_seed, 32'h0} ^ {24'h0, address});
    return h[7:0];
  endfunction

  function automatic logic [127:0] base_beat(logic [39:0] address);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = base_byte(address + 40'(i));
    end
    return data;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  class ivr_tb_config;
    int width;
    int height;
    logic [39:0] luma_base;
    logic [39:0] cb_base;
    logic [39:0] cr_base;
    int luma_stride;
    int chroma_stride;

    // planes follow each other from a random 64-byte aligned start, each stride padded a little
    function new(int width, int height);
      int columns;
      logic [39:0] start;
      logic [39:0] luma_size;
      logic [39:0] chroma_size;
      this.width = width;
      this.height = height;
      columns = (width + 63) / 64;
      luma_stride = 64 * (columns + int'($urandom_range(0, 2)));
      chroma_stride = 32 * (columns + int'($urandom_range(0, 2)));
      luma_size = 40'(luma_stride) * 40'(height);
      chroma_size = 40'(chroma_stride) * 40'(height / 2);
      start = {8'($urandom_range(0, 8'hf0)), 26'($urandom), 6'h0};
      luma_base = start;
      cb_base = luma_base + luma_size + 40'(64 * $urandom_range(0, 16));
      cr_base = cb_base + chroma_size + 40'(32 * $urandom_range(0, 16));
    endfunction

    function int ctu_rows();
      return (height + 63) / 64;
    endfunction

    function int line_columns();
      return (width + 63) / 64;
    endfunction

    function int luma_sample(int x, int y);
      logic [39:0] address;
      x = clamp(x, 0, width - 1);
      y = clamp(y, 0, height - 1);
      address = luma_base + 40'(y) * 40'(luma_stride) + 40'(x);
      return int'(base_byte(address));
    endfunction

    function int chroma_sample(int plane, int x, int y);
      logic [39:0] address;
      x = clamp(x, 0, width / 2 - 1);
      y = clamp(y, 0, height / 2 - 1);
      address = (plane == 1 ? cb_base : cr_base) + 40'(y) * 40'(chroma_stride) + 40'(x);
      return int'(base_byte(address));
    endfunction

    // an AR of exactly one row of one line of one plane, or plane -1
    function void decode(logic [39:0] address, int length, output int plane, output int row,
                         output int column);
      logic [39:0] offset;
      int stride;
      int bytes;
      plane = -1;
      row = 0;
      column = 0;
      if (length == 3 && address >= luma_base) begin
        offset = address - luma_base;
        if (offset < 40'(luma_stride) * 40'(height) && offset % 40'(luma_stride) % 64 == 0) begin
          row = int'(offset / 40'(luma_stride));
          column = int'(offset % 40'(luma_stride) / 64);
          if (column < line_columns()) plane = 0;
        end
        return;
      end
      if (length != 1) return;
      for (int p = 1; p <= 2; p++) begin
        logic [39:0] base;
        base = p == 1 ? cb_base : cr_base;
        stride = chroma_stride;
        bytes = stride * (height / 2);
        if (address >= base && address - base < 40'(bytes)) begin
          offset = address - base;
          if (offset % 40'(stride) % 32 == 0) begin
            row = int'(offset / 40'(stride));
            column = int'(offset % 40'(stride) / 32);
            if (column < line_columns()) plane = p;
          end
          return;
        end
      end
    endfunction

    function string describe();
      return $sformatf("%0dx%0d luma %h/%0d cb %h cr %h/%0d", width, height, luma_base,
                       luma_stride, cb_base, cr_base, chroma_stride);
    endfunction
  endclass

  class ivr_tb_tile;
    int uid;
    int tile_x;
    int tile_y;
    int layer;
    int picture;
    int count;
    int dvx [4];
    int dvy [4];
    logic [13:0] reserved;
    int style;
    int tlast_beat;
    ivr_tb_config config_set;
    beat_t beats [$];
    bit needed [int];
    int beats_out;
    longint accept_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;

    function new(int uid);
      this.uid = uid;
      tile_x = 0;
      tile_y = 0;
      layer = 0;
      picture = 0;
      count = 1;
      for (int c = 0; c < 4; c++) begin
        dvx[c] = int'($urandom_range(0, 16383)) - 8192;
        dvy[c] = int'($urandom_range(0, 1023)) - 512;
      end
      reserved = 14'($urandom);
      style = 0;
      tlast_beat = STREAM_BEATS;
      beats_out = 0;
      accept_cycle = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function logic [127:0] command_word();
      logic [127:0] word;
      word = '0;
      for (int c = 0; c < 4; c++) begin
        word[24*c +: 14] = 14'(dvx[c]);
        word[24*c + 14 +: 10] = 10'(dvy[c]);
      end
      word[101:96] = 6'(tile_x);
      word[107:102] = 6'(tile_y);
      word[109:108] = 2'(layer);
      word[111:110] = 2'(picture);
      word[113:112] = 2'(count - 1);
      word[127:114] = reserved;
      return word;
    endfunction

    function int current_sample(int plane, int x, int y);
      logic [63:0] h;
      h = mix({32'(uid), 8'(plane), 8'(x), 8'(y), 8'h5a} ^ {32'h0, content_seed});
      case (style)
        1: return 255;
        2: return 0;
        3: return 120 + int'(h[3:0]);
        default: return int'(h[7:0]);
      endcase
    endfunction

    // luma rows 0..63 at four beats a row, then Cb and Cr rows 0..31 at two beats a row
    function logic [127:0] stream_word(int beat);
      logic [127:0] word;
      int plane;
      int row;
      int part;
      if (beat < 256) begin
        plane = 0;
        row = beat / 4;
        part = beat % 4;
      end else begin
        plane = beat < 320 ? 1 : 2;
        row = (beat - (plane == 1 ? 256 : 320)) / 2;
        part = beat % 2;
      end
      for (int i = 0; i < 16; i++) begin
        word[8*i +: 8] = 8'(current_sample(plane, 16 * part + i, row));
      end
      return word;
    endfunction

    function int layer_read();
      return layer == 3 ? 2 : layer;
    endfunction

    function string describe();
      string text;
      text = $sformatf("tile %0d (%0d,%0d) layer %0d picture %0d", uid, tile_x, tile_y, layer,
                       picture);
      for (int c = 0; c < count; c++) begin
        text = {text, $sformatf(" [%0d,%0d]", dvx[c], dvy[c])};
      end
      return text;
    endfunction
  endclass

  class ivr_tb_model;
    static int luma_pred [4][64][64];
    static int chroma_pred [4][2][32][32];
    static int window [71][71];
    static int vertical [64][71];

    static function int round_clip(int sum);
      return clamp((sum + 2048) >>> 12, 0, 255);
    endfunction

    static function void predict_luma(ivr_tb_config cfg, int candidate, int tile_x, int tile_y,
                                      int dvx, int dvy);
      int x0;
      int y0;
      int fx;
      int fy;
      int sum;
      x0 = 64 * tile_x + (dvx >>> 2) - 3;
      y0 = 64 * tile_y + (dvy >>> 2) - 3;
      fx = dvx & 3;
      fy = dvy & 3;
      for (int r = 0; r < 71; r++) begin
        for (int col = 0; col < 71; col++) begin
          window[r][col] = cfg.luma_sample(x0 + col, y0 + r);
        end
      end
      for (int y = 0; y < 64; y++) begin
        for (int col = 0; col < 71; col++) begin
          sum = 0;
          for (int k = 0; k < 8; k++) sum += LUMA_TAPS[fy][k] * window[y + k][col];
          vertical[y][col] = sum;
        end
      end
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          sum = 0;
          for (int k = 0; k < 8; k++) sum += LUMA_TAPS[fx][k] * vertical[y][x + k];
          luma_pred[candidate][y][x] = round_clip(sum);
        end
      end
    endfunction

    static function void predict_chroma(ivr_tb_config cfg, int candidate, int plane, int tile_x,
                                        int tile_y, int dvx, int dvy);
      int x0;
      int y0;
      int fx;
      int fy;
      int sum;
      x0 = 32 * tile_x + (dvx >>> 3) - 1;
      y0 = 32 * tile_y + (dvy >>> 3) - 1;
      fx = dvx & 7;
      fy = dvy & 7;
      for (int r = 0; r < 35; r++) begin
        for (int col = 0; col < 35; col++) begin
          window[r][col] = cfg.chroma_sample(plane, x0 + col, y0 + r);
        end
      end
      for (int y = 0; y < 32; y++) begin
        for (int col = 0; col < 35; col++) begin
          sum = 0;
          for (int k = 0; k < 4; k++) sum += CHROMA_TAPS[fy][k] * window[y + k][col];
          vertical[y][col] = sum;
        end
      end
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          sum = 0;
          for (int k = 0; k < 4; k++) sum += CHROMA_TAPS[fx][k] * vertical[y][x + k];
          chroma_pred[candidate][plane - 1][y][x] = round_clip(sum);
        end
      end
    endfunction

    static function void add_strip(ivr_tb_tile tile, int candidate, int plane, int strip,
                                   bit last_strip);
      int rows;
      int sad;
      int residual;
      int pred;
      beat_t beat;
      rows = plane == 0 ? 64 : 32;
      sad = 0;
      for (int row = 0; row < rows; row++) begin
        beat = '0;
        for (int i = 0; i < 8; i++) begin
          pred = plane == 0 ? luma_pred[candidate][row][8 * strip + i]
                            : chroma_pred[candidate][plane - 1][row][8 * strip + i];
          residual = tile.current_sample(plane, 8 * strip + i, row) - pred;
          beat.data[16*i +: 16] = 16'(residual);
          sad += residual < 0 ? -residual : residual;
        end
        beat.user[2:1] = 2'(candidate);
        beat.user[4:3] = 2'(plane);
        if (row % 8 == 7) begin
          beat.user[0] = 1'b1;
          beat.user[18:5] = 14'(sad);
          sad = 0;
        end
        beat.last = last_strip && row == rows - 1;
        tile.beats.push_back(beat);
      end
    endfunction

    // strip positions outermost, candidates inside, luma strip then chroma strip
    static function void expect_tile(ivr_tb_tile tile, ivr_tb_config cfg);
      tile.config_set = cfg;
      tile.beats.delete();
      for (int c = 0; c < tile.count; c++) begin
        predict_luma(cfg, c, tile.tile_x, tile.tile_y, tile.dvx[c], tile.dvy[c]);
        predict_chroma(cfg, c, 1, tile.tile_x, tile.tile_y, tile.dvx[c], tile.dvy[c]);
        predict_chroma(cfg, c, 2, tile.tile_x, tile.tile_y, tile.dvx[c], tile.dvy[c]);
      end
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < tile.count; c++) begin
          add_strip(tile, c, 0, s, 1'b0);
          add_strip(tile, c, s < 4 ? 1 : 2, s % 4, s == 7 && c == tile.count - 1);
        end
      end
      find_lines(tile, cfg);
    endfunction

    static function int line_key(int column, int line_row);
      return column * 1024 + line_row;
    endfunction

    // every line that a strip window of the tile touches, after clamping to the picture
    static function void find_lines(ivr_tb_tile tile, ivr_tb_config cfg);
      int x_low;
      int x_high;
      int y_low;
      int y_high;
      tile.needed.delete();
      for (int c = 0; c < tile.count; c++) begin
        x_low = clamp(64 * tile.tile_x + (tile.dvx[c] >>> 2) - 3, 0, cfg.width - 1) / 64;
        x_high = clamp(64 * tile.tile_x + (tile.dvx[c] >>> 2) + 67, 0, cfg.width - 1) / 64;
        y_low = clamp(64 * tile.tile_y + (tile.dvy[c] >>> 2) - 3, 0, cfg.height - 1) / 8;
        y_high = clamp(64 * tile.tile_y + (tile.dvy[c] >>> 2) + 67, 0, cfg.height - 1) / 8;
        for (int cx = x_low; cx <= x_high; cx++) begin
          for (int ry = y_low; ry <= y_high; ry++) tile.needed[line_key(cx, ry)] = 1'b1;
        end
        x_low = clamp(32 * tile.tile_x + (tile.dvx[c] >>> 3) - 1, 0, cfg.width / 2 - 1) / 32;
        x_high = clamp(32 * tile.tile_x + (tile.dvx[c] >>> 3) + 33, 0, cfg.width / 2 - 1) / 32;
        y_low = clamp(32 * tile.tile_y + (tile.dvy[c] >>> 3) - 1, 0, cfg.height / 2 - 1) / 4;
        y_high = clamp(32 * tile.tile_y + (tile.dvy[c] >>> 3) + 33, 0, cfg.height / 2 - 1) / 4;
        for (int cx = x_low; cx <= x_high; cx++) begin
          for (int ry = y_low; ry <= y_high; ry++) tile.needed[line_key(cx, ry)] = 1'b1;
        end
      end
    endfunction
  endclass

endpackage
