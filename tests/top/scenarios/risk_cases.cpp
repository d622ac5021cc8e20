// Risk lane and open-order table scenarios
#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "common.h"

namespace {

constexpr uint16_t count_neutered = 0x012;
constexpr uint16_t count_refused = 0x017;
constexpr uint16_t count_stomped = 0x014;

// Order records of one lane with one check code, in journal order
std::vector<Record> order_records(GatewayBench& gateway, int lane, int code) {
    std::vector<Record> found;
    for (const auto& raw : drained(gateway)) {
        Record r = decode(raw);
        if (r.kind == 0 && r.lane == lane && r.code == code)
            found.push_back(r);
    }
    return found;
}

const OrderShape small_shape{1, 1, 1, 0x41, 2, 1, 19, 1};

struct SentOrder {
    int session;
    uint64_t token;
    uint32_t quantity;
};

// Every order of the list must leave with its quantity, in a frame without TX_ER
void expect_passed(GatewayBench& gateway, const VenueTap& tap, int lane, const OrderShape& shape,
                   const std::vector<SentOrder>& orders, const std::string& what, size_t from_frame = 0) {
    int failing = 0;
    for (const SentOrder& o : orders) {
        int64_t left = quantity_left(tap, lane, shape, gateway.session[lane][o.session].client_port, o.token,
                                     from_frame);
        if (left == static_cast<int64_t>(o.quantity))
            continue;
        if (++failing <= 4) {
            char text[120];
            if (left < 0)
                std::snprintf(text, sizeof text, "left in no frame without TX_ER");
            else
                std::snprintf(text, sizeof text, "left with quantity %lld, sent %u", static_cast<long long>(left),
                              o.quantity);
            gateway.bench.check(false, "lane %d: %s, session %d token 0x%llX %s", lane, what.c_str(), o.session,
                                static_cast<unsigned long long>(o.token), text);
        }
    }
    gateway.bench.check(failing == 0, "lane %d: %s, %d of %zu orders did not pass", lane, what.c_str(), failing,
                        orders.size());
    if (failing == 0)
        gateway.bench.note("lane %d: %s, all %zu orders passed", lane, what.c_str(), orders.size());
}

void expect_register(GatewayBench& gateway, uint16_t address, uint32_t value, const char* name) {
    uint32_t device = gateway.read(address);
    gateway.bench.check(device == value, "%s reads %u, must be %u", name, device, value);
}

// Tokens whose two candidate sets are one pair
std::vector<uint64_t> pair_tokens(GatewayBench& gateway, int lane, int session, uint64_t first, size_t count) {
    uint32_t key0 = gateway.model.read_register(address::lane(lane, address::lane_hash_key0));
    uint32_t key1 = gateway.model.read_register(address::lane(lane, address::lane_hash_key1));
    refmodel::HashResult pair = refmodel::open_order_hash(first, session, key0, key1);
    std::vector<uint64_t> tokens{first};
    for (uint64_t t = first + 1; tokens.size() < count && t < first + 2000000000ull; ++t) {
        refmodel::HashResult h = refmodel::open_order_hash(t, session, key0, key1);
        if ((h.set_a == pair.set_a && h.set_b == pair.set_b) || (h.set_a == pair.set_b && h.set_b == pair.set_a))
            tokens.push_back(t);
    }
    if (tokens.size() < count)
        gateway.bench.fail("found only %zu tokens for sets %d and %d", tokens.size(), pair.set_a, pair.set_b);
    gateway.bench.note("lane %d: %zu tokens in sets %d and %d", lane, tokens.size(), pair.set_a, pair.set_b);
    return tokens;
}

void send_payload(GatewayBench& gateway, int lane, int session, const std::vector<uint8_t>& payload,
                  const std::string& label, uint64_t not_before = 0) {
    TrafficOptions options;
    options.label = label;
    options.not_before = not_before;
    gateway.send_order_frame(lane, gateway.client_segment(lane, session, payload), options);
}

void send_return(GatewayBench& gateway, int lane, const std::vector<uint8_t>& payload, const std::string& label,
                 uint64_t not_before = 0) {
    TrafficOptions options;
    options.label = label;
    options.not_before = not_before;
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, payload), options);
}

// An order in segments cut at the given message bytes
void send_cut(GatewayBench& gateway, int lane, int session, const refmodel::Order& order, std::vector<size_t> cuts,
              const std::string& label) {
    std::vector<uint8_t> bytes = refmodel::make_order(order);
    cuts.push_back(bytes.size());
    size_t from = 0;
    for (size_t to : cuts) {
        std::vector<uint8_t> part(bytes.begin() + static_cast<long>(from), bytes.begin() + static_cast<long>(to));
        send_payload(gateway, lane, session, part,
                     label + ", bytes " + std::to_string(from) + " to " + std::to_string(to - 1));
        from = to;
    }
}

// Eight orders cut inside their quantity, each rejected once by the venue, then a ninth of the pair
void straddle_reject(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 2;
    std::vector<uint64_t> tokens = pair_tokens(gateway, lane, 0, 0x5CD1000000000001ull, 9);
    OrderSource source(gateway, lane);

    // Both decisions of each order neuter it with code 13, the cut falls between quantity bytes 29 and 30
    std::vector<uint8_t> rejects;
    for (int k = 0; k < 8; ++k) {
        refmodel::Order order = source.valid(static_cast<uint32_t>(k));
        order.token = tokens[static_cast<size_t>(k)];
        send_cut(gateway, lane, 0, order, {30}, "token " + std::to_string(k + 1) + " cut in its quantity");
        append(rejects, refmodel::make_rejected(order.token, 1));
    }
    gateway.wait_traffic(100000, "cut orders");
    std::vector<Record> forced = order_records(gateway, lane, 13);
    bench.check(forced.size() == 16, "%zu records of code 13 for eight cut orders, must be 16", forced.size());

    // One reject for each zero-quantity order the venue saw
    send_return(gateway, lane, rejects, "one reject of each cut order");
    gateway.wait_traffic(100000, "rejects");

    // Nothing is held for the rejected orders
    refmodel::Order ninth = source.valid(8);
    ninth.token = tokens[8];
    send_payload(gateway, lane, 0, refmodel::make_order(ninth), "ninth token of the pair");
    gateway.wait_traffic(100000, "ninth order");
    expect_register(gateway, address::lane(lane, count_refused), 0, "COUNT_REFUSED after the ninth order");
    expect_passed(gateway, tap, lane, own_shape, {{0, ninth.token, ninth.quantity}}, "ninth order of the pair");

    std::vector<SentOrder> reused;
    for (int k = 0; k < 7; ++k) {
        refmodel::Order again = source.valid(static_cast<uint32_t>(10 + k));
        again.token = tokens[static_cast<size_t>(k)];
        send_payload(gateway, lane, 0, refmodel::make_order(again), "rejected token sent again");
        reused.push_back({0, again.token, again.quantity});
    }
    gateway.wait_traffic(100000, "rejected tokens again");
    expect_passed(gateway, tap, lane, own_shape, reused, "rejected tokens sent again");
    standard_finish(gateway, false);
}
TestRegistration straddle_reject_test("straddle_reject_frees", "short", straddle_reject);

