package das_pkg;

  parameter int BANDS = 7;
  localparam int NRF = BANDS + 2;
  localparam int NMACRO = BANDS + 10;

  // ranking entries a partition may send ahead of the merge's takes, the
  // places of each window at the merge
  localparam int RANK_CREDITS = 7;

  // log code fraction T, round(256 log2(1 + f/64))
  localparam logic [7:0] LOG_TABLE [64] = '{
    8'd0,   8'd6,   8'd11,  8'd17,  8'd22,  8'd28,  8'd33,  8'd38,
    8'd44,  8'd49,  8'd54,  8'd59,  8'd63,  8'd68,  8'd73,  8'd78,
    8'd82,  8'd87,  8'd92,  8'd96,  8'd100, 8'd105, 8'd109, 8'd113,
    8'd118, 8'd122, 8'd126, 8'd130, 8'd134, 8'd138, 8'd142, 8'd146,
    8'd150, 8'd154, 8'd157, 8'd161, 8'd165, 8'd169, 8'd172, 8'd176,
    8'd179, 8'd183, 8'd186, 8'd190, 8'd193, 8'd197, 8'd200, 8'd203,
    8'd207, 8'd210, 8'd213, 8'd216, 8'd220, 8'd223, 8'd226, 8'd229,
    8'd232, 8'd235, 8'd238, 8'd241, 8'd244, 8'd247, 8'd250, 8'd253
  };

  // magnitude correction C, round(256 log2(1 + 2^(-k/8)))
  localparam logic [8:0] MAGNITUDE_TABLE [64] = '{
    9'd256, 9'd240, 9'd225, 9'd211, 9'd198, 9'd185, 9'd172, 9'd161,
    9'd150, 9'd139, 9'd130, 9'd120, 9'd112, 9'd104, 9'd96,  9'd89,
    9'd82,  9'd76,  9'd70,  9'd65,  9'd60,  9'd55,  9'd51,  9'd47,
    9'd44,  9'd40,  9'd37,  9'd34,  9'd31,  9'd29,  9'd26,  9'd24,
    9'd22,  9'd21,  9'd19,  9'd17,  9'd16,  9'd15,  9'd13,  9'd12,
    9'd11,  9'd10,  9'd10,  9'd9,   9'd8,   9'd7,   9'd7,   9'd6,
    9'd6,   9'd5,   9'd5,   9'd4,   9'd4,   9'd4,   9'd3,   9'd3,
    9'd3,   9'd3,   9'd2,   9'd2,   9'd2,   9'd2,   9'd2,   9'd2
  };

  // cordic angles A, round(65536 atan(2^-i) / (2 pi))
  localparam logic [15:0] ANGLE_TABLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // band coefficient reset values, round(32768 cos(2 pi (k+1) / 64))
  localparam logic [15:0] COEF_RESET [12] = '{
    16'd32610, 16'd32138, 16'd31357, 16'd30274, 16'd28899, 16'd27246,
    16'd25330, 16'd23170, 16'd20788, 16'd18205, 16'd15447, 16'd12540
  };

endpackage
