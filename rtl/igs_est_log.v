// LG(x) = 128*e + T[m] in three stages: coarse normalize, fine normalize
// with the table, then the carry of T[255] into the exponent
module igs_est_log #(
    parameter WIDTH = 32,
    parameter SHIFT_BITS = 5
) (
    input  wire                  clk,
    input  wire [WIDTH-1:0]      value,
    output reg  [SHIFT_BITS+7:0] lg
);

    localparam integer TOP_BIT_NUMBER = WIDTH - 1;
    localparam [SHIFT_BITS-1:0] TOP_BIT = TOP_BIT_NUMBER[SHIFT_BITS-1:0];
    localparam KEEP = (WIDTH > 16) ? 16 : WIDTH;

    // Coarse normalize, shifts of 8 and more
    // SHIFT_BITS must satisfy 2^(SHIFT_BITS-1) <= WIDTH-1 < 2^SHIFT_BITS, so
    // the greedy shifts spell out the leading zero count. A zero input gives
    // a meaningless result, which the callers mask.
    reg [WIDTH-1:0]      coarse;
    reg [SHIFT_BITS-1:3] coarse_zeros;
    integer              step;

    always @(*) begin
        coarse = value;
        coarse_zeros = {(SHIFT_BITS - 3){1'b0}};
        for (step = SHIFT_BITS - 1; step >= 3; step = step - 1) begin
            if ((coarse >> (WIDTH - (1 << step))) == {WIDTH{1'b0}}) begin
                coarse = coarse << (1 << step);
                coarse_zeros[step] = 1'b1;
            end
        end
    end

    // The leading one is now in the top 8 bits, so the mantissa lies within
    // the top 16.
    reg [KEEP-1:0]       top;
    reg [SHIFT_BITS-1:3] top_zeros;

    always @(posedge clk) begin
        top <= coarse[WIDTH-1 -: KEEP];
        top_zeros <= coarse_zeros;
    end

    // Fine normalize, shifts of 4, 2 and 1
    reg [KEEP-1:0] fine;
    reg [2:0]      fine_zeros;

    always @(*) begin
        fine = top;
        fine_zeros = 3'd0;
        for (step = 2; step >= 0; step = step - 1) begin
            if ((fine >> (KEEP - (1 << step))) == {KEEP{1'b0}}) begin
                fine = fine << (1 << step);
                fine_zeros[step] = 1'b1;
            end
        end
    end

    // T[m] = round(128 * log2(1 + m/256)), m being the 8 bits below the
    // leading one. The table sits ahead of the register on purpose, since
    // synthesis would move it there anyway. T[255] is 128, which carries into
    // the exponent, so m = 255 is flagged and takes a zero fraction.
    wire [7:0] mantissa = fine[KEEP-2 -: 8];
    reg  [6:0] table_value;

    always @(*) begin
        case (mantissa)
            8'd0: table_value = 7'd0;
            8'd1: table_value = 7'd1;
            8'd2: table_value = 7'd1;
            8'd3: table_value = 7'd2;
            8'd4: table_value = 7'd3;
            8'd5: table_value = 7'd4;
            8'd6: table_value = 7'd4;
            8'd7: table_value = 7'd5;
            8'd8: table_value = 7'd6;
            8'd9: table_value = 7'd6;
            8'd10: table_value = 7'd7;
            8'd11: table_value = 7'd8;
            8'd12: table_value = 7'd8;
            8'd13: table_value = 7'd9;
            8'd14: table_value = 7'd10;
            8'd15: table_value = 7'd11;
            8'd16: table_value = 7'd11;
            8'd17: table_value = 7'd12;
            8'd18: table_value = 7'd13;
            8'd19: table_value = 7'd13;
            8'd20: table_value = 7'd14;
            8'd21: table_value = 7'd15;
            8'd22: table_value = 7'd15;
            8'd23: table_value = 7'd16;
            8'd24: table_value = 7'd17;
            8'd25: table_value = 7'd17;
            8'd26: table_value = 7'd18;
            8'd27: table_value = 7'd19;
            8'd28: table_value = 7'd19;
            8'd29: table_value = 7'd20;
            8'd30: table_value = 7'd20;
            8'd31: table_value = 7'd21;
            8'd32: table_value = 7'd22;
            8'd33: table_value = 7'd22;
            8'd34: table_value = 7'd23;
            8'd35: table_value = 7'd24;
            8'd36: table_value = 7'd24;
            8'd37: table_value = 7'd25;
            8'd38: table_value = 7'd26;
            8'd39: table_value = 7'd26;
            8'd40: table_value = 7'd27;
            8'd41: table_value = 7'd27;
            8'd42: table_value = 7'd28;
            8'd43: table_value = 7'd29;
            8'd44: table_value = 7'd29;
            8'd45: table_value = 7'd30;
            8'd46: table_value = 7'd31;
            8'd47: table_value = 7'd31;
            8'd48: table_value = 7'd32;
            8'd49: table_value = 7'd32;
            8'd50: table_value = 7'd33;
            8'd51: table_value = 7'd34;
            8'd52: table_value = 7'd34;
            8'd53: table_value = 7'd35;
            8'd54: table_value = 7'd35;
            8'd55: table_value = 7'd36;
            8'd56: table_value = 7'd37;
            8'd57: table_value = 7'd37;
            8'd58: table_value = 7'd38;
            8'd59: table_value = 7'd38;
            8'd60: table_value = 7'd39;
            8'd61: table_value = 7'd39;
            8'd62: table_value = 7'd40;
            8'd63: table_value = 7'd41;
            8'd64: table_value = 7'd41;
            8'd65: table_value = 7'd42;
            8'd66: table_value = 7'd42;
            8'd67: table_value = 7'd43;
            8'd68: table_value = 7'd44;
            8'd69: table_value = 7'd44;
            8'd70: table_value = 7'd45;
            8'd71: table_value = 7'd45;
            8'd72: table_value = 7'd46;
            8'd73: table_value = 7'd46;
            8'd74: table_value = 7'd47;
            8'd75: table_value = 7'd47;
            8'd76: table_value = 7'd48;
            8'd77: table_value = 7'd49;
            8'd78: table_value = 7'd49;
            8'd79: table_value = 7'd50;
            8'd80: table_value = 7'd50;
            8'd81: table_value = 7'd51;
            8'd82: table_value = 7'd51;
            8'd83: table_value = 7'd52;
            8'd84: table_value = 7'd52;
            8'd85: table_value = 7'd53;
            8'd86: table_value = 7'd53;
            8'd87: table_value = 7'd54;
            8'd88: table_value = 7'd55;
            8'd89: table_value = 7'd55;
            8'd90: table_value = 7'd56;
            8'd91: table_value = 7'd56;
            8'd92: table_value = 7'd57;
            8'd93: table_value = 7'd57;
            8'd94: table_value = 7'd58;
            8'd95: table_value = 7'd58;
            8'd96: table_value = 7'd59;
            8'd97: table_value = 7'd59;
            8'd98: table_value = 7'd60;
            8'd99: table_value = 7'd60;
            8'd100: table_value = 7'd61;
            8'd101: table_value = 7'd61;
            8'd102: table_value = 7'd62;
            8'd103: table_value = 7'd62;
            8'd104: table_value = 7'd63;
            8'd105: table_value = 7'd63;
            8'd106: table_value = 7'd64;
            8'd107: table_value = 7'd64;
            8'd108: table_value = 7'd65;
            8'd109: table_value = 7'd66;
            8'd110: table_value = 7'd66;
            8'd111: table_value = 7'd67;
            8'd112: table_value = 7'd67;
            8'd113: table_value = 7'd68;
            8'd114: table_value = 7'd68;
            8'd115: table_value = 7'd69;
            8'd116: table_value = 7'd69;
            8'd117: table_value = 7'd70;
            8'd118: table_value = 7'd70;
            8'd119: table_value = 7'd70;
            8'd120: table_value = 7'd71;
            8'd121: table_value = 7'd71;
            8'd122: table_value = 7'd72;
            8'd123: table_value = 7'd72;
            8'd124: table_value = 7'd73;
            8'd125: table_value = 7'd73;
            8'd126: table_value = 7'd74;
            8'd127: table_value = 7'd74;
            8'd128: table_value = 7'd75;
            8'd129: table_value = 7'd75;
            8'd130: table_value = 7'd76;
            8'd131: table_value = 7'd76;
            8'd132: table_value = 7'd77;
            8'd133: table_value = 7'd77;
            8'd134: table_value = 7'd78;
            8'd135: table_value = 7'd78;
            8'd136: table_value = 7'd79;
            8'd137: table_value = 7'd79;
            8'd138: table_value = 7'd80;
            8'd139: table_value = 7'd80;
            8'd140: table_value = 7'd81;
            8'd141: table_value = 7'd81;
            8'd142: table_value = 7'd81;
            8'd143: table_value = 7'd82;
            8'd144: table_value = 7'd82;
            8'd145: table_value = 7'd83;
            8'd146: table_value = 7'd83;
            8'd147: table_value = 7'd84;
            8'd148: table_value = 7'd84;
            8'd149: table_value = 7'd85;
            8'd150: table_value = 7'd85;
            8'd151: table_value = 7'd86;
            8'd152: table_value = 7'd86;
            8'd153: table_value = 7'd87;
            8'd154: table_value = 7'd87;
            8'd155: table_value = 7'd87;
            8'd156: table_value = 7'd88;
            8'd157: table_value = 7'd88;
            8'd158: table_value = 7'd89;
            8'd159: table_value = 7'd89;
            8'd160: table_value = 7'd90;
            8'd161: table_value = 7'd90;
            8'd162: table_value = 7'd91;
            8'd163: table_value = 7'd91;
            8'd164: table_value = 7'd91;
            8'd165: table_value = 7'd92;
            8'd166: table_value = 7'd92;
            8'd167: table_value = 7'd93;
            8'd168: table_value = 7'd93;
            8'd169: table_value = 7'd94;
            8'd170: table_value = 7'd94;
            8'd171: table_value = 7'd94;
            8'd172: table_value = 7'd95;
            8'd173: table_value = 7'd95;
            8'd174: table_value = 7'd96;
            8'd175: table_value = 7'd96;
            8'd176: table_value = 7'd97;
            8'd177: table_value = 7'd97;
            8'd178: table_value = 7'd97;
            8'd179: table_value = 7'd98;
            8'd180: table_value = 7'd98;
            8'd181: table_value = 7'd99;
            8'd182: table_value = 7'd99;
            8'd183: table_value = 7'd100;
            8'd184: table_value = 7'd100;
            8'd185: table_value = 7'd100;
            8'd186: table_value = 7'd101;
            8'd187: table_value = 7'd101;
            8'd188: table_value = 7'd102;
            8'd189: table_value = 7'd102;
            8'd190: table_value = 7'd103;
            8'd191: table_value = 7'd103;
            8'd192: table_value = 7'd103;
            8'd193: table_value = 7'd104;
            8'd194: table_value = 7'd104;
            8'd195: table_value = 7'd105;
            8'd196: table_value = 7'd105;
            8'd197: table_value = 7'd105;
            8'd198: table_value = 7'd106;
            8'd199: table_value = 7'd106;
            8'd200: table_value = 7'd107;
            8'd201: table_value = 7'd107;
            8'd202: table_value = 7'd107;
            8'd203: table_value = 7'd108;
            8'd204: table_value = 7'd108;
            8'd205: table_value = 7'd109;
            8'd206: table_value = 7'd109;
            8'd207: table_value = 7'd109;
            8'd208: table_value = 7'd110;
            8'd209: table_value = 7'd110;
            8'd210: table_value = 7'd111;
            8'd211: table_value = 7'd111;
            8'd212: table_value = 7'd111;
            8'd213: table_value = 7'd112;
            8'd214: table_value = 7'd112;
            8'd215: table_value = 7'd113;
            8'd216: table_value = 7'd113;
            8'd217: table_value = 7'd113;
            8'd218: table_value = 7'd114;
            8'd219: table_value = 7'd114;
            8'd220: table_value = 7'd115;
            8'd221: table_value = 7'd115;
            8'd222: table_value = 7'd115;
            8'd223: table_value = 7'd116;
            8'd224: table_value = 7'd116;
            8'd225: table_value = 7'd116;
            8'd226: table_value = 7'd117;
            8'd227: table_value = 7'd117;
            8'd228: table_value = 7'd118;
            8'd229: table_value = 7'd118;
            8'd230: table_value = 7'd118;
            8'd231: table_value = 7'd119;
            8'd232: table_value = 7'd119;
            8'd233: table_value = 7'd120;
            8'd234: table_value = 7'd120;
            8'd235: table_value = 7'd120;
            8'd236: table_value = 7'd121;
            8'd237: table_value = 7'd121;
            8'd238: table_value = 7'd121;
            8'd239: table_value = 7'd122;
            8'd240: table_value = 7'd122;
            8'd241: table_value = 7'd123;
            8'd242: table_value = 7'd123;
            8'd243: table_value = 7'd123;
            8'd244: table_value = 7'd124;
            8'd245: table_value = 7'd124;
            8'd246: table_value = 7'd124;
            8'd247: table_value = 7'd125;
            8'd248: table_value = 7'd125;
            8'd249: table_value = 7'd125;
            8'd250: table_value = 7'd126;
            8'd251: table_value = 7'd126;
            8'd252: table_value = 7'd127;
            8'd253: table_value = 7'd127;
            8'd254: table_value = 7'd127;
            default: table_value = 7'd0;
        endcase
    end

    reg [SHIFT_BITS-1:0] exponent;
    reg [6:0]            fraction;
    reg                  carry;

    always @(posedge clk) begin
        exponent <= TOP_BIT - {top_zeros, fine_zeros};
        fraction <= table_value;
        carry <= (mantissa == 8'd255);
    end

    wire [SHIFT_BITS:0] exponent_next = {1'b0, exponent} + 1'b1;

    always @(posedge clk) begin
        if (carry)
            lg <= {exponent_next, 7'd0};
        else
            lg <= {1'b0, exponent, fraction};
    end

endmodule