// Sticky entries of two orders, freed by the cancel of one and the fill of the other
void sticky_release(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 3;
    refmodel::Order a = gateway.order(0x571C4A0000000001ull, 12, 2, standard_ask(2), 100, 1);
    refmodel::Order b = gateway.order(0x571C4B0000000001ull, 13, 3, standard_ask(3), 60, 1);
    auto send = [&](const refmodel::Order& o, const std::string& label) {
        send_payload(gateway, lane, 0, refmodel::make_order(o), label);
    };
    send(a, "order A");
    send(b, "order B");
    gateway.wait_traffic(100000, "orders A and B");
    expect_passed(gateway, tap, lane, own_shape, {{0, a.token, a.quantity}, {0, b.token, b.quantity}},
                  "orders A and B");

    // 16 duplicates of each; the count stops at 15
    for (int n = 0; n < 16; ++n) {
        send(a, "duplicate " + std::to_string(n + 1) + " of A");
        send(b, "duplicate " + std::to_string(n + 1) + " of B");
    }
    gateway.wait_traffic(200000, "duplicates");
    std::vector<Record> duplicates = order_records(gateway, lane, 9);
    bench.check(duplicates.size() == 32, "%zu records of code 9 for 32 duplicates", duplicates.size());

    // The venue rejects every duplicate and accepts both orders
    std::vector<uint8_t> rejects_a, rejects_b;
    for (int n = 0; n < 16; ++n) {
        append(rejects_a, refmodel::make_rejected(a.token, 1));
        append(rejects_b, refmodel::make_rejected(b.token, 1));
    }
    send_return(gateway, lane, rejects_a, "rejects of the duplicates of A");
    send_return(gateway, lane, rejects_b, "rejects of the duplicates of B");
    std::vector<uint8_t> accepts = refmodel::make_accepted(a.token, 0xA, 1);
    append(accepts, refmodel::make_accepted(b.token, 0xB, 2));
    send_return(gateway, lane, accepts, "acknowledgements of A and B");
    gateway.wait_traffic(100000, "rejects and acknowledgements");

    // A is cancelled and B filled to zero
    send_return(gateway, lane, refmodel::make_cancelled(a.token, a.quantity, 0), "cancel of A");
    send_return(gateway, lane, refmodel::make_executed(b.token, b.quantity, b.price, 0, 0xB1), "fill of all of B");
    gateway.wait_traffic(100000, "cancel and fill");
    gateway.compare_credit(a.account);
    gateway.compare_credit(b.account);

    // Both tokens are free again
    uint32_t neutered = gateway.read(address::lane(lane, count_neutered));
    size_t frames = tap.frames[lane].size();
    send(a, "new order with token A");
    send(b, "new order with token B");
    gateway.wait_traffic(100000, "new orders A and B");
    expect_register(gateway, address::lane(lane, count_neutered), neutered,
                    "COUNT_NEUTERED after the new orders A and B");
    expect_passed(gateway, tap, lane, own_shape, {{0, a.token, a.quantity}, {0, b.token, b.quantity}},
                  "new orders A and B after the cancel and the fill", frames);
    standard_finish(gateway, false);
}
TestRegistration sticky_release_test("sticky_entry_release", "short", sticky_release);

// Smallest checked layout the loader takes: one-byte length and type, a one-byte token that ends
// 16 bytes before a one-byte quantity, no leading word and the trailing word after the quantity
constexpr uint32_t small_framing = 0x00000100;
const std::array<uint32_t, 7> small_entry = {0x00010041, 22, 0x00040003, 0x01060013, 0x02020105, 0x0014FF00, 0};
constexpr int small_index = 11;

void load_small_layout(GatewayBench& gateway, int lane) {
    gateway.write(address::lane(lane, address::lane_framing), small_framing);
    uint16_t base = static_cast<uint16_t>(address::lane_layout + 8 * small_index);
    for (int word = 0; word < 7; ++word)
        gateway.write(address::lane(lane, static_cast<uint16_t>(base + word)), small_entry[static_cast<size_t>(word)]);
    gateway.write(address::lane(lane, static_cast<uint16_t>(base + 7)), 1);
    uint32_t status = gateway.wait_layout_status(lane, small_index);
    gateway.bench.check(status == static_cast<uint32_t>(small_index), "LAYOUT_STATUS 0x%02X for the 22-byte layout, "
                        "must be accepted", status);
    gateway.compare(address::lane(lane, address::lane_layout_status), "LAYOUT_STATUS of the 22-byte layout");
}

// Orders of the 22-byte layout that pass every check in the standard world
std::vector<uint8_t> small_orders(int lane, int session, int first_token, int count, std::vector<SentOrder>& sent) {
    std::vector<uint8_t> payload;
    for (int i = 0; i < count; ++i) {
        uint8_t instrument = static_cast<uint8_t>(i % 16);
        uint16_t price = static_cast<uint16_t>(standard_ask(instrument));
        uint8_t quantity = static_cast<uint8_t>(10 + i % 50);
        std::vector<uint8_t> m(22, 0);
        m[0] = 22;
        m[1] = 0x41;
        m[2] = static_cast<uint8_t>(first_token + i);
        m[3] = static_cast<uint8_t>(lane * 4 + i % 4);
        m[4] = instrument;
        m[5] = 1;
        m[6] = static_cast<uint8_t>(price >> 8);
        m[7] = static_cast<uint8_t>(price);
        m[19] = quantity;
        append(payload, m);
        sent.push_back({session, static_cast<uint64_t>(first_token + i), quantity});
    }
    return payload;
}

// 66 orders of 22 bytes in one segment, every one passing
void undo_room_segment(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 1;
    load_small_layout(gateway, lane);
    std::vector<SentOrder> sent;
    std::vector<uint8_t> payload = small_orders(lane, 0, 1, 66, sent);
    send_payload(gateway, lane, 0, payload, "66 orders of 22 bytes");
    gateway.wait_traffic(100000, "66 orders");
    expect_register(gateway, address::lane(lane, count_refused), 0, "COUNT_REFUSED after 66 orders in one segment");
    expect_passed(gateway, tap, lane, small_shape, sent, "66 orders in one segment");
    standard_finish(gateway, false);
}
TestRegistration undo_room_segment_test("undo_room_segment", "short", undo_room_segment);

// A stomped frame of 62 orders back to back with 62 passing orders of another session, and its resend
void undo_room_backlog(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 1;
    load_small_layout(gateway, lane);
    std::vector<SentOrder> resent, other;
    std::vector<uint8_t> first = small_orders(lane, 0, 1, 62, resent);
    std::vector<uint8_t> second = small_orders(lane, 1, 101, 62, other);

    // The bad FCS leaves the next sequence number where it was, so the resend starts there too
    std::vector<uint8_t> bad = gateway.client_segment(lane, 0, first, false);
    bad[bad.size() - 1] ^= 0x01;
    uint64_t start = bench.kernel.now() + from_ns(1000);
    TrafficOptions options;
    options.label = "62 orders with a bad FCS on session 0";
    options.not_before = start;
    gateway.send_order_frame(lane, bad, options);
    send_payload(gateway, lane, 1, second, "62 orders on session 1, back to back");
    send_payload(gateway, lane, 0, first, "62 orders of session 0 sent again", start + from_ns(30000));
    gateway.wait_traffic(200000, "frames around the undo");
    expect_register(gateway, address::lane(lane, count_refused), 0, "COUNT_REFUSED after the undo backlog");
    expect_passed(gateway, tap, lane, small_shape, other, "62 orders behind a stomped frame");
    expect_passed(gateway, tap, lane, small_shape, resent, "62 orders of the stomped frame sent again");
    standard_finish(gateway, false);
}
TestRegistration undo_room_backlog_test("undo_room_backlog", "short", undo_room_backlog);

