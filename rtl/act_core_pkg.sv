// Types and size rules shared by the datapath units
package act_core_pkg;

  localparam int LANES = 2;

  // Places in the buffer in front of the rec_ flops. With two lanes the output
  // takes five cycles for three beats, which the unit period leaves room for.
  localparam int RECON_BUFFER = LANES == 4 ? 6 : 3;

  // Unit descriptor, captured with the first residual beat of a unit
  typedef struct packed {
    logic [1:0]      wlog;
    logic [1:0]      hlog;
    logic            dst;
    logic [7:0]      tag;
    logic [2:0][5:0] qp_rgb;
    logic [2:0][5:0] qp_ycgco;
    logic [15:0]     lambda;
    logic            bank;
  } descriptor_t;

  // Index of the last beat of one component block (W * H / 4 beats)
  function automatic logic [7:0] block_last(input logic [1:0] wlog, input logic [1:0] hlog);
    logic [8:0] beats;
    beats = 9'd4 << (3'(wlog) + 3'(hlog));
    return 8'(beats - 9'd1);
  endfunction

  // Reconstruction words of one component: whole groups of 12 samples, four words each.
  // A 32x32 component keeps its last beat in registers, so its region is 340 words.
  function automatic logic [8:0] region_words(input logic [1:0] wlog, input logic [1:0] hlog);
    case (3'(wlog) + 3'(hlog))
      3'd0: return 9'd8;
      3'd1: return 9'd12;
      3'd2: return 9'd24;
      3'd3: return 9'd44;
      3'd4: return 9'd88;
      3'd5: return 9'd172;
      default: return 9'd340;
    endcase
  endfunction

  function automatic logic [10:0] span_words(input logic [1:0] wlog, input logic [1:0] hlog);
    return 11'(region_words(wlog, hlog)) * 11'd3;
  endfunction

  function automatic logic full_size(input logic [1:0] wlog, input logic [1:0] hlog);
    return wlog == 2'd3 && hlog == 2'd3;
  endfunction

endpackage
