// Derotates one symbol by a test phase plus a quadrant count and decides its quadrant.
// The fine rotation runs at full precision into the u, v register. After that register
// we apply the quarter turn as an exact swap and negation, round to nearest with ties
// away from zero and saturate to 8 bits. The caller registers the outputs.
module cpr_derotator #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  input  logic       clk,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  input  logic [4:0] index,
  input  logic [1:0] quadrant,
  output logic [7:0] out_i,
  output logic [7:0] out_q,
  output logic [1:0] out_quadrant,
  output logic       out_origin
);

  // Coefficient lookup
  logic signed [9:0] cos_coefficient;
  logic signed [9:0] sin_coefficient;

  assign cos_coefficient = $signed({1'b0, cpr_phase_table_pkg::derotate_cos(NUM_PHASES, int'(index))});
  assign sin_coefficient = $signed({1'b0, cpr_phase_table_pkg::derotate_sin(NUM_PHASES, int'(index))});

  // Fine rotation
  logic signed [16:0] u_next;
  logic signed [16:0] v_next;

  assign u_next = 17'($signed(in_i) * cos_coefficient + $signed(in_q) * sin_coefficient);
  assign v_next = 17'($signed(in_q) * cos_coefficient - $signed(in_i) * sin_coefficient);

  logic signed [16:0] u;
  logic signed [16:0] v;
  logic [1:0]         turn;

  always_ff @(posedge clk) begin
    u <= u_next;
    v <= v_next;
    turn <= quadrant;
  end

  // Rounding carries
  // Rounding adds 128 to a positive value and 127 to a negative one, so that ties go
  // away from zero. Only the carry out of the low byte survives the shift.
  logic u_carry;
  logic v_carry;

  assign u_carry = u[7] && (!u[16] || (u[6:0] != 7'd0));
  assign v_carry = v[7] && (!v[16] || (v[6:0] != 7'd0));

  // Quarter turn
  // Negation commutes with the symmetric rounding, and -(x + c) = ~x + !c, so each turned
  // coordinate is one 9-bit increment of the upper bits of u or v.
  logic swap;
  logic i_negate;
  logic q_negate;

  assign swap = turn[0];
  assign i_negate = turn[1];
  assign q_negate = turn[0] ^ turn[1];

  logic [8:0] i_upper;
  logic [8:0] q_upper;
  logic       i_carry;
  logic       q_carry;

  assign i_upper = swap ? v[16:8] : u[16:8];
  assign q_upper = swap ? u[16:8] : v[16:8];
  assign i_carry = swap ? v_carry : u_carry;
  assign q_carry = swap ? u_carry : v_carry;

  logic signed [8:0] turned_i;
  logic signed [8:0] turned_q;

  assign turned_i = (i_negate ? ~i_upper : i_upper) + 9'(i_negate ^ i_carry);
  assign turned_q = (q_negate ? ~q_upper : q_upper) + 9'(q_negate ^ q_carry);

  // Saturation
  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'h7f;
    end
    if (value < -9'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  assign out_i = saturate(turned_i);
  assign out_q = saturate(turned_q);

  // Signs after rounding
  // A value rounds to zero exactly when it lies within -127 to 127. We take the decision
  // from u and v directly to keep it off the increment and saturation path.
  logic u_zero;
  logic v_zero;

  assign u_zero = (u[16:7] == 10'h000) || ((u[16:7] == 10'h3ff) && (u[6:0] != 7'd0));
  assign v_zero = (v[16:7] == 10'h000) || ((v[16:7] == 10'h3ff) && (v[6:0] != 7'd0));

  logic u_positive;
  logic u_negative;
  logic v_positive;
  logic v_negative;

  assign u_positive = !u[16] && !u_zero;
  assign u_negative = u[16] && !u_zero;
  assign v_positive = !v[16] && !v_zero;
  assign v_negative = v[16] && !v_zero;

  logic i_positive;
  logic i_negative;
  logic q_positive;
  logic q_negative;

  always_comb begin
    case (turn)
      2'd0: begin
        i_positive = u_positive;
        i_negative = u_negative;
        q_positive = v_positive;
        q_negative = v_negative;
      end
      2'd1: begin
        i_positive = v_positive;
        i_negative = v_negative;
        q_positive = u_negative;
        q_negative = u_positive;
      end
      2'd2: begin
        i_positive = u_negative;
        i_negative = u_positive;
        q_positive = v_negative;
        q_negative = v_positive;
      end
      default: begin
        i_positive = v_negative;
        i_negative = v_positive;
        q_positive = u_positive;
        q_negative = u_negative;
      end
    endcase
  end

  // Half-open quadrant decision
  assign out_quadrant[0] = (!i_positive && q_positive) || (!i_negative && q_negative);
  assign out_quadrant[1] = (i_negative && !q_positive) || (!i_negative && q_negative);
  assign out_origin = u_zero && v_zero;

endmodule
