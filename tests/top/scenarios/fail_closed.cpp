// Frames and layouts the parser cannot account for
#include <cstdio>
#include <functional>

#include "common.h"

namespace {

// TCP segment of session 0 at the next sequence number, which stays where it is
refmodel::TcpFrameSpec segment_spec(GatewayBench& gateway, int lane, const std::vector<uint8_t>& payload) {
    SessionEnds& ends = gateway.session[lane][0];
    refmodel::TcpFrameSpec spec;
    spec.source_ip = ends.client_ip;
    spec.destination_ip = ends.venue_ip;
    spec.source_port = ends.client_port;
    spec.destination_port = ends.venue_port;
    spec.sequence = ends.client_next;
    spec.acknowledgement = ends.venue_next;
    spec.ip_id = static_cast<uint16_t>(ends.client_next);
    spec.payload = payload;
    return spec;
}

void send(GatewayBench& gateway, int lane, const std::vector<uint8_t>& frame, const std::string& label, int gap = 12) {
    TrafficOptions options;
    options.gap = gap;
    options.label = label;
    gateway.send_order_frame(lane, frame, options);
}

// A good order at the same sequence number shows that the frame before it left the sequence state alone
void send_good_order(GatewayBench& gateway, OrderSource& source, const std::string& label) {
    send(gateway, source.lane, gateway.client_segment(source.lane, 0, source.messages(1)), label);
}

void put16(std::vector<uint8_t>& frame, size_t at, uint16_t value) {
    frame[at] = static_cast<uint8_t>(value >> 8);
    frame[at + 1] = static_cast<uint8_t>(value);
}

// Stacked tags over an order: 802.1ad and 0x9100 outer tags, and a second tag after an 802.1Q tag
void stacked_tags(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    struct Stack {
        uint16_t outer;
        uint16_t inner;
        const char* name;
    };
    const Stack stacks[] = {{0x88A8, 0x8100, "802.1ad over 802.1Q"},
                            {0x9100, 0x8100, "0x9100 over 802.1Q"},
                            {0x8100, 0x8100, "802.1Q over 802.1Q"},
                            {0x8100, 0x88A8, "802.1ad under 802.1Q"}};
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (const Stack& stack : stacks) {
            // Insert a second tag after the first one of a tagged segment
            refmodel::TcpFrameSpec spec = segment_spec(gateway, lane, source.messages(1));
            spec.vlan = true;
            std::vector<uint8_t> frame = refmodel::make_tcp_frame(spec);
            put16(frame, 12, stack.outer);
            const uint8_t second[] = {static_cast<uint8_t>(stack.inner >> 8), static_cast<uint8_t>(stack.inner), 0x00,
                                      static_cast<uint8_t>(0x65 + lane)};
            frame.insert(frame.begin() + 16, second, second + 4);
            refmodel::refresh_fcs(frame);
            send(gateway, lane, frame, std::string("stacked tags, ") + stack.name);
        }
        send_good_order(gateway, source, "order after the stacked tags");
    }
    gateway.wait_traffic(300000, "stacked tags");
    standard_finish(gateway, false);
}
TestRegistration stacked_tags_test("stacked_tags", "short", stacked_tags);

// IPv4 headers that do not fit their frame or their own total length
void short_ipv4_header(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    struct Change {
        const char* name;
        std::function<void(std::vector<uint8_t>&)> apply;
    };
    const std::vector<Change> changes = {
        {"IHL 15 past the frame end", [](std::vector<uint8_t>& f) { f.resize(64); f[14] = 0x4F; put16(f, 16, 60); }},
        {"IHL 15 with a total length of 40", [](std::vector<uint8_t>& f) { f[14] = 0x4F; put16(f, 16, 40); }},
        {"total length 40 bytes past the frame", [](std::vector<uint8_t>& f) { put16(f, 16, static_cast<uint16_t>(f.size() - 18 + 40)); }},
        {"total length one byte past the frame", [](std::vector<uint8_t>& f) { put16(f, 16, static_cast<uint16_t>(f.size() - 18 + 1)); }},
        {"total length under the IHL", [](std::vector<uint8_t>& f) { put16(f, 16, 16); }},
        {"IHL 4", [](std::vector<uint8_t>& f) { f[14] = 0x44; }},
        {"version 6", [](std::vector<uint8_t>& f) { f[14] = 0x65; }},
    };
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (const Change& change : changes) {
            std::vector<uint8_t> frame = gateway.client_segment(lane, 0, source.messages(1), false);
            change.apply(frame);
            refmodel::refresh_fcs(frame);
            send(gateway, lane, frame, change.name);
        }
        send_good_order(gateway, source, "order after the short IPv4 headers");
    }
    gateway.wait_traffic(300000, "short IPv4 headers");
    standard_finish(gateway, false);
}
TestRegistration short_ipv4_test("short_ipv4_header", "short", short_ipv4_header);