// Records of forced neuters: a retransmission (code 12) and orders cut before their quantity (code 13)
void forced_fields(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 0;
    SessionEnds& ends = gateway.session[lane][0];

    // An order of account 3 and its segment again
    refmodel::Order order = gateway.order(0xF0C12A0000000001ull, 3, 1, standard_ask(1), 20, 1);
    uint32_t start = ends.client_next;
    send_payload(gateway, lane, 0, refmodel::make_order(order), "order of account 3");
    uint32_t after = ends.client_next;
    ends.client_next = start;
    send_payload(gateway, lane, 0, refmodel::make_order(order), "retransmission of the order of account 3");
    ends.client_next = after;

    // Orders of instrument 700 in three segments, the middle one holding the first quantity bytes
    refmodel::Order cut = gateway.order(0xF0C12B0000000001ull, 2, 700, 25000, 10, 1);
    send_cut(gateway, lane, 0, cut, {20, 29}, "instrument 700 cut at 20 and 29");
    cut.token++;
    send_cut(gateway, lane, 0, cut, {22, 31}, "instrument 700 cut at 22 and 31");
    gateway.wait_traffic(100000, "forced neuters");

    // A forced check reads no instrument and charges nothing; retransmitted bytes give no account
    std::vector<Record> retransmitted = order_records(gateway, lane, 12);
    bench.check(retransmitted.size() == 1, "%zu records of code 12 for one retransmission", retransmitted.size());
    for (const Record& r : retransmitted)
        bench.check(r.account == 0 && r.instrument == 0 && r.notional == 0,
                    "code 12 record of the retransmission: account %u instrument %u notional %u, must be 0, 0, 0",
                    r.account, r.instrument, r.notional);
    std::vector<Record> straddled = order_records(gateway, lane, 13);
    bench.check(straddled.size() == 4, "%zu records of code 13 for two orders in three segments, must be 4",
                straddled.size());
    for (size_t k = 0; k < straddled.size(); ++k) {
        const Record& r = straddled[k];
        bench.check(r.account == 2 && r.instrument == 0 && r.notional == 0,
                    "code 13 record %zu of instrument 700: account %u instrument %u notional %u, must be 2, 0, 0", k,
                    r.account, r.instrument, r.notional);
    }
    standard_finish(gateway, false);
}
TestRegistration forced_fields_test("forced_record_fields", "short", forced_fields);

// Orders whose frame ends 12 to 20 bytes in: the forced code 12 record carries the account captured so far
void forced_frame_end(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 0;
    OrderSource source(gateway, lane, 0xF0C1200000000001ull);
    const size_t ends_at[] = {12, 13, 14, 15, 16, 20};
    const uint32_t captured[] = {0, 0, 0, 0, 2, 2};
    for (size_t at : ends_at) {
        // A whole order of another account and instrument just before
        refmodel::Order before = source.valid(1);
        before.account = 13;
        before.instrument = 9;
        before.price = standard_ask(9);
        send_payload(gateway, lane, 0, refmodel::make_order(before), "whole order before a cut frame");

        // The IPv4 total length promises the whole order, the frame ends inside it
        refmodel::Order cut = gateway.order(source.next_token++, 2, 7, standard_ask(7), 30, 1);
        std::vector<uint8_t> frame = gateway.client_segment(lane, 0, refmodel::make_order(cut), false);
        frame.resize(54 + at);
        append_fcs(frame);
        TrafficOptions options;
        options.label = "frame ending " + std::to_string(at) + " bytes into an order of account 2";
        gateway.send_order_frame(lane, frame, options);
    }
    gateway.wait_traffic(100000, "cut frames");

    std::vector<Record> forced = order_records(gateway, lane, 12);
    bench.check(forced.size() == 6, "%zu records of code 12 for six frames that end inside an order", forced.size());
    for (size_t k = 0; k < std::min<size_t>(forced.size(), 6); ++k) {
        const Record& r = forced[k];
        bench.check(r.account == captured[k] && r.instrument == 0 && r.notional == 0,
                    "code 12 record of the frame ending %zu bytes in: account %u instrument %u notional %u, "
                    "must be %u, 0, 0", ends_at[k], r.account, r.instrument, r.notional, captured[k]);
    }

    gateway.sync();
    expect_register(gateway, address::lane(lane, count_neutered), 6, "COUNT_NEUTERED after six cut frames");
    standard_finish(gateway, false);
}
TestRegistration forced_frame_end_test("forced_record_frame_end", "short", forced_frame_end);

// Layouts of 36 bytes whose account follows the quantity: token 4 to 11, instrument 12 to 15, side 16,
// price 17 to 20, leading word 26, quantity from 28 and trailing word 34
struct TailLayout {
    uint16_t type;
    int entry;
    int quantity_width;
    int account_offset;
    int account_width;
};
const TailLayout one_byte_account{0x0030, 12, 4, 32, 1};
const TailLayout split_account{0x0031, 13, 2, 30, 3};
constexpr size_t tail_length = 36;
constexpr size_t tail_leading = 26;
constexpr size_t tail_quantity = 28;
constexpr size_t tail_trailing = 34;
constexpr uint32_t tail_instrument = 500;
constexpr uint16_t tail_multiplier = 3;
constexpr uint32_t tail_ask = 50010;

std::array<uint32_t, 7> tail_words(const TailLayout& l) {
    return {{static_cast<uint32_t>(l.type) | 1u << 16, static_cast<uint32_t>(tail_length),
             static_cast<uint32_t>(l.account_offset | (l.account_width - 1) << 8) | 12u << 16 | 3u << 24,
             static_cast<uint32_t>(tail_quantity) | static_cast<uint32_t>(l.quantity_width - 1) << 8 | 17u << 16 |
                 3u << 24,
             16u | 1u << 8 | 2u << 16 | 4u << 24,
             7u | static_cast<uint32_t>(tail_leading) << 8 | static_cast<uint32_t>(tail_trailing) << 16, 0}};
}

void put(std::vector<uint8_t>& bytes, size_t at, int width, uint64_t value) {
    for (int k = 0; k < width; ++k)
        bytes[at + static_cast<size_t>(k)] = static_cast<uint8_t>(value >> (8 * (width - 1 - k)));
}

std::vector<uint8_t> tail_order(const TailLayout& l, uint64_t token, uint32_t account, uint32_t price,
                                uint32_t quantity) {
    std::vector<uint8_t> m(tail_length, 0);
    put(m, 0, 2, tail_length);
    put(m, 2, 2, l.type);
    put(m, 4, 8, token);
    put(m, 12, 4, tail_instrument);
    m[16] = 1;
    put(m, 17, 4, price);
    put(m, tail_quantity, l.quantity_width, quantity);
    put(m, static_cast<size_t>(l.account_offset), l.account_width, account);
    return m;
}

void load_tail_entry(GatewayBench& gateway, int lane, int entry, const std::array<uint32_t, 7>& words,
                     const char* name) {
    uint16_t base = static_cast<uint16_t>(address::lane_layout + 8 * entry);
    for (int word = 0; word < 7; ++word)
        gateway.write(address::lane(lane, static_cast<uint16_t>(base + word)), words[static_cast<size_t>(word)]);
    gateway.write(address::lane(lane, static_cast<uint16_t>(base + 7)), 1);
    uint32_t status = gateway.wait_layout_status(lane, entry);
    gateway.bench.check(status == static_cast<uint32_t>(entry), "LAYOUT_STATUS 0x%02X for the %s, must be accepted "
                        "(reason 0)", status, name);
    gateway.compare(address::lane(lane, address::lane_layout_status), name);
}

// Second order of each round: how much of it the frame carries ahead of its FCS
struct TailCase {
    const char* what;
    const TailLayout* layout;
    bool odd_start;       // a 7-byte pass message ahead of the order puts it at an odd frame offset
    size_t kept;          // message bytes ahead of the FCS
    size_t datagram;      // bytes of the datagram from the order start; past 36 they begin a heartbeat
};
const TailCase tail_cases[] = {
    {"account and trailing word in the FCS", &one_byte_account, false, 32, 36},
    {"account and trailing word in the FCS, order at an odd offset", &one_byte_account, true, 32, 36},
    {"last account byte is the first FCS byte", &split_account, false, 32, 36},
    {"last quantity byte is the first FCS byte, segment ending at order byte 35", &one_byte_account, false, 31, 35},
    {"account is the last data byte, odd frame length", &one_byte_account, false, 33, 36},
    {"trailing word in the FCS, datagram ending on the second FCS byte", &one_byte_account, false, 34, 36},
    {"trailing word in the FCS, then the length field of a heartbeat", &one_byte_account, false, 34, 38},
    {"whole order in the frame", &one_byte_account, false, tail_length, 36},
    {"whole order in the frame, split account layout", &split_account, false, tail_length, 36},
};

