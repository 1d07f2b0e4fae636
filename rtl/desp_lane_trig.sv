// Cosine and sine of an 8-bit phase index from a 65-entry quarter-wave table
module desp_lane_trig (
  input  logic [7:0]        index,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  // round(127 sin(2 pi m / 256)) for m = 0 to 64, half away from zero
  function automatic logic [6:0] quarter(input logic [6:0] m);
    case (m)
      7'd0: quarter = 7'd0;
      7'd1: quarter = 7'd3;
      7'd2: quarter = 7'd6;
      7'd3: quarter = 7'd9;
      7'd4: quarter = 7'd12;
      7'd5: quarter = 7'd16;
      7'd6: quarter = 7'd19;
      7'd7: quarter = 7'd22;
      7'd8: quarter = 7'd25;
      7'd9: quarter = 7'd28;
      7'd10: quarter = 7'd31;
      7'd11: quarter = 7'd34;
      7'd12: quarter = 7'd37;
      7'd13: quarter = 7'd40;
      7'd14: quarter = 7'd43;
      7'd15: quarter = 7'd46;
      7'd16: quarter = 7'd49;
      7'd17: quarter = 7'd51;
      7'd18: quarter = 7'd54;
      7'd19: quarter = 7'd57;
      7'd20: quarter = 7'd60;
      7'd21: quarter = 7'd63;
      7'd22: quarter = 7'd65;
      7'd23: quarter = 7'd68;
      7'd24: quarter = 7'd71;
      7'd25: quarter = 7'd73;
      7'd26: quarter = 7'd76;
      7'd27: quarter = 7'd78;
      7'd28: quarter = 7'd81;
      7'd29: quarter = 7'd83;
      7'd30: quarter = 7'd85;
      7'd31: quarter = 7'd88;
      7'd32: quarter = 7'd90;
      7'd33: quarter = 7'd92;
      7'd34: quarter = 7'd94;
      7'd35: quarter = 7'd96;
      7'd36: quarter = 7'd98;
      7'd37: quarter = 7'd100;
      7'd38: quarter = 7'd102;
      7'd39: quarter = 7'd104;
      7'd40: quarter = 7'd106;
      7'd41: quarter = 7'd107;
      7'd42: quarter = 7'd109;
      7'd43: quarter = 7'd111;
      7'd44: quarter = 7'd112;
      7'd45: quarter = 7'd113;
      7'd46: quarter = 7'd115;
      7'd47: quarter = 7'd116;
      7'd48: quarter = 7'd117;
      7'd49: quarter = 7'd118;
      7'd50: quarter = 7'd120;
      7'd51: quarter = 7'd121;
      7'd52: quarter = 7'd122;
      7'd53: quarter = 7'd122;
      7'd54: quarter = 7'd123;
      7'd55: quarter = 7'd124;
      7'd56: quarter = 7'd125;
      7'd57: quarter = 7'd125;
      7'd58: quarter = 7'd126;
      7'd59: quarter = 7'd126;
      7'd60: quarter = 7'd126;
      7'd61: quarter = 7'd127;
      7'd62: quarter = 7'd127;
      7'd63: quarter = 7'd127;
      7'd64: quarter = 7'd127;
      default: quarter = 7'd0;
    endcase
  endfunction

  function automatic logic signed [7:0] sine_of(input logic [7:0] m);
    logic [6:0] offset;
    logic [6:0] magnitude;
    offset = {1'b0, m[5:0]};
    if (m[6]) begin
      magnitude = quarter(7'd64 - offset);
    end else begin
      magnitude = quarter(offset);
    end
    if (m[7]) begin
      sine_of = -signed'({1'b0, magnitude});
    end else begin
      sine_of = signed'({1'b0, magnitude});
    end
  endfunction

  assign sine   = sine_of(index);
  assign cosine = sine_of(index + 8'd64);

endmodule