// TCP headers whose data offset does not fit the IPv4 payload, or is under 5
void long_tcp_header(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);

        // Data offset 15 over 30 payload bytes: 50 bytes of IPv4 payload against 60 of header
        std::vector<uint8_t> order = source.messages(1);
        std::vector<uint8_t> part(order.begin(), order.begin() + 30);
        std::vector<uint8_t> frame = gateway.client_segment(lane, 0, part, false);
        frame[46] = 0xF0;
        refmodel::refresh_fcs(frame);
        send(gateway, lane, frame, "data offset 15 past the IPv4 payload");

        // Data offset 6 over 2 payload bytes
        frame = gateway.client_segment(lane, 0, {0x00, 0x36}, false);
        frame[46] = 0x60;
        refmodel::refresh_fcs(frame);
        send(gateway, lane, frame, "data offset 6 past the IPv4 payload");

        // Data offset 4 over an order
        frame = gateway.client_segment(lane, 0, source.messages(1), false);
        frame[46] = 0x40;
        refmodel::refresh_fcs(frame);
        send(gateway, lane, frame, "data offset 4");

        // 12 bytes of IPv4 payload, too few for a TCP header
        frame = gateway.client_segment(lane, 0, {}, false);
        put16(frame, 16, 32);
        refmodel::refresh_fcs(frame);
        send(gateway, lane, frame, "12 bytes of IPv4 payload");

        send_good_order(gateway, source, "order after the long TCP headers");
    }
    gateway.wait_traffic(300000, "long TCP headers");
    standard_finish(gateway, false);
}
TestRegistration long_tcp_test("long_tcp_header", "short", long_tcp_header);

// Frames over 2,047 bytes: a segment of 38 orders, a padded one-order segment and a raw frame
void oversized_frame(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<uint8_t> frame = gateway.client_segment(lane, 0, source.messages(38, 5), false);
        bench.note("lane %d: segment of 38 orders in a frame of %zu bytes", lane, frame.size());
        send(gateway, lane, frame, "38 orders in 2,110 bytes", 40);

        frame = gateway.client_segment(lane, 0, source.messages(37, 5), false);
        send(gateway, lane, frame, "37 orders in 2,056 bytes", 40);

        frame = gateway.client_segment(lane, 0, source.messages(1), false);
        frame.insert(frame.end() - 4, 2000, 0);
        refmodel::refresh_fcs(frame);
        send(gateway, lane, frame, "one order padded to 2,112 bytes", 40);

        send(gateway, lane, raw_ethernet_frame(0x88B5, 2100, 40 + static_cast<uint32_t>(lane)), "raw frame of 2,100 bytes", 40);
        send(gateway, lane, raw_ethernet_frame(0x88B5, 2047, 50 + static_cast<uint32_t>(lane)), "raw frame of 2,047 bytes", 40);

        send_good_order(gateway, source, "order after the long frames");
    }
    gateway.wait_traffic(400000, "oversized frames");
    standard_finish(gateway, false);
}
TestRegistration oversized_test("oversized_frame", "short", oversized_frame);

// Layout words as the register map packs them
struct LayoutFields {
    uint16_t type = 0;
    uint32_t class_value = 1;
    uint32_t length = 0;
    int account = 0, account_width = 4;
    int instrument = 0, instrument_width = 4;
    int quantity = 0, quantity_width = 4;
    int price = 0, price_width = 4;
    int side = 0, buy = 1, sell = 2;
    int token = 0, token_width = 8;
    int leading = 0xFF, trailing = 0xFF;

    std::array<uint32_t, 7> words() const {
        return {{static_cast<uint32_t>(type) | class_value << 16, length,
                 static_cast<uint32_t>(account | (account_width - 1) << 8 | instrument << 16 | (instrument_width - 1) << 24),
                 static_cast<uint32_t>(quantity | (quantity_width - 1) << 8 | price << 16 | (price_width - 1) << 24),
                 static_cast<uint32_t>(side | buy << 8 | sell << 16) | static_cast<uint32_t>(token) << 24,
                 static_cast<uint32_t>((token_width - 1) | leading << 8 | trailing << 16), 0}};
    }
};

// Load an entry and compare LAYOUT_STATUS and the entry's valid bit with the model
void load_entry(GatewayBench& gateway, int lane, int entry, const std::array<uint32_t, 7>& words, const char* name) {
    uint16_t base = static_cast<uint16_t>(address::lane_layout + 8 * entry);
    for (int word = 0; word < 7; ++word)
        gateway.write(address::lane(lane, static_cast<uint16_t>(base + word)), words[static_cast<size_t>(word)]);
    gateway.write(address::lane(lane, static_cast<uint16_t>(base + 7)), 1);
    uint32_t status = gateway.wait_layout_status(lane, entry);
    uint32_t expected = gateway.model.read_register(address::lane(lane, address::lane_layout_status));
    gateway.bench.note("%s: LAYOUT_STATUS 0x%02X, model 0x%02X", name, status, expected);
    gateway.bench.check(status == expected, "%s: LAYOUT_STATUS reads 0x%02X, model 0x%02X", name, status, expected);
    gateway.compare(address::lane(lane, base), name);
}