// Orders of frames that end inside their datagram, with checked fields or the trailing word where the FCS is
void checked_fields_in_fcs(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 2;

    // Instrument 500 quoted, two order layouts and a 7-byte pass message
    gateway.set_instrument(tail_instrument, false, false, 1000000, 500, tail_multiplier);
    gateway.publish_quotes({{tail_instrument, tail_ask - 10, tail_ask}});
    gateway.sync();
    load_tail_entry(gateway, lane, one_byte_account.entry, tail_words(one_byte_account),
                    "layout with a one-byte account");
    load_tail_entry(gateway, lane, split_account.entry, tail_words(split_account), "layout with a split account");
    load_tail_entry(gateway, lane, 14, {{0x0032, 7, 0, 0, 0, 0x00FFFF00u, 0}}, "7-byte pass layout");
    const std::vector<uint8_t> seven = {0x00, 0x07, 0x00, 0x32, 0x5A, 0x5B, 0x5C};

    std::map<uint32_t, uint64_t> charged;
    std::set<uint32_t> funded;
    for (uint32_t a = 0; a < 16; ++a)
        funded.insert(a);
    size_t records_seen = 0;
    uint32_t cut_frames = 0;
    uint64_t token = 0x7A11000000000001ull;
    for (size_t index = 0; index < sizeof tail_cases / sizeof tail_cases[0]; ++index) {
        const TailCase& tail = tail_cases[index];
        const TailLayout& layout = *tail.layout;
        const size_t quantity_end = tail_quantity + static_cast<size_t>(layout.quantity_width);
        const size_t account_end = static_cast<size_t>(layout.account_offset + layout.account_width);
        const bool whole = tail.kept == tail_length && tail.datagram == tail_length;
        const int rounds = whole ? 2 : 3;
        for (int round = 0; round < rounds; ++round) {
            uint32_t first_account = 1 + static_cast<uint32_t>(index * 3 + static_cast<size_t>(round)) % 15;
            uint32_t second_account = 1 + static_cast<uint32_t>(index * 3 + static_cast<size_t>(round) + 7) % 15;
            uint32_t first_quantity = 10 + static_cast<uint32_t>(round);
            uint32_t second_quantity = 20 + static_cast<uint32_t>(index) + static_cast<uint32_t>(round);
            uint32_t second_price = tail_ask - static_cast<uint32_t>(round);
            uint64_t first_token = token++;
            uint64_t second_token = token++;

            // A passing order, then the next order in a frame that ends inside its datagram
            std::vector<uint8_t> first = gateway.client_segment(
                lane, 0, tail_order(layout, first_token, first_account, tail_ask, first_quantity));
            std::vector<uint8_t> payload = tail.odd_start ? seven : std::vector<uint8_t>{};
            size_t order_at = 54 + payload.size();
            std::vector<uint8_t> order =
                tail_order(layout, second_token, second_account, second_price, second_quantity);
            order.resize(std::min(tail.datagram, tail_length));
            append(payload, order);
            if (tail.datagram > tail_length)
                append(payload, {0x00, 0x08});
            std::vector<uint8_t> second = gateway.client_segment(lane, 0, payload, whole);
            size_t data_end = order_at + tail.kept;
            if (!whole) {
                size_t datagram_end = 14 + static_cast<size_t>(second[16] << 8 | second[17]);
                second.resize(data_end);
                append_fcs(second);
                bench.check(datagram_end > data_end && datagram_end <= second.size(), "%s: datagram ends at byte %zu "
                            "of a frame of %zu bytes, not in its FCS", tail.what, datagram_end, second.size());
            }

            // Fund the account that the FCS bytes name in every second round, so that a check that takes
            // them as the account can pass
            uint32_t fcs_account = 0;
            bool account_in_fcs = account_end > tail.kept;
            if (account_in_fcs) {
                fcs_account = static_cast<uint32_t>(field(second, order_at + static_cast<size_t>(layout.account_offset),
                                                          layout.account_width));
                if (round % 2 == 0 && fcs_account < 2048 && funded.insert(fcs_account).second)
                    gateway.set_credit(fcs_account, 2000000000u);
            }

            size_t from_frame = tap.frames[lane].size();
            std::string label = std::string(tail.what) + ", round " + std::to_string(round + 1);
            TrafficOptions options;
            options.label = label + ", passing order";
            gateway.send_order_frame(lane, first, options);
            options.label = label + ", second order";
            gateway.send_order_frame(lane, second, options);
            gateway.wait_traffic(100000, label.c_str());
            std::string named = account_in_fcs ? ", account named by the FCS " + std::to_string(fcs_account) : "";
            bench.note("%s: frame of %zu bytes, first FCS byte 0x%02X at byte %zu%s", label.c_str(), second.size(),
                       second[data_end], data_end, named.c_str());

            // A checked decision needs every checked field and the trailing word in message data, and any
            // other order leaves as a code 13 neuter (specification, Straddling messages)
            bool checked = quantity_end <= tail.kept && account_end <= tail.kept && tail_trailing + 2 <= tail.kept;
            uint32_t first_notional = tail_ask * first_quantity * tail_multiplier;
            uint32_t second_notional = second_price * second_quantity * tail_multiplier;
            charged[first_account] += first_notional;
            if (checked)
                charged[second_account] += second_notional;
            else
                ++cut_frames;

            // Frames at the venue pins
            if (tap.frames[lane].size() != from_frame + 2) {
                bench.check(false, "%s: %zu frames left the venue port, must be 2", label.c_str(),
                            tap.frames[lane].size() - from_frame);
            } else {
                const ReceivedFrame& out_first = tap.frames[lane][from_frame];
                bench.check(!out_first.tx_error && out_first.bytes == first, "%s: passing order left %s",
                            label.c_str(), out_first.tx_error ? "with TX_ER" : "changed");
                const ReceivedFrame& out_second = tap.frames[lane][from_frame + 1];
                if (checked) {
                    bench.check(!out_second.tx_error && out_second.bytes == second, "%s: whole order left %s",
                                label.c_str(), out_second.tx_error ? "with TX_ER" : "changed");
                } else {
                    // Quantity bytes ahead of the FCS zeroed, their sum added to the leading word
                    // (specification, Checksum compensation)
                    std::vector<uint8_t> want(second.begin(), second.begin() + static_cast<long>(data_end));
                    uint16_t sum = 0;
                    for (size_t i = tail_quantity; i < std::min(quantity_end, tail.kept); ++i) {
                        size_t at = order_at + i;
                        sum = refmodel::ones_add(sum, at % 2 == 0 ? static_cast<uint16_t>(want[at] << 8) : want[at]);
                        want[at] = 0;
                    }
                    size_t word = order_at + tail_leading;
                    uint16_t added = word % 2 == 0 ? sum : static_cast<uint16_t>(sum << 8 | sum >> 8);
                    uint16_t value = refmodel::ones_add(static_cast<uint16_t>(want[word] << 8 | want[word + 1]), added);
                    want[word] = static_cast<uint8_t>(value >> 8);
                    want[word + 1] = static_cast<uint8_t>(value);
                    const std::vector<uint8_t>& got = out_second.bytes;
                    bool head = got.size() >= data_end && std::equal(want.begin(), want.end(), got.begin());
                    bench.check(head, "%s: bytes ahead of the FCS [%s], must be [%s] (quantity zeroed, leading word "
                                "adjusted)", label.c_str(), hex_bytes(got, order_at + tail_leading, 6).c_str(),
                                hex_bytes(want, order_at + tail_leading, 6).c_str());
                    // Stomp from the first FCS byte (specification, Malformed and lost framing)
                    bench.check(out_second.tx_error && out_second.error_from == data_end &&
                                    got.size() == second.size(),
                                "%s: %zu bytes, TX_ER %d from byte %zu, must be %zu bytes stomped from byte %zu",
                                label.c_str(), got.size(), out_second.tx_error, out_second.error_from,
                                second.size(), data_end);
                }
            }

            // Order and undo records of this round
            std::vector<std::array<uint8_t, 16>> all = drained(gateway);
            std::vector<Record> orders, undos;
            for (size_t k = records_seen; k < all.size(); ++k) {
                Record r = decode(all[k]);
                if (r.lane == lane && r.kind == 0)
                    orders.push_back(r);
                else if (r.lane == lane && r.kind == 4)
                    undos.push_back(r);
            }
            records_seen = all.size();
            if (orders.size() != 2) {
                bench.check(false, "%s: %zu order records, must be 2", label.c_str(), orders.size());
            } else {
                const Record& a = orders[0];
                bench.check(a.code == 0 && a.account == first_account && a.instrument == tail_instrument &&
                                a.notional == first_notional,
                            "%s: passing order recorded with code %d account %u instrument %u notional %u, must be "
                            "0, %u, %u, %u", label.c_str(), a.code, a.account, a.instrument, a.notional, first_account,
                            tail_instrument, first_notional);

                // A code 13 record carries no instrument or notional, and the account only when that field
                // was message data (specification, Journal)
                const Record& b = orders[1];
                int code = checked ? 0 : 13;
                uint32_t account = checked || account_end <= tail.kept ? second_account : 0;
                uint32_t instrument = checked ? tail_instrument : 0;
                uint32_t notional = checked ? second_notional : 0;
                bench.check(b.code == code && b.account == account && b.instrument == instrument &&
                                b.notional == notional,
                            "%s: second order recorded with code %d account %u instrument %u notional %u, must be "
                            "%d, %u, %u, %u", label.c_str(), b.code, b.account, b.instrument, b.notional, code,
                            account, instrument, notional);
            }
            if (checked) {
                bench.check(undos.empty(), "%s: %zu undo records for frames that left whole", label.c_str(),
                            undos.size());
            } else {
                uint32_t account = account_end <= tail.kept ? second_account : 0;
                bench.check(undos.size() <= 1, "%s: %zu undo records for one neutered order", label.c_str(),
                            undos.size());
                for (const Record& u : undos)
                    bench.check(u.account == account && u.notional == 0,
                                "%s: undo record with account %u notional %u, must be %u, 0", label.c_str(),
                                u.account, u.notional, account);
            }

            // Only the passing orders hold credit. The undo of the stomped frame takes back any charge, so
            // the notional of the records above is the sharper check.
            std::set<uint32_t> accounts{first_account, second_account};
            if (account_in_fcs && fcs_account < 2048)
                accounts.insert(fcs_account);
            for (uint32_t a : accounts) {
                uint32_t open = read_account(gateway, a).open;
                bench.check(open == charged[a], "%s: account %u holds %u open, must be %llu", label.c_str(), a, open,
                            static_cast<unsigned long long>(charged[a]));
            }
        }
    }

    // Counters, then everything against the model
    expect_register(gateway, address::lane(lane, count_neutered), cut_frames, "COUNT_NEUTERED");
    expect_register(gateway, address::lane(lane, count_stomped), cut_frames, "COUNT_STOMPED");
    for (uint32_t a : funded)
        if (a >= 16)
            gateway.compare_credit(a);
    standard_finish(gateway, false);
}
TestRegistration checked_fields_in_fcs_test("checked_fields_in_fcs", "short", checked_fields_in_fcs);

