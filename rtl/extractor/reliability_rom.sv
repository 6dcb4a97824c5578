module reliability_rom (
    input  logic [5:0]  row,
    output logic [71:0] ranks
);

    // rank of position 8 row + i in bits 9i+8:9i, counted from the least reliable of the
    // positions below 512 in TS 38.212 Table 5.3.1.2-1
    always_comb begin
        case (row)
            6'd0: ranks = 72'h0c02c1003038080200;
            6'd1: ranks = 72'h2288840100d8341404;
            6'd2: ranks = 72'h248b44a130f8381805;
            6'd3: ranks = 72'h47174b036280a45816;
            6'd4: ranks = 72'h290c45617138542206;
            6'd5: ranks = 72'h4d99cc6402c8e0681c;
            6'd6: ranks = 72'h529d0da483290c7221;
            6'd7: ranks = 72'h8531d7683591f8ec4f;
            6'd8: ranks = 72'h2f8fc6e1d198682409;
            6'd9: ranks = 72'h549e4e04c340e88823;
            6'd10: ranks = 72'h5ba08f8543a938842a;
            6'd11: ranks = 72'h8f35d9a9a60a410a5b;
            6'd12: ranks = 72'h65255126440968a232;
            6'd13: ranks = 72'h963a9c2ab692912c6b;
            6'd14: ranks = 72'h9cbe1d6b971ad14e77;
            6'd15: ranks = 72'hcbd6e9d11a2419f8c4;
            6'd16: ranks = 72'h3c1288e2620878320f;
            6'd17: ranks = 72'h64a31105c401549a2e;
            6'd18: ranks = 72'h6a285286645178ac35;
            6'd19: ranks = 72'h9abd9d0b66eaa1446f;
            6'd20: ranks = 72'h722b546714c9b0c43c;
            6'd21: ranks = 72'ha1c0df6c376ae9667f;
            6'd22: ranks = 72'ha644e1ad37f32d7c8b;
            6'd23: ranks = 72'hcc5d2c930acc9a32e2;
            6'd24: ranks = 72'h7eb097087571ecdc3e;
            6'd25: ranks = 72'hab47624d884b398a8f;
            6'd26: ranks = 72'hb34ba4aec8bb79aa9f;
            6'd27: ranks = 72'hd960ef346b6cee64f2;
            6'd28: ranks = 72'hb8cf668ff943bdcaac;
            6'd29: ranks = 72'hdde3b0d5abf5368510;
            6'd30: ranks = 72'he56732963c4d72a31c;
            6'd31: ranks = 72'hf5f5799ade2e9b3f72;
            6'd32: ranks = 72'h49980ae2f298a04814;
            6'd33: ranks = 72'h7a2bd54724e1a4c230;
            6'd34: ranks = 72'h7aaf56a7d581ccd43b;
            6'd35: ranks = 72'ha5c521ed682b217884;
            6'd36: ranks = 72'h873317e9158a18f43d;
            6'd37: ranks = 72'hb14aa46e08ab65a298;
            6'd38: ranks = 72'hb74de5ef19139dbe97;
            6'd39: ranks = 72'hdbe2f0550bc51e7f01;
            6'd40: ranks = 72'h8fb99b89e67a491a46;
            6'd41: ranks = 72'hbb50670f996bb9d2a6;
            6'd42: ranks = 72'hc053e8b0b9d401eec6;
            6'd43: ranks = 72'he16772767c457aa51b;
            6'd44: ranks = 72'hc7d82b121a545a10db;
            6'd45: ranks = 72'he5eab4375cb5aecb2b;
            6'd46: ranks = 72'he6e8f5d81d3deae73c;
            6'd47: ranks = 72'hf7f8bbdbfeb6f36b8c;
            6'd48: ranks = 72'h9f409f4c0782813a4b;
            6'd49: ranks = 72'hc8d76a91aa4c3208d0;
            6'd50: ranks = 72'hccda6c327aac8230da;
            6'd51: ranks = 72'he8ec7537fd05c2d933;
            6'd52: ranks = 72'hd25eedf36b44a648f3;
            6'd53: ranks = 72'hebee7598dd8612f948;
            6'd54: ranks = 72'hedf137d9adb64b0f57;
            6'd55: ranks = 72'hfaf9fc9cef0f1f91a2;
            6'd56: ranks = 72'hda62b0b53bed026307;
            6'd57: ranks = 72'heef1b819edee57215f;
            6'd58: ranks = 72'hf2f3f93abe1e97376a;
            6'd59: ranks = 72'hfc7bbd9daf4753a7b3;
            6'd60: ranks = 72'hf4f67a5b8e86bf5177;
            6'd61: ranks = 72'hfd7cfe1e0f6f73b1ba;
            6'd62: ranks = 72'hfdfcbe9e6f8f8fbfc1;
            default: ranks = 72'hffffbfbf9fe7dfedea;
        endcase
    end

endmodule
