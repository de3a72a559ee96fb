// ============================================================================
// dmx_bank_coefficients.sv : filter bank constants, generated file
// ============================================================================

// Written by model/gen_bank_coefficients.py from the prototype in the
// reference model. Edit the generator, never this file.

package dmx_bank_coefficients;

    localparam int ROTATION_BITS  = 12;
    localparam int COS_PI_4       = 2896;
    localparam int COS_PI_8       = 3784;
    localparam int SIN_PI_8       = 1567;
    localparam int OUTPUT_SHIFT   = 11;
    localparam int BRANCH_WIDTH   = 19;
    localparam int SUM_WIDTH      = 32;

    // ------------------------------------------------------------------------
    // Prototype taps h[8 tap + branch]
    // ------------------------------------------------------------------------

    function automatic int coefficient(input int taps, input int branch, input int tap);
        case ({taps[3:0], branch[3:0], tap[3:0]})
            12'h300: return   -10;
            12'h301: return   309;
            12'h302: return   216;
            12'h310: return   -16;
            12'h311: return   398;
            12'h312: return   130;
            12'h320: return   -18;
            12'h321: return   468;
            12'h322: return    61;
            12'h330: return   -10;
            12'h331: return   506;
            12'h332: return    15;
            12'h340: return    15;
            12'h341: return   506;
            12'h342: return   -10;
            12'h350: return    61;
            12'h351: return   468;
            12'h352: return   -18;
            12'h360: return   130;
            12'h361: return   398;
            12'h362: return   -16;
            12'h370: return   216;
            12'h371: return   309;
            12'h372: return   -10;
            12'h400: return    -1;
            12'h401: return    22;
            12'h402: return   507;
            12'h403: return   -17;
            12'h410: return    -7;
            12'h411: return    81;
            12'h412: return   474;
            12'h413: return   -37;
            12'h420: return   -16;
            12'h421: return   157;
            12'h422: return   414;
            12'h423: return   -42;
            12'h430: return   -27;
            12'h431: return   245;
            12'h432: return   334;
            12'h433: return   -37;
            12'h440: return   -37;
            12'h441: return   334;
            12'h442: return   245;
            12'h443: return   -27;
            12'h450: return   -42;
            12'h451: return   414;
            12'h452: return   157;
            12'h453: return   -16;
            12'h460: return   -37;
            12'h461: return   474;
            12'h462: return    81;
            12'h463: return    -7;
            12'h470: return   -17;
            12'h471: return   507;
            12'h472: return    22;
            12'h473: return    -1;
            12'h500: return     6;
            12'h501: return   -58;
            12'h502: return   347;
            12'h503: return   260;
            12'h504: return   -47;
            12'h510: return     8;
            12'h511: return   -61;
            12'h512: return   424;
            12'h513: return   172;
            12'h514: return   -32;
            12'h520: return     7;
            12'h521: return   -50;
            12'h522: return   481;
            12'h523: return    92;
            12'h524: return   -17;
            12'h530: return     3;
            12'h531: return   -21;
            12'h532: return   511;
            12'h533: return    26;
            12'h534: return    -5;
            12'h540: return    -5;
            12'h541: return    26;
            12'h542: return   511;
            12'h543: return   -21;
            12'h544: return     3;
            12'h550: return   -17;
            12'h551: return    92;
            12'h552: return   481;
            12'h553: return   -50;
            12'h554: return     7;
            12'h560: return   -32;
            12'h561: return   172;
            12'h562: return   424;
            12'h563: return   -61;
            12'h564: return     8;
            12'h570: return   -47;
            12'h571: return   260;
            12'h572: return   347;
            12'h573: return   -58;
            12'h574: return     6;
            12'h600: return     1;
            12'h601: return    -7;
            12'h602: return    28;
            12'h603: return   507;
            12'h604: return   -24;
            12'h605: return     6;
            12'h610: return     4;
            12'h611: return   -24;
            12'h612: return    97;
            12'h613: return   478;
            12'h614: return   -57;
            12'h615: return    14;
            12'h620: return     8;
            12'h621: return   -43;
            12'h622: return   179;
            12'h623: return   424;
            12'h624: return   -72;
            12'h625: return    17;
            12'h630: return    12;
            12'h631: return   -61;
            12'h632: return   266;
            12'h633: return   351;
            12'h634: return   -72;
            12'h635: return    16;
            12'h640: return    16;
            12'h641: return   -72;
            12'h642: return   351;
            12'h643: return   266;
            12'h644: return   -61;
            12'h645: return    12;
            12'h650: return    17;
            12'h651: return   -72;
            12'h652: return   424;
            12'h653: return   179;
            12'h654: return   -43;
            12'h655: return     8;
            12'h660: return    14;
            12'h661: return   -57;
            12'h662: return   478;
            12'h663: return    97;
            12'h664: return   -24;
            12'h665: return     4;
            12'h670: return     6;
            12'h671: return   -24;
            12'h672: return   507;
            12'h673: return    28;
            12'h674: return    -7;
            12'h675: return     1;
            default: return 0;
        endcase
    endfunction

endpackage
