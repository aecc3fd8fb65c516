// Twiddle factors of the 128-point transform, Q1.14
module dms_twiddle_rom (
  input  logic [5:0]  exponent,
  output logic [31:0] value
);

  // Entry e holds {round(16384 cos(2 pi e / 128)), round(-16384 sin(2 pi e / 128))}
  always_comb begin
    case (exponent)
      6'd0: value = {16'h4000, 16'h0000};
      6'd1: value = {16'h3FEC, 16'hFCDC};
      6'd2: value = {16'h3FB1, 16'hF9BA};
      6'd3: value = {16'h3F4F, 16'hF69C};
      6'd4: value = {16'h3EC5, 16'hF384};
      6'd5: value = {16'h3E15, 16'hF073};
      6'd6: value = {16'h3D3F, 16'hED6C};
      6'd7: value = {16'h3C42, 16'hEA70};
      6'd8: value = {16'h3B21, 16'hE782};
      6'd9: value = {16'h39DB, 16'hE4A3};
      6'd10: value = {16'h3871, 16'hE1D5};
      6'd11: value = {16'h36E5, 16'hDF19};
      6'd12: value = {16'h3537, 16'hDC72};
      6'd13: value = {16'h3368, 16'hD9E0};
      6'd14: value = {16'h3179, 16'hD766};
      6'd15: value = {16'h2F6C, 16'hD505};
      6'd16: value = {16'h2D41, 16'hD2BF};
      6'd17: value = {16'h2AFB, 16'hD094};
      6'd18: value = {16'h289A, 16'hCE87};
      6'd19: value = {16'h2620, 16'hCC98};
      6'd20: value = {16'h238E, 16'hCAC9};
      6'd21: value = {16'h20E7, 16'hC91B};
      6'd22: value = {16'h1E2B, 16'hC78F};
      6'd23: value = {16'h1B5D, 16'hC625};
      6'd24: value = {16'h187E, 16'hC4DF};
      6'd25: value = {16'h1590, 16'hC3BE};
      6'd26: value = {16'h1294, 16'hC2C1};
      6'd27: value = {16'h0F8D, 16'hC1EB};
      6'd28: value = {16'h0C7C, 16'hC13B};
      6'd29: value = {16'h0964, 16'hC0B1};
      6'd30: value = {16'h0646, 16'hC04F};
      6'd31: value = {16'h0324, 16'hC014};
      6'd32: value = {16'h0000, 16'hC000};
      6'd33: value = {16'hFCDC, 16'hC014};
      6'd34: value = {16'hF9BA, 16'hC04F};
      6'd35: value = {16'hF69C, 16'hC0B1};
      6'd36: value = {16'hF384, 16'hC13B};
      6'd37: value = {16'hF073, 16'hC1EB};
      6'd38: value = {16'hED6C, 16'hC2C1};
      6'd39: value = {16'hEA70, 16'hC3BE};
      6'd40: value = {16'hE782, 16'hC4DF};
      6'd41: value = {16'hE4A3, 16'hC625};
      6'd42: value = {16'hE1D5, 16'hC78F};
      6'd43: value = {16'hDF19, 16'hC91B};
      6'd44: value = {16'hDC72, 16'hCAC9};
      6'd45: value = {16'hD9E0, 16'hCC98};
      6'd46: value = {16'hD766, 16'hCE87};
      6'd47: value = {16'hD505, 16'hD094};
      6'd48: value = {16'hD2BF, 16'hD2BF};
      6'd49: value = {16'hD094, 16'hD505};
      6'd50: value = {16'hCE87, 16'hD766};
      6'd51: value = {16'hCC98, 16'hD9E0};
      6'd52: value = {16'hCAC9, 16'hDC72};
      6'd53: value = {16'hC91B, 16'hDF19};
      6'd54: value = {16'hC78F, 16'hE1D5};
      6'd55: value = {16'hC625, 16'hE4A3};
      6'd56: value = {16'hC4DF, 16'hE782};
      6'd57: value = {16'hC3BE, 16'hEA70};
      6'd58: value = {16'hC2C1, 16'hED6C};
      6'd59: value = {16'hC1EB, 16'hF073};
      6'd60: value = {16'hC13B, 16'hF384};
      6'd61: value = {16'hC0B1, 16'hF69C};
      6'd62: value = {16'hC04F, 16'hF9BA};
      6'd63: value = {16'hC014, 16'hFCDC};
      default: value = 32'h0;
    endcase
  end

endmodule
