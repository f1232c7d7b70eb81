// Stimulus helpers of the Ibisbill-ACT testbench
// The pure functions carry a no_inline_task comment because Verilator otherwise copies them into
// every caller, which made the bench's C++ too large to compile in reasonable time.
package act_bench_pkg;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_LAMBDA      = 12'h00C;
  localparam logic [11:0] REG_QPOFF_RGB   = 12'h010;
  localparam logic [11:0] REG_QPOFF_YCGCO = 12'h014;
  localparam logic [11:0] REG_RATE0       = 12'h020;
  localparam logic [11:0] REG_RATE1       = 12'h030;

  localparam logic [31:0] ID_VALUE          = 32'h4143_5401;
  localparam logic [31:0] LAMBDA_RESET      = 32'h0000_0040;
  localparam logic [31:0] QPOFF_YCGCO_RESET = 32'h0003_013B;
  localparam logic [31:0] LAMBDA_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] QPOFF_MASK        = 32'h003F_3F3F;

  // Residual patterns
  localparam int P_NATURAL   = 0;
  localparam int P_RANDOM    = 1;
  localparam int P_CONST     = 2;
  localparam int P_EXTREME   = 3;
  localparam int P_CHECKER   = 4;
  localparam int P_NOISY     = 5;
  localparam int P_R4_ROWS   = 6;
  localparam int P_R4_COLS   = 7;
  localparam int P_SPARSE    = 8;
  localparam int P_R3        = 9;
  localparam int P_INDEPENDENT = 10;

  // One unit to send
  typedef struct {
    int wlog;
    int hlog;
    bit dst;
    int qp;
    int row;
    bit loop;
    int kind;
    int amplitude;
    int g;
    int b;
    int r;
    int gap_percent;
  } unit_request_t;

  // xorshift64* generator, one state per process so that runs repeat in every simulator
  function automatic int unsigned next_random(inout longint unsigned state);
    /* verilator no_inline_task */
    longint unsigned x;
    x = state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    /* verilator no_inline_task */
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(state) % span);
  endfunction

  function automatic longint unsigned seed_state(int seed, int stream);
    /* verilator no_inline_task */
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ (longint'(stream) * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0) state = 1;
    repeat (4) void'(next_random(state));
    return state;
  endfunction

  function automatic int clip11(int v);
    /* verilator no_inline_task */
    if (v < -1024) return -1024;
    if (v > 1023) return 1023;
    return v;
  endfunction

  function automatic int sign6(logic [5:0] field);
    /* verilator no_inline_task */
    return field[5] ? int'(field) - 64 : int'(field);
  endfunction

  function automatic logic [31:0] default_rate_word(int word);
    /* verilator no_inline_task */
    logic [31:0] value;
    for (int i = 0; i < 4; i++) value[8 * i +: 8] = 8'(2 + 6 * (4 * word + i));
    return value;
  endfunction

  function automatic unit_request_t make_request(int wlog, int hlog, bit dst, int qp, int row, bit loop,
                                                 int kind, int amplitude);
    /* verilator no_inline_task */
    unit_request_t request;
    request.wlog = wlog;
    request.hlog = hlog;
    request.dst = dst;
    request.qp = qp;
    request.row = row;
    request.loop = loop;
    request.kind = kind;
    request.amplitude = amplitude;
    request.g = 0;
    request.b = 0;
    request.r = 0;
    request.gap_percent = 0;
    return request;
  endfunction

  // Pixel values (G, B, R) that put one of Co or Cg at +-2047
  function automatic void r4_pixel(int kind, output int g, output int b, output int r);
    /* verilator no_inline_task */
    case (kind & 3)
      0: begin g = -1; b = -1024; r = 1023; end
      1: begin g = -1; b = 1023; r = -1024; end
      2: begin g = 1023; b = -1024; r = -1024; end
      default: begin g = -1024; b = 1023; r = 1023; end
    endcase
  endfunction


endpackage
