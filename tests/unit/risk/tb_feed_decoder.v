// Feed decoder testbench

`timescale 1ns/1ps

module tb_feed_decoder;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    reg         rst = 1'b1;
    reg         rx_valid = 1'b0;
    reg  [15:0] rx_data = 16'd0;
    reg         rx_first = 1'b0;
    reg         rx_last = 1'b0;
    reg         rx_odd = 1'b0;
    reg  [7:0]  rx_frame = 8'd0;
    reg         rx_fcs_ok = 1'b0;
    reg         link_up = 1'b1;
    wire        feed_write_valid;
    wire [12:0] feed_write_index;
    wire [31:0] feed_write_bid, feed_write_ask;
    wire        feed_stale_set;
    reg         stale_clear = 1'b0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire [31:0] reg_read_data;
    wire        reg_read_valid;

    feed_decoder dut (
        .clk              (clk),
        .rst              (rst),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .rx_first         (rx_first),
        .rx_last          (rx_last),
        .rx_odd           (rx_odd),
        .rx_frame         (rx_frame),
        .rx_fcs_ok        (rx_fcs_ok),
        .link_up          (link_up),
        .feed_write_valid (feed_write_valid),
        .feed_write_index (feed_write_index),
        .feed_write_bid   (feed_write_bid),
        .feed_write_ask   (feed_write_ask),
        .feed_stale_set   (feed_stale_set),
        .stale_clear      (stale_clear),
        .table_stale      (1'b0),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_data    (reg_read_data),
        .reg_read_valid   (reg_read_valid)
    );

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL feed_decoder: %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    // write and stale monitors
    reg  [12:0] written_index [0:1023];
    reg  [31:0] written_bid   [0:1023];
    reg  [31:0] written_ask   [0:1023];
    integer     written_cycle [0:1023];
    integer     writes = 0;
    integer     stale_sets = 0;
    integer     last_stale_cycle = -1;
    always @(negedge clk) begin
        if (feed_write_valid) begin
            written_index[writes % 1024] = feed_write_index;
            written_bid[writes % 1024]   = feed_write_bid;
            written_ask[writes % 1024]   = feed_write_ask;
            written_cycle[writes % 1024] = cycle;
            writes = writes + 1;
        end
        if (feed_stale_set) begin
            stale_sets = stale_sets + 1;
            last_stale_cycle = cycle;
        end
    end

    // register access
    task register_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk);
            reg_write = 1'b1; reg_address = address; reg_write_data = data;
            @(negedge clk);
            reg_write = 1'b0;
        end
    endtask

    reg [31:0] read_value;
    task register_read(input [11:0] address);
        begin
            @(negedge clk);
            reg_read = 1'b1; reg_address = address;
            @(negedge clk);
            reg_read = 1'b0;
            check(reg_read_valid, "register read answered");
            read_value = reg_read_data;
        end
    endtask

    // frame builder
    reg [7:0]  frame [0:2047];
    integer    frame_length;
    reg [31:0] entry_instrument [0:255];
    reg [31:0] entry_bid [0:255];
    reg [31:0] entry_ask [0:255];

    task put16(input integer at, input [15:0] value);
        begin
            frame[at] = value[15:8];
            frame[at+1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    // build Ethernet, IPv4, UDP and the feed payload
    task build(input integer vlan, input integer options, input [15:0] port, input [31:0] sequence,
               input integer count, input integer stated_count, input integer bad_checksum,
               input integer truncate);
        integer ip, udp, payload, k, sum, header_bytes, udp_length, ip_length;
        begin
            for (k = 0; k < 12; k = k + 1) frame[k] = 8'h10 + k;
            ip = 14;
            if (vlan) begin
                put16(12, 16'h8100);
                put16(14, 16'h0005);
                put16(16, 16'h0800);
                ip = 18;
            end else
                put16(12, 16'h0800);
            header_bytes = 20 + 4 * options;
            udp = ip + header_bytes;
            payload = udp + 8;
            udp_length = 8 + 8 + 12 * count;
            ip_length = header_bytes + udp_length;
            frame[ip] = {4'd4, 4'd5 + options[3:0]};
            frame[ip+1] = 8'd0;
            put16(ip + 2, ip_length);
            put16(ip + 4, 16'h1234);
            put16(ip + 6, 16'h4000);
            frame[ip+8] = 8'd64;
            frame[ip+9] = 8'd17;
            put16(ip + 10, 16'd0);
            put32(ip + 12, 32'h0A00_0001);
            put32(ip + 16, 32'hE000_0001);
            for (k = 0; k < options; k = k + 1) put32(ip + 20 + 4 * k, 32'h0101_0100 + k);
            sum = 0;
            for (k = 0; k < header_bytes; k = k + 2) sum = sum + {frame[ip+k], frame[ip+k+1]};
            while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
            put16(ip + 10, ~sum[15:0] ^ (bad_checksum ? 16'h0100 : 16'h0000));
            put16(udp, 16'd5000);
            put16(udp + 2, port);
            put16(udp + 4, udp_length);
            put16(udp + 6, 16'd0);
            put32(payload, sequence);
            put16(payload + 4, stated_count);
            put16(payload + 6, 16'd0);
            for (k = 0; k < count; k = k + 1) begin
                put32(payload + 8 + 12 * k, entry_instrument[k]);
                put32(payload + 12 + 12 * k, entry_bid[k]);
                put32(payload + 16 + 12 * k, entry_ask[k]);
            end
            frame_length = payload + 8 + 12 * count;
            while (frame_length < 60) begin
                frame[frame_length] = 8'd0;
                frame_length = frame_length + 1;
            end
            frame_length = frame_length - truncate;
            for (k = 0; k < 4; k = k + 1) frame[frame_length + k] = 8'hA5;
            frame_length = frame_length + 4;
        end
    endtask

    // set the IPv4 fragment field of a built frame and fix its header checksum
    task make_fragment(input [15:0] flags_offset);
        integer k, sum;
        begin
            put16(14 + 6, flags_offset);
            put16(14 + 10, 16'd0);
            sum = 0;
            for (k = 0; k < 20; k = k + 2) sum = sum + {frame[14+k], frame[14+k+1]};
            while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
            put16(14 + 10, ~sum[15:0]);
        end
    endtask

    // write the UDP checksum of a built frame without a tag or options, optionally wrong
    task set_udp_checksum(input integer wrong);
        integer k, sum, udp_length;
        begin
            udp_length = {frame[38], frame[39]};
            put16(40, 16'd0);
            sum = 17 + udp_length;
            for (k = 26; k < 34; k = k + 2) sum = sum + {frame[k], frame[k+1]};
            for (k = 0; k < udp_length; k = k + 2)
                sum = sum + {frame[34+k], (k + 1 < udp_length) ? frame[34+k+1] : 8'h00};
            while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
            put16(40, ~sum[15:0] ^ (wrong ? 16'h0100 : 16'h0000));
        end
    endtask

    // send the frame as words, with idle cycles as the line rate leaves
    integer last_word_cycle;
    task send(input integer fcs_good);
        integer k;
        begin
            for (k = 0; k < frame_length; k = k + 2) begin
                @(negedge clk);
                rx_valid = 1'b1;
                rx_data = {frame[k], (k + 1 < frame_length) ? frame[k+1] : 8'h00};
                rx_first = (k == 0);
                rx_last = (k + 2 >= frame_length);
                rx_odd = rx_last && (frame_length % 2 == 1);
                rx_fcs_ok = rx_last && fcs_good;
                if (rx_last) last_word_cycle = cycle;
                if (k % 4 == 2) begin
                    @(negedge clk);
                    rx_valid = 1'b0;
                end
            end
            @(negedge clk);
            rx_valid = 1'b0;
            rx_first = 1'b0;
            rx_last = 1'b0;
            rx_fcs_ok = 1'b0;
            rx_frame = rx_frame + 8'd1;
            repeat (10) @(negedge clk);
        end
    endtask

    task fill_entries(input integer count, input integer base);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                entry_instrument[k] = (base + k) % 8192;
                entry_bid[k] = 32'd100000 + 10 * (base + k);
                entry_ask[k] = 32'd100005 + 10 * (base + k);
            end
        end
    endtask

    integer before, n, k, sequence, good;

    initial begin
        #(100_000_000);
        $display("FAIL feed_decoder: timeout");
        $display("feed_decoder: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        register_write(12'h000, 32'd31337);

        $display("feed_decoder: good datagram, writes after the FCS");
        fill_entries(3, 10);
        entry_instrument[1] = 32'd8192;
        build(0, 0, 16'd31337, 32'd7, 3, 3, 0, 0);
        before = writes;
        send(1);
        repeat (40) @(negedge clk);
        check(writes - before == 2, "two writes, entry 8192 skipped");
        check(written_cycle[before] > last_word_cycle, "first write after the last word");
        check(written_index[before] == 13'd10 && written_bid[before] == 32'd100100 &&
              written_ask[before] == 32'd100105, "entry values");
        check(written_index[before+1] == 13'd12, "third entry index");
        register_read(12'h002);
        check(read_value == 32'd7, "FEED_SEQUENCE");
        register_read(12'h004);
        check(read_value == 32'd1, "FEED_DATAGRAMS");

        $display("feed_decoder: next sequence, no stale");
        before = stale_sets;
        fill_entries(1, 20);
        build(0, 0, 16'd31337, 32'd8, 1, 1, 0, 0);
        send(1);
        repeat (20) @(negedge clk);
        check(stale_sets == before, "no stale on the next sequence");

        $display("feed_decoder: bad FCS, bad header checksum, count too large, truncated");
        fill_entries(4, 30);
        for (n = 0; n < 4; n = n + 1) begin
            before = writes;
            k = stale_sets;
            case (n)
                0: build(0, 0, 16'd31337, 32'd9, 4, 4, 0, 0);
                1: build(0, 0, 16'd31337, 32'd9, 4, 4, 1, 0);
                2: build(0, 0, 16'd31337, 32'd9, 4, 5, 0, 0);
                default: build(0, 0, 16'd31337, 32'd9, 4, 4, 0, 8);
            endcase
            send(n != 0);
            repeat (40) @(negedge clk);
            check(writes == before, "dropped datagram writes nothing");
            check(stale_sets > k, "dropped datagram sets stale");
        end
        register_read(12'h005);
        check(read_value == 32'd4, "FEED_DROPPED counts four");
        register_read(12'h003);
        check(read_value[2], "FEED_STALE gap bit");

        $display("feed_decoder: other port and other ethertype are ignored");
        before = writes;
        build(0, 0, 16'd31338, 32'd9, 4, 4, 0, 0);
        send(1);
        build(0, 0, 16'd31337, 32'd9, 4, 4, 0, 0);
        put16(12, 16'h86DD);
        send(1);
        repeat (40) @(negedge clk);
        check(writes == before, "nothing written");
        register_read(12'h005);
        check(read_value == 32'd4, "not counted as dropped");

        $display("feed_decoder: clear, VLAN tag and IPv4 options");
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        register_read(12'h003);
        check(read_value[3:1] == 3'd0, "causes cleared");
        before = writes;
        fill_entries(2, 40);
        build(1, 0, 16'd31337, 32'd9, 2, 2, 0, 0);
        send(1);
        build(0, 3, 16'd31337, 32'd10, 2, 2, 0, 0);
        send(1);
        repeat (40) @(negedge clk);
        check(writes - before == 4, "both datagrams written");
        check(written_index[before+3] == 13'd41, "entry after options");

        $display("feed_decoder: sequence gap");
        before = stale_sets;
        n = writes;
        fill_entries(1, 50);
        build(0, 0, 16'd31337, 32'd15, 1, 1, 0, 0);
        send(1);
        repeat (20) @(negedge clk);
        check(stale_sets > before, "gap sets stale");
        check(writes == n + 1, "gap datagram still written");

        $display("feed_decoder: two full frames back to back");
        before = writes;
        fill_entries(122, 100);
        build(0, 0, 16'd31337, 32'd16, 122, 122, 0, 0);
        check(frame_length == 1518, "frame is 1518 bytes");
        send(1);
        fill_entries(122, 300);
        build(0, 0, 16'd31337, 32'd17, 122, 122, 0, 0);
        send(1);
        repeat (1000) @(negedge clk);
        check(writes - before == 244, "all 244 entries written");
        good = 1;
        for (k = 0; k < 244; k = k + 1)
            if (written_index[(before + k) % 1024] != ((k < 122) ? 100 + k : 300 + k - 122)) good = 0;
        check(good, "entries in order");

        $display("feed_decoder: silence timer at 5 us");
        register_write(12'h001, 32'd5);
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        fill_entries(1, 60);
        build(0, 0, 16'd31337, 32'd18, 1, 1, 0, 0);
        send(1);
        before = stale_sets;
        n = last_word_cycle;
        while (stale_sets == before && cycle < n + 2000) @(negedge clk);
        $display("  stale set %0d cycles after the last word", last_stale_cycle - n);
        check(last_stale_cycle - n > 450, "not before 5 us");
        check(last_stale_cycle - n <= 545, "within 6 us");
        register_read(12'h003);
        check(read_value[3], "FEED_STALE silence bit");
        register_write(12'h001, 32'd0);

        $display("feed_decoder: link loss");
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        repeat (4) @(negedge clk);
        before = stale_sets;
        link_up = 1'b0;
        repeat (4) @(negedge clk);
        check(stale_sets > before, "link loss sets stale");
        register_read(12'h003);
        check(read_value[1], "FEED_STALE link bit");
        link_up = 1'b1;

        $display("feed_decoder: fragments and UDP checksum");
        @(negedge clk); stale_clear = 1'b1; @(negedge clk); stale_clear = 1'b0;
        repeat (4) @(negedge clk);
        register_read(12'h005);
        good = read_value;
        fill_entries(1, 70);
        build(0, 0, 16'd31337, 32'd19, 1, 1, 0, 0);
        set_udp_checksum(0);
        before = writes;
        send(1);
        repeat (40) @(negedge clk);
        check(writes == before + 1, "right UDP checksum taken");
        for (n = 0; n < 4; n = n + 1) begin
            before = writes;
            k = stale_sets;
            fill_entries(1, 80 + n);
            build(0, 0, 16'd31337, 32'd20 + n, 1, 1, 0, 0);
            case (n)
                0: set_udp_checksum(1);
                1: make_fragment(16'h2000);
                2: make_fragment(16'h0003);
                default: begin
                    set_udp_checksum(0);
                    put16(26, 16'h0A01);
                    make_fragment(16'h4000);
                end
            endcase
            send(1);
            repeat (40) @(negedge clk);
            case (n)
                0: check(writes == before && stale_sets > k, "wrong UDP checksum dropped as a gap");
                1: check(writes == before && stale_sets > k, "first fragment dropped as a gap");
                2: check(writes == before && stale_sets > k, "later fragment dropped as a gap");
                default: check(writes == before && stale_sets > k, "checksum over a changed address dropped as a gap");
            endcase
        end
        register_read(12'h005);
        check(read_value == good + 4, "FEED_DROPPED counts the fragments and the wrong UDP checksums");

        $display("feed_decoder: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
