// Twiddle factors W64^m = cosine + j sine, scaled by 4096 and rounded half up.
// Only the exponents that the 64- and 16-point rotations reach are listed.
module acq_fft_twiddle_rom (
  input  logic [5:0]         exponent,
  output logic signed [13:0] cosine,
  output logic signed [13:0] sine
);

  logic [27:0] coefficient;

  assign cosine = coefficient[27:14];
  assign sine = coefficient[13:0];

  always_comb begin
    case (exponent)
      6'd1:   coefficient = {14'sd4076, -14'sd401};
      6'd2:   coefficient = {14'sd4017, -14'sd799};
      6'd3:   coefficient = {14'sd3920, -14'sd1189};
      6'd4:   coefficient = {14'sd3784, -14'sd1567};
      6'd5:   coefficient = {14'sd3612, -14'sd1931};
      6'd6:   coefficient = {14'sd3406, -14'sd2276};
      6'd7:   coefficient = {14'sd3166, -14'sd2598};
      6'd8:   coefficient = {14'sd2896, -14'sd2896};
      6'd9:   coefficient = {14'sd2598, -14'sd3166};
      6'd10:  coefficient = {14'sd2276, -14'sd3406};
      6'd11:  coefficient = {14'sd1931, -14'sd3612};
      6'd12:  coefficient = {14'sd1567, -14'sd3784};
      6'd13:  coefficient = {14'sd1189, -14'sd3920};
      6'd14:  coefficient = {14'sd799, -14'sd4017};
      6'd15:  coefficient = {14'sd401, -14'sd4076};
      6'd16:  coefficient = {14'sd0, -14'sd4096};
      6'd18:  coefficient = {-14'sd799, -14'sd4017};
      6'd20:  coefficient = {-14'sd1567, -14'sd3784};
      6'd21:  coefficient = {-14'sd1931, -14'sd3612};
      6'd22:  coefficient = {-14'sd2276, -14'sd3406};
      6'd24:  coefficient = {-14'sd2896, -14'sd2896};
      6'd26:  coefficient = {-14'sd3406, -14'sd2276};
      6'd27:  coefficient = {-14'sd3612, -14'sd1931};
      6'd28:  coefficient = {-14'sd3784, -14'sd1567};
      6'd30:  coefficient = {-14'sd4017, -14'sd799};
      6'd33:  coefficient = {-14'sd4076, 14'sd401};
      6'd36:  coefficient = {-14'sd3784, 14'sd1567};
      6'd39:  coefficient = {-14'sd3166, 14'sd2598};
      6'd42:  coefficient = {-14'sd2276, 14'sd3406};
      6'd45:  coefficient = {-14'sd1189, 14'sd3920};
      // exponent 0
      default: coefficient = {14'sd4096, 14'sd0};
    endcase
  end

endmodule
