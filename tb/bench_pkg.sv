// Reference model and helpers of the faaborg_bin testbench.
package bench_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_SCISSOR     = 12'h008;
  localparam logic [11:0] REG_STRIDE_LOG2 = 12'h00C;
  localparam logic [11:0] REG_LIST_BASE_LO = 12'h010;
  localparam logic [11:0] REG_LIST_BASE_HI = 12'h014;
  localparam logic [11:0] REG_PRIM_COUNT  = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h024;
  localparam logic [11:0] REG_ISSUE_COUNT = 12'h028;
  localparam logic [11:0] REG_STALL_COUNT = 12'h02C;
  localparam logic [11:0] REG_LOST_COUNT  = 12'h030;
  localparam logic [11:0] REG_BEAT_COUNT  = 12'h034;
  localparam logic [11:0] REG_STALE_B_COUNT = 12'h038;
  localparam logic [11:0] REG_PATTERN     = 12'h040;

  localparam logic [31:0] SCISSOR_RESET = 32'h1F1F_0000;
  localparam logic [31:0] PATTERN_RESET = 32'h8080_8080;
  localparam int          STRIDE_RESET  = 10;

  // STATUS BITS
  localparam int STATUS_DONE       = 0;
  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_OVERFLOW   = 2;
  localparam int STATUS_PRIM_ERROR = 3;
  localparam int STATUS_AXI_ERROR  = 4;
  localparam int STATUS_INIT       = 5;

  // CLOCK GATE EVENTS
  bit          gates_armed;    // set by the testbench once reset has acted
  bit          gates_report;   // set at the end of a run, when open gates report themselves
  int unsigned gates_seen;
  int unsigned gates_closed;   // seen with the enable low at a rising edge

  localparam int  NUM_BINS = 1024;
  localparam longint BIN   = 64'sd16384;  // bin edge in units
  localparam longint BLOCK = 64'sd32768;

  // LINK WORD
  function automatic logic [159:0] link_word(input logic [3:0] pattern, input logic [1:0] ptype,
                                             input logic [27:0] prim_id,
                                             input longint v0x, input longint v0y,
                                             input longint v1x, input longint v1y,
                                             input longint v2x, input longint v2y);
    logic [159:0] word;
    word = '0;
    word[20:0]    = v0x[20:0];
    word[41:21]   = v0y[20:0];
    word[62:42]   = v1x[20:0];
    word[83:63]   = v1y[20:0];
    word[104:84]  = v2x[20:0];
    word[125:105] = v2y[20:0];
    word[153:126] = prim_id;
    word[155:154] = ptype;
    word[159:156] = pattern;
    return word;
  endfunction

  function automatic longint coord(input logic [20:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint abs64(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint min64(input longint a, input longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max64(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // Deterministic generator, so that a run repeats whatever the simulator does to $urandom.
  class rng;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in [low, high]
    function longint range(input longint low, input longint high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + longint'(next() % span);
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // SETUP OF ONE PRIMITIVE
  class prim_setup;
    longint a [4];
    longint b [4];
    longint c [4];
    longint p [4];
    int     bx_min, bx_max, by_min, by_max;
    bit     dropped;
    bit     error;
    logic [1:0]  ptype;
    logic [27:0] prim_id;

    function void set_edge(input int index, input longint ea, input longint eb, input longint ec);
      a[index] = ea;
      b[index] = eb;
      c[index] = ec;
    endfunction

    function longint value(input int index, input longint x, input longint y);
      return a[index] * x + b[index] * y + c[index];
    endfunction

    function void line_edges(input longint sx, input longint sy, input longint tx, input longint ty,
                             input longint w);
      longint al, bl, cl, m;
      bit x_major;
      al = sy - ty;
      bl = tx - sx;
      cl = sx * ty - tx * sy;
      x_major = abs64(tx - sx) >= abs64(ty - sy);
      m = x_major ? abs64(bl) : abs64(al);
      set_edge(0, al, bl, cl + m * w);
      set_edge(1, -al, -bl, -cl + m * w);
      if (x_major) begin
        set_edge(2, 1, 0, w - min64(sx, tx));
        set_edge(3, -1, 0, max64(sx, tx) + w);
      end else begin
        set_edge(2, 0, 1, w - min64(sy, ty));
        set_edge(3, 0, -1, max64(sy, ty) + w);
      end
    endfunction

    function void build(input logic [159:0] word, input logic [31:0] pattern, input logic [31:0] scissor);
      longint vx [3];
      longint vy [3];
      longint x_low, x_high, y_low, y_high, size, area, dx, dy;
      longint bx_low, bx_high, by_low, by_high;
      longint x_min, x_max, y_min, y_max;
      int s, t;

      for (int v = 0; v < 3; v++) begin
        vx[v] = coord(word[42*v +: 21]);
        vy[v] = coord(word[42*v + 21 +: 21]);
      end
      prim_id = word[153:126];
      ptype   = word[155:154];
      dropped = 0;
      error   = 0;

      case (ptype)
        2'd0: begin
          set_edge(0, vy[1] - vy[2], vx[2] - vx[1], vx[1] * vy[2] - vx[2] * vy[1]);
          set_edge(1, vy[2] - vy[0], vx[0] - vx[2], vx[2] * vy[0] - vx[0] * vy[2]);
          set_edge(2, vy[0] - vy[1], vx[1] - vx[0], vx[0] * vy[1] - vx[1] * vy[0]);
          set_edge(3, 0, 0, 1);
          area = value(2, vx[2], vy[2]);
          if (area < 0) begin
            for (int e = 0; e < 3; e++)
              set_edge(e, -a[e], -b[e], -c[e]);
          end else if (area == 0) begin
            // zero area: a line of half-width 0 between the extremes of the major axis
            longint key [3];
            bit x_axis;
            x_axis = (max64(vx[0], max64(vx[1], vx[2])) - min64(vx[0], min64(vx[1], vx[2]))) >=
                     (max64(vy[0], max64(vy[1], vy[2])) - min64(vy[0], min64(vy[1], vy[2])));
            for (int v = 0; v < 3; v++)
              key[v] = x_axis ? vx[v] : vy[v];
            s = 0;
            t = 0;
            for (int v = 1; v < 3; v++) begin
              if (key[v] < key[s]) s = v;
              if (key[v] > key[t]) t = v;
            end
            if (key[0] == key[1] && key[1] == key[2]) begin
              s = 0;
              t = 1;
            end
            line_edges(vx[s], vy[s], vx[t], vy[t], 0);
          end
          x_low  = min64(vx[0], min64(vx[1], vx[2]));
          x_high = max64(vx[0], max64(vx[1], vx[2]));
          y_low  = min64(vy[0], min64(vy[1], vy[2]));
          y_high = max64(vy[0], max64(vy[1], vy[2]));
        end
        2'd1: begin
          size = vx[2];
          if (size < 0 || size >= 65536) begin
            dropped = 1;
            error   = 1;
            return;
          end
          line_edges(vx[0], vy[0], vx[1], vy[1], size);
          // the end edges lie w beyond the endpoints, so the minor axis needs 2w
          if (abs64(vx[1] - vx[0]) >= abs64(vy[1] - vy[0])) begin
            x_low  = min64(vx[0], vx[1]) - size;
            x_high = max64(vx[0], vx[1]) + size;
            y_low  = min64(vy[0], vy[1]) - 2 * size;
            y_high = max64(vy[0], vy[1]) + 2 * size;
          end else begin
            x_low  = min64(vx[0], vx[1]) - 2 * size;
            x_high = max64(vx[0], vx[1]) + 2 * size;
            y_low  = min64(vy[0], vy[1]) - size;
            y_high = max64(vy[0], vy[1]) + size;
          end
        end
        2'd2: begin
          size = vx[1];
          if (size < 0 || size >= 65536) begin
            dropped = 1;
            error   = 1;
            return;
          end
          set_edge(0, 1, 0, size - vx[0]);
          set_edge(1, -1, 0, vx[0] + size);
          set_edge(2, 0, 1, size - vy[0]);
          set_edge(3, 0, -1, vy[0] + size);
          x_low  = vx[0] - size;
          x_high = vx[0] + size;
          y_low  = vy[0] - size;
          y_high = vy[0] + size;
        end
        default: begin
          dropped = 1;
          return;
        end
      endcase

      // push-out by the pattern's extreme samples
      x_min = longint'(pattern[7:0]);
      x_max = longint'(pattern[15:8]);
      y_min = longint'(pattern[23:16]);
      y_max = longint'(pattern[31:24]);
      for (int e = 0; e < 4; e++) begin
        dx = a[e] > 0 ? x_max - 256 : x_min;
        dy = b[e] > 0 ? y_max - 256 : y_min;
        p[e] = a[e] * dx + b[e] * dy;
      end

      // box in bins, clipped to the target and the scissor
      bx_low  = x_low >>> 14;
      bx_high = x_high >>> 14;
      by_low  = y_low >>> 14;
      by_high = y_high >>> 14;
      bx_low  = max64(bx_low, max64(longint'(scissor[4:0]), 0));
      by_low  = max64(by_low, max64(longint'(scissor[12:8]), 0));
      bx_high = min64(bx_high, min64(longint'(scissor[20:16]), 31));
      by_high = min64(by_high, min64(longint'(scissor[28:24]), 31));
      if (bx_low > bx_high || by_low > by_high) begin
        dropped = 1;
        return;
      end
      bx_min = int'(bx_low);
      bx_max = int'(bx_high);
      by_min = int'(by_low);
      by_max = int'(by_high);
    endfunction

    // 0 none, 1 partial, 2 full
    function int classify(input int bx, input int by);
      longint x0, y0, e_max, e_min;
      bit all_full;
      if (bx < bx_min || bx > bx_max || by < by_min || by > by_max)
        return 0;
      x0 = longint'(bx) * BIN;
      y0 = longint'(by) * BIN;
      all_full = 1;
      for (int e = 0; e < 4; e++) begin
        e_max = value(e, x0 + (a[e] > 0 ? BIN : 0), y0 + (b[e] > 0 ? BIN : 0));
        e_min = value(e, x0 + (a[e] < 0 ? BIN : 0), y0 + (b[e] < 0 ? BIN : 0));
        if (e_max + p[e] < 0)
          return 0;
        if (!(e_min > 0))
          all_full = 0;
      end
      return all_full ? 2 : 1;
    endfunction

    // blocks that slice s issues for this primitive
    function int walk(input int slice);
      int kx0, kx1, ky0, ky1, c0, r0, issued;
      bit leave;
      longint x, y;
      kx0 = bx_min >> 1;
      kx1 = bx_max >> 1;
      ky0 = by_min >> 1;
      ky1 = by_max >> 1;
      c0 = kx0 + (((slice % 4) - kx0) % 4 + 4) % 4;
      r0 = ky0 + (((slice / 4) - ky0) % 2 + 2) % 2;
      issued = 0;
      if (c0 > kx1 || r0 > ky1)
        return 0;
      for (int r = r0; r <= ky1; r += 2) begin
        for (int col = c0; col <= kx1; col += 4) begin
          issued++;
          leave = col + 4 > kx1;
          for (int e = 0; e < 4; e++) begin
            if (a[e] <= 0) begin
              x = longint'(col) * BLOCK + (a[e] > 0 ? BLOCK : 0);
              y = longint'(r) * BLOCK + (b[e] > 0 ? BLOCK : 0);
              if (value(e, x, y) + p[e] < 0)
                leave = 1;
            end
          end
          if (leave)
            break;
        end
      end
      return issued;
    endfunction
  endclass

  // LISTS, OFFSETS AND THE EXPECTED MEMORY IMAGE
  class bin_model;
    logic [31:0]  pattern [16];
    logic [31:0]  scissor;
    int           stride;
    logic [39:0]  base;

    int           fill [NUM_BINS];        // entries in the open line
    logic [127:0] line [NUM_BINS];
    int           offset [NUM_BINS];
    logic [127:0] image [logic [39:0]];   // beats of the current pass

    bit           overflow;
    bit           prim_error;
    longint       prims;
    longint       drops;
    longint       issues;
    longint       per_slice [8];

    function new();
      reset_registers();
      reset_state();
      clear_counters();
      overflow   = 0;
      prim_error = 0;
    endfunction

    function void reset_registers();
      for (int i = 0; i < 16; i++)
        pattern[i] = PATTERN_RESET;
      scissor = SCISSOR_RESET;
      stride  = STRIDE_RESET;
      base    = '0;
    endfunction

    function void reset_state();
      for (int i = 0; i < NUM_BINS; i++) begin
        fill[i]   = 0;
        line[i]   = '0;
        offset[i] = 0;
      end
      image.delete();
    endfunction

    function void clear_counters();
      prims  = 0;
      drops  = 0;
      issues = 0;
      for (int s = 0; s < 8; s++)
        per_slice[s] = 0;
    endfunction

    function logic [39:0] address(input int bin, input int beat);
      return base + (40'(bin) << stride) + (40'(beat) << 4);
    endfunction

    function void put_line(input int bin, input bit full);
      longint last;
      last = (longint'(1) << (stride - 4)) - 1;
      if (full && offset[bin] == last) begin
        overflow = 1;
      end else begin
        image[address(bin, offset[bin])] = line[bin];
        if (full)
          offset[bin]++;
      end
      fill[bin] = 0;
      line[bin] = '0;
    endfunction

    function void add_setup(input prim_setup setup);
      int coverage;
      logic [31:0] entry;
      prims++;
      if (setup.dropped) begin
        drops++;
        if (setup.error)
          prim_error = 1;
        return;
      end
      for (int s = 0; s < 8; s++) begin
        int blocks;
        blocks = setup.walk(s);
        per_slice[s] += blocks;
        issues += blocks;
      end
      for (int by = setup.by_min; by <= setup.by_max; by++) begin
        for (int bx = setup.bx_min; bx <= setup.bx_max; bx++) begin
          int bin;
          coverage = setup.classify(bx, by);
          if (coverage == 0)
            continue;
          bin = 32 * by + bx;
          entry = {coverage == 2 ? 2'b10 : 2'b01, setup.ptype, setup.prim_id};
          line[bin][32*fill[bin] +: 32] = entry;
          fill[bin]++;
          if (fill[bin] == 4)
            put_line(bin, 1);
        end
      end
    endfunction

    function void add(input logic [159:0] word);
      prim_setup setup;
      setup = new();
      setup.build(word, pattern[word[159:156]], scissor);
      add_setup(setup);
    endfunction

    function void add_with(input logic [159:0] word, input logic [31:0] use_pattern,
                           input logic [31:0] use_scissor);
      prim_setup setup;
      setup = new();
      setup.build(word, use_pattern, use_scissor);
      add_setup(setup);
    endfunction

    // Every bin writes its open line at the current offset, then the offset table is cleared.
    function void flush();
      for (int bin = 0; bin < NUM_BINS; bin++)
        put_line(bin, 0);
      for (int bin = 0; bin < NUM_BINS; bin++)
        offset[bin] = 0;
    endfunction

    function void start_pass();
      image.delete();
    endfunction
  endclass

endpackage
