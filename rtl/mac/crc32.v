// Ethernet CRC-32 byte step
module crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // Step the reflected polynomial 0xEDB88320 over one byte from zero, bit 0 first.
    function [31:0] spread;
        input [7:0] byte_in;
        integer bit_index;
        reg [31:0] remainder;
        begin
            remainder = 32'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                remainder = (remainder >> 1) ^ ((remainder[0] ^ byte_in[bit_index]) ? 32'hEDB88320 : 32'h0);
            spread = remainder;
        end
    endfunction

    // Fold the low byte into the data as a table lookup does
    //
    // The step is linear, so it equals the shifted remainder plus the spread
    // of the low byte mixed with the data. This form maps to fewer LUTs than
    // stepping the whole remainder.
    wire [7:0] mixed = crc_in[7:0] ^ data;

    assign crc_out = {8'd0, crc_in[31:8]} ^ spread(mixed);

endmodule