// Field positions of an order layout, for the frames cut ahead of their datagram end
struct CutShape {
    size_t length;
    size_t leading;
    size_t quantity;
    size_t quantity_width;
    size_t account;
    size_t account_width;
    size_t trailing;
};
const CutShape own_cut_shape{54, 26, 28, 4, 12, 4, 32};

CutShape tail_cut_shape(const TailLayout& l) {
    return {tail_length, tail_leading, tail_quantity, static_cast<size_t>(l.quantity_width),
            static_cast<size_t>(l.account_offset), static_cast<size_t>(l.account_width), tail_trailing};
}

// One segment of two or three orders a variant, in a frame that ends inside one of them
struct EarlyCut {
    const char* what;
    int lane;
    const TailLayout* layout;   // the own order layout when null
    bool odd_start;             // a 7-byte pass message ahead puts the orders at odd frame offsets
    size_t orders;              // orders that the IPv4 total length promises
    size_t cut_order;           // order in which the data stops
    size_t kept;                // bytes of that order ahead of the FCS
};
const EarlyCut early_cuts[] = {
    {"account in the FCS, trailing word past the frame end", 1, &split_account, false, 2, 0, 30},
    {"last quantity byte in the FCS", 1, nullptr, false, 2, 0, 31},
    {"trailing word alone in the FCS", 1, nullptr, false, 3, 0, 32},
    {"every quantity byte in the FCS", 1, nullptr, false, 2, 0, 28},
    {"last quantity byte of the second order in the FCS", 1, nullptr, false, 3, 1, 31},
    {"account and trailing word in the FCS", 3, &one_byte_account, true, 2, 0, 32},
    {"last quantity byte and account in the FCS", 3, &split_account, true, 2, 0, 29},
    {"trailing word alone in the FCS", 3, &one_byte_account, true, 3, 0, 34},
    {"every quantity byte in the FCS, account past the frame end", 3, &one_byte_account, true, 2, 0, 28},
    {"account of the second order in the FCS", 3, &one_byte_account, false, 3, 1, 32},
};

