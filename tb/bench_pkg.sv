// Stream jobs and synthetic scenes for the ivtc testbench
package bench_pkg;

  import ivtc_model_pkg::*;

  typedef enum int {
    FAULT_NONE,
    FAULT_SHORT_LINE,
    FAULT_LONG_LINE,
    FAULT_EARLY_TUSER,
    FAULT_MISSING_TUSER
  } fault_t;

  function automatic string fault_name(fault_t fault);
    case (fault)
      FAULT_SHORT_LINE: return "short line";
      FAULT_LONG_LINE: return "long line";
      FAULT_EARLY_TUSER: return "early tuser";
      FAULT_MISSING_TUSER: return "missing tuser";
      default: return "none";
    endcase
  endfunction

  // Integer hash, so content never depends on the simulator's own seeding
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = mix(seed + 32'h9e3779b9) | 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return next() % limit;
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One field on one stream, with an optional framing fault
  class field_job;
    field_image image;
    int tag;
    int beats_per_line;
    int length;
    fault_t fault;
    int fault_beat;

    function new(field_image image, int tag, fault_t fault = FAULT_NONE, int fault_beat = 0);
      this.image = image;
      this.tag = tag;
      this.fault = fault;
      this.fault_beat = fault_beat;
      beats_per_line = image.width / 4;
      length = image.lines * beats_per_line;
      // An early tuser cuts the field, so the next job's tuser beat follows at once
      if (fault == FAULT_EARLY_TUSER) length = fault_beat;
    endfunction

    function void beat(int index, output bit [31:0] data, output bit user, output bit last);
      int y;
      int group;
      y = index / beats_per_line;
      group = index % beats_per_line;
      for (int k = 0; k < 4; k++) data[8 * k +: 8] = image.pixel[y * image.width + 4 * group + k];
      user = (index == 0) && (fault != FAULT_MISSING_TUSER);
      last = (group == beats_per_line - 1);
      if (fault == FAULT_SHORT_LINE && index == fault_beat) last = 1;
      if (fault == FAULT_LONG_LINE && index == fault_beat) last = 0;
    endfunction
  endclass

  // Smooth random texture sampled at frame positions
  class scene;
    int lattice[64][64];
    int fine[32][32];
    int seed;

    function new(int seed);
      this.seed = seed;
      foreach (lattice[a, b]) lattice[a][b] = mix(seed * 8191 + 64 * a + b) % 200 + 28;
      foreach (fine[a, b]) fine[a][b] = int'(mix(seed * 131071 + 5000 + 32 * a + b) % 41) - 20;
    endfunction

    // Bilinear lattice at 8 pixels by 8 frame lines plus a finer grain, with a
    // flat patch where the texture fades out
    function int texture(int x, int y);
      int gx;
      int gy;
      int fx;
      int fy;
      int top;
      int bottom;
      int value;
      int grain;
      gx = (x >>> 3) & 63;
      gy = (y >>> 3) & 63;
      fx = x & 7;
      fy = y & 7;
      top = lattice[gy][gx] * (8 - fx) + lattice[gy][(gx + 1) & 63] * fx;
      bottom = lattice[(gy + 1) & 63][gx] * (8 - fx) + lattice[(gy + 1) & 63][(gx + 1) & 63] * fx;
      value = (top * (8 - fy) + bottom * fy) >>> 6;
      grain = fine[(y >>> 1) & 31][x & 31];
      value = value + grain;
      if (((x >>> 6) & 7) == 3 && ((y >>> 6) & 3) == 1) value = 128;
      return clamp(value, 0, 255);
    endfunction

    // Field of the frame panned by (pan_x pixels, pan_y frame lines)
    function field_image field(int lines, int width, int parity, int pan_x, int pan_y);
      field_image image;
      image = new(lines, width);
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < width; x++) image.put(y, x, texture(x + pan_x, 2 * y + parity + pan_y));
      return image;
    endfunction

    function field_image flat_field(int lines, int width, int value);
      field_image image;
      image = new(lines, width);
      foreach (image.pixel[k]) image.pixel[k] = value[7:0];
      return image;
    endfunction
  endclass

  // Sine of a phase in 1/65536 of a turn, times an amplitude, rounded. The
  // rational form of Bhaskara stays within 0.2% of the sine in integers.
  function automatic int sine(int phase, int amplitude);
    longint place;
    longint product;
    longint divisor;
    int value;
    place = phase & 32'h7fff;
    product = 16 * place * (32768 - place);
    divisor = 5 * 32768 * 32768 - 4 * place * (32768 - place);
    value = int'((2 * amplitude * product + divisor) / (2 * divisor));
    return (phase & 32'h8000) ? -value : value;
  endfunction

  // Smooth picture: mid grey and four sine gratings of 30 grey levels, with
  // periods of 48, 62, 54 and 55 pixels and phases that follow the seed
  class grating_picture;
    int step_x[4];
    int step_y[4];
    int start[4];

    // Steps in 1/65536 of a turn per pixel and per frame line
    function new(int seed);
      step_x = '{1365, 874, 504, -1150};
      step_y = '{0, 596, -1092, 328};
      foreach (start[k]) start[k] = mix(seed * 977 + k) & 32'hffff;
    endfunction

    function int at(int x, int line);
      int value;
      value = 128;
      foreach (step_x[k]) value += sine(step_x[k] * x + step_y[k] * line + start[k], 30);
      return value;
    endfunction

    // Field of the picture moved left by shift pixels
    function field_image field(int lines, int width, int parity, int shift);
      field_image image;
      image = new(lines, width);
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < width; x++) image.put(y, x, at(x + shift, 2 * y + parity));
      return image;
    endfunction
  endclass

  function automatic field_image mirrored(field_image source);
    field_image image;
    image = new(source.lines, source.width);
    for (int y = 0; y < source.lines; y++)
      for (int x = 0; x < source.width; x++) image.put(y, x, source.at(y, source.width - 1 - x));
    return image;
  endfunction

  // Lines from first_line on replaced by a crawl of two sine gratings of 24
  // and 37 pixels, moved left by shift pixels
  function automatic field_image with_crawl(field_image source, int first_line, int parity, int shift);
    field_image image;
    image = new(source.lines, source.width);
    image.pixel = source.pixel;
    for (int y = first_line; y < source.lines; y++)
      for (int x = 0; x < source.width; x++)
        image.put(y, x, 128 + sine(2731 * (x + shift) + 300 * (2 * y + parity), 50)
                         + sine(1771 * (x + shift) - 500 * (2 * y + parity) + 9000, 40));
    return image;
  endfunction

  // Uncorrelated pixels, so a block matches its own source and nothing else
  function automatic field_image noise_field(int lines, int width, int seed);
    field_image image;
    image = new(lines, width);
    foreach (image.pixel[k]) image.pixel[k] = mix(seed * 65537 + k) % 256;
    return image;
  endfunction

  // Field n with every block copied from field n-2 at its own vector
  function automatic field_image moved_blocks(field_image source, int vx[], int vy[]);
    field_image image;
    int columns;
    image = new(source.lines, source.width);
    columns = source.width / 16;
    for (int y = 0; y < source.lines; y++)
      for (int x = 0; x < source.width; x++) begin
        int b;
        b = (y / 4) * columns + x / 16;
        image.put(y, x, source.at(y + vy[b], x + vx[b]));
      end
    return image;
  endfunction

endpackage
