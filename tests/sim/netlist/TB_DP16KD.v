// ECP5 dual-port block RAM model for netlist simulation
// The netlist step renames DP16KD to TB_DP16KD, because the installed cell
// library declares DP16KD as a black box.
`timescale 1ns / 1fs

module TB_DP16KD (
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter WID = 0;
    parameter INIT_DATA = "STATIC";
    parameter DIA17MUX = "DIA17";
    parameter DIA16MUX = "DIA16";
    parameter DIA15MUX = "DIA15";
    parameter DIA14MUX = "DIA14";
    parameter DIA13MUX = "DIA13";
    parameter DIA12MUX = "DIA12";
    parameter DIA11MUX = "DIA11";
    parameter DIA10MUX = "DIA10";
    parameter DIA9MUX = "DIA9";
    parameter DIA8MUX = "DIA8";
    parameter DIA7MUX = "DIA7";
    parameter DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5";
    parameter DIA4MUX = "DIA4";
    parameter DIA3MUX = "DIA3";
    parameter DIA2MUX = "DIA2";
    parameter DIA1MUX = "DIA1";
    parameter DIA0MUX = "DIA0";
    parameter ADA13MUX = "ADA13";
    parameter ADA12MUX = "ADA12";
    parameter ADA11MUX = "ADA11";
    parameter ADA10MUX = "ADA10";
    parameter ADA9MUX = "ADA9";
    parameter ADA8MUX = "ADA8";
    parameter ADA7MUX = "ADA7";
    parameter ADA6MUX = "ADA6";
    parameter ADA5MUX = "ADA5";
    parameter ADA4MUX = "ADA4";
    parameter ADA3MUX = "ADA3";
    parameter ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1";
    parameter ADA0MUX = "ADA0";
    parameter CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA";
    parameter CLKAMUX = "CLKA";
    parameter WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA";
    parameter CSA2MUX = "CSA2";
    parameter CSA1MUX = "CSA1";
    parameter CSA0MUX = "CSA0";
    parameter DOA17MUX = "DOA17";
    parameter DOA16MUX = "DOA16";
    parameter DOA15MUX = "DOA15";
    parameter DOA14MUX = "DOA14";
    parameter DOA13MUX = "DOA13";
    parameter DOA12MUX = "DOA12";
    parameter DOA11MUX = "DOA11";
    parameter DOA10MUX = "DOA10";
    parameter DOA9MUX = "DOA9";
    parameter DOA8MUX = "DOA8";
    parameter DOA7MUX = "DOA7";
    parameter DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5";
    parameter DOA4MUX = "DOA4";
    parameter DOA3MUX = "DOA3";
    parameter DOA2MUX = "DOA2";
    parameter DOA1MUX = "DOA1";
    parameter DOA0MUX = "DOA0";
    parameter DIB17MUX = "DIB17";
    parameter DIB16MUX = "DIB16";
    parameter DIB15MUX = "DIB15";
    parameter DIB14MUX = "DIB14";
    parameter DIB13MUX = "DIB13";
    parameter DIB12MUX = "DIB12";
    parameter DIB11MUX = "DIB11";
    parameter DIB10MUX = "DIB10";
    parameter DIB9MUX = "DIB9";
    parameter DIB8MUX = "DIB8";
    parameter DIB7MUX = "DIB7";
    parameter DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5";
    parameter DIB4MUX = "DIB4";
    parameter DIB3MUX = "DIB3";
    parameter DIB2MUX = "DIB2";
    parameter DIB1MUX = "DIB1";
    parameter DIB0MUX = "DIB0";
    parameter ADB13MUX = "ADB13";
    parameter ADB12MUX = "ADB12";
    parameter ADB11MUX = "ADB11";
    parameter ADB10MUX = "ADB10";
    parameter ADB9MUX = "ADB9";
    parameter ADB8MUX = "ADB8";
    parameter ADB7MUX = "ADB7";
    parameter ADB6MUX = "ADB6";
    parameter ADB5MUX = "ADB5";
    parameter ADB4MUX = "ADB4";
    parameter ADB3MUX = "ADB3";
    parameter ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1";
    parameter ADB0MUX = "ADB0";
    parameter CEBMUX = "CEB";
    parameter OCEBMUX = "OCEB";
    parameter CLKBMUX = "CLKB";
    parameter WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB";
    parameter CSB2MUX = "CSB2";
    parameter CSB1MUX = "CSB1";
    parameter CSB0MUX = "CSB0";
    parameter DOB17MUX = "DOB17";
    parameter DOB16MUX = "DOB16";
    parameter DOB15MUX = "DOB15";
    parameter DOB14MUX = "DOB14";
    parameter DOB13MUX = "DOB13";
    parameter DOB12MUX = "DOB12";
    parameter DOB11MUX = "DOB11";
    parameter DOB10MUX = "DOB10";
    parameter DOB9MUX = "DOB9";
    parameter DOB8MUX = "DOB8";
    parameter DOB7MUX = "DOB7";
    parameter DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5";
    parameter DOB4MUX = "DOB4";
    parameter DOB3MUX = "DOB3";
    parameter DOB2MUX = "DOB2";
    parameter DOB1MUX = "DOB1";
    parameter DOB0MUX = "DOB0";
    parameter [319:0] INITVAL_00 = 320'd0;
    parameter [319:0] INITVAL_01 = 320'd0;
    parameter [319:0] INITVAL_02 = 320'd0;
    parameter [319:0] INITVAL_03 = 320'd0;
    parameter [319:0] INITVAL_04 = 320'd0;
    parameter [319:0] INITVAL_05 = 320'd0;
    parameter [319:0] INITVAL_06 = 320'd0;
    parameter [319:0] INITVAL_07 = 320'd0;
    parameter [319:0] INITVAL_08 = 320'd0;
    parameter [319:0] INITVAL_09 = 320'd0;
    parameter [319:0] INITVAL_0A = 320'd0;
    parameter [319:0] INITVAL_0B = 320'd0;
    parameter [319:0] INITVAL_0C = 320'd0;
    parameter [319:0] INITVAL_0D = 320'd0;
    parameter [319:0] INITVAL_0E = 320'd0;
    parameter [319:0] INITVAL_0F = 320'd0;
    parameter [319:0] INITVAL_10 = 320'd0;
    parameter [319:0] INITVAL_11 = 320'd0;
    parameter [319:0] INITVAL_12 = 320'd0;
    parameter [319:0] INITVAL_13 = 320'd0;
    parameter [319:0] INITVAL_14 = 320'd0;
    parameter [319:0] INITVAL_15 = 320'd0;
    parameter [319:0] INITVAL_16 = 320'd0;
    parameter [319:0] INITVAL_17 = 320'd0;
    parameter [319:0] INITVAL_18 = 320'd0;
    parameter [319:0] INITVAL_19 = 320'd0;
    parameter [319:0] INITVAL_1A = 320'd0;
    parameter [319:0] INITVAL_1B = 320'd0;
    parameter [319:0] INITVAL_1C = 320'd0;
    parameter [319:0] INITVAL_1D = 320'd0;
    parameter [319:0] INITVAL_1E = 320'd0;
    parameter [319:0] INITVAL_1F = 320'd0;
    parameter [319:0] INITVAL_20 = 320'd0;
    parameter [319:0] INITVAL_21 = 320'd0;
    parameter [319:0] INITVAL_22 = 320'd0;
    parameter [319:0] INITVAL_23 = 320'd0;
    parameter [319:0] INITVAL_24 = 320'd0;
    parameter [319:0] INITVAL_25 = 320'd0;
    parameter [319:0] INITVAL_26 = 320'd0;
    parameter [319:0] INITVAL_27 = 320'd0;
    parameter [319:0] INITVAL_28 = 320'd0;
    parameter [319:0] INITVAL_29 = 320'd0;
    parameter [319:0] INITVAL_2A = 320'd0;
    parameter [319:0] INITVAL_2B = 320'd0;
    parameter [319:0] INITVAL_2C = 320'd0;
    parameter [319:0] INITVAL_2D = 320'd0;
    parameter [319:0] INITVAL_2E = 320'd0;
    parameter [319:0] INITVAL_2F = 320'd0;
    parameter [319:0] INITVAL_30 = 320'd0;
    parameter [319:0] INITVAL_31 = 320'd0;
    parameter [319:0] INITVAL_32 = 320'd0;
    parameter [319:0] INITVAL_33 = 320'd0;
    parameter [319:0] INITVAL_34 = 320'd0;
    parameter [319:0] INITVAL_35 = 320'd0;
    parameter [319:0] INITVAL_36 = 320'd0;
    parameter [319:0] INITVAL_37 = 320'd0;
    parameter [319:0] INITVAL_38 = 320'd0;
    parameter [319:0] INITVAL_39 = 320'd0;
    parameter [319:0] INITVAL_3A = 320'd0;
    parameter [319:0] INITVAL_3B = 320'd0;
    parameter [319:0] INITVAL_3C = 320'd0;
    parameter [319:0] INITVAL_3D = 320'd0;
    parameter [319:0] INITVAL_3E = 320'd0;
    parameter [319:0] INITVAL_3F = 320'd0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] doa;
    wire [17:0] dob;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    // Control pins with their optional inversion
    wire clka = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clkb = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire cea = (CEAMUX == "INV") ? ~CEA : CEA;
    wire ceb = (CEBMUX == "INV") ? ~CEB : CEB;
    wire ocea = (OCEAMUX == "INV") ? ~OCEA : OCEA;
    wire oceb = (OCEBMUX == "INV") ? ~OCEB : OCEB;
    wire wea = (WEAMUX == "INV") ? ~WEA : WEA;
    wire web = (WEBMUX == "INV") ? ~WEB : WEB;
    wire rsta = (RSTAMUX == "INV") ? ~RSTA : RSTA;
    wire rstb = (RSTBMUX == "INV") ? ~RSTB : RSTB;
    wire [2:0] csa = {CSA2, CSA1, CSA0};
    wire [2:0] csb = {CSB2, CSB1, CSB0};

    function [2:0] decode;
        input [8*5-1:0] text;
        begin
            decode = {text[16] ? 1'b1 : 1'b0, text[8] ? 1'b1 : 1'b0, text[0] ? 1'b1 : 1'b0};
        end
    endfunction

    wire selected_a = (csa == decode(CSDECODE_A));
    wire selected_b = (csb == decode(CSDECODE_B));

    // 2048 slots of 9 bits; narrow modes use the low 8 bits of each slot
    reg [8:0] slot [0:2047];

    function [319:0] initval;
        input integer index;
        begin
            case (index)
                0: initval = INITVAL_00;
                1: initval = INITVAL_01;
                2: initval = INITVAL_02;
                3: initval = INITVAL_03;
                4: initval = INITVAL_04;
                5: initval = INITVAL_05;
                6: initval = INITVAL_06;
                7: initval = INITVAL_07;
                8: initval = INITVAL_08;
                9: initval = INITVAL_09;
                10: initval = INITVAL_0A;
                11: initval = INITVAL_0B;
                12: initval = INITVAL_0C;
                13: initval = INITVAL_0D;
                14: initval = INITVAL_0E;
                15: initval = INITVAL_0F;
                16: initval = INITVAL_10;
                17: initval = INITVAL_11;
                18: initval = INITVAL_12;
                19: initval = INITVAL_13;
                20: initval = INITVAL_14;
                21: initval = INITVAL_15;
                22: initval = INITVAL_16;
                23: initval = INITVAL_17;
                24: initval = INITVAL_18;
                25: initval = INITVAL_19;
                26: initval = INITVAL_1A;
                27: initval = INITVAL_1B;
                28: initval = INITVAL_1C;
                29: initval = INITVAL_1D;
                30: initval = INITVAL_1E;
                31: initval = INITVAL_1F;
                32: initval = INITVAL_20;
                33: initval = INITVAL_21;
                34: initval = INITVAL_22;
                35: initval = INITVAL_23;
                36: initval = INITVAL_24;
                37: initval = INITVAL_25;
                38: initval = INITVAL_26;
                39: initval = INITVAL_27;
                40: initval = INITVAL_28;
                41: initval = INITVAL_29;
                42: initval = INITVAL_2A;
                43: initval = INITVAL_2B;
                44: initval = INITVAL_2C;
                45: initval = INITVAL_2D;
                46: initval = INITVAL_2E;
                47: initval = INITVAL_2F;
                48: initval = INITVAL_30;
                49: initval = INITVAL_31;
                50: initval = INITVAL_32;
                51: initval = INITVAL_33;
                52: initval = INITVAL_34;
                53: initval = INITVAL_35;
                54: initval = INITVAL_36;
                55: initval = INITVAL_37;
                56: initval = INITVAL_38;
                57: initval = INITVAL_39;
                58: initval = INITVAL_3A;
                59: initval = INITVAL_3B;
                60: initval = INITVAL_3C;
                61: initval = INITVAL_3D;
                62: initval = INITVAL_3E;
                63: initval = INITVAL_3F;
                default: initval = 320'd0;
            endcase
        end
    endfunction

    integer row;
    integer word;
    reg [319:0] init_row;
    reg [17:0] init_word;
    initial begin
        for (row = 0; row < 64; row = row + 1) begin
            init_row = initval(row);
            for (word = 0; word < 16; word = word + 1) begin
                init_word = init_row[20 * word +: 18];
                slot[2 * (16 * row + word)] = init_word[8:0];
                slot[2 * (16 * row + word) + 1] = init_word[17:9];
            end
        end
    end

    // Read one word of a port width
    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        reg [8:0] low;
        reg [8:0] high;
        reg [8:0] one;
        begin
            read_word = 36'd0;
            case (width)
                36: read_word = {slot[{address[13:5], 2'd3}], slot[{address[13:5], 2'd2}],
                                 slot[{address[13:5], 2'd1}], slot[{address[13:5], 2'd0}]};
                18: begin
                    low = slot[{address[13:4], 1'b0}];
                    high = slot[{address[13:4], 1'b1}];
                    read_word = {18'd0, high, low};
                end
                9: read_word = {27'd0, slot[address[13:3]]};
                4: begin
                    one = slot[address[13:3]];
                    read_word = {32'd0, address[2] ? one[7:4] : one[3:0]};
                end
                2: begin
                    one = slot[address[13:3]];
                    read_word = {34'd0, one[2 * address[2:1] +: 2]};
                end
                default: begin
                    one = slot[address[13:3]];
                    read_word = {35'd0, one[address[2:0]]};
                end
            endcase
        end
    endfunction

    // Write one word of a port width; byte enables sit on address bits 1:0 at width 18
    // and 3:0 at width 36, where DIB carries the upper half
    task write_word;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        reg [8:0] one;
        begin
            case (width)
                36: begin
                    if (address[0])
                        slot[{address[13:5], 2'd0}] = data[8:0];
                    if (address[1])
                        slot[{address[13:5], 2'd1}] = data[17:9];
                    if (address[2])
                        slot[{address[13:5], 2'd2}] = data[26:18];
                    if (address[3])
                        slot[{address[13:5], 2'd3}] = data[35:27];
                end
                18: begin
                    if (address[0])
                        slot[{address[13:4], 1'b0}] = data[8:0];
                    if (address[1])
                        slot[{address[13:4], 1'b1}] = data[17:9];
                end
                9: slot[address[13:3]] = data[8:0];
                4: begin
                    one = slot[address[13:3]];
                    if (address[2])
                        one[7:4] = data[3:0];
                    else
                        one[3:0] = data[3:0];
                    slot[address[13:3]] = one;
                end
                2: begin
                    one = slot[address[13:3]];
                    one[2 * address[2:1] +: 2] = data[1:0];
                    slot[address[13:3]] = one;
                end
                default: begin
                    one = slot[address[13:3]];
                    one[address[2:0]] = data[0];
                    slot[address[13:3]] = one;
                end
            endcase
        end
    endtask

    // Port A; at width 36 it writes DIB as the upper half
    wire [35:0] write_a_data = (DATA_WIDTH_A == 36) ? {dib, dia} : {18'd0, dia};
    reg [35:0] latch_a = 36'd0;
    reg [35:0] output_a = 36'd0;
    always @(posedge clka or posedge rsta) begin
        if (rsta && RESETMODE == "ASYNC") begin
            latch_a <= 36'd0;
            output_a <= 36'd0;
        end else if (rsta) begin
            if (cea)
                latch_a <= 36'd0;
            if (ocea)
                output_a <= 36'd0;
        end else begin
            if (ocea)
                output_a <= latch_a;
            if (cea && selected_a) begin
                if (wea) begin
                    if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= read_word(DATA_WIDTH_A, ada);
                    write_word(DATA_WIDTH_A, ada, write_a_data);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= read_word(DATA_WIDTH_A, ada);
                end else begin
                    latch_a <= read_word(DATA_WIDTH_A, ada);
                end
            end
        end
    end

    // Port B; at width 36 it reads the lower half out on DOA
    reg [35:0] latch_b = 36'd0;
    reg [35:0] output_b = 36'd0;
    always @(posedge clkb or posedge rstb) begin
        if (rstb && RESETMODE == "ASYNC") begin
            latch_b <= 36'd0;
            output_b <= 36'd0;
        end else if (rstb) begin
            if (ceb)
                latch_b <= 36'd0;
            if (oceb)
                output_b <= 36'd0;
        end else begin
            if (oceb)
                output_b <= latch_b;
            if (ceb && selected_b) begin
                if (web && DATA_WIDTH_B != 36) begin
                    if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= read_word(DATA_WIDTH_B, adb);
                    write_word(DATA_WIDTH_B, adb, {18'd0, dib});
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= read_word(DATA_WIDTH_B, adb);
                end else begin
                    latch_b <= read_word(DATA_WIDTH_B, adb);
                end
            end
        end
    end

    wire [35:0] word_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
    wire [35:0] word_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;
    assign doa = (DATA_WIDTH_B == 36) ? word_b[17:0] : word_a[17:0];
    assign dob = (DATA_WIDTH_B == 36) ? word_b[35:18] : word_b[17:0];
endmodule