// Orders of frames that end well before their IPv4 end, with fields of one order in the FCS, each segment
// then sent again whole
void checked_fields_in_early_fcs(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);

    // Instrument 500 quoted, the two 36-byte layouts and the 7-byte pass message on lanes 1 and 3
    gateway.set_instrument(tail_instrument, false, false, 1000000, 500, tail_multiplier);
    gateway.publish_quotes({{tail_instrument, tail_ask - 10, tail_ask}});
    gateway.sync();
    for (int lane : {1, 3}) {
        load_tail_entry(gateway, lane, one_byte_account.entry, tail_words(one_byte_account),
                        "layout with a one-byte account");
        load_tail_entry(gateway, lane, split_account.entry, tail_words(split_account), "layout with a split account");
        load_tail_entry(gateway, lane, 14, {{0x0032, 7, 0, 0, 0, 0x00FFFF00u, 0}}, "7-byte pass layout");
    }
    const std::vector<uint8_t> seven = {0x00, 0x07, 0x00, 0x32, 0x5A, 0x5B, 0x5C};

    struct Placed {
        size_t at;
        uint32_t account;
        uint32_t instrument;
        uint32_t notional;
    };
    std::map<uint32_t, uint64_t> charged;
    size_t records_seen = 0;
    uint32_t cut_frames[4] = {0, 0, 0, 0};
    uint64_t token = 0x0EC0000000000001ull;
    for (size_t index = 0; index < sizeof early_cuts / sizeof early_cuts[0]; ++index) {
        const EarlyCut& cut = early_cuts[index];
        const int lane = cut.lane;
        const CutShape shape = cut.layout ? tail_cut_shape(*cut.layout) : own_cut_shape;
        const std::string label = "lane " + std::to_string(lane) + ", " + cut.what;

        // Build the segment, then the frame whose data stops inside the cut order
        std::vector<uint8_t> payload = cut.odd_start ? seven : std::vector<uint8_t>{};
        std::vector<Placed> placed;
        for (size_t k = 0; k < cut.orders; ++k) {
            uint32_t account = 1 + static_cast<uint32_t>(index * 3 + k) % 15;
            std::vector<uint8_t> message;
            Placed p{54 + payload.size(), account, tail_instrument, 0};
            if (cut.layout) {
                uint32_t price = tail_ask - static_cast<uint32_t>(k);
                uint32_t quantity = 20 + static_cast<uint32_t>(index + k);
                message = tail_order(*cut.layout, token++, account, price, quantity);
                p.notional = price * quantity * tail_multiplier;
            } else {
                p.instrument = static_cast<uint32_t>(index + 5 * k) % 16;
                uint32_t price = standard_ask(p.instrument);
                uint32_t quantity = 10 + static_cast<uint32_t>(index + k);
                message = refmodel::make_order(gateway.order(token++, account, p.instrument, price, quantity));
                p.notional = price * quantity * (1 + p.instrument % 4);
            }
            placed.push_back(p);
            append(payload, message);
        }
        std::vector<uint8_t> frame = gateway.client_segment(lane, 0, payload, false);
        const size_t order_at = placed[cut.cut_order].at;
        const size_t data_end = order_at + cut.kept;
        const size_t datagram_end = 14 + static_cast<size_t>(frame[16] << 8 | frame[17]);
        frame.resize(data_end);
        append_fcs(frame);
        bench.check(datagram_end > frame.size() + 4, "%s: datagram ends at byte %zu, not more than 4 bytes after "
                    "the frame of %zu bytes", label.c_str(), datagram_end, frame.size());
        std::vector<uint8_t> whole = gateway.client_segment(lane, 0, payload);

        // Send the cut frame, let its undo run, then send the segment whole
        size_t from_frame = tap.frames[lane].size();
        TrafficOptions options;
        options.label = label + ", cut frame";
        gateway.send_order_frame(lane, frame, options);
        gateway.wait_traffic(100000, label.c_str());
        bench.kernel.run_for(from_ns(3000));
        options.label = label + ", segment again";
        gateway.send_order_frame(lane, whole, options);
        gateway.wait_traffic(100000, label.c_str());
        ++cut_frames[lane];
        bench.note("%s: frame of %zu bytes, datagram end %zu, first FCS byte at %zu (%s)", label.c_str(), frame.size(),
                   datagram_end, data_end, data_end % 2 ? "odd" : "even");

        // A cut order with no quantity byte in the data is forced with code 12 and changes nothing, any other
        // with code 13 on its leading word (specification, Malformed and lost framing)
        const Placed& victim = placed[cut.cut_order];
        const int code = cut.kept <= shape.quantity ? 12 : 13;
        const bool account_kept = shape.account + shape.account_width <= cut.kept;
        const uint32_t victim_account = account_kept ? victim.account : 0;
        for (const Placed& p : placed)
            charged[p.account] += p.notional;

        // Frames at the venue pins
        if (tap.frames[lane].size() != from_frame + 2) {
            bench.check(false, "%s: %zu frames left the venue port, must be 2", label.c_str(),
                        tap.frames[lane].size() - from_frame);
        } else {
            const ReceivedFrame& out = tap.frames[lane][from_frame];
            const std::vector<uint8_t>& got = out.bytes;
            std::vector<uint8_t> want(frame.begin(), frame.begin() + static_cast<long>(data_end));
            if (code == 13) {
                uint16_t sum = 0;
                size_t quantity_end = std::min(shape.quantity + shape.quantity_width, cut.kept);
                for (size_t at = order_at + shape.quantity; at < order_at + quantity_end; ++at) {
                    sum = refmodel::ones_add(sum, at % 2 == 0 ? static_cast<uint16_t>(want[at] << 8) : want[at]);
                    want[at] = 0;
                }
                size_t word = order_at + shape.leading;
                uint16_t added = word % 2 == 0 ? sum : static_cast<uint16_t>(sum << 8 | sum >> 8);
                uint16_t value = refmodel::ones_add(static_cast<uint16_t>(want[word] << 8 | want[word + 1]), added);
                want[word] = static_cast<uint8_t>(value >> 8);
                want[word + 1] = static_cast<uint8_t>(value);
            }
            bool head = got.size() >= data_end && std::equal(want.begin(), want.end(), got.begin());
            bench.check(head, "%s: bytes ahead of the FCS [%s] from the leading word, must be [%s] (%s)",
                        label.c_str(), hex_bytes(got, order_at + shape.leading, 6).c_str(),
                        hex_bytes(want, order_at + shape.leading, 6).c_str(),
                        code == 13 ? "quantity zeroed, leading word adjusted" : "unchanged");
            bench.check(out.tx_error && out.error_from == data_end && got.size() == frame.size(),
                        "%s: %zu bytes, TX_ER %d from byte %zu, must be %zu bytes stomped from byte %zu",
                        label.c_str(), got.size(), out.tx_error, out.error_from, frame.size(), data_end);
            const ReceivedFrame& again = tap.frames[lane][from_frame + 1];
            bench.check(!again.tx_error && again.bytes == whole, "%s: segment sent again left %s", label.c_str(),
                        again.tx_error ? "with TX_ER" : "changed");
        }

        // Order records: the orders ahead of the cut on their fields, the cut order forced, every order of the
        // segment sent again. Undo records: the orders ahead and the cut order's entry.
        std::vector<Record> want_orders, want_undos;
        for (size_t k = 0; k < cut.cut_order; ++k) {
            want_orders.push_back({0, lane, 0, 0, placed[k].account, placed[k].instrument, placed[k].notional});
            want_undos.push_back({4, lane, 0, 0, placed[k].account, placed[k].instrument, placed[k].notional});
        }
        want_orders.push_back({0, lane, 0, code, victim_account, 0, 0});
        if (code == 13)
            want_undos.push_back({4, lane, 0, 0, victim_account, 0, 0});
        for (const Placed& p : placed)
            want_orders.push_back({0, lane, 0, 0, p.account, p.instrument, p.notional});
        std::vector<std::array<uint8_t, 16>> all = drained(gateway);
        std::vector<Record> orders, undos;
        for (size_t k = records_seen; k < all.size(); ++k) {
            Record r = decode(all[k]);
            if (r.lane == lane && r.kind == 0)
                orders.push_back(r);
            else if (r.lane == lane && r.kind == 4)
                undos.push_back(r);
        }
        records_seen = all.size();
        auto compare_records = [&](const std::vector<Record>& got, const std::vector<Record>& expected,
                                   const char* kind) {
            bench.check(got.size() == expected.size(), "%s: %zu %s records, must be %zu", label.c_str(), got.size(),
                        kind, expected.size());
            for (size_t k = 0; k < std::min(got.size(), expected.size()); ++k) {
                const Record& g = got[k];
                const Record& e = expected[k];
                bench.check(g.code == e.code && g.account == e.account && g.instrument == e.instrument &&
                                g.notional == e.notional,
                            "%s: %s record %zu with code %d account %u instrument %u notional %u, must be %d, %u, %u, "
                            "%u", label.c_str(), kind, k, g.code, g.account, g.instrument, g.notional, e.code,
                            e.account, e.instrument, e.notional);
            }
        };
        compare_records(orders, want_orders, "order");
        compare_records(undos, want_undos, "undo");

        // Only the orders of the segment sent again hold credit
        std::set<uint32_t> accounts;
        for (const Placed& p : placed)
            accounts.insert(p.account);
        for (uint32_t a : accounts) {
            uint32_t open = read_account(gateway, a).open;
            bench.check(open == charged[a], "%s: account %u holds %u open, must be %llu", label.c_str(), a, open,
                        static_cast<unsigned long long>(charged[a]));
        }
    }

    // Counters, then everything against the model
    for (int lane : {1, 3}) {
        std::string name = "lane " + std::to_string(lane) + " COUNT_NEUTERED";
        expect_register(gateway, address::lane(lane, count_neutered), cut_frames[lane], name.c_str());
        name = "lane " + std::to_string(lane) + " COUNT_STOMPED";
        expect_register(gateway, address::lane(lane, count_stomped), cut_frames[lane], name.c_str());
    }
    standard_finish(gateway, true);
}
TestRegistration checked_fields_in_early_fcs_test("checked_fields_in_early_fcs", "short", checked_fields_in_early_fcs);