// A leading compensation word over the length field: a cut order would be compensated there
void compensation_over_header(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 3;

    // One-byte length at offset 7 and one-byte type at offset 2
    gateway.write(address::lane(lane, address::lane_framing), 0x000207);
    LayoutFields fields;
    fields.type = 0x21;
    fields.length = 16;
    fields.instrument = 0;
    fields.instrument_width = 1;
    fields.account = 1;
    fields.account_width = 1;
    fields.side = 3;
    fields.price = 4;
    fields.price_width = 2;
    fields.token = 6;
    fields.token_width = 1;
    fields.quantity = 9;
    fields.leading = 7;
    fields.trailing = 13;
    load_entry(gateway, lane, 15, fields.words(), "leading word over the length field");

    // Leading word over the type field
    gateway.write(address::lane(lane, address::lane_framing), 0x000700);
    fields.type = 0x22;
    load_entry(gateway, lane, 14, fields.words(), "leading word over the type field");

    // An order of the first entry cut inside its quantity, so a neuter lands on the leading word
    gateway.write(address::lane(lane, address::lane_framing), 0x000207);
    std::vector<uint8_t> message = {3, 13, 0x21, 1, 0x28, 0x46, 0x5A, 16, 0, 0, 0, 0, 10, 0, 0, 0};
    std::vector<uint8_t> first(message.begin(), message.begin() + 11);
    std::vector<uint8_t> second(message.begin() + 11, message.end());
    send(gateway, lane, gateway.client_segment(lane, 0, first), "order cut in its quantity, first part");
    send(gateway, lane, gateway.client_segment(lane, 0, second), "order cut in its quantity, second part");
    gateway.wait_traffic(200000, "cut order of the header layout");
    standard_finish(gateway, false);
}
TestRegistration compensation_header_test("compensation_over_header", "short", compensation_over_header);

// Cancel layouts whose token or account lie past the message length
void cancel_past_length(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 2;
    LayoutFields fields;
    fields.type = 0x0031;
    fields.class_value = 3;
    fields.length = 20;
    fields.token = 16;
    fields.account = 12;
    load_entry(gateway, lane, 15, fields.words(), "cancel token past the length");
    fields.type = 0x0032;
    fields.token = 4;
    fields.account = 18;
    load_entry(gateway, lane, 14, fields.words(), "cancel account past the length");

    // A cancel of the refused type, followed by an order
    OrderSource source(gateway, lane);
    std::vector<uint8_t> cancel = refmodel::make_cancel(source.next_token - 1, 9, 1);
    cancel[3] = 0x31;
    append(cancel, source.messages(1));
    send(gateway, lane, gateway.client_segment(lane, 0, cancel), "cancel of a refused layout and an order");
    gateway.wait_traffic(200000, "cancel of a refused layout");
    standard_finish(gateway, false);
}
TestRegistration cancel_length_test("cancel_past_length", "short", cancel_past_length);

// Venue frames with a bad FCS and no RX_ER: no effect applied, the frame leaves stomped
void venue_bad_fcs(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<uint64_t> tokens;
        for (int i = 0; i < 3; ++i) {
            refmodel::Order o = source.valid(static_cast<uint32_t>(i));
            o.quantity = 100;
            tokens.push_back(o.token);
            send(gateway, lane, gateway.client_segment(lane, 0, refmodel::make_order(o)), "resting order");
        }
    }
    gateway.wait_traffic(200000, "resting orders");
    for (int lane = 0; lane < 4; ++lane) {
        uint64_t first = 0x1000000ull * static_cast<uint64_t>(lane + 1) + 1;
        std::vector<uint8_t> reports = refmodel::make_accepted(first, 1, 2);
        append(reports, refmodel::make_executed(first, 40, standard_ask(0), 60, 7));
        append(reports, refmodel::make_cancelled(first + 1, 100, 0));
        const int flips[] = {-1, -4, -30};
        for (int flip : flips) {
            std::vector<uint8_t> frame = gateway.venue_segment(lane, 0, reports, false);
            frame[frame.size() + static_cast<size_t>(flip)] ^= 0x10;
            TrafficOptions options;
            options.gap = 60;
            options.label = "return frame with a bad FCS, byte " + std::to_string(flip) + " from the end flipped";
            gateway.send_venue_frame(lane, frame, options);
        }
        TrafficOptions options;
        options.label = "good copy of the return frame";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, reports), options);
        std::vector<uint8_t> short_frame = raw_ethernet_frame(0x0806, 64, 300 + static_cast<uint32_t>(lane));
        short_frame[20] ^= 0x01;
        options.label = "ARP frame with a bad FCS";
        gateway.send_venue_frame(lane, short_frame, options);
    }
    gateway.wait_traffic(200000, "bad FCS return frames");
    standard_finish(gateway, false);
}
TestRegistration venue_bad_fcs_test("venue_bad_fcs", "short", venue_bad_fcs);

}  // namespace
