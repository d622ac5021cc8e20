// CRC-32 unit testbench
`timescale 1ns/1ps

module crc_tb;

    reg  [31:0] crc;
    reg  [7:0]  data;
    wire [31:0] crc_next;

    crc32 dut (.crc_in(crc), .data(data), .crc_out(crc_next));

    reg [1023:0] input_path;
    reg [1023:0] output_path;
    integer input_file;
    integer output_file;
    integer count;
    integer value;
    integer i;

    initial begin
        if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("output=%s", output_path)) begin
            $display("missing plusargs");
            $finish;
        end
        input_file = $fopen(input_path, "r");
        output_file = $fopen(output_path, "w");
        while ($fscanf(input_file, "%d", count) == 1) begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < count; i = i + 1) begin
                if ($fscanf(input_file, "%h", value) != 1)
                    $finish;
                data = value;
                #1 crc = crc_next;
            end
            $fdisplay(output_file, "%08x", ~crc);
        end
        $fclose(output_file);
        $display("finished");
        $finish;
    end

endmodule