// One order a frame of the 36-byte layouts at line rate. The trailing word starts 6 bytes after the quantity
// and ends the datagram, so every check is held for the FCS and leaves at the frame end.
void held_checks_line_rate(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int frames = 80;

    // Load the layouts and the 7-byte pass message on every lane
    gateway.set_instrument(tail_instrument, false, false, 1000000, 500, tail_multiplier);
    gateway.publish_quotes({{tail_instrument, tail_ask - 10, tail_ask}});
    gateway.sync();
    for (int lane = 0; lane < 4; ++lane) {
        load_tail_entry(gateway, lane, one_byte_account.entry, tail_words(one_byte_account),
                        "layout with a one-byte account");
        load_tail_entry(gateway, lane, split_account.entry, tail_words(split_account), "layout with a split account");
        load_tail_entry(gateway, lane, 14, {{0x0032, 7, 0, 0, 0, 0x00FFFF00u, 0}}, "7-byte pass layout");
    }
    const std::vector<uint8_t> seven = {0x00, 0x07, 0x00, 0x32, 0x5A, 0x5B, 0x5C};

    // Build the frames, every fourth order failing a check
    struct Sent {
        std::vector<uint8_t> frame;
        size_t order_at;
        const TailLayout* layout;
        int code;
    };
    std::vector<Sent> sent[4];
    bench.note("sending %d one-order frames back to back on each lane, every fourth order failing", frames);
    for (int lane = 0; lane < 4; ++lane) {
        uint64_t token = 0x4E1D000000000001ull + (static_cast<uint64_t>(lane) << 32);
        for (int n = 0; n < frames; ++n) {
            bool passes = n % 4 != 3;
            int failure = n / 4;
            const TailLayout& layout = (passes ? n : failure) % 2 ? split_account : one_byte_account;
            uint32_t account = 1 + static_cast<uint32_t>(n + lane) % 15;
            uint32_t price = tail_ask - static_cast<uint32_t>(n % 7);
            uint32_t quantity = 10 + static_cast<uint32_t>(n % 40);
            int code = 0;
            if (!passes) {
                switch ((failure / 2) % 4) {
                case 0: price = tail_ask + 600; code = 5; break;
                case 1: code = 6; break;
                case 2:
                    if (layout.quantity_width == 4) {
                        quantity = 1000001;
                        code = 4;
                    } else {
                        account = 3000;
                        code = 1;
                    }
                    break;
                default: account = 200; code = 11; break;
                }
            }
            std::vector<uint8_t> order = tail_order(layout, token++, account, price, quantity);
            if (code == 6)
                order[16] = 3;

            // Put a pass message ahead on the odd lanes, in every second pair of frames
            bool odd_start = lane % 2 == 1 && n % 4 >= 2;
            std::vector<uint8_t> payload = odd_start ? seven : std::vector<uint8_t>{};
            size_t order_at = 54 + payload.size();
            append(payload, order);
            std::vector<uint8_t> frame = gateway.client_segment(lane, 0, payload);
            TrafficOptions options;
            options.label = "held order " + std::to_string(n) + (passes ? "" : ", failing");
            gateway.send_order_frame(lane, frame, options);
            sent[lane].push_back({frame, order_at, &layout, code});
        }
    }
    gateway.wait_traffic(static_cast<uint64_t>(frames) * 1100 + 100000, "held checks at line rate");

    // Check that passing orders leave unchanged and failing ones with the quantity zeroed, none with TX_ER
    std::vector<std::array<uint8_t, 16>> records = drained(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        uint32_t failing = 0;
        int wrong = 0;
        bench.check(tap.frames[lane].size() == sent[lane].size(), "lane %d: %zu frames left the venue port, must be %zu",
                    lane, tap.frames[lane].size(), sent[lane].size());
        for (size_t n = 0; n < std::min(tap.frames[lane].size(), sent[lane].size()); ++n) {
            const Sent& s = sent[lane][n];
            const ReceivedFrame& out = tap.frames[lane][n];
            bool passes = s.code == 0;
            size_t quantity_at = s.order_at + tail_quantity;
            size_t quantity_width = static_cast<size_t>(s.layout->quantity_width);
            bool zeroed = out.bytes.size() == s.frame.size() &&
                          std::all_of(out.bytes.begin() + static_cast<long>(quantity_at),
                                      out.bytes.begin() + static_cast<long>(quantity_at + quantity_width),
                                      [](uint8_t b) { return b == 0; }) &&
                          std::equal(s.frame.begin(), s.frame.begin() + static_cast<long>(quantity_at),
                                     out.bytes.begin());
            bool right = !out.tx_error && (passes ? out.bytes == s.frame : zeroed);
            if (!passes)
                ++failing;
            if (!right && ++wrong <= 4)
                bench.check(false, "lane %d: order %zu left %s, must leave %s", lane, n,
                            out.tx_error ? "with TX_ER" : "changed", passes ? "unchanged" : "with its quantity zeroed");
        }
        bench.check(wrong == 0, "lane %d: %d of %zu orders left wrong", lane, wrong, sent[lane].size());
        std::string counter = "lane " + std::to_string(lane) + " COUNT_NEUTERED";
        expect_register(gateway, address::lane(lane, count_neutered), failing, counter.c_str());

        // Check the code of every order record, in the order the frames were sent
        std::vector<int> codes;
        for (const auto& raw : records) {
            Record r = decode(raw);
            if (r.kind == 0 && r.lane == lane)
                codes.push_back(r.code);
        }
        int miscoded = 0;
        bench.check(codes.size() == sent[lane].size(), "lane %d: %zu order records, must be %zu", lane, codes.size(),
                    sent[lane].size());
        for (size_t n = 0; n < std::min(codes.size(), sent[lane].size()); ++n)
            if (codes[n] != sent[lane][n].code && ++miscoded <= 4)
                bench.check(false, "lane %d: order %zu recorded with code %d, must be %d", lane, n, codes[n],
                            sent[lane][n].code);
        bench.note("lane %d: %zu orders, %u of them failing a check, %d left wrong, %d recorded with a wrong code",
                   lane, sent[lane].size(), failing, wrong, miscoded);
    }
    standard_finish(gateway, true);
}
TestRegistration held_checks_line_rate_test("held_checks_line_rate", "short", held_checks_line_rate);

// Forced neuters take no place in the rate slices: a 100 ms limit of 2 on two sessions
void forced_rate(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 1;
    gateway.configure_session(lane, 0, 2, 0);
    gateway.configure_session(lane, 1, 2, 0);
    gateway.sync();
    OrderSource source(gateway, lane, 0x7A7E000000000001ull);
    std::vector<SentOrder> last;

    // Session 0: an order, an order cut inside its quantity, an order
    send_payload(gateway, lane, 0, refmodel::make_order(source.valid(0)), "session 0 order");
    send_cut(gateway, lane, 0, source.valid(1), {30}, "session 0 order cut in its quantity");
    refmodel::Order third = source.valid(2);
    send_payload(gateway, lane, 0, refmodel::make_order(third), "session 0 order after the cut one");
    last.push_back({0, third.token, third.quantity});

    // Session 1: an order, its segment again, an order
    SessionEnds& ends = gateway.session[lane][1];
    refmodel::Order first = source.valid(3);
    uint32_t start = ends.client_next;
    send_payload(gateway, lane, 1, refmodel::make_order(first), "session 1 order");
    uint32_t after = ends.client_next;
    ends.client_next = start;
    send_payload(gateway, lane, 1, refmodel::make_order(first), "session 1 retransmission");
    ends.client_next = after;
    refmodel::Order next = source.valid(4);
    send_payload(gateway, lane, 1, refmodel::make_order(next), "session 1 order after the retransmission");
    last.push_back({1, next.token, next.quantity});
    gateway.wait_traffic(100000, "orders under the rate limit");

    expect_passed(gateway, tap, lane, own_shape, last, "second counted order of each session");
    std::vector<Record> refused = order_records(gateway, lane, 7);
    bench.check(refused.empty(), "%zu orders neutered with code 7", refused.size());
    standard_finish(gateway, false);
}
TestRegistration forced_rate_test("forced_rate_count", "short", forced_rate);

