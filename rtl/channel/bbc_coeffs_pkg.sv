// ============================================================================
// bbc_coeffs_pkg.sv : channel filter and NCO constants, written by model/gen_coeffs.py
// ============================================================================

// Each filter digit is coded as tap * 2^16 + exponent * 2^8 + negative, where
// the digit's weight is 2^-exponent. Constants include the rounding half, the
// mean truncation error and one count for every negative digit.

package bbc_coeffs_pkg;

  // ------------------------------------------------------------------------
  // Formats
  // ------------------------------------------------------------------------

  localparam int HILBERT_COEFF_BITS   = 15;
  localparam int HILBERT_GUARD        = 4;
  localparam int COMP_TAPS            = 27;
  localparam int COMP_COEFF_BITS      = 16;
  localparam int COMP_GUARD           = 6;
  localparam int NCO_TABLE_SIZE       = 256;

  // ------------------------------------------------------------------------
  // Hilbert digits by length
  // ------------------------------------------------------------------------

  // NTAPS 23: 20644, 6322, 3185, 1723, 892, 473
  // NTAPS 27: 20668, 6393, 3291, 1849, 1020, 518, 254
  // NTAPS 31: 20688, 6450, 3377, 1952, 1128, 618, 305, 138
  // NTAPS 35: 20705, 6497, 3447, 2038, 1218, 704, 378, 180, 76
  // NTAPS 39: 20718, 6536, 3507, 2111, 1296, 779, 444, 233, 107, 42
  // NTAPS 43: 20730, 6569, 3557, 2173, 1364, 845, 503, 281, 144, 64, 23
  // NTAPS 47: 20739, 6597, 3601, 2227, 1423, 904, 557, 327, 179, 89, 38, 13

  function automatic int hilbert_digits(int ntaps);
    case (ntaps)
      23: return 28;
      27: return 28;
      31: return 36;
      35: return 37;
      39: return 41;
      43: return 45;
      47: return 53;
      default: return 0;
    endcase
  endfunction

  function automatic int hilbert_digit(int ntaps, int index);
    case (ntaps)
      23: begin
        case (index)
           0: return 3328;
           1: return 2560;
           2: return 2048;
           3: return 768;
           4: return 256;
           5: return 69120;
           6: return 68353;
           7: return 67841;
           8: return 67328;
           9: return 66561;
          10: return 66048;
          11: return 134912;
          12: return 133889;
          13: return 133120;
          14: return 132353;
          15: return 131840;
          16: return 200449;
          17: return 199937;
          18: return 198913;
          19: return 198401;
          20: return 197632;
          21: return 265473;
          22: return 264193;
          23: return 263424;
          24: return 331520;
          25: return 330753;
          26: return 330241;
          27: return 329216;
          default: return 0;
        endcase
      end
      27: begin
        case (index)
           0: return 3329;
           1: return 2305;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 69376;
           6: return 68609;
           7: return 67328;
           8: return 66561;
           9: return 66048;
          10: return 134913;
          11: return 134401;
          12: return 133633;
          13: return 132864;
          14: return 132353;
          15: return 131840;
          16: return 200448;
          17: return 199681;
          18: return 198912;
          19: return 198401;
          20: return 197632;
          21: return 265473;
          22: return 263424;
          23: return 331265;
          24: return 330752;
          25: return 329216;
          26: return 396801;
          27: return 395008;
          default: return 0;
        endcase
      end
      31: begin
        case (index)
           0: return 2816;
           1: return 2305;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 69120;
           6: return 68353;
           7: return 67840;
           8: return 67328;
           9: return 66561;
          10: return 66048;
          11: return 134912;
          12: return 133889;
          13: return 133376;
          14: return 132864;
          15: return 132353;
          16: return 131840;
          17: return 199168;
          18: return 198657;
          19: return 197632;
          20: return 265216;
          21: return 264705;
          22: return 264192;
          23: return 263424;
          24: return 331264;
          25: return 330752;
          26: return 330241;
          27: return 329728;
          28: return 329216;
          29: return 397056;
          30: return 396033;
          31: return 395520;
          32: return 395008;
          33: return 462336;
          34: return 461824;
          35: return 460800;
          default: return 0;
        endcase
      end
      35: begin
        case (index)
           0: return 3840;
           1: return 2561;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 69376;
           6: return 68097;
           7: return 67585;
           8: return 67072;
           9: return 66561;
          10: return 66048;
          11: return 134913;
          12: return 134145;
          13: return 133121;
          14: return 132609;
          15: return 131840;
          16: return 200193;
          17: return 199681;
          18: return 197632;
          19: return 265728;
          20: return 264449;
          21: return 263936;
          22: return 263424;
          23: return 329985;
          24: return 329473;
          25: return 328960;
          26: return 396800;
          27: return 396289;
          28: return 395265;
          29: return 394752;
          30: return 462080;
          31: return 461569;
          32: return 461057;
          33: return 460544;
          34: return 527617;
          35: return 527104;
          36: return 526592;
          default: return 0;
        endcase
      end
      39: begin
        case (index)
           0: return 3585;
           1: return 2817;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 68608;
           6: return 67585;
           7: return 67072;
           8: return 66561;
           9: return 66048;
          10: return 134913;
          11: return 134400;
          12: return 133889;
          13: return 133377;
          14: return 132609;
          15: return 131840;
          16: return 200449;
          17: return 198912;
          18: return 197632;
          19: return 264960;
          20: return 263936;
          21: return 263424;
          22: return 331521;
          23: return 331009;
          24: return 330496;
          25: return 329473;
          26: return 328960;
          27: return 396545;
          28: return 395521;
          29: return 394752;
          30: return 462592;
          31: return 461824;
          32: return 461313;
          33: return 460544;
          34: return 528129;
          35: return 527617;
          36: return 527105;
          37: return 526336;
          38: return 593408;
          39: return 592896;
          40: return 592384;
          default: return 0;
        endcase
      end
      43: begin
        case (index)
           0: return 3584;
           1: return 3073;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 69376;
           6: return 68608;
           7: return 68096;
           8: return 67585;
           9: return 67072;
          10: return 66561;
          11: return 66048;
          12: return 134912;
          13: return 134400;
          14: return 133633;
          15: return 132609;
          16: return 131840;
          17: return 200448;
          18: return 199937;
          19: return 198656;
          20: return 197632;
          21: return 265472;
          22: return 264960;
          23: return 264448;
          24: return 263936;
          25: return 263424;
          26: return 331520;
          27: return 331009;
          28: return 330496;
          29: return 329984;
          30: return 329473;
          31: return 328960;
          32: return 397057;
          33: return 396289;
          34: return 394752;
          35: return 462592;
          36: return 461825;
          37: return 461312;
          38: return 460544;
          39: return 527104;
          40: return 526336;
          41: return 592128;
          42: return 659201;
          43: return 658433;
          44: return 657920;
          default: return 0;
        endcase
      end
      47: begin
        case (index)
           0: return 3841;
           1: return 3328;
           2: return 1792;
           3: return 768;
           4: return 256;
           5: return 69376;
           6: return 68864;
           7: return 67841;
           8: return 67072;
           9: return 66561;
          10: return 66048;
          11: return 134912;
          12: return 133888;
          13: return 132609;
          14: return 131840;
          15: return 200449;
          16: return 199936;
          17: return 199425;
          18: return 198913;
          19: return 198400;
          20: return 197632;
          21: return 265985;
          22: return 264960;
          23: return 264193;
          24: return 263681;
          25: return 263168;
          26: return 330752;
          27: return 329729;
          28: return 328960;
          29: return 397056;
          30: return 396545;
          31: return 396033;
          32: return 395520;
          33: return 394752;
          34: return 462593;
          35: return 461824;
          36: return 461056;
          37: return 460544;
          38: return 528129;
          39: return 527616;
          40: return 527105;
          41: return 526593;
          42: return 526080;
          43: return 593664;
          44: return 592897;
          45: return 592385;
          46: return 591872;
          47: return 658945;
          48: return 658432;
          49: return 657920;
          50: return 724736;
          51: return 724225;
          52: return 723712;
          default: return 0;
        endcase
      end
      default: return 0;
    endcase
  endfunction

  function automatic int hilbert_constant(int ntaps);
    case (ntaps)
      23: return 20;
      27: return 20;
      31: return 24;
      35: return 24;
      39: return 26;
      43: return 28;
      47: return 32;
      default: return 0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Compensation filter digits
  // ------------------------------------------------------------------------

  // taps 0 to 13: 18, -9, -44, 5, 84, -9, -155, 3, 275, 16, -521, -119, 1369, 2253

  localparam int COMP_DIGITS          = 43;
  localparam int COMP_CONSTANT        = 56;

  function automatic int comp_digit(int index);
    case (index)
      0: return 3840;
      1: return 3072;
      2: return 69633;
      3: return 68865;
      4: return 134656;
      5: return 134144;
      6: return 133633;
      7: return 200704;
      8: return 200192;
      9: return 265728;
      10: return 265216;
      11: return 264704;
      12: return 331777;
      13: return 331009;
      14: return 397312;
      15: return 396800;
      16: return 396033;
      17: return 395521;
      18: return 462849;
      19: return 462336;
      20: return 528385;
      21: return 527872;
      22: return 527360;
      23: return 526336;
      24: return 592896;
      25: return 659457;
      26: return 658689;
      27: return 657153;
      28: return 724992;
      29: return 724224;
      30: return 723201;
      31: return 790528;
      32: return 789761;
      33: return 789249;
      34: return 788737;
      35: return 788225;
      36: return 787712;
      37: return 856064;
      38: return 855553;
      39: return 855040;
      40: return 854529;
      41: return 854016;
      42: return 853248;
      default: return 0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Quarter-wave sine, entry k = round(1023 sin(2 pi (k + 1/2) / 1024))
  // ------------------------------------------------------------------------

  function automatic logic [9:0] nco_quarter(logic [7:0] address);
    case (address)
        0: return 10'd3;
        1: return 10'd9;
        2: return 10'd16;
        3: return 10'd22;
        4: return 10'd28;
        5: return 10'd35;
        6: return 10'd41;
        7: return 10'd47;
        8: return 10'd53;
        9: return 10'd60;
       10: return 10'd66;
       11: return 10'd72;
       12: return 10'd78;
       13: return 10'd85;
       14: return 10'd91;
       15: return 10'd97;
       16: return 10'd103;
       17: return 10'd110;
       18: return 10'd116;
       19: return 10'd122;
       20: return 10'd128;
       21: return 10'd135;
       22: return 10'd141;
       23: return 10'd147;
       24: return 10'd153;
       25: return 10'd159;
       26: return 10'd166;
       27: return 10'd172;
       28: return 10'd178;
       29: return 10'd184;
       30: return 10'd190;
       31: return 10'd196;
       32: return 10'd203;
       33: return 10'd209;
       34: return 10'd215;
       35: return 10'd221;
       36: return 10'd227;
       37: return 10'd233;
       38: return 10'd239;
       39: return 10'd246;
       40: return 10'd252;
       41: return 10'd258;
       42: return 10'd264;
       43: return 10'd270;
       44: return 10'd276;
       45: return 10'd282;
       46: return 10'd288;
       47: return 10'd294;
       48: return 10'd300;
       49: return 10'd306;
       50: return 10'd312;
       51: return 10'd318;
       52: return 10'd324;
       53: return 10'd330;
       54: return 10'd336;
       55: return 10'd342;
       56: return 10'd348;
       57: return 10'd353;
       58: return 10'd359;
       59: return 10'd365;
       60: return 10'd371;
       61: return 10'd377;
       62: return 10'd383;
       63: return 10'd389;
       64: return 10'd394;
       65: return 10'd400;
       66: return 10'd406;
       67: return 10'd412;
       68: return 10'd417;
       69: return 10'd423;
       70: return 10'd429;
       71: return 10'd435;
       72: return 10'd440;
       73: return 10'd446;
       74: return 10'd452;
       75: return 10'd457;
       76: return 10'd463;
       77: return 10'd468;
       78: return 10'd474;
       79: return 10'd479;
       80: return 10'd485;
       81: return 10'd491;
       82: return 10'd496;
       83: return 10'd502;
       84: return 10'd507;
       85: return 10'd512;
       86: return 10'd518;
       87: return 10'd523;
       88: return 10'd529;
       89: return 10'd534;
       90: return 10'd539;
       91: return 10'd545;
       92: return 10'd550;
       93: return 10'd555;
       94: return 10'd560;
       95: return 10'd566;
       96: return 10'd571;
       97: return 10'd576;
       98: return 10'd581;
       99: return 10'd586;
      100: return 10'd592;
      101: return 10'd597;
      102: return 10'd602;
      103: return 10'd607;
      104: return 10'd612;
      105: return 10'd617;
      106: return 10'd622;
      107: return 10'd627;
      108: return 10'd632;
      109: return 10'd637;
      110: return 10'd642;
      111: return 10'd647;
      112: return 10'd651;
      113: return 10'd656;
      114: return 10'd661;
      115: return 10'd666;
      116: return 10'd671;
      117: return 10'd675;
      118: return 10'd680;
      119: return 10'd685;
      120: return 10'd689;
      121: return 10'd694;
      122: return 10'd699;
      123: return 10'd703;
      124: return 10'd708;
      125: return 10'd712;
      126: return 10'd717;
      127: return 10'd721;
      128: return 10'd726;
      129: return 10'd730;
      130: return 10'd734;
      131: return 10'd739;
      132: return 10'd743;
      133: return 10'd747;
      134: return 10'd752;
      135: return 10'd756;
      136: return 10'd760;
      137: return 10'd764;
      138: return 10'd768;
      139: return 10'd773;
      140: return 10'd777;
      141: return 10'd781;
      142: return 10'd785;
      143: return 10'd789;
      144: return 10'd793;
      145: return 10'd797;
      146: return 10'd801;
      147: return 10'd805;
      148: return 10'd808;
      149: return 10'd812;
      150: return 10'd816;
      151: return 10'd820;
      152: return 10'd824;
      153: return 10'd827;
      154: return 10'd831;
      155: return 10'd835;
      156: return 10'd838;
      157: return 10'd842;
      158: return 10'd845;
      159: return 10'd849;
      160: return 10'd852;
      161: return 10'd856;
      162: return 10'd859;
      163: return 10'd863;
      164: return 10'd866;
      165: return 10'd869;
      166: return 10'd873;
      167: return 10'd876;
      168: return 10'd879;
      169: return 10'd882;
      170: return 10'd885;
      171: return 10'd889;
      172: return 10'd892;
      173: return 10'd895;
      174: return 10'd898;
      175: return 10'd901;
      176: return 10'd904;
      177: return 10'd907;
      178: return 10'd909;
      179: return 10'd912;
      180: return 10'd915;
      181: return 10'd918;
      182: return 10'd921;
      183: return 10'd923;
      184: return 10'd926;
      185: return 10'd929;
      186: return 10'd931;
      187: return 10'd934;
      188: return 10'd937;
      189: return 10'd939;
      190: return 10'd941;
      191: return 10'd944;
      192: return 10'd946;
      193: return 10'd949;
      194: return 10'd951;
      195: return 10'd953;
      196: return 10'd956;
      197: return 10'd958;
      198: return 10'd960;
      199: return 10'd962;
      200: return 10'd964;
      201: return 10'd966;
      202: return 10'd968;
      203: return 10'd970;
      204: return 10'd972;
      205: return 10'd974;
      206: return 10'd976;
      207: return 10'd978;
      208: return 10'd980;
      209: return 10'd982;
      210: return 10'd983;
      211: return 10'd985;
      212: return 10'd987;
      213: return 10'd988;
      214: return 10'd990;
      215: return 10'd992;
      216: return 10'd993;
      217: return 10'd995;
      218: return 10'd996;
      219: return 10'd997;
      220: return 10'd999;
      221: return 10'd1000;
      222: return 10'd1001;
      223: return 10'd1003;
      224: return 10'd1004;
      225: return 10'd1005;
      226: return 10'd1006;
      227: return 10'd1007;
      228: return 10'd1008;
      229: return 10'd1010;
      230: return 10'd1011;
      231: return 10'd1011;
      232: return 10'd1012;
      233: return 10'd1013;
      234: return 10'd1014;
      235: return 10'd1015;
      236: return 10'd1016;
      237: return 10'd1016;
      238: return 10'd1017;
      239: return 10'd1018;
      240: return 10'd1018;
      241: return 10'd1019;
      242: return 10'd1019;
      243: return 10'd1020;
      244: return 10'd1020;
      245: return 10'd1021;
      246: return 10'd1021;
      247: return 10'd1022;
      248: return 10'd1022;
      249: return 10'd1022;
      250: return 10'd1022;
      251: return 10'd1023;
      252: return 10'd1023;
      253: return 10'd1023;
      254: return 10'd1023;
      255: return 10'd1023;
      default: return 10'd0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Digit fields
  // ------------------------------------------------------------------------

  function automatic int digit_tap(int code);
    return code >> 16;
  endfunction

  function automatic int digit_exponent(int code);
    return (code >> 8) & 255;
  endfunction

  function automatic bit digit_negative(int code);
    return code[0];
  endfunction

endpackage
