// Ethernet CRC-32 byte step
module crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // Step the reflected polynomial 0xEDB88320 over one byte, bit 0 first.
    function [31:0] step;
        input [31:0] remainder_in;
        input [7:0]  byte_in;
        integer bit_index;
        reg [31:0] remainder;
        begin
            remainder = remainder_in;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                remainder = (remainder >> 1) ^ ((remainder[0] ^ byte_in[bit_index]) ? 32'hEDB88320 : 32'h0);
            step = remainder;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