// Let every frame of every lane be stomped, cut or lost from now on
void loosen_all(GatewayBench& gateway) {
    for (int lane = 0; lane < 4; ++lane) {
        gateway.loose[lane] = true;
        for (ExpectedOrderFrame& e : gateway.expected_orders[lane]) {
            e.allow_fault_stomp = true;
            e.allow_missing = true;
        }
        for (ExpectedReturnFrame& e : gateway.expected_returns[lane]) {
            e.allow_missing = true;
            e.rx_error = true;
        }
    }
}

// Frames that the transmit reset ends early, without TX_ER, are dropped before the comparison. A frame
// on the wire at the stop may end before the model has seen its input, so it cannot be matched.
void drop_cut_frames(GatewayBench& gateway, double from_ns, double to_ns_limit) {
    Bench& bench = gateway.bench;
    for (int lane = 0; lane < 4; ++lane)
        for (RgmiiPhy* phy : {bench.venue[lane].get(), bench.client[lane].get()}) {
            std::function<void(const ReceivedFrame&)> compare = phy->on_frame;
            phy->on_frame = [&bench, phy, compare, from_ns, to_ns_limit](const ReceivedFrame& frame) {
                double end = to_ns(frame.end);
                if (!frame.tx_error && end >= from_ns && end <= to_ns_limit && !refmodel::fcs_good(frame.bytes)) {
                    bench.note("%s: %zu bytes cut by the transmit reset, not compared", phy->name().c_str(),
                               frame.bytes.size());
                    return;
                }
                compare(frame);
            };
        }
}

void wait_status(GatewayBench& gateway, uint16_t address, uint32_t mask, const char* what) {
    uint64_t limit = gateway.bench.kernel.now() + from_ns(300000);
    while ((gateway.read(address) & mask) != mask) {
        if (gateway.bench.kernel.now() > limit)
            gateway.bench.fail("%s never set", what);
        gateway.bench.kernel.run_for(from_ns(1000));
    }
}

// The oscillator stops in mid-traffic; after the steps of a reset no way of the open-order table stays held
void core_reset_way(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    gateway.undo_lost_frames = true;
    const int lane = 0;
    const int before = 40;
    const double spacing_ns = 1500.0;
    std::vector<uint64_t> tokens = pair_tokens(gateway, lane, 0, 0xC0DE000000000001ull, before + 8);

    // Lane 0 orders in one pair of sets, each cancelled 3 us after it started; the other lanes carry
    // orders and acknowledgements
    std::vector<OrderSource> sources;
    for (int l = 0; l < 4; ++l)
        sources.emplace_back(gateway, l);
    uint64_t begin = bench.kernel.now() + from_ns(2000);
    std::vector<uint8_t> cancels[2];
    for (int k = 0; k < before; ++k) {
        uint64_t at = begin + from_ns(spacing_ns * k);
        for (int l = 0; l < 4; ++l) {
            refmodel::Order o = sources[static_cast<size_t>(l)].valid(static_cast<uint32_t>(k));
            if (l == lane)
                o.token = tokens[static_cast<size_t>(k)];
            send_payload(gateway, l, 0, refmodel::make_order(o), "order in traffic", at);
            std::vector<uint8_t> reply = l == lane ? refmodel::make_cancelled(o.token, o.quantity, 0)
                                                   : refmodel::make_accepted(o.token, 0x100 + k, k);
            send_return(gateway, l, reply, l == lane ? "cancel 3 us after the order" : "acknowledgement", at +
                        from_ns(3000));
            if (l == lane)
                append(cancels[k % 2], refmodel::make_cancelled(o.token, o.quantity, 0));
        }
    }

    // Stop the oscillator 850 ns into the 21st order of lane 0. PLL B drops its lock 160 ns later, between
    // the order's token request and its commit, which on d7927f8 lie 650 to 1,050 ns into the frame.
    double stop_ns = 20.0 * spacing_ns + 850.0;
    uint64_t stop = begin + from_ns(stop_ns);
    bench.kernel.run_until_time(stop);
    loosen_all(gateway);
    drop_cut_frames(gateway, to_ns(stop), to_ns(stop) + 80000.0);
    bench.oscillator->stop();
    gateway.model.core_reset(gateway.model_ns(stop + from_ns(160)));
    bench.note("oscillator stopped %.1f us into the traffic", stop_ns / 1000.0);
    bench.kernel.run_for(from_ns(50000));
    bench.oscillator->start(bench.kernel.now() + from_ns(3.0));

    // PLL A and B lock again; the bridge restarts with the core and the SDRAM is initialized again
    bench.kernel.run_for(from_ns(12000));
    bench.host->abort();
    wait_status(gateway, address::status, 0x3, "STATUS bits 1:0 (PLL A and B locked)");
    gateway.model.transmit_reset(gateway.model_ns());
    gateway.wait_traffic(400000, "traffic across the stop");
    wait_status(gateway, address::journal_status, 0x1, "JOURNAL_STATUS bit 0 after the reset");
    for (int l = 0; l < 4; ++l)
        gateway.loose[l] = false;

    // After a reset: rearm, layouts, the same hash keys, sessions, feed, lane enable
    gateway.write(address::control, 0x0F);
    for (int l = 0; l < 4; ++l) {
        gateway.configure_lane(l);
        for (int s = 0; s < 2; ++s) {
            gateway.session[l][s].client_next += 0x10000;
            gateway.session[l][s].venue_next += 0x10000;
            gateway.configure_session(l, s);
        }
    }
    gateway.write(address::feed_port, 5001);
    std::vector<refmodel::FeedEntry> quotes;
    for (uint32_t i = 0; i < 16; ++i)
        quotes.push_back({i, standard_bid(i), standard_ask(i)});
    gateway.publish_quotes(quotes);
    gateway.clear_feed_stale();
    gateway.sync();
    gateway.compare_masked(address::status, 0x3F3, "STATUS after the steps of a reset");

    // The venue cancels every order of lane 0, then eight new orders of the pair must find their ways
    send_return(gateway, lane, cancels[0], "cancel of every order of lane 0");
    send_return(gateway, lane, cancels[1], "cancel of every order of lane 0");
    gateway.wait_traffic(100000, "cancels after the reset");
    std::vector<SentOrder> fresh;
    for (int k = 0; k < 8; ++k) {
        refmodel::Order o = sources[lane].valid(static_cast<uint32_t>(k));
        o.token = tokens[static_cast<size_t>(before + k)];
        send_payload(gateway, lane, 0, refmodel::make_order(o), "new order of the pair after the reset");
        fresh.push_back({0, o.token, o.quantity});
    }
    gateway.wait_traffic(100000, "new orders after the reset");
    expect_register(gateway, address::lane(lane, count_refused), 0, "COUNT_REFUSED after the reset");
    gateway.compare(address::lane(lane, count_refused), "COUNT_REFUSED after the reset");
    expect_passed(gateway, tap, lane, own_shape, fresh, "eight new orders of the pair after the reset");
    gateway.report_statistics(false);
}
TestRegistration core_reset_way_test("core_reset_way", "short", core_reset_way);

}  // namespace
