// Reference model unit tests
#include "refmodel.h"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

using namespace refmodel;

namespace {

struct Test {
    const char* name;
    std::function<void()> body;
};

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

struct Register {
    Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

int failures_in_test = 0;

#define TEST(name)                                   \
    static void test_##name();                       \
    static Register register_##name(#name, test_##name); \
    static void test_##name()

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            if (failures_in_test++ < 8)                                           \
                std::printf("    %s:%d: %s\n", __FILE__, __LINE__, #condition);   \
        }                                                                         \
    } while (0)

#define CHECK_EQ(a, b)                                                                          \
    do {                                                                                        \
        long long check_a = (long long)(a), check_b = (long long)(b);                           \
        if (check_a != check_b) {                                                               \
            if (failures_in_test++ < 8)                                                         \
                std::printf("    %s:%d: %s == %s (%lld != %lld)\n", __FILE__, __LINE__, #a, #b, \
                            check_a, check_b);                                                  \
        }                                                                                       \
    } while (0)

// Independent TCP checksum over the segment with the checksum field taken as zero
uint16_t recomputed_tcp_checksum(const std::vector<uint8_t>& frame)
{
    size_t ip = frame[12] == 0x81 ? 18 : 14;
    size_t header = size_t(frame[ip] & 0xF) * 4;
    size_t total = size_t(frame[ip + 2] << 8 | frame[ip + 3]);
    size_t tcp = ip + header;
    size_t length = total - header;
    uint32_t sum = 0;
    for (size_t i = 0; i < 8; i += 2)
        sum += uint32_t(frame[ip + 12 + i] << 8 | frame[ip + 13 + i]);
    sum += 6 + uint32_t(length);
    for (size_t i = 0; i < length; i += 2) {
        if (i == 16)
            continue;
        uint32_t high = frame[tcp + i];
        uint32_t low = i + 1 < length ? frame[tcp + i + 1] : 0;
        sum += high << 8 | low;
    }
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

uint16_t stored_tcp_checksum(const std::vector<uint8_t>& frame)
{
    size_t ip = frame[12] == 0x81 ? 18 : 14;
    size_t tcp = ip + size_t(frame[ip] & 0xF) * 4;
    return uint16_t(frame[tcp + 16] << 8 | frame[tcp + 17]);
}

// CRC-32 residue over data and FCS, independent of the FCS placement code
bool crc_residue_good(const std::vector<uint8_t>& frame)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : frame) {
        crc ^= byte;
        for (int bit = 0; bit < 8; ++bit)
            crc = crc & 1 ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return crc == 0xDEBB20E3u;
}

size_t payload_offset(const std::vector<uint8_t>& frame)
{
    size_t ip = frame[12] == 0x81 ? 18 : 14;
    size_t tcp = ip + size_t(frame[ip] & 0xF) * 4;
    return tcp + size_t(frame[tcp + 12] >> 4) * 4;
}

void append(std::vector<uint8_t>& to, const std::vector<uint8_t>& from) { to.insert(to.end(), from.begin(), from.end()); }

const uint32_t client_ip = 0x0A000001;
const uint32_t venue_ip = 0x0A000002;
const uint16_t client_port = 40000;
const uint16_t venue_port = 9000;
const uint32_t instrument_id = 7;
const uint32_t account_id = 5;

// Gateway with the own layout on lane 0 and one session
struct Bench {
    Gateway g;
    uint32_t client_next = 1000;
    uint32_t venue_next = 5000;
    uint64_t now = 1000000;
    bool vlan = false;
    size_t ip_options = 0;
    size_t tcp_options = 0;

    Bench(uint16_t limit_100ms = 0, uint16_t limit_1s = 0)
    {
        load_own_layout(g, 0);
        g.set_lane_enable(0, true);
        g.set_hash_keys(0, 0x12345678, 0x9ABCDEF0);
        g.set_session(0, 0, session_words(client_ip, venue_ip, client_port, venue_port, true, client_next, venue_next,
                                          limit_100ms, limit_1s));
        g.set_instrument_host(instrument_id, uint64_t(1000) << 32 | uint64_t(50) << 16 | 10);
        g.set_instrument_quote(instrument_id, 10000, 10010);
        g.credit_write(account_id, 1000000000, 0, 0);
        g.clear_journal();
    }

    std::vector<uint8_t> frame(const std::vector<uint8_t>& payload, uint32_t sequence, bool to_venue = true)
    {
        TcpFrameSpec spec;
        spec.vlan = vlan;
        spec.ip_options.assign(ip_options, 1);
        spec.tcp_options.assign(tcp_options, 1);
        spec.source_ip = to_venue ? client_ip : venue_ip;
        spec.destination_ip = to_venue ? venue_ip : client_ip;
        spec.source_port = to_venue ? client_port : venue_port;
        spec.destination_port = to_venue ? venue_port : client_port;
        spec.sequence = sequence;
        spec.payload = payload;
        return make_tcp_frame(spec);
    }

    OutFrame send(const std::vector<uint8_t>& payload)
    {
        OutFrame out = send_at(payload, client_next);
        client_next += uint32_t(payload.size());
        return out;
    }

    OutFrame send_at(const std::vector<uint8_t>& payload, uint32_t sequence)
    {
        now += 20000;
        return g.order_frame(0, Frame{frame(payload, sequence), false}, now);
    }

    VenueOut reply(const std::vector<uint8_t>& payload)
    {
        now += 20000;
        VenueOut out = g.venue_frame(0, Frame{frame(payload, venue_next, false), false}, now);
        venue_next += uint32_t(payload.size());
        return out;
    }
};

Order order(uint64_t token, uint32_t quantity, uint32_t price = 10005, uint8_t side = 1)
{
    Order o;
    o.token = token;
    o.account = account_id;
    o.instrument = instrument_id;
    o.side = side;
    o.price = price;
    o.quantity = quantity;
    return o;
}

bool frame_consistent(const OutFrame& out)
{
    if (out.stomped)
        return !crc_residue_good(out.bytes);
    return crc_residue_good(out.bytes) && tcp_checksum_good(out.bytes) &&
           recomputed_tcp_checksum(out.bytes) == stored_tcp_checksum(out.bytes);
}

// Arithmetic

TEST(crc32_known_answer)
{
    const char* text = "123456789";
    CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
    std::vector<uint8_t> f = make_tcp_frame(TcpFrameSpec{});
    CHECK(fcs_good(f));
    CHECK(crc_residue_good(f));
    CHECK(tcp_checksum_good(f));
    CHECK(ipv4_checksum_good(f));
    CHECK_EQ(recomputed_tcp_checksum(f), stored_tcp_checksum(f));

    // One own-layout order makes a 112-byte frame
    TcpFrameSpec spec;
    spec.payload = make_order(Order{});
    CHECK_EQ(make_tcp_frame(spec).size(), 112);
}

TEST(own_layout_loads)
{
    Gateway g;
    OwnLayout layout = own_layout();
    g.set_framing(0, layout.framing);
    for (size_t e = 0; e < layout.entries.size(); ++e) {
        CHECK_EQ(g.load_layout(0, int(e), layout.entries[e]), 0);
        CHECK(g.layout_valid(0, int(e)));
    }
    CHECK_EQ(g.read_register(0x1100) >> 31, 1);
    CHECK_EQ(g.read_register(0x1002), 0x0A);
}

TEST(hash_sets_distinct)
{
    for (uint64_t t = 0; t < 20000; ++t) {
        HashResult h = open_order_hash(t * 0x9E3779B97F4A7C15ull, int(t % 16), 0x1234, 0x5678);
        CHECK(h.set_a != h.set_b);
        CHECK((h.set_a ^ h.set_b) & 1);
        CHECK(h.set_a < 512 && h.set_b < 512);
    }
}

// Checksum compensation over field positions, parities and header offsets
void check_position_sweep(int& cases)
{
    for (int header = 0; header < 4; ++header)
        for (int quantity_offset = 23; quantity_offset <= 26; ++quantity_offset)
            for (int width = 1; width <= 4; ++width)
                for (int little = 0; little < 2; ++little)
                    for (int trailing_gap = 0; trailing_gap <= 2; ++trailing_gap)
                            for (int filler = 0; filler < 3; ++filler) {
                                // the loader requires the leading word to end at the quantity
                                const int leading = -2;
                                Bench b;
                                b.vlan = header & 1;
                                b.tcp_options = header & 2 ? 4 : 0;
                                b.ip_options = header == 3 ? 8 : 0;

                                // Custom order layout and an odd-length filler message
                                int trailing = quantity_offset + width + trailing_gap;
                                int length = trailing + 2 + 3;
                                std::array<uint32_t, 7> w{};
                                w[0] = 0x0030u | 1u << 16;
                                w[1] = uint32_t(length);
                                w[2] = 12u | 1u << 8 | 14u << 16;
                                w[3] = uint32_t(quantity_offset) | uint32_t(width - 1) << 8 | uint32_t(little) << 11 |
                                       16u << 16 | 3u << 24;
                                w[4] = 15u | 1u << 8 | 2u << 16 | 4u << 24;
                                // a 3-byte token ends 16 bytes before the earliest quantity
                                w[5] = 2u | uint32_t(quantity_offset + leading) << 8 | uint32_t(trailing) << 16;
                                CHECK_EQ(b.g.load_layout(0, 12, w), 0);
                                std::array<uint32_t, 7> f{};
                                f[0] = 0x0031u;
                                f[1] = 7;
                                f[5] = 0xFFFF00;
                                CHECK_EQ(b.g.load_layout(0, 13, f), 0);
                                b.g.set_instrument_host(instrument_id, uint64_t(100) << 32 | uint64_t(50) << 16 | 10);

                                // Two orders, the second failing the clip
                                std::vector<uint8_t> payload;
                                for (int k = 0; k < filler; ++k)
                                    append(payload, {0, 7, 0, 0x31, 0xA5, 0xA5, 0xA5});
                                for (int k = 0; k < 2; ++k) {
                                    std::vector<uint8_t> m(size_t(length), 0);
                                    m[0] = 0;
                                    m[1] = uint8_t(length);
                                    m[2] = 0;
                                    m[3] = 0x30;
                                    for (int i = 0; i < 8; ++i)
                                        m[size_t(4 + i)] = uint8_t(0x11 * (i + 1) + k);
                                    m[13] = uint8_t(account_id);
                                    m[14] = uint8_t(instrument_id);
                                    m[15] = 1;
                                    m[16] = 0;
                                    m[17] = 0;
                                    m[18] = 0x27;
                                    m[19] = 0x15;
                                    uint32_t quantity = k == 0 ? 3 : 0xFEDCBA98u >> (8 * (4 - width));
                                    for (int i = 0; i < width; ++i) {
                                        int at = little ? quantity_offset + i : quantity_offset + width - 1 - i;
                                        m[size_t(at)] = uint8_t(quantity >> (8 * i));
                                    }
                                    m[size_t(trailing)] = uint8_t(0x3C + k);
                                    m[size_t(trailing + 1)] = uint8_t(0xC3 - k);
                                    m[size_t(quantity_offset + leading)] = 0x5A;
                                    append(payload, m);
                                }
                                OutFrame out = b.send(payload);
                                cases++;
                                CHECK(!out.stomped);
                                CHECK(frame_consistent(out));
                                CHECK_EQ(out.decisions.size(), 2);
                                if (out.decisions.size() != 2)
                                    continue;
                                CHECK_EQ(out.decisions[0].code, 0);
                                CHECK_EQ(out.decisions[1].code, 4);
                                size_t p0 = payload_offset(out.bytes);
                                size_t second = p0 + size_t(7 * filler + length);
                                for (int i = 0; i < width; ++i)
                                    CHECK_EQ(out.bytes[second + size_t(quantity_offset + i)], 0);
                                CHECK_EQ(out.decisions[1].compensation_offset, int(second + size_t(trailing)));
                                size_t changed = 0;
                                for (size_t i = 0; i + 4 < out.bytes.size(); ++i)
                                    changed += out.bytes[i] != out.input[i];
                                CHECK(changed <= size_t(width) + 2);
                            }
}

TEST(compensation_field_positions)
{
    int cases = 0;
    check_position_sweep(cases);
    std::printf("    %d frames\n", cases);
}

// Own layout at both parities with every segment cut of the order
TEST(compensation_segment_cuts)
{
    int frames = 0;
    for (int header = 0; header < 3; ++header)
        for (int parity = 0; parity < 2; ++parity)
            for (int failing = 0; failing < 2; ++failing)
                for (int cut = 1; cut < 54; ++cut) {
                    Bench b;
                    b.vlan = header == 1;
                    b.tcp_options = header == 2 ? 12 : 0;
                    std::array<uint32_t, 7> f{};
                    f[0] = 0x0031u;
                    f[1] = 7;
                    f[5] = 0xFFFF00;
                    CHECK_EQ(b.g.load_layout(0, 12, f), 0);

                    std::vector<uint8_t> stream;
                    if (parity)
                        append(stream, {0, 7, 0, 0x31, 0x77, 0x77, 0x77});
                    size_t order_at = stream.size();
                    Order o = order(0xA000 + uint64_t(cut), failing ? 1500 : 100);
                    o.price = 0x01020304 & 0x3FFF;
                    append(stream, make_order(o));
                    append(stream, make_heartbeat(0x12345678));
                    size_t split = order_at + size_t(cut);
                    std::vector<uint8_t> first(stream.begin(), stream.begin() + long(split));
                    std::vector<uint8_t> second(stream.begin() + long(split), stream.end());
                    OutFrame one = b.send(first);
                    OutFrame two = b.send(second);
                    frames += 2;
                    CHECK(frame_consistent(one));
                    CHECK(frame_consistent(two));

                    // Decisions by cut position
                    bool neuter = failing != 0;
                    if (cut <= 28) {
                        CHECK_EQ(one.decisions.size(), 0);
                        CHECK_EQ(two.decisions.size(), 1);
                        if (!two.decisions.empty())
                            CHECK_EQ(two.decisions[0].code, failing ? 4 : 0);
                        CHECK(!one.stomped && !two.stomped);
                    } else if (cut <= 33) {
                        CHECK_EQ(one.decisions.size(), 1);
                        CHECK_EQ(two.decisions.size(), cut <= 31 ? 1 : 0);
                        if (!one.decisions.empty()) {
                            CHECK_EQ(one.decisions[0].code, 13);
                            CHECK_EQ(one.decisions[0].compensation_offset,
                                     int(payload_offset(one.bytes) + order_at + 26));
                        }
                        if (!two.decisions.empty()) {
                            CHECK_EQ(two.decisions[0].code, 13);
                            CHECK(two.decisions[0].continuation);
                        }
                        CHECK(!one.stomped && !two.stomped);
                        neuter = true;
                    } else {
                        CHECK_EQ(one.decisions.size(), 1);
                        CHECK(!one.stomped);
                    }

                    // Reassembled stream carries the decided quantity
                    if (!one.stomped && !two.stomped) {
                        std::vector<uint8_t> sent(one.bytes.begin() + long(payload_offset(one.bytes)),
                                                  one.bytes.begin() + long(payload_offset(one.bytes) + first.size()));
                        append(sent, std::vector<uint8_t>(two.bytes.begin() + long(payload_offset(two.bytes)),
                                                          two.bytes.begin() + long(payload_offset(two.bytes) + second.size())));
                        uint32_t quantity = uint32_t(sent[order_at + 28]) << 24 | uint32_t(sent[order_at + 29]) << 16 |
                                            uint32_t(sent[order_at + 30]) << 8 | sent[order_at + 31];
                        CHECK_EQ(quantity, neuter ? 0u : o.quantity);
                        size_t changed = 0;
                        for (size_t i = 0; i < stream.size(); ++i)
                            changed += sent[i] != stream[i];
                        CHECK(changed <= 4 + 4);
                    }
                }
    std::printf("    %d frames\n", frames);
}

// Order cut over three segments
TEST(compensation_three_segments)
{
    int frames = 0;
    for (int failing = 0; failing < 2; ++failing)
        for (int a = 1; a < 53; ++a)
            for (int c = a + 1; c < 54; ++c) {
                Bench b;
                std::vector<uint8_t> stream = make_order(order(0xB000 + uint64_t(a * 64 + c), failing ? 1500 : 100));
                append(stream, make_heartbeat(7));
                std::vector<std::vector<uint8_t>> parts = {
                    std::vector<uint8_t>(stream.begin(), stream.begin() + a),
                    std::vector<uint8_t>(stream.begin() + a, stream.begin() + c),
                    std::vector<uint8_t>(stream.begin() + c, stream.end())};
                std::vector<uint8_t> sent;
                bool stomped = false, forced = false;
                int decided = 0;
                for (const auto& part : parts) {
                    OutFrame out = b.send(part);
                    frames++;
                    CHECK(frame_consistent(out));
                    stomped = stomped || out.stomped;
                    for (const Decision& d : out.decisions) {
                        CHECK(d.code != 12);
                        forced = forced || d.code == 13;
                        decided += d.continuation ? 0 : 1;
                    }
                    size_t p0 = payload_offset(out.bytes);
                    append(sent, std::vector<uint8_t>(out.bytes.begin() + long(p0), out.bytes.begin() + long(p0 + part.size())));
                }
                CHECK_EQ(decided, 1);
                CHECK_EQ(forced, (a > 28 && a < 34) || (c > 28 && c < 34));
                if (!stomped) {
                    uint32_t quantity = uint32_t(sent[28]) << 24 | uint32_t(sent[29]) << 16 | uint32_t(sent[30]) << 8 | sent[31];
                    CHECK_EQ(quantity, failing || forced ? 0u : 100u);
                }
            }
    std::printf("    %d frames\n", frames);
}

// Quantity in one segment and its trailing word in the next
TEST(straddle_trailing_word_next_segment)
{
    int frames = 0;
    for (int header = 0; header < 3; ++header)
        for (int parity = 0; parity < 2; ++parity)
            for (int failing = 0; failing < 2; ++failing)
                for (int cut : {32, 33}) {
                    Bench b(1, 0);
                    b.vlan = header == 1;
                    b.tcp_options = header == 2 ? 12 : 0;
                    std::array<uint32_t, 7> f{};
                    f[0] = 0x0031u;
                    f[1] = 7;
                    f[5] = 0xFFFF00;
                    CHECK_EQ(b.g.load_layout(0, 12, f), 0);

                    std::vector<uint8_t> stream;
                    if (parity)
                        append(stream, {0, 7, 0, 0x31, 0x77, 0x77, 0x77});
                    size_t order_at = stream.size();
                    Order o = order(0xC000 + uint64_t(cut), failing ? 1500 : 100);
                    append(stream, make_order(o));
                    append(stream, make_heartbeat(0x12345678));
                    size_t split = order_at + size_t(cut);
                    OutFrame one = b.send(std::vector<uint8_t>(stream.begin(), stream.begin() + long(split)));
                    OutFrame two = b.send(std::vector<uint8_t>(stream.begin() + long(split), stream.end()));
                    frames += 2;

                    // Forced in the first frame on the leading word
                    CHECK(!one.stomped && !two.stomped);
                    CHECK(frame_consistent(one));
                    CHECK(frame_consistent(two));
                    CHECK(tcp_checksum_good(one.bytes));
                    CHECK(tcp_checksum_good(two.bytes));
                    CHECK_EQ(one.decisions.size(), 1);
                    CHECK_EQ(two.decisions.size(), 0);
                    if (one.decisions.empty())
                        continue;
                    const Decision& d = one.decisions[0];
                    size_t message = payload_offset(one.bytes) + order_at;
                    CHECK_EQ(d.code, 13);
                    CHECK_EQ(d.forced, 13);
                    CHECK(d.neuter && !d.continuation && !d.charged);
                    CHECK_EQ(d.compensation_offset, int(message + 26));
                    for (size_t i = 28; i < 32; ++i)
                        CHECK_EQ(one.bytes[message + i], 0);
                    size_t changed = 0;
                    for (size_t i = 0; i + 4 < one.bytes.size(); ++i)
                        changed += one.bytes[i] != one.input[i];
                    CHECK(changed <= 4 + 2);
                    CHECK(two.bytes == two.input);
                    CHECK_EQ(b.g.credit(account_id).open, 0);
                    CHECK_EQ(b.g.counters(0).neutered, 1);

                    // Not counted in the rate slices, so the next order fits a limit of one
                    CHECK_EQ(b.send(make_order(order(0xD000, 10))).decisions[0].code, 0);
                }

    // Without a leading word the first frame is stomped
    Bench b;
    std::array<uint32_t, 7> w = own_layout().entries[0];
    w[0] = 0x0040u | 1u << 16;
    w[5] = (w[5] & ~0xFF00u) | 0xFFu << 8;
    CHECK_EQ(b.g.load_layout(0, 12, w), 0);
    Order o = order(0xC100, 100);
    o.type = 0x0040;
    std::vector<uint8_t> message = make_order(o);
    OutFrame one = b.send(std::vector<uint8_t>(message.begin(), message.begin() + 32));
    CHECK(one.stomped);
    CHECK(one.stomp_reason == StompReason::no_compensation);
    CHECK(!one.decisions.empty() && one.decisions[0].code == 13);
    std::printf("    %d frames\n", frames + 1);
}

// Scrub compensation at both parities of the scrub start and end
TEST(scrub_compensation)
{
    int frames = 0;
    for (int prefix = 0; prefix < 4; ++prefix)
        for (int tail = 0; tail < 6; ++tail) {
            Bench b;
            std::array<uint32_t, 7> f{};
            f[0] = 0x0031u;
            f[1] = 7;
            f[5] = 0xFFFF00;
            b.g.load_layout(0, 12, f);
            std::vector<uint8_t> payload;
            for (int k = 0; k < prefix; ++k)
                append(payload, {0, 7, 0, 0x31, uint8_t(0x40 + k), uint8_t(0x40 + k), uint8_t(0x40 + k)});
            size_t unknown_at = payload.size();
            append(payload, {0, 8, 0x7E, 0x7F});
            for (int k = 0; k < tail; ++k)
                payload.push_back(uint8_t(0xE1 + 17 * k));
            OutFrame out = b.send(payload);
            frames++;
            CHECK(out.scrubbed);
            CHECK(!out.stomped);
            CHECK(frame_consistent(out));
            size_t p0 = payload_offset(out.bytes);
            CHECK_EQ(out.scrub_from, p0 + unknown_at);
            size_t end = p0 + payload.size();
            for (size_t i = p0 + unknown_at; i + 2 < end; ++i)
                CHECK_EQ(out.bytes[i], 0);
            for (size_t i = p0; i < p0 + unknown_at; ++i)
                CHECK_EQ(out.bytes[i], out.input[i]);

            // Later segments of the session are scrubbed whole
            OutFrame next = b.send(make_heartbeat(1));
            CHECK(next.scrubbed);
            CHECK(frame_consistent(next));
        }

    // A single unaccounted byte cannot carry its compensation
    Bench b;
    std::vector<uint8_t> payload = make_heartbeat(5);
    append(payload, {0, 8, 0x7E});
    CHECK(!b.send(payload).stomped);
    OutFrame out = b.send({0x7F});
    CHECK(out.stomped);
    CHECK(out.stomp_reason == StompReason::single_byte_scrub);
    CHECK(!crc_residue_good(out.bytes));
    std::printf("    %d frames\n", frames + 1);
}

TEST(unknown_session_scrubbed)
{
    Bench b;
    TcpFrameSpec spec;
    spec.source_ip = client_ip;
    spec.destination_ip = venue_ip;
    spec.source_port = 40001;
    spec.destination_port = venue_port;
    spec.payload = make_order(order(1, 10));
    OutFrame out = b.g.order_frame(0, Frame{make_tcp_frame(spec), false}, 5000000);
    CHECK(out.scrubbed);
    CHECK(frame_consistent(out));
    CHECK_EQ(b.g.credit(account_id).open, 0);
}

TEST(non_tcp_passes)
{
    Bench b;
    UdpFrameSpec spec;
    spec.payload.assign(30, 0x55);
    std::vector<uint8_t> bytes = make_udp_frame(spec);
    OutFrame out = b.g.order_frame(0, Frame{bytes, false}, 5000000);
    CHECK(!out.stomped && !out.scrubbed);
    CHECK(out.bytes == bytes);
}

// Risk checks

struct CheckCase {
    const char* name;
    int code;
    std::function<void(Bench&, Order&)> setup;
};

TEST(each_check)
{
    std::vector<CheckCase> cases = {
        {"pass", 0, [](Bench&, Order&) {}},
        {"account range", 1, [](Bench&, Order& o) { o.account = 2048; }},
        {"account locked", 1, [](Bench& b, Order&) { b.g.credit_lock(account_id); }},
        {"instrument range", 2, [](Bench&, Order& o) { o.instrument = 8192; }},
        {"restricted", 3, [](Bench& b, Order&) { b.g.set_instrument_host(instrument_id, 1ull << 63 | uint64_t(1000) << 32 | 50u << 16 | 10); }},
        {"clip", 4, [](Bench&, Order& o) { o.quantity = 1001; }},
        {"clip edge", 0, [](Bench&, Order& o) { o.quantity = 1000; }},
        {"collar buy", 5, [](Bench&, Order& o) { o.price = 10061; }},
        {"collar buy edge", 0, [](Bench&, Order& o) { o.price = 10060; }},
        {"collar sell", 5, [](Bench&, Order& o) { o.side = 2; o.price = 9949; }},
        {"collar sell edge", 0, [](Bench&, Order& o) { o.side = 2; o.price = 9950; }},
        {"no ask", 5, [](Bench& b, Order&) { b.g.set_instrument_quote(instrument_id, 10000, 0); }},
        {"instrument stale", 5, [](Bench& b, Order&) { b.g.set_instrument_host(instrument_id, 1ull << 62 | uint64_t(1000) << 32 | 50u << 16 | 10); }},
        {"table stale", 5, [](Bench& b, Order&) { b.g.set_feed_link(false, b.now); }},
        {"side", 6, [](Bench&, Order& o) { o.side = 3; }},
        {"duplicate", 9, [](Bench& b, Order&) { b.send(make_order(order(42, 10))); }},
        {"credit", 11, [](Bench& b, Order&) { b.g.credit_write(account_id, 500000, 0, 0); }},
        {"credit edge", 0, [](Bench& b, Order&) { b.g.credit_write(account_id, 1000500, 0, 0); }},
        {"credit over edge", 11, [](Bench& b, Order&) { b.g.credit_write(account_id, 1000499, 0, 0); }},
        {"negative headroom", 11, [](Bench& b, Order& o) { b.g.credit_write(account_id, 10, 20, 0); o.quantity = 0; }},
        {"saturated", 11, [](Bench& b, Order& o) { b.g.set_instrument_host(instrument_id, uint64_t(0xFFFFFF) << 32 | 0xFFFFu << 16 | 0xFFFF); o.quantity = 0xFFFFFF; }},
        {"lane fault", 14, [](Bench& b, Order&) { b.g.set_lane_fault(0, true); }},
        {"lane disabled", 14, [](Bench& b, Order&) { b.g.set_lane_enable(0, false); }},
        {"journal", 15, [](Bench& b, Order&) { b.g.set_journal_full(true); }},
        {"lowest code", 1, [](Bench& b, Order& o) { o.account = 4000; o.quantity = 5000; b.g.set_journal_full(true); }},
        {"journal and credit", 11, [](Bench& b, Order&) { b.g.credit_write(account_id, 500000, 0, 0); b.g.set_journal_full(true); }},
        {"locked and credit", 1, [](Bench& b, Order&) { b.g.credit_write(account_id, 500000, 0, 0); b.g.credit_lock(account_id); }},
        {"limit zero", 11, [](Bench& b, Order& o) { b.g.credit_write(account_id, 0, 0, 0); o.price = 0; }},
        {"zero notional at zero headroom", 0, [](Bench& b, Order& o) { b.g.credit_write(account_id, 100, 100, 0); o.price = 0; }},
    };
    for (const CheckCase& c : cases) {
        Bench b;
        Order o = order(42, 10);
        c.setup(b, o);
        b.g.clear_journal();
        CreditRecord before = b.g.credit(account_id);
        OutFrame out = b.send(make_order(o));
        CHECK_EQ(out.decisions.size(), 1);
        if (out.decisions.empty())
            continue;
        if (out.decisions[0].code != c.code)
            std::printf("    case %s\n", c.name);
        CHECK_EQ(out.decisions[0].code, c.code);
        CHECK(frame_consistent(out));
        CreditRecord after = b.g.credit(account_id);
        uint32_t notional = c.code == 0 ? saturated_notional(o.price, o.quantity, 10) : 0;
        CHECK_EQ(after.open - before.open, notional);
        CHECK_EQ(int64_t(before.headroom) - after.headroom, notional);
        CHECK_EQ(b.g.journal().size(), 1);
        if (!b.g.journal().empty()) {
            CHECK_EQ(b.g.journal()[0].code, c.code);
            CHECK_EQ(b.g.journal()[0].notional, notional);
        }
        size_t quantity_at = payload_offset(out.bytes) + 28;
        uint32_t quantity = uint32_t(out.bytes[quantity_at]) << 24 | uint32_t(out.bytes[quantity_at + 1]) << 16 |
                            uint32_t(out.bytes[quantity_at + 2]) << 8 | out.bytes[quantity_at + 3];
        CHECK_EQ(quantity, c.code ? 0u : o.quantity);
    }
}

TEST(watchdog_lapse)
{
    Bench b;
    b.g.advance_time(b.now);
    b.g.set_watchdog_timeout(100);
    b.g.heartbeat(b.now);
    OutFrame first = b.send(make_order(order(1, 10)));
    CHECK(first.transmitted);
    CHECK_EQ(first.decisions[0].code, 0);
    b.now += 200000;
    OutFrame second = b.send(make_order(order(2, 10)));
    CHECK(b.g.watchdog_lapsed());
    CHECK(!second.transmitted);
    CHECK_EQ(second.decisions[0].code, 14);
    CHECK_EQ(b.g.counters(0).stomped, 1);
    b.g.rearm_watchdog(b.now);
    OutFrame third = b.send(make_order(order(3, 10)));
    CHECK(third.transmitted);
    CHECK_EQ(third.decisions[0].code, 0);

    // A frame that arrives before the lapse neuters the orders checked after it
    b.g.set_watchdog_timeout(20);
    b.g.heartbeat(b.now + 1000);
    std::vector<uint8_t> orders;
    for (uint64_t token = 10; token < 14; ++token)
        append(orders, make_order(order(token, 10)));
    OutFrame across = b.send(orders);
    CHECK(across.transmitted);
    CHECK_EQ(across.decisions.size(), 4);
    if (across.decisions.size() == 4) {
        CHECK_EQ(across.decisions[0].code, 0);
        CHECK_EQ(across.decisions[1].code, 14);
        CHECK_EQ(across.decisions[3].code, 14);
    }
}

TEST(lane_fault_rearm)
{
    Bench b;
    b.g.set_lane_fault(0, true);
    b.g.set_lane_fault(0, false);
    CHECK_EQ(b.send(make_order(order(1, 10))).decisions[0].code, 14);
    b.g.write_register(0x0003, 1, b.now);
    CHECK(!b.g.lane_fault(0));
    CHECK_EQ(b.send(make_order(order(2, 10))).decisions[0].code, 0);
}

// Rate windows: no 100 ms interval holds more than the limit of passed messages
std::vector<uint64_t> run_rate(Bench& b, const std::vector<uint64_t>& arrivals)
{
    std::vector<uint64_t> passed;
    uint64_t token = 1;
    for (uint64_t t : arrivals) {
        b.now = t;
        std::vector<uint8_t> payload = make_order(order(token++, 1));
        std::vector<uint8_t> bytes = b.frame(payload, b.client_next);
        b.client_next += uint32_t(payload.size());
        OutFrame out = b.g.order_frame(0, Frame{bytes, false}, t);

        // Free the entry so the table never fills
        b.g.venue_frame(0, Frame{b.frame(make_cancelled(token - 1, 1, 0), b.venue_next, false), false}, t);
        b.venue_next += 20;
        if (!out.decisions.empty() && out.decisions[0].code == 0)
            passed.push_back(t + 8 * uint64_t(payload_offset(bytes) + 31));
    }
    return passed;
}

size_t worst_window(const std::vector<uint64_t>& times, uint64_t window)
{
    size_t worst = 0, j = 0;
    for (size_t i = 0; i < times.size(); ++i) {
        while (times[i] - times[j] >= window)
            ++j;
        worst = std::max(worst, i - j + 1);
    }
    return worst;
}

TEST(rate_sliced_windows)
{
    const uint64_t ms = 1000000;
    struct Pattern { const char* name; std::vector<uint64_t> arrivals; };
    std::vector<Pattern> patterns;
    {
        Pattern p{"burst then one per ms", {}};
        for (int i = 0; i < 100; ++i)
            p.arrivals.push_back(50 * ms + uint64_t(i) * 1000);
        for (int i = 1; i <= 1500; ++i)
            p.arrivals.push_back(50 * ms + uint64_t(i) * ms);
        patterns.push_back(p);
    }
    {
        Pattern p{"burst then one per 2 ms", {}};
        for (int i = 0; i < 100; ++i)
            p.arrivals.push_back(50 * ms + uint64_t(i) * 1000);
        for (int i = 1; i <= 1000; ++i)
            p.arrivals.push_back(50 * ms + uint64_t(i) * 2 * ms);
        patterns.push_back(p);
    }
    {
        Pattern p{"burst, pause, burst", {}};
        for (int round = 0; round < 6; ++round)
            for (int i = 0; i < 150; ++i)
                p.arrivals.push_back(20 * ms + uint64_t(round) * 101 * ms + uint64_t(i) * 1000);
        patterns.push_back(p);
    }
    {
        Pattern p{"bursts at slice edges", {}};
        for (int burst = 0; burst < 12; ++burst)
            for (int i = 0; i < 100; ++i)
                p.arrivals.push_back(uint64_t(burst) * 12500000 + 12499000 - 100 * 1000 + uint64_t(i) * 1000 + 200 * ms);
        patterns.push_back(p);
    }
    {
        Pattern p{"pseudo-random", {}};
        uint64_t t = 10 * ms, x = 12345;
        for (int i = 0; i < 3000; ++i) {
            x = x * 6364136223846793005ull + 1442695040888963407ull;
            t += (x >> 33) % (5 * ms / 2) + 1000;
            p.arrivals.push_back(t);
        }
        patterns.push_back(p);
    }
    for (const Pattern& p : patterns) {
        Bench b(100, 0);
        std::vector<uint64_t> passed = run_rate(b, p.arrivals);
        size_t worst = worst_window(passed, 100 * ms);
        std::printf("    %s: %zu passed, worst 100 ms window %zu\n", p.name, passed.size(), worst);
        CHECK(worst <= 100);
        CHECK(passed.size() >= 100);
    }

    // A burst passes the limit and not one more
    Bench b(100, 0);
    std::vector<uint64_t> burst;
    for (int i = 0; i < 150; ++i)
        burst.push_back(5 * ms + uint64_t(i) * 1000);
    CHECK_EQ(run_rate(b, burst).size(), 100);

    // The 1 s bucket reports code 8
    Bench c(0, 3);
    for (int i = 0; i < 4; ++i) {
        OutFrame out = c.send(make_order(order(uint64_t(100 + i), 1)));
        CHECK_EQ(out.decisions[0].code, i < 3 ? 0 : 8);
    }
}

// Open-order table occupancy
std::vector<uint64_t> tokens_on_sets(int set_a, int set_b, uint32_t key0, uint32_t key1, size_t count, uint64_t from)
{
    std::vector<uint64_t> tokens;
    for (uint64_t t = from; tokens.size() < count; ++t) {
        HashResult h = open_order_hash(t, 0, key0, key1);
        if ((h.set_a == set_a && h.set_b == set_b) || (h.set_a == set_b && h.set_b == set_a))
            tokens.push_back(t);
    }
    return tokens;
}

TEST(open_order_refusal)
{
    Bench b;
    HashResult target = open_order_hash(0x51, 0, 0x12345678, 0x9ABCDEF0);
    std::vector<uint64_t> tokens = tokens_on_sets(target.set_a, target.set_b, 0x12345678, 0x9ABCDEF0, 10, 0x100);
    CHECK_EQ(tokens.size(), 10);

    // Other sets hold entries but never refuse
    for (uint64_t t = 1000000; t < 1000200; ++t) {
        HashResult h = open_order_hash(t, 0, 0x12345678, 0x9ABCDEF0);
        if (h.set_a == target.set_a || h.set_a == target.set_b || h.set_b == target.set_a || h.set_b == target.set_b)
            continue;
        CHECK_EQ(b.send(make_order(order(t, 1))).decisions[0].code, 0);
    }

    // Eight live entries in both candidate sets
    for (size_t i = 0; i < 8; ++i) {
        OutFrame out = b.send(make_order(order(tokens[i], 1)));
        CHECK_EQ(out.decisions[0].code, 0);
        int in_a = 0, in_b = 0;
        for (const OpenOrder& e : b.g.open_orders(0)) {
            in_a += e.set == target.set_a;
            in_b += e.set == target.set_b;
        }
        CHECK(in_a - in_b >= -1 && in_a - in_b <= 1);
        CHECK_EQ(in_a + in_b, int(i + 1));
    }
    OutFrame refused = b.send(make_order(order(tokens[8], 1)));
    CHECK_EQ(refused.decisions[0].code, 10);
    CHECK_EQ(b.g.counters(0).refused, 1);

    // A cancel frees a way and the next order fits
    b.reply(make_cancelled(tokens[0], 1, 0));
    CHECK_EQ(b.send(make_order(order(tokens[9], 1))).decisions[0].code, 0);
}

TEST(neutered_token_reuse)
{
    Bench b;
    CreditRecord start = b.g.credit(account_id);
    OutFrame first = b.send(make_order(order(77, 5000)));
    CHECK_EQ(first.decisions[0].code, 4);
    std::vector<OpenOrder> entries = b.g.open_orders(0);
    CHECK_EQ(entries.size(), 1);
    if (!entries.empty())
        CHECK(entries[0].neutered_only && entries[0].open_quantity == 0);

    OutFrame second = b.send(make_order(order(77, 10)));
    CHECK_EQ(second.decisions[0].code, 9);
    entries = b.g.open_orders(0);
    CHECK_EQ(entries.size(), 1);
    if (!entries.empty())
        CHECK_EQ(entries[0].duplicates, 1);

    // Both rejects release nothing
    VenueOut reject = b.reply(make_rejected(77, 1));
    CHECK_EQ(reject.effects.size(), 1);
    CHECK_EQ(reject.effects[0].released, 0);
    CHECK_EQ(b.g.open_orders(0).size(), 1);
    reject = b.reply(make_rejected(77, 1));
    CHECK_EQ(reject.effects[0].released, 0);
    CHECK(reject.effects[0].freed);
    CHECK_EQ(b.g.open_orders(0).size(), 0);
    CreditRecord end = b.g.credit(account_id);
    CHECK_EQ(end.open, start.open);
    CHECK_EQ(end.headroom, start.headroom);

    // A third reject is unexpected
    CHECK(b.reply(make_rejected(77, 1)).effects[0].unexpected);
    CHECK_EQ(b.g.counters(0).unexpected, 1);
}

TEST(duplicate_of_live_order_keeps_credit)
{
    Bench b;
    b.send(make_order(order(88, 100)));
    CreditRecord charged = b.g.credit(account_id);
    CHECK_EQ(charged.open, 10005 * 100 * 10);
    CHECK_EQ(b.send(make_order(order(88, 100))).decisions[0].code, 9);
    b.reply(make_rejected(88, 1));
    CHECK_EQ(b.g.credit(account_id).open, charged.open);
    b.reply(make_accepted(88, 1, 2));
    CHECK(b.reply(make_rejected(88, 1)).effects[0].unexpected);
    CHECK_EQ(b.g.credit(account_id).open, charged.open);
}

TEST(accepted_without_entry_is_unexpected)
{
    Bench b;
    VenueOut early = b.reply(make_accepted(99, 1, 2));
    CHECK_EQ(early.effects.size(), 1);
    if (!early.effects.empty())
        CHECK(early.effects[0].unexpected);
    CHECK_EQ(b.g.counters(0).unexpected, 1);

    // Acknowledge the order once it is entered
    b.send(make_order(order(99, 100)));
    VenueOut late = b.reply(make_accepted(99, 1, 2));
    CHECK(!late.effects.empty() && !late.effects[0].unexpected);
    CHECK_EQ(b.g.counters(0).unexpected, 1);
    CHECK(!b.g.open_orders(0).empty() && b.g.open_orders(0)[0].acknowledged);
}

// Entry of the token on lane 0, session 0
bool entry_of(const Bench& b, uint64_t token, OpenOrder& found)
{
    HashResult h = open_order_hash(token, 0, 0x12345678, 0x9ABCDEF0);
    for (const OpenOrder& e : b.g.open_orders(0))
        if (e.signature == h.signature && e.session == 0 && (e.set == h.set_a || e.set == h.set_b)) {
            found = e;
            return true;
        }
    return false;
}

// Order layout with the token after the quantity (type 0x0041, 32 bytes)
std::array<uint32_t, 7> late_token_layout()
{
    std::array<uint32_t, 7> w{};
    w[0] = 0x0041u | 1u << 16;
    w[1] = 32;
    w[2] = 4u | 1u << 8 | 6u << 16 | 1u << 24;
    w[3] = 20u | 1u << 8 | 9u << 16 | 3u << 24;
    w[4] = 8u | 1u << 8 | 2u << 16 | 22u << 24;
    w[5] = 2u | 18u << 8 | 26u << 16;
    return w;
}

std::vector<uint8_t> late_token_order(uint32_t token, uint16_t quantity)
{
    std::vector<uint8_t> m(32, 0);
    m[1] = 32;
    m[3] = 0x41;
    m[5] = uint8_t(account_id);
    m[7] = uint8_t(instrument_id);
    m[8] = 1;
    uint32_t price = 10005;
    for (int i = 0; i < 4; ++i)
        m[size_t(9 + i)] = uint8_t(price >> (24 - 8 * i));
    for (int i = 0; i < 3; ++i)
        m[size_t(22 + i)] = uint8_t(token >> (16 - 8 * i));
    m[20] = uint8_t(quantity >> 8);
    m[21] = uint8_t(quantity);
    return m;
}

TEST(forced_neuter_open_order_rules)
{
    const uint32_t notional = 10005u * 100 * 10;

    // Code 13 with no live entry enters it neutered-only until the reject
    {
        Bench b;
        std::vector<uint8_t> m = make_order(order(0xE1, 100));
        OutFrame one = b.send(std::vector<uint8_t>(m.begin(), m.begin() + 30));
        b.send(std::vector<uint8_t>(m.begin() + 30, m.end()));
        CHECK(!one.decisions.empty() && one.decisions[0].code == 13);
        OpenOrder e;
        CHECK(entry_of(b, 0xE1, e));
        CHECK(e.neutered_only);
        CHECK_EQ(e.open_quantity, 0);
        CHECK_EQ(e.duplicates, 0);
        CHECK_EQ(e.account, account_id);
        VenueOut reject = b.reply(make_rejected(0xE1, 1));
        CHECK(!reject.effects.empty() && !reject.effects[0].unexpected && reject.effects[0].freed);
        CHECK_EQ(b.g.open_orders(0).size(), 0);
        CHECK_EQ(b.g.counters(0).unexpected, 0);
    }

    // Code 13 of a live token counts a duplicate there, at both cut kinds
    for (int cut : {30, 32}) {
        Bench b;
        b.send(make_order(order(0xE2, 100)));
        std::vector<uint8_t> m = make_order(order(0xE2, 100));
        OutFrame one = b.send(std::vector<uint8_t>(m.begin(), m.begin() + cut));
        b.send(std::vector<uint8_t>(m.begin() + cut, m.end()));
        CHECK(!one.decisions.empty() && one.decisions[0].code == 13);
        OpenOrder e;
        CHECK(entry_of(b, 0xE2, e));
        CHECK_EQ(e.duplicates, 1);
        CHECK(!e.neutered_only);
        VenueOut reject = b.reply(make_rejected(0xE2, 1));
        CHECK(!reject.effects.empty() && reject.effects[0].released == 0);
        CHECK_EQ(b.g.credit(account_id).open, notional);
        CHECK_EQ(b.g.open_orders(0).size(), 1);
    }

    // Code 14 enters like any neutered order
    {
        Bench b;
        b.g.set_lane_fault(0, true);
        CHECK_EQ(b.send(make_order(order(0xE3, 100))).decisions[0].code, 14);
        OpenOrder e;
        CHECK(entry_of(b, 0xE3, e) && e.neutered_only && e.open_quantity == 0);
        CHECK_EQ(b.send(make_order(order(0xE3, 100))).decisions[0].code, 9);
        CHECK(entry_of(b, 0xE3, e) && e.duplicates == 1);
    }

    // Code 12 changes no entry
    {
        Bench b;
        uint32_t at = b.client_next;
        b.send(make_order(order(0xE4, 100)));
        b.send(make_order(order(0xE5, 5000)));
        std::vector<uint8_t> both = make_order(order(0xE4, 100));
        append(both, make_order(order(0xE5, 5000)));
        OutFrame again = b.send_at(both, at);
        CHECK_EQ(again.decisions.size(), 2);
        for (const Decision& d : again.decisions)
            CHECK_EQ(d.code, 12);
        OpenOrder e;
        CHECK(entry_of(b, 0xE4, e) && e.duplicates == 0 && !e.neutered_only);
        CHECK(entry_of(b, 0xE5, e) && e.duplicates == 0 && e.neutered_only);
        CHECK_EQ(b.g.open_orders(0).size(), 2);
    }

    // A token after the quantity can no longer be loaded, so every code 13 has its token
    {
        Bench b;
        CHECK_EQ(b.g.load_layout(0, 12, late_token_layout()), layout_token_late);
        OutFrame out = b.send(late_token_order(0xE6, 100));
        CHECK(out.decisions.empty() && out.scrubbed);
    }
}

TEST(duplicate_count_saturates)
{
    const uint32_t notional = 10005u * 100 * 10;

    // Fifteen duplicates make the entry sticky, and no reject releases it
    Bench b;
    b.send(make_order(order(0xF1, 100)));
    for (uint32_t i = 1; i <= 17; ++i) {
        CHECK_EQ(b.send(make_order(order(0xF1, 100))).decisions[0].code, 9);
        OpenOrder e;
        CHECK(entry_of(b, 0xF1, e));
        CHECK_EQ(e.duplicates, std::min<uint32_t>(i, 15));
        CHECK_EQ(e.sticky, i >= 15);
    }
    for (int i = 0; i < 20; ++i) {
        VenueOut reject = b.reply(make_rejected(0xF1, 1));
        CHECK(!reject.effects.empty() && !reject.effects[0].unexpected);
        CHECK(!reject.effects.empty() && reject.effects[0].released == 0 && !reject.effects[0].freed);
    }
    CHECK_EQ(b.g.credit(account_id).open, notional);
    CHECK_EQ(b.g.open_orders(0).size(), 1);

    // A cancel releases the notional and frees the sticky entry
    VenueOut cancel = b.reply(make_cancelled(0xF1, 100, 0));
    CHECK(!cancel.effects.empty() && cancel.effects[0].released == notional && cancel.effects[0].freed);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    OpenOrder e;
    CHECK(!entry_of(b, 0xF1, e));
    CHECK(b.reply(make_rejected(0xF1, 1)).effects[0].unexpected);
    CHECK_EQ(b.send(make_order(order(0xF1, 100))).decisions[0].code, 0);

    // A fill to zero releases and frees a sticky entry
    Bench f;
    f.send(make_order(order(0xF2, 100)));
    for (int i = 0; i < 15; ++i)
        f.send(make_order(order(0xF2, 100)));
    VenueOut fill = f.reply(make_executed(0xF2, 100, 10005, 0, 1));
    CHECK(!fill.effects.empty() && fill.effects[0].released == notional && fill.effects[0].freed);
    CHECK_EQ(f.g.credit(account_id).open, 0);
    CHECK(!entry_of(f, 0xF2, e));
    CHECK_EQ(f.send(make_order(order(0xF2, 100))).decisions[0].code, 0);

    // An undo of a duplicate leaves the sticky count, an undo of the order releases and frees the entry
    Bench u;
    OutFrame original = u.send(make_order(order(0xF3, 100)));
    for (int i = 0; i < 15; ++i)
        u.send(make_order(order(0xF3, 100)));
    OutFrame extra = u.send(make_order(order(0xF3, 100)));
    u.g.playout_outcome(0, extra.id, true, 0, u.now);
    CHECK(entry_of(u, 0xF3, e) && e.sticky && e.duplicates == 15);
    u.g.playout_outcome(0, original.id, true, 0, u.now);
    CHECK_EQ(u.g.credit(account_id).open, 0);
    CHECK(!entry_of(u, 0xF3, e));
    CHECK_EQ(u.send(make_order(order(0xF3, 100))).decisions[0].code, 0);
}

// Both decisions of an order cut inside its quantity make one entry, which the venue's single reject frees
TEST(split_quantity_one_entry)
{
    for (int cut : {29, 30, 31}) {
        Bench b;
        uint64_t token = 0xD0 + uint64_t(cut);
        std::vector<uint8_t> m = make_order(order(token, 100));
        OutFrame one = b.send(std::vector<uint8_t>(m.begin(), m.begin() + cut));
        OutFrame two = b.send(std::vector<uint8_t>(m.begin() + cut, m.end()));
        CHECK(!one.decisions.empty() && one.decisions[0].code == 13);
        CHECK(!two.decisions.empty() && two.decisions[0].code == 13);
        OpenOrder e;
        CHECK(entry_of(b, token, e) && e.neutered_only && e.duplicates == 0);
        VenueOut reject = b.reply(make_rejected(token, 1));
        CHECK(!reject.effects.empty() && !reject.effects[0].unexpected && reject.effects[0].freed);
        CHECK_EQ(b.g.open_orders(0).size(), 0);
        CHECK_EQ(b.send(make_order(order(token, 100))).decisions[0].code, 0);
    }
}

// Undo of a charged order with a duplicate outstanding keeps the entry for the duplicate's reject
TEST(undo_with_duplicate_then_token_reuse)
{
    Bench b;
    OutFrame original = b.send(make_order(order(0xF4, 100)));
    b.send(make_order(order(0xF4, 100)));
    b.g.playout_outcome(0, original.id, true, 0, b.now);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    OpenOrder e;
    CHECK(entry_of(b, 0xF4, e) && e.neutered_only && e.duplicates == 0 && !e.acknowledged);

    // the duplicate's reject frees it, and only then may the token pass again
    CHECK_EQ(b.send(make_order(order(0xF4, 100))).decisions[0].code, 9);
    b.reply(make_rejected(0xF4, 1));
    b.reply(make_rejected(0xF4, 1));
    CHECK_EQ(b.g.open_orders(0).size(), 0);
    CHECK_EQ(b.send(make_order(order(0xF4, 100))).decisions[0].code, 0);
}

// Undo of a counted duplicate counts as its reject, after the undo of its order and after the venue's reject
TEST(undo_of_counted_duplicate)
{
    const uint32_t notional = 10005u * 100 * 10;

    // The entry kept for the duplicate is freed by the duplicate's undo
    Bench b;
    OutFrame original = b.send(make_order(order(0xF5, 100)));
    OutFrame copy = b.send(make_order(order(0xF5, 100)));
    CHECK_EQ(copy.decisions[0].code, 9);
    b.g.playout_outcome(0, original.id, true, 0, b.now);
    OpenOrder e;
    CHECK(entry_of(b, 0xF5, e) && e.neutered_only && e.duplicates == 0);
    b.g.playout_outcome(0, copy.id, true, 0, b.now);
    CHECK(!entry_of(b, 0xF5, e));
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK(b.g.journal().back().kind == JournalKind::undo && b.g.journal().back().notional == 0);
    CHECK_EQ(b.send(make_order(order(0xF5, 100))).decisions[0].code, 0);

    // Both orders in one stomped frame
    Bench s;
    std::vector<uint8_t> both = make_order(order(0xF6, 100));
    append(both, make_order(order(0xF6, 100)));
    OutFrame frame = s.send(both);
    CHECK(frame.decisions.size() == 2 && frame.decisions[1].code == 9);
    s.g.playout_outcome(0, frame.id, true, 0, s.now);
    CHECK(!entry_of(s, 0xF6, e));
    CHECK_EQ(s.send(make_order(order(0xF6, 100))).decisions[0].code, 0);

    // The venue's reject takes the count, and the duplicate's undo then leaves the accepted entry and its
    // credit as they are (specification, Outcome bus)
    Bench r;
    r.send(make_order(order(0xF7, 100)));
    OutFrame late = r.send(make_order(order(0xF7, 100)));
    r.reply(make_rejected(0xF7, 1));
    CHECK_EQ(r.g.credit(account_id).open, notional);
    r.g.playout_outcome(0, late.id, true, 0, r.now);
    CHECK_EQ(r.g.credit(account_id).open, notional);
    CHECK(entry_of(r, 0xF7, e) && !e.neutered_only && e.duplicates == 0);
    CHECK(r.g.journal().back().kind == JournalKind::undo && r.g.journal().back().notional == 0);
}

// Cancel or full fill with a duplicate outstanding, then the token reused
TEST(cancel_with_duplicate_then_token_reuse)
{
    const uint32_t notional = 10005u * 100 * 10;
    for (int ending = 0; ending < 2; ++ending)
        for (int duplicates = 1; duplicates <= 3; ++duplicates) {
            Bench b;
            b.send(make_order(order(0xA1, 100)));
            b.reply(make_accepted(0xA1, 1, 2));
            for (int i = 0; i < duplicates; ++i)
                CHECK_EQ(b.send(make_order(order(0xA1, 100))).decisions[0].code, 9);

            // The notional goes, the entry stays for the duplicates' rejects
            VenueOut end = b.reply(ending ? make_executed(0xA1, 100, 10005, 0, 1) : make_cancelled(0xA1, 100, 0));
            CHECK(!end.effects.empty() && end.effects[0].released == notional && !end.effects[0].freed);
            CHECK_EQ(b.g.credit(account_id).open, 0);
            OpenOrder e;
            CHECK(entry_of(b, 0xA1, e) && e.neutered_only && e.open_quantity == 0);

            // The reused token meets the kept entry and is neutered
            OutFrame reuse = b.send(make_order(order(0xA1, 100)));
            CHECK_EQ(reuse.decisions[0].code, 9);
            uint32_t live = reuse.decisions[0].charged ? reuse.decisions[0].notional : 0;

            // Stale rejects never release the new order
            for (int i = 0; i < duplicates; ++i) {
                VenueOut stale = b.reply(make_rejected(0xA1, 1));
                CHECK(!stale.effects.empty() && !stale.effects[0].unexpected && !stale.effects[0].freed);
                CHECK_EQ(b.g.credit(account_id).open, live);
            }

            // The reuse's own reject frees the entry
            VenueOut last = b.reply(make_rejected(0xA1, 1));
            CHECK(!last.effects.empty() && last.effects[0].freed);
            CHECK_EQ(b.g.open_orders(0).size(), 0);
            CHECK(b.reply(make_rejected(0xA1, 1)).effects[0].unexpected);
            CHECK_EQ(b.g.credit(account_id).open, 0);
        }
}

TEST(fills_move_notional)
{
    Bench b;
    b.send(make_order(order(91, 100)));
    CHECK_EQ(b.g.credit(account_id).open, 10005u * 100 * 10);
    b.reply(make_accepted(91, 1, 2));
    CHECK(b.g.open_orders(0)[0].acknowledged);

    // Partial fill at a better price
    VenueOut fill = b.reply(make_executed(91, 40, 10001, 60, 1));
    CHECK_EQ(fill.effects[0].released, 10005u * 40 * 10);
    CHECK_EQ(fill.effects[0].filled, 10001u * 40 * 10);
    CreditRecord c = b.g.credit(account_id);
    CHECK_EQ(c.open, 10005u * 60 * 10);
    CHECK_EQ(c.filled, 10001u * 40 * 10);
    CHECK_EQ(c.headroom, 1000000000 - int64_t(c.open) - c.filled);
    CHECK_EQ(b.g.open_orders(0)[0].open_quantity, 60);

    // Rest filled frees the entry
    fill = b.reply(make_executed(91, 60, 10006, 0, 2));
    CHECK(fill.effects[0].freed);
    c = b.g.credit(account_id);
    CHECK_EQ(c.open, 0);
    CHECK_EQ(c.filled, 10001u * 400 + 10006u * 600);
    CHECK_EQ(b.g.open_orders(0).size(), 0);

    // Cancel releases the open quantity at the order price
    b.send(make_order(order(92, 30)));
    b.reply(make_executed(92, 10, 10000, 20, 3));
    VenueOut cancel = b.reply(make_cancelled(92, 20, 0));
    CHECK_EQ(cancel.effects[0].released, 10005u * 20 * 10);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK_EQ(b.g.counters(0).unexpected, 0);
}

TEST(venue_frame_split_and_bad_fcs)
{
    Bench b;
    b.send(make_order(order(93, 50)));
    std::vector<uint8_t> message = make_executed(93, 50, 10000, 0, 9);
    std::vector<uint8_t> first(message.begin(), message.begin() + 13);
    std::vector<uint8_t> second(message.begin() + 13, message.end());

    // Errored frame changes nothing, leaves stomped and is then resent
    std::vector<uint8_t> bad = b.frame(first, b.venue_next, false);
    bad[20] ^= 1;
    VenueOut out = b.g.venue_frame(0, Frame{bad, false}, b.now);
    size_t data_end = bad.size() - 4;
    CHECK(std::equal(bad.begin(), bad.begin() + long(data_end), out.bytes.begin()));
    CHECK(out.stomped);
    CHECK_EQ(out.stomp_from, data_end);
    CHECK(!crc_residue_good(out.bytes));
    CHECK_EQ(b.g.session_word(0, 0, 5), b.venue_next);
    CHECK_EQ(b.g.read_register(0x8004), 1);
    b.reply(first);
    out = b.reply(second);
    CHECK_EQ(out.effects.size(), 1);
    CHECK_EQ(b.g.credit(account_id).open, 0);

    // A gap leaves the return path unframed
    b.venue_next += 10;
    out = b.reply(make_executed(93, 1, 1, 0, 1));
    CHECK(out.unframed);
    CHECK_EQ(b.g.session_word(0, 0, 7) & 4, 4);
}

// Return frames with a bad FCS and no RX_ER, and a good one
TEST(venue_bad_fcs_stomped)
{
    Bench b;
    b.send(make_order(order(94, 50)));
    std::vector<uint8_t> good = b.frame(make_executed(94, 50, 10000, 0, 9), b.venue_next, false);
    for (size_t flip : {good.size() - 1, good.size() - 4, good.size() - 30}) {
        std::vector<uint8_t> bad = good;
        bad[flip] ^= 0x10;
        VenueOut out = b.g.venue_frame(0, Frame{bad, false}, b.now += 20000);
        std::vector<uint8_t> expected = good;
        expected[flip] = bad[flip];
        for (size_t i = good.size() - 4; i < good.size(); ++i)
            expected[i] = uint8_t(~good[i]);
        if (flip < good.size() - 4) {
            uint32_t crc = ~crc32(bad.data(), bad.size() - 4);
            for (int i = 0; i < 4; ++i)
                expected[bad.size() - 4 + size_t(i)] = uint8_t(crc >> (8 * i));
        }
        CHECK(out.stomped);
        CHECK_EQ(out.stomp_from, good.size() - 4);
        CHECK(out.bytes == expected);
        CHECK(out.effects.empty());
    }
    CHECK_EQ(b.g.credit(account_id).open, 10005u * 50 * 10);
    VenueOut out = b.g.venue_frame(0, Frame{good, false}, b.now += 20000);
    CHECK(!out.stomped && out.bytes == good);
    CHECK_EQ(out.effects.size(), 1);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK_EQ(b.g.read_register(0x8004), 3);
}

// Code 13 records of an order cut inside its quantity, in both frames
TEST(continuation_record_account)
{
    for (int cut : {29, 30, 31}) {
        Bench b;
        std::vector<uint8_t> m = make_order(order(0xE9 + uint64_t(cut), 100));
        OutFrame one = b.send(std::vector<uint8_t>(m.begin(), m.begin() + cut));
        OutFrame two = b.send(std::vector<uint8_t>(m.begin() + cut, m.end()));
        CHECK_EQ(one.decisions.size(), 1);
        CHECK_EQ(two.decisions.size(), 1);
        if (two.decisions.empty())
            continue;
        CHECK(two.decisions[0].continuation);
        CHECK_EQ(two.decisions[0].account, account_id);
        const std::vector<JournalRecord>& journal = b.g.journal();
        CHECK_EQ(journal.size(), 2);
        for (const JournalRecord& r : journal) {
            CHECK_EQ(r.code, 13);
            CHECK_EQ(r.account, account_id);
            CHECK_EQ(r.instrument, 0);
            CHECK_EQ(r.notional, 0);
        }
    }
}

// Tags, IPv4 and TCP headers the parser cannot account for
TEST(unusable_headers)
{
    Bench b;
    uint32_t start = b.client_next;
    auto order_frame = [&](uint64_t token) { return b.frame(make_order(order(token, 10)), start); };
    auto send_raw = [&](const std::vector<uint8_t>& bytes) { return b.g.order_frame(0, Frame{bytes, false}, b.now += 20000); };
    auto put16 = [](std::vector<uint8_t>& f, size_t at, size_t value) {
        f[at] = uint8_t(value >> 8);
        f[at + 1] = uint8_t(value);
    };

    // Stacked tags stomp at the tag that cannot be read
    for (uint16_t outer : {0x88A8, 0x9100, 0x8100}) {
        b.vlan = true;
        std::vector<uint8_t> f = order_frame(0xF0);
        b.vlan = false;
        put16(f, 12, outer);
        f.insert(f.begin() + 16, {0x81, 0x00, 0x00, 0x07});
        refresh_fcs(f);
        OutFrame out = send_raw(f);
        CHECK(out.stomped && out.decisions.empty());
        CHECK_EQ(out.stomp_reason == StompReason::stacked_tags, true);
        CHECK_EQ(out.stomp_from, outer == 0x8100 ? 16 : 12);
    }

    // Header faults known at the IPv4 header stomp from it and frame nothing
    struct Case { const char* name; std::function<void(std::vector<uint8_t>&)> change; size_t from; bool decided; };
    std::vector<Case> cases = {
        {"version 6", [](std::vector<uint8_t>& f) { f[14] = 0x65; }, 14, false},
        {"IHL 4", [](std::vector<uint8_t>& f) { f[14] = 0x44; }, 14, false},
        {"total under the IHL", [&](std::vector<uint8_t>& f) { f[14] = 0x4F; put16(f, 16, 40); }, 14, false},
        {"datagram past byte 2,047", [&](std::vector<uint8_t>& f) { put16(f, 16, 2034); }, 14, false},
        {"IHL past the frame end", [&](std::vector<uint8_t>& f) { f.resize(64); f[14] = 0x4F; put16(f, 16, 60); }, 60, false},
        {"total one byte past the frame", [&](std::vector<uint8_t>& f) { put16(f, 16, f.size() - 18 + 1); }, 108, true},
        {"total 40 bytes past the frame", [&](std::vector<uint8_t>& f) { put16(f, 16, f.size() - 18 + 40); }, 108, true},
    };
    for (const Case& c : cases) {
        std::vector<uint8_t> f = order_frame(0xF1);
        c.change(f);
        refresh_fcs(f);
        OutFrame out = send_raw(f);
        if (!out.stomped || out.stomp_from != c.from)
            std::printf("    case %s: stomped %d from %zu\n", c.name, out.stomped, out.stomp_from);
        CHECK(out.stomped && out.stomp_reason == StompReason::malformed_ip);
        CHECK_EQ(out.stomp_from, c.from);
        CHECK_EQ(out.decisions.size(), c.decided ? 1 : 0);
        CHECK_EQ(b.g.credit(account_id).open, 0);
    }

    // A TCP header longer than the IPv4 payload, or under 20 bytes, is scrubbed from the payload start
    for (int offset : {15, 6, 4}) {
        std::vector<uint8_t> f = offset == 4 ? order_frame(0xF2) : b.frame(std::vector<uint8_t>(2, 0x36), start);
        f[46] = uint8_t(offset << 4);
        refresh_fcs(f);
        OutFrame out = send_raw(f);
        CHECK(out.scrubbed && !out.stomped);
        CHECK_EQ(out.scrub_from, 34);
        CHECK(out.decisions.empty());
    }

    // The sequence state is untouched, so the order at the same sequence number passes
    OutFrame last = b.send(make_order(order(0xF3, 10)));
    CHECK_EQ(last.decisions.size(), 1);
    CHECK(!last.decisions.empty() && last.decisions[0].code == 0);
    CHECK_EQ(b.g.counters(0).passed, 3);
}

// Frames over 2,047 bytes
TEST(oversized_frames)
{
    Bench b;
    uint32_t start = b.client_next;
    auto send_raw = [&](const std::vector<uint8_t>& bytes) { return b.g.order_frame(0, Frame{bytes, false}, b.now += 40000); };

    // 37 orders: the datagram ends past byte 2,047
    std::vector<uint8_t> payload;
    for (int i = 0; i < 37; ++i)
        append(payload, make_order(order(0xF100 + uint64_t(i), 10)));
    OutFrame out = send_raw(b.frame(payload, start));
    CHECK(out.stomped && out.stomp_from == 14 && out.decisions.empty());

    // One order padded past byte 2,047: checked, then stomped at the FCS and undone
    std::vector<uint8_t> padded = b.frame(make_order(order(0xF200, 10)), start);
    padded.insert(padded.end() - 4, 2000, 0);
    refresh_fcs(padded);
    out = send_raw(padded);
    CHECK(out.stomped && out.stomp_reason == StompReason::oversized);
    CHECK_EQ(out.stomp_from, padded.size() - 4);
    CHECK_EQ(out.decisions.size(), 1);
    CHECK_EQ(b.g.credit(account_id).open, 0);

    // A raw frame over the limit is stomped, one at the limit passes
    std::vector<uint8_t> raw(2100, 0x5A);
    raw[12] = 0x88;
    raw[13] = 0xB5;
    refresh_fcs(raw);
    out = send_raw(raw);
    CHECK(out.stomped && out.stomp_from == 2096);
    raw.resize(2047);
    refresh_fcs(raw);
    out = send_raw(raw);
    CHECK(!out.stomped && out.bytes == raw);

    // The same order at the same sequence number passes as new
    out = b.send(make_order(order(0xF200, 10)));
    CHECK(!out.decisions.empty() && out.decisions[0].code == 0 && !out.stomped);
}

// Sequence tracking

TEST(retransmission_neutered)
{
    Bench b;
    uint32_t first_sequence = b.client_next;
    std::vector<uint8_t> payload = make_order(order(10, 10));
    CHECK_EQ(b.send(payload).decisions[0].code, 0);
    uint32_t open = b.g.credit(account_id).open;

    // Same bytes again, with no fields captured from them
    OutFrame again = b.send_at(payload, first_sequence);
    CHECK_EQ(again.decisions.size(), 1);
    CHECK_EQ(again.decisions[0].code, 12);
    CHECK_EQ(again.decisions[0].account, 0);
    CHECK(!b.g.journal().empty() && b.g.journal().back().code == 12 && b.g.journal().back().account == 0 &&
          b.g.journal().back().instrument == 0);
    CHECK(frame_consistent(again));
    CHECK_EQ(b.g.credit(account_id).open, open);

    // Retransmission with new bytes beyond the old next sequence
    std::vector<uint8_t> longer = payload;
    append(longer, make_order(order(11, 10)));
    OutFrame mixed = b.send_at(longer, first_sequence);
    b.client_next = first_sequence + uint32_t(longer.size());
    CHECK_EQ(mixed.decisions.size(), 2);
    if (mixed.decisions.size() == 2) {
        CHECK_EQ(mixed.decisions[0].code, 12);
        CHECK_EQ(mixed.decisions[1].code, 0);
    }
    CHECK(frame_consistent(mixed));
    CHECK_EQ(b.g.session_word(0, 0, 4), b.client_next);

    // Starting inside a message
    OutFrame inside = b.send_at(std::vector<uint8_t>(longer.begin() + 20, longer.end()), first_sequence + 20);
    CHECK_EQ(inside.decisions.size(), 2);
    CHECK(frame_consistent(inside));
}

// Retransmissions from every start to every end around a cut
TEST(retransmission_sweep)
{
    int frames = 0;
    std::vector<uint8_t> stream = make_order(order(1, 100));
    append(stream, make_order(order(2, 100)));
    append(stream, make_heartbeat(3));
    const uint32_t notional = 10005u * 100 * 10;
    for (size_t cut : {size_t(20), size_t(30), size_t(33), size_t(54), size_t(60), size_t(85), size_t(110)})
        for (size_t start = 0; start < cut; ++start)
            for (size_t end = start + 1; end <= stream.size(); ++end) {
                Bench b;
                uint32_t base = b.client_next;
                uint32_t charged = 0;
                auto account = [&](const OutFrame& out) {
                    if (out.stomped)
                        return;
                    for (const Decision& d : out.decisions)
                        if (d.charged)
                            charged += d.notional;
                };
                OutFrame first = b.send(std::vector<uint8_t>(stream.begin(), stream.begin() + long(cut)));
                account(first);
                OutFrame again = b.send_at(std::vector<uint8_t>(stream.begin() + long(start), stream.begin() + long(end)),
                                           base + uint32_t(start));
                account(again);
                frames += 2;
                CHECK(frame_consistent(first));
                CHECK(frame_consistent(again));
                CHECK(!again.stomped || again.stomp_reason == StompReason::no_compensation);

                // Orders that began before the cut are neutered as retransmitted
                size_t p0 = payload_offset(again.bytes);
                for (const Decision& d : again.decisions) {
                    int64_t at = d.message_offset - int64_t(p0) + int64_t(start);
                    if (at < int64_t(cut))
                        CHECK_EQ(d.code, 12);
                    else
                        CHECK(d.code == 0 || d.code == 13);
                }
                CHECK_EQ(b.g.session_word(0, 0, 4), base + uint32_t(std::max(cut, end)));
                CHECK_EQ(b.g.credit(account_id).open, charged);
                CHECK(charged <= 2 * notional);
            }
    std::printf("    %d frames\n", frames);
}

// A SYN, a gap or a retransmission in place of the resume of a cut order whose token is complete
TEST(replaced_resume_forced)
{
    std::vector<uint8_t> first = make_order(order(0x71, 10));
    std::vector<uint8_t> second = make_order(order(0x72, 10));
    std::vector<uint8_t> stream = first;
    append(stream, second);
    enum Replacement { gap, syn, retransmission, empty };
    for (size_t cut : {size_t(10), size_t(14), size_t(20), size_t(30), size_t(33)})
        for (Replacement kind : {gap, syn, retransmission, empty}) {
            Bench b;
            uint32_t base = b.client_next;
            b.send(std::vector<uint8_t>(stream.begin(), stream.begin() + long(54 + cut)));
            size_t records = b.g.journal().size();
            uint32_t neutered = b.g.counters(0).neutered;
            OutFrame out;
            if (kind == gap) {
                out = b.send_at(make_heartbeat(1), b.client_next + 20);
            } else if (kind == syn) {
                TcpFrameSpec spec;
                spec.source_port = client_port;
                spec.destination_port = venue_port;
                spec.flags = 0x02;
                spec.sequence = 90000;
                out = b.g.order_frame(0, Frame{make_tcp_frame(spec), false}, b.now += 20000);
            } else if (kind == retransmission) {
                out = b.send_at(first, base);
            } else {
                out = b.send_at({}, b.client_next);
            }
            bool owed = kind != empty && cut >= 12 && cut <= 31;
            size_t own = kind == retransmission ? 1 : 0;
            CHECK_EQ(out.decisions.size(), (owed ? 1 : 0) + own);
            CHECK_EQ(b.g.journal().size(), records + (owed ? 1 : 0) + own);
            CHECK_EQ(b.g.counters(0).neutered, neutered + (owed ? 1 : 0) + own);
            if (owed && !out.decisions.empty()) {
                const Decision& d = out.decisions[0];
                CHECK_EQ(d.code, 12);
                CHECK_EQ(d.forced, 12);
                CHECK_EQ(d.token, 0x72);
                CHECK_EQ(d.quantity_begin, -1);
                const JournalRecord& r = b.g.journal()[records];
                CHECK_EQ(r.code, 12);
                CHECK_EQ(r.instrument, 0);
                CHECK_EQ(r.notional, 0);
            }
            for (const Decision& d : out.decisions)
                CHECK_EQ(d.code, 12);
        }
}

TEST(beyond_sequence_stomped)
{
    Bench b;
    OutFrame out = b.send_at(make_order(order(20, 10)), b.client_next + 54);
    CHECK(out.stomped);
    CHECK(out.stomp_reason == StompReason::beyond_sequence);
    CHECK(out.decisions.empty());
    CHECK_EQ(b.g.session_word(0, 0, 4), b.client_next);
    CHECK_EQ(b.g.credit(account_id).open, 0);
}

TEST(uncovered_retransmission_stomped)
{
    Bench b;
    uint32_t first = b.client_next;
    for (int i = 0; i < 40; ++i)
        b.send(make_heartbeat(uint32_t(i)));
    OutFrame old = b.send_at(make_heartbeat(0), first);
    CHECK(old.stomped);
    CHECK(old.stomp_reason == StompReason::uncovered_retransmission);
    OutFrame recent = b.send_at(make_heartbeat(39), first + 39 * 8);
    CHECK(!recent.stomped);
}

TEST(bad_fcs_undone)
{
    Bench b;
    std::vector<uint8_t> bytes = b.frame(make_order(order(30, 10)), b.client_next);
    bytes.back() ^= 0x80;
    OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now);
    CHECK(out.stomped);
    CHECK_EQ(out.decisions.size(), 1);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK_EQ(b.g.open_orders(0).size(), 0);
    CHECK_EQ(b.g.session_word(0, 0, 4), b.client_next);
    CHECK(b.g.journal().back().kind == JournalKind::undo);

    // Resent whole, it passes
    CHECK_EQ(b.send(make_order(order(30, 10))).decisions[0].code, 0);
}

// A 36-byte new-order layout with a one-byte account after the quantity and its trailing word at the end
const uint32_t short_account = 1, short_instrument = 500;

void load_short_layout(Bench& b, uint32_t leading)
{
    std::array<uint32_t, 7> w{};
    w[0] = 0x0030u | 1u << 16;
    w[1] = 36;
    w[2] = 32u | 0u << 8 | 12u << 16 | 3u << 24;
    w[3] = 28u | 3u << 8 | 17u << 16 | 3u << 24;
    w[4] = 16u | 1u << 8 | 2u << 16 | 4u << 24;
    w[5] = 7u | leading << 8 | 34u << 16;
    CHECK_EQ(b.g.load_layout(0, 12, w), 0);
    b.g.set_instrument_host(short_instrument, uint64_t(1000) << 32 | uint64_t(50) << 16 | 10);
    b.g.set_instrument_quote(short_instrument, 10000, 10010);
    b.g.credit_write(short_account, 1000000000, 0, 0);
}

std::vector<uint8_t> short_message(uint64_t token)
{
    std::vector<uint8_t> m(36, 0);
    m[1] = 36;
    m[3] = 0x30;
    for (int i = 0; i < 8; ++i)
        m[size_t(4 + i)] = uint8_t(token >> (56 - 8 * i));
    m[14] = uint8_t(short_instrument >> 8);
    m[15] = uint8_t(short_instrument);
    m[16] = 1;
    m[19] = uint8_t(10005 >> 8);
    m[20] = uint8_t(10005 & 0xFF);
    m[31] = 10;
    m[32] = uint8_t(short_account);
    return m;
}

// A frame sent without the last four bytes of its datagram: the account and the trailing word lie where the
// FCS is, so the order is framed up to the frame end and neutered with code 13 on its leading word
TEST(datagram_end_in_fcs)
{
    Bench b;
    const uint32_t account = short_account;
    load_short_layout(b, 26);
    auto message = short_message;

    // A whole order passes and is charged
    OutFrame first = b.send(message(0x3301));
    CHECK_EQ(first.decisions.size(), 1);
    CHECK(!first.decisions.empty() && first.decisions[0].code == 0 && first.decisions[0].charged);
    uint32_t open = b.g.credit(account).open;
    CHECK(open > 0);
    size_t records = b.g.journal().size();

    // IPv4 total length 76, 86 bytes of data and a good FCS over them
    std::vector<uint8_t> bytes = b.frame(message(0x3302), b.client_next);
    bytes.resize(86 + 4);
    refresh_fcs(bytes);
    std::vector<uint8_t> input = bytes;
    OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now += 20000);
    CHECK(out.stomped);
    CHECK_EQ(out.stomp_from, 86);
    CHECK_EQ(out.decisions.size(), 1);
    if (!out.decisions.empty()) {
        const Decision& d = out.decisions[0];
        CHECK_EQ(d.code, 13);
        CHECK_EQ(d.forced, 13);
        CHECK_EQ(d.account, 0);
        CHECK_EQ(d.notional, 0);
        CHECK(!d.charged);
        CHECK_EQ(d.compensation_offset, 80);
        CHECK_EQ(out.role[80], uint8_t(Role::compensation_high));
        CHECK_EQ(out.role[81], uint8_t(Role::compensation_low));
        CHECK_EQ(out.slot[80], d.slot);
        for (size_t i = 82; i < 86; ++i)
            CHECK(out.role[i] == uint8_t(Role::quantity) && out.bytes[i] == 0);
        for (size_t i = 86; i < 90; ++i)
            CHECK_EQ(out.role[i], uint8_t(Role::fcs));
    }

    // The leading word carries the sum of the zeroed quantity bytes
    uint16_t before = uint16_t(input[80] << 8 | input[81]);
    uint16_t after = uint16_t(out.bytes[80] << 8 | out.bytes[81]);
    uint32_t sum = uint32_t(before) + 10;
    sum = (sum & 0xFFFF) + (sum >> 16);
    CHECK_EQ(after, sum);

    // The order record and the undo record carry account 0, and nothing is charged
    const std::vector<JournalRecord>& journal = b.g.journal();
    CHECK_EQ(journal.size(), records + 2);
    if (journal.size() > records) {
        const JournalRecord& r = journal[records];
        CHECK(r.kind == JournalKind::order);
        CHECK_EQ(r.code, 13);
        CHECK_EQ(r.account, 0);
        CHECK_EQ(r.instrument, 0);
        CHECK_EQ(r.notional, 0);
    }
    for (size_t i = records + 1; i < journal.size(); ++i) {
        CHECK(journal[i].kind == JournalKind::undo);
        CHECK_EQ(journal[i].account, 0);
        CHECK_EQ(journal[i].notional, 0);
    }
    CHECK_EQ(b.g.credit(account).open, open);
    CHECK_EQ(b.g.session_word(0, 0, 4), b.client_next);
}

// The same cut with a layout that has no leading word: the trailing word lies in the FCS, so the forced
// neuter zeroes its quantity without compensation and the frame is stomped from its first FCS byte only
TEST(forced_neuter_compensation_in_fcs)
{
    Bench b;
    const uint32_t account = short_account;
    load_short_layout(b, 0xFF);
    auto message = short_message;

    // A whole order passes on its trailing word
    OutFrame first = b.send(message(0x3401));
    CHECK_EQ(first.decisions.size(), 1);
    CHECK(!first.decisions.empty() && first.decisions[0].code == 0 && first.decisions[0].charged);
    uint32_t open = b.g.credit(account).open;
    size_t records = b.g.journal().size();
    uint32_t neutered = b.g.counters(0).neutered;
    size_t entries = b.g.open_orders(0).size();

    // Send the next one 4 bytes short, so the account and the trailing word lie in the FCS
    std::vector<uint8_t> bytes = b.frame(message(0x3402), b.client_next);
    size_t p0 = payload_offset(bytes);
    size_t data_end = p0 + 32;
    bytes.resize(data_end + 4);
    refresh_fcs(bytes);
    OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now += 20000);
    std::printf("    stomped from byte %zu, first FCS byte %zu\n", out.stomp_from, data_end);
    CHECK(out.stomped);
    CHECK_EQ(out.stomp_from, data_end);
    CHECK_EQ(out.decisions.size(), 1);
    if (!out.decisions.empty()) {
        const Decision& d = out.decisions[0];
        CHECK_EQ(d.code, 13);
        CHECK_EQ(d.forced, 13);
        CHECK_EQ(d.account, 0);
        CHECK_EQ(d.notional, 0);
        CHECK(!d.charged);
        CHECK_EQ(d.compensation_offset, -1);
        for (size_t i = p0 + 28; i < p0 + 32; ++i) {
            CHECK(out.role[i] == uint8_t(Role::quantity) && out.bytes[i] == 0);
            CHECK_EQ(out.slot[i], d.slot);
        }
    }
    for (size_t i = 0; i < data_end; ++i)
        CHECK(out.role[i] != uint8_t(Role::compensation_high) && out.role[i] != uint8_t(Role::compensation_low));
    for (size_t i = data_end; i < bytes.size(); ++i)
        CHECK_EQ(out.role[i], uint8_t(Role::fcs));

    // Order record and the undo of its neutered entry, both with account 0
    const std::vector<JournalRecord>& journal = b.g.journal();
    CHECK_EQ(journal.size(), records + 2);
    if (journal.size() == records + 2) {
        const JournalRecord& r = journal[records];
        CHECK(r.kind == JournalKind::order);
        CHECK_EQ(r.code, 13);
        CHECK_EQ(r.account, 0);
        CHECK_EQ(r.instrument, 0);
        CHECK_EQ(r.notional, 0);
        CHECK(journal[records + 1].kind == JournalKind::undo);
        CHECK_EQ(journal[records + 1].account, 0);
        CHECK_EQ(journal[records + 1].notional, 0);
    }
    CHECK_EQ(b.g.counters(0).neutered, neutered + 1);
    CHECK_EQ(b.g.credit(account).open, open);
    CHECK_EQ(b.g.open_orders(0).size(), entries);
    CHECK_EQ(b.g.session_word(0, 0, 4), b.client_next);

    // A short segment of quantity bytes without either word, in a whole datagram with a good FCS, is still
    // stomped from its first payload byte
    struct Split { size_t first; size_t second; };
    for (const Split& s : {Split{29, 31}, Split{29, 32}, Split{30, 31}, Split{30, 32}}) {
        Bench own;
        std::vector<uint8_t> stream = make_order(order(0x3500 + s.first * 64 + s.second, 20));
        OutFrame one = own.send(std::vector<uint8_t>(stream.begin(), stream.begin() + long(s.first)));
        OutFrame two = own.send(std::vector<uint8_t>(stream.begin() + long(s.first), stream.begin() + long(s.second)));
        std::printf("    quantity bytes %zu to %zu alone: %s from byte %zu\n", s.first, s.second - 1,
                    two.stomped ? "stomped" : "not stomped", two.stomp_from);
        CHECK(!one.stomped);
        CHECK(!one.decisions.empty() && one.decisions[0].code == 13);
        CHECK(fcs_good(two.input));
        CHECK(two.stomped);
        CHECK(two.stomp_reason == StompReason::no_compensation);
        CHECK(two.stomp_from <= payload_offset(two.bytes));
        CHECK(frame_consistent(two));
    }
}

// Frame of a segment whose datagram runs past its data, cut `kept` bytes into the message that starts at
// payload byte `at`, with a good FCS over the data
std::vector<uint8_t> cut_frame(Bench& b, const std::vector<uint8_t>& payload, size_t at, size_t kept)
{
    std::vector<uint8_t> bytes = b.frame(payload, b.client_next);
    bytes.resize(payload_offset(bytes) + at + kept + 4);
    refresh_fcs(bytes);
    return bytes;
}

// Orders of frames cut inside their datagram: a cut after the token request and before any quantity byte
// that is message data gives a forced check with code 12, which changes no entry, unless the IPv4 end cuts
// the order. The parser takes the FCS and the rest of the last word as message bytes, so a token that ends
// there counts as complete.
TEST(cut_frame_forced_record)
{
    const uint32_t whole_account = 3, cut_account = 6;
    int frames = 0;

    // A whole order, then one cut at every byte from the end of its header
    for (size_t kept = 4; kept <= 36; ++kept) {
        Bench b;
        b.g.credit_write(whole_account, 1000000000, 0, 0);
        b.g.credit_write(cut_account, 1000000000, 0, 0);
        b.g.clear_journal();
        Order whole = order(0x5100 + kept, 10);
        whole.account = whole_account;
        Order cut = order(0x5200 + kept, 20);
        cut.account = cut_account;
        std::vector<uint8_t> payload = make_order(whole);
        append(payload, make_order(cut));
        uint32_t next = b.client_next;
        std::vector<uint8_t> bytes = cut_frame(b, payload, 54, kept);
        OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now += 20000);
        frames++;

        bool token = kept + 4 + kept % 2 >= 12;
        int code = kept >= 34 ? 0 : kept > 28 ? 13 : token ? 12 : -1;
        uint32_t account = code == 12 && kept < 16 ? 0 : cut_account;
        if (out.decisions.size() != (code < 0 ? 1u : 2u))
            std::printf("    cut %zu bytes in: %zu decisions\n", kept, out.decisions.size());
        CHECK(out.stomped && out.stomp_from == bytes.size() - 4);
        CHECK_EQ(out.decisions.size(), code < 0 ? 1 : 2);
        if (code >= 0 && out.decisions.size() == 2) {
            const Decision& d = out.decisions[1];
            CHECK_EQ(d.code, code);
            CHECK_EQ(d.account, account);
            CHECK(!d.charged || code == 0);
            if (code == 12) {
                CHECK_EQ(d.forced, 12);
                CHECK(!d.continuation);
                CHECK_EQ(d.quantity_begin, -1);
                CHECK_EQ(d.compensation_offset, -1);
                CHECK(d.slot != out.decisions[0].slot);
            }
        }
        CHECK_EQ(b.g.counters(0).neutered, code == 12 || code == 13 ? 1 : 0);

        // Order records in check order, then the undo of every charge and entry
        const std::vector<JournalRecord>& journal = b.g.journal();
        size_t orders = code < 0 ? 1 : 2;
        size_t undos = code == 0 || code == 13 ? 2 : 1;
        CHECK_EQ(journal.size(), orders + undos);
        if (journal.size() == orders + undos) {
            CHECK(journal[0].kind == JournalKind::order && journal[0].code == 0);
            CHECK_EQ(journal[0].account, whole_account);
            if (orders == 2) {
                const JournalRecord& r = journal[1];
                CHECK(r.kind == JournalKind::order);
                CHECK_EQ(r.code, code);
                CHECK_EQ(r.account, account);
                CHECK_EQ(r.instrument, code == 0 ? instrument_id : 0);
                if (code != 0)
                    CHECK_EQ(r.notional, 0);
            }
            for (size_t i = orders; i < journal.size(); ++i)
                CHECK(journal[i].kind == JournalKind::undo);
        }
        CHECK_EQ(b.g.open_orders(0).size(), 0);
        CHECK_EQ(b.g.credit(whole_account).open, 0);
        CHECK_EQ(b.g.credit(cut_account).open, 0);
        CHECK_EQ(b.g.session_word(0, 0, 4), next);

        // Sent again whole, both pass
        OutFrame again = b.send(payload);
        CHECK_EQ(again.decisions.size(), 2);
        for (const Decision& d : again.decisions)
            CHECK_EQ(d.code, 0);
    }

    // A datagram that ends in the FCS: the order is forced when its quantity starts before the IPv4 end. Its
    // quantity bytes then lie in the FCS, so it gets code 13 on its leading word and enters a neutered entry,
    // which the stomp undoes.
    struct Short { size_t datagram; size_t kept; };
    for (const Short& c : {Short{28, 24}, Short{29, 28}, Short{30, 28}, Short{31, 27}, Short{32, 28}}) {
        Bench b;
        std::vector<uint8_t> m = make_order(order(0x5300 + c.datagram, 20));
        std::vector<uint8_t> payload(m.begin(), m.begin() + long(c.datagram));
        std::vector<uint8_t> bytes = cut_frame(b, payload, 0, c.kept);
        OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now += 20000);
        frames++;
        size_t owed = c.datagram > 28 ? 1 : 0;
        int code = out.decisions.empty() ? -1 : out.decisions[0].code;
        if (out.decisions.size() != owed || (owed && code != 13))
            std::printf("    datagram of %zu cut at %zu: %zu decisions, code %d, %zu records\n", c.datagram, c.kept,
                        out.decisions.size(), code, b.g.journal().size());
        CHECK_EQ(out.decisions.size(), owed);
        CHECK_EQ(b.g.journal().size(), 2 * owed);
        CHECK_EQ(b.g.counters(0).neutered, owed);
        CHECK_EQ(b.g.open_orders(0).size(), 0);
        if (!owed)
            continue;

        // Leading word bytes before the FCS carry the compensation roles
        size_t p0 = payload_offset(bytes);
        size_t data_end = bytes.size() - 4;
        CHECK(out.stomped && out.stomp_from >= p0 + 26 && out.stomp_from <= data_end);
        if (!out.decisions.empty()) {
            const Decision& d = out.decisions[0];
            CHECK_EQ(d.code, 13);
            CHECK_EQ(d.forced, 13);
            CHECK_EQ(d.account, account_id);
            CHECK(!d.charged);
            CHECK_EQ(d.compensation_offset, int(p0 + 26));
            CHECK_EQ(out.role[p0 + 26], uint8_t(Role::compensation_high));
            CHECK_EQ(out.role[p0 + 27], uint8_t(p0 + 27 < data_end ? Role::compensation_low : Role::fcs));
            CHECK_EQ(out.slot[p0 + 26], d.slot);
        }
        for (size_t i = data_end; i < bytes.size(); ++i)
            CHECK_EQ(out.role[i], uint8_t(Role::fcs));

        // Order record as a forced neuter, then the undo of its neutered entry
        const std::vector<JournalRecord>& journal = b.g.journal();
        if (journal.size() == 2) {
            CHECK(journal[0].kind == JournalKind::order);
            CHECK_EQ(journal[0].code, 13);
            CHECK_EQ(journal[0].account, account_id);
            CHECK_EQ(journal[0].instrument, 0);
            CHECK_EQ(journal[0].notional, 0);
            CHECK(journal[1].kind == JournalKind::undo);
            CHECK_EQ(journal[1].notional, 0);
        }
        CHECK_EQ(b.g.credit(account_id).open, 0);
    }

    // Resumed orders: the account counts when it was complete in the earlier segment or lies in the data
    struct Resume { size_t first; size_t kept; uint32_t account; bool continuation; };
    const Resume resumes[] = {
        {14, 15, 0, false}, {14, 16, account_id, false}, {10, 14, 0, false}, {20, 20, account_id, false},
        {20, 22, account_id, false}, {6, 7, 0, false}, {30, 30, account_id, true},
    };
    for (const Resume& r : resumes) {
        // IPv4 options keep the shortest cut frame at 64 bytes
        Bench b;
        b.ip_options = 8;
        std::vector<uint8_t> m = make_order(order(0x5400 + r.first * 64 + r.kept, 20));
        OutFrame one = b.send(std::vector<uint8_t>(m.begin(), m.begin() + long(r.first)));
        size_t records = b.g.journal().size();
        uint32_t neutered = b.g.counters(0).neutered;
        uint32_t next = b.client_next;
        std::vector<uint8_t> rest(m.begin() + long(r.first), m.end());
        std::vector<uint8_t> bytes = cut_frame(b, rest, 0, r.kept - r.first);
        OutFrame out = b.g.order_frame(0, Frame{bytes, false}, b.now += 20000);
        frames++;
        if (out.decisions.size() != 1)
            std::printf("    resume from %zu cut at %zu: %zu decisions\n", r.first, r.kept, out.decisions.size());
        CHECK_EQ(out.decisions.size(), 1);
        CHECK_EQ(b.g.journal().size(), records + 1);
        CHECK_EQ(b.g.counters(0).neutered, neutered + 1);
        if (!out.decisions.empty() && b.g.journal().size() == records + 1) {
            const Decision& d = out.decisions[0];
            CHECK_EQ(d.code, 12);
            CHECK_EQ(d.continuation, r.continuation);
            if (r.continuation && !one.decisions.empty())
                CHECK_EQ(d.slot, one.decisions[0].slot);
            const JournalRecord& j = b.g.journal()[records];
            CHECK(j.kind == JournalKind::order);
            CHECK_EQ(j.code, 12);
            CHECK_EQ(j.account, r.account);
            CHECK_EQ(j.instrument, 0);
            CHECK_EQ(j.notional, 0);
        }
        CHECK_EQ(b.g.session_word(0, 0, 4), next);
        CHECK_EQ(b.g.open_orders(0).size(), r.continuation ? 1 : 0);

        // The resume sent whole is checked
        OutFrame again = b.send(rest);
        CHECK_EQ(again.decisions.size(), 1);
        if (!again.decisions.empty())
            CHECK_EQ(again.decisions[0].code, r.continuation ? 13 : 0);
    }
    std::printf("    %d cut frames\n", frames);
}

TEST(playout_stomp_undone)
{
    Bench b;
    OutFrame out = b.send(make_order(order(40, 10)));
    CHECK(b.g.credit(account_id).open > 0);
    b.g.playout_outcome(0, out.id, true, 0, b.now);
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK_EQ(b.g.open_orders(0).size(), 0);
    const JournalRecord& r = b.g.journal().back();
    CHECK(r.kind == JournalKind::undo);
    CHECK_EQ(r.notional, 10005u * 10 * 10);

    // Its retransmission is neutered
    OutFrame again = b.send_at(make_order(order(40, 10)), b.client_next - 54);
    CHECK_EQ(again.decisions[0].code, 12);
}

TEST(transmit_reset_keeps_charge)
{
    Bench b;
    uint32_t notional = 10005u * 10 * 10;

    // A frame that left clean and one that was cut, both unreported at the reset
    OutFrame clean = b.send(make_order(order(50, 10)));
    OutFrame cut = b.send(make_order(order(51, 10)));
    b.g.transmit_reset(b.now);
    b.g.playout_outcome(0, cut.id, true, 0, b.now);
    CHECK_EQ(b.g.credit(account_id).open, 2 * notional);
    CHECK_EQ(b.g.open_orders(0).size(), 2);
    CHECK(b.g.journal().back().kind == JournalKind::order);
    (void)clean;

    // The venue's replies release them
    b.reply(make_executed(50, 10, 10005, 0, 1));
    CHECK_EQ(b.g.credit(account_id).open, notional);
    CHECK_EQ(b.g.credit(account_id).filled, notional);
    b.reply(make_rejected(51, 3));
    CHECK_EQ(b.g.credit(account_id).open, 0);
    CHECK_EQ(b.g.open_orders(0).size(), 0);
    CHECK_EQ(b.g.counters(0).unexpected, 0);
}

TEST(feed_fragment_and_udp_checksum)
{
    Bench b;
    b.g.set_feed_port(5001);
    UdpFrameSpec spec;
    spec.payload = make_feed_payload(200, {{instrument_id, 20000, 20010}});
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now) == FeedResult::taken);

    // Put a UDP checksum into a frame made without one
    auto with_checksum = [](std::vector<uint8_t> bytes, uint16_t flip) {
        size_t udp = 14 + 20;
        size_t length = size_t(bytes[udp + 4] << 8 | bytes[udp + 5]);
        uint8_t pseudo[12] = {bytes[26], bytes[27], bytes[28], bytes[29], bytes[30], bytes[31], bytes[32], bytes[33],
                              0, 17, uint8_t(length >> 8), uint8_t(length)};
        uint16_t sum = ones_add(ones_sum(pseudo, 12, 0), ones_sum(&bytes[udp], length, 0));
        uint16_t check = uint16_t(~sum ^ flip);
        bytes[udp + 6] = uint8_t(check >> 8);
        bytes[udp + 7] = uint8_t(check);
        refresh_fcs(bytes);
        return bytes;
    };
    spec.payload = make_feed_payload(201, {{instrument_id, 21000, 21010}});
    CHECK(b.g.feed_frame(Frame{with_checksum(make_udp_frame(spec), 0), false}, b.now) == FeedResult::taken);
    CHECK_EQ(b.g.instrument(instrument_id).bid, 21000);

    // A wrong checksum and a fragment are dropped and change no entry
    spec.payload = make_feed_payload(202, {{instrument_id, 22000, 22010}});
    CHECK(b.g.feed_frame(Frame{with_checksum(make_udp_frame(spec), 0x0100), false}, b.now) == FeedResult::dropped);
    std::vector<uint8_t> fragment = make_udp_frame(spec);
    fragment[14 + 6] = 0x20;
    fragment[14 + 10] = 0;
    fragment[14 + 11] = 0;
    uint16_t header = uint16_t(~ones_sum(&fragment[14], 20, 0));
    fragment[14 + 10] = uint8_t(header >> 8);
    fragment[14 + 11] = uint8_t(header);
    refresh_fcs(fragment);
    CHECK(b.g.feed_frame(Frame{fragment, false}, b.now) == FeedResult::dropped);
    CHECK_EQ(b.g.instrument(instrument_id).bid, 21000);
    CHECK_EQ(b.g.feed().dropped, 2);
    CHECK(b.g.table_stale());
}

TEST(syn_loads_sequence)
{
    Bench b;
    b.g.set_session(0, 1, session_words(client_ip, venue_ip, 40002, venue_port, true, 0, 0, 0, 0), false);
    CHECK_EQ(b.g.session_word(0, 1, 7) & 1, 0);
    TcpFrameSpec spec;
    spec.source_port = 40002;
    spec.destination_port = venue_port;
    spec.payload = make_order(order(50, 10));
    spec.sequence = 7000;
    OutFrame unknown = b.g.order_frame(0, Frame{make_tcp_frame(spec), false}, b.now);
    CHECK(unknown.scrubbed);
    spec.payload.clear();
    spec.flags = 0x02;
    spec.sequence = 7000;
    b.g.order_frame(0, Frame{make_tcp_frame(spec), false}, b.now);
    CHECK_EQ(b.g.session_word(0, 1, 4), 7001);
    spec.flags = 0x18;
    spec.sequence = 7001;
    spec.payload = make_order(order(50, 10));
    OutFrame known = b.g.order_frame(0, Frame{make_tcp_frame(spec), false}, b.now);
    CHECK_EQ(known.decisions.size(), 1);
    CHECK_EQ(known.decisions[0].code, 0);
}

TEST(packed_segment)
{
    Bench b;
    std::vector<uint8_t> payload;
    for (int i = 0; i < 27; ++i)
        append(payload, make_order(order(uint64_t(500 + i), i % 3 == 0 ? 2000 : 5)));
    OutFrame out = b.send(payload);
    CHECK_EQ(out.decisions.size(), 27);
    CHECK(frame_consistent(out));
    for (size_t i = 0; i < out.decisions.size(); ++i) {
        CHECK_EQ(out.decisions[i].code, i % 3 == 0 ? 4 : 0);
        CHECK_EQ(out.decisions[i].slot, int(i % 8));
    }
}

// Layout loader rules

TEST(layout_rejections)
{
    OwnLayout own = own_layout();
    std::array<uint32_t, 7> base = own.entries[0];
    base[0] = 0x0040u | 1u << 16;
    struct Case { const char* name; uint32_t reason; std::function<void(std::array<uint32_t, 7>&)> change; };
    std::vector<Case> cases = {
        {"accepted", layout_accepted, [](std::array<uint32_t, 7>&) {}},
        {"past length", layout_past_length, [](std::array<uint32_t, 7>& w) { w[1] = 33; }},
        {"trailing past length", layout_past_length, [](std::array<uint32_t, 7>& w) { w[1] = 33; w[5] = (w[5] & ~0xFF0000u) | 40u << 16; }},
        {"too short", layout_too_short, [](std::array<uint32_t, 7>& w) {
             w[1] = 12; w[2] = 0 | 0 << 16; w[3] = 9 | 1u << 16; w[4] = 0; w[5] = 0xFF00u | 10u << 16; }},
        {"no trailing", layout_no_trailing, [](std::array<uint32_t, 7>& w) { w[5] |= 0xFF0000u; }},
        {"gap", layout_gap_too_large, [](std::array<uint32_t, 7>& w) { w[4] = (w[4] & ~0xFFu) | 35u; }},
        {"instrument late", layout_instrument_late, [](std::array<uint32_t, 7>& w) { w[2] = (w[2] & 0xFFFFu) | 21u << 16; }},
        {"overlap", layout_overlap, [](std::array<uint32_t, 7>& w) { w[5] = (w[5] & ~0xFF00u) | 24u << 8; }},
        {"duplicate type", layout_duplicate_type, [](std::array<uint32_t, 7>& w) { w[0] = 0x0010u | 1u << 16; }},
        {"bad class", layout_bad_class, [](std::array<uint32_t, 7>& w) { w[0] = 0x0040u | 9u << 16; }},
        {"leading after quantity start", layout_compensation_position, [](std::array<uint32_t, 7>& w) { w[5] = (w[5] & ~0xFF00u) | 34u << 8; }},
        {"duplicate type before word position", layout_duplicate_type, [](std::array<uint32_t, 7>& w) {
             w[0] = 0x0010u | 1u << 16; w[5] = (w[5] & ~0xFF00u) | 34u << 8; }},
        {"cancel account width", layout_bad_width, [](std::array<uint32_t, 7>& w) {
             w = own_layout().entries[4]; w[0] = 0x0042u | 3u << 16; w[2] = 12u | 4u << 8; }},
        {"cancel token past length", layout_past_length, [](std::array<uint32_t, 7>& w) {
             w = own_layout().entries[4]; w[0] = 0x0042u | 3u << 16; w[4] = (w[4] & 0xFFFFFFu) | 16u << 24; }},
        {"cancel account past length", layout_past_length, [](std::array<uint32_t, 7>& w) {
             w = own_layout().entries[4]; w[0] = 0x0042u | 3u << 16; w[2] = (w[2] & ~0xFFu) | 18u; }},
        {"token 15 bytes before the quantity", layout_token_late, [](std::array<uint32_t, 7>& w) {
             w[2] = 13u | 2u << 8 | 16u << 16 | 3u << 24; w[4] = (w[4] & 0xFFFFFFu) | 5u << 24; }},
        {"token 16 bytes before the quantity", layout_accepted, [](std::array<uint32_t, 7>& w) {
             w[2] = 13u | 2u << 8 | 16u << 16 | 3u << 24; w[4] = (w[4] & 0xFFFFFFu) | 5u << 24; w[5] = (w[5] & ~0xFu) | 6u; }},
        {"pass layout of 6 bytes behind a 4-byte header", layout_too_fast, [](std::array<uint32_t, 7>& w) {
             w = own_layout().entries[3]; w[0] = 0x0046u; w[1] = 6; }},
        {"pass layout of 7 bytes behind a 4-byte header", layout_accepted, [](std::array<uint32_t, 7>& w) {
             w = own_layout().entries[3]; w[0] = 0x0047u; w[1] = 7; }},
        {"side at byte 0 beside the 8-byte heartbeat", layout_too_fast, [](std::array<uint32_t, 7>& w) {
             w[4] = w[4] & ~0xFFu; }},
    };
    for (const Case& c : cases) {
        Gateway g;
        load_own_layout(g, 0);
        std::array<uint32_t, 7> w = base;
        c.change(w);
        uint32_t reason = g.load_layout(0, 14, w);
        if (reason != c.reason)
            std::printf("    case %s gave %u\n", c.name, reason);
        CHECK_EQ(reason, c.reason);
        CHECK_EQ(g.layout_valid(0, 14), c.reason == layout_accepted);
        CHECK_EQ(g.layout_status(0), 14u | c.reason << 4);
    }

    // A word over the length or type field that FRAMING sets
    for (uint32_t framing : {0x000207u, 0x000700u}) {
        Gateway g;
        load_own_layout(g, 0);
        g.set_framing(0, framing);
        std::array<uint32_t, 7> w{};
        w[0] = 0x0021u | 1u << 16;
        w[1] = 16;
        w[2] = 1u | 0u << 16;
        w[3] = 9u | 3u << 8 | 4u << 16 | 1u << 24;
        w[4] = 3u | 1u << 8 | 2u << 16 | 6u << 24;
        w[5] = 0u | 7u << 8 | 13u << 16;
        CHECK_EQ(g.load_layout(0, 14, w), layout_overlap);
        g.set_framing(0, 0x000A08);
        CHECK_EQ(g.load_layout(0, 14, w), layout_token_late);
    }

    // A write invalidates until the next commit
    Gateway g;
    load_own_layout(g, 0);
    g.write_register(0x1100 + 2, own.entries[0][2]);
    CHECK(!g.layout_valid(0, 0));
    g.write_register(0x1100 + 7, 0);
    CHECK(g.layout_valid(0, 0));
}

// Trailing word from the quantity end to 8 bytes past the quantity start
TEST(layout_trailing_reach)
{
    std::array<uint32_t, 7> base = own_layout().entries[0];
    auto place = [](std::array<uint32_t, 7>& w, uint32_t type, int start, int width, int trailing) {
        w[0] = type | 1u << 16;
        w[3] = (w[3] & ~0x7FFu) | uint32_t(start) | uint32_t(width - 1) << 8;
        w[5] = (w[5] & ~0xFFFF00u) | uint32_t(start - 2) << 8 | uint32_t(trailing) << 16;
    };
    auto load = [](const std::array<uint32_t, 7>& w, uint32_t want, const char* what) {
        Gateway g;
        load_own_layout(g, 0);
        uint32_t reason = g.load_layout(0, 14, w);
        if (reason != want)
            std::printf("    %s: quantity at %u width %u, trailing word at %u gave %u\n", what, w[3] & 0xFF,
                        (w[3] >> 8 & 7) + 1, w[5] >> 16 & 0xFF, reason);
        CHECK_EQ(reason, want);
        CHECK_EQ(g.layout_valid(0, 14), want == layout_accepted);
        CHECK_EQ(g.layout_status(0), 14u | want << 4);
    };

    // accepted up to 6 bytes past the quantity start, at both parities
    uint32_t type = 0x0200;
    for (int start : {28, 29})
        for (int width = 1; width <= 4; ++width)
            for (int distance = width; distance <= 8; ++distance) {
                std::array<uint32_t, 7> w = base;
                place(w, type++, start, width, start + distance);
                load(w, distance <= 6 ? layout_accepted : layout_compensation_position, "sweep");
            }

    // beside an earlier or a later rule of the reason order
    struct Case { const char* name; uint32_t reason; int trailing; std::function<void(std::array<uint32_t, 7>&)> change; };
    std::vector<Case> cases = {
        {"quantity width 5", layout_bad_width, 36, [](std::array<uint32_t, 7>& w) { w[3] = (w[3] & ~0x700u) | 4u << 8; }},
        {"trailing past length", layout_past_length, 35, [](std::array<uint32_t, 7>& w) {
             w[1] = 36; w[3] &= ~0x700u; }},
        {"too short", layout_too_short, 9, [](std::array<uint32_t, 7>& w) {
             w[1] = 12; w[2] = 0u | 1u << 16; w[3] = 2u | 3u << 16; w[4] = 4u | 1u << 8 | 2u << 16 | 5u << 24;
             w[5] = 0u | 0xFFu << 8; }},
        {"side 7 bytes past the quantity", layout_gap_too_large, 36, [](std::array<uint32_t, 7>& w) {
             w[4] = (w[4] & ~0xFFu) | 35u; }},
        {"instrument late", layout_instrument_late, 35, [](std::array<uint32_t, 7>& w) {
             w[2] = (w[2] & 0xFFFFu) | 18u << 16 | 3u << 24; }},
        {"price under the leading word", layout_overlap, 35, [](std::array<uint32_t, 7>& w) {
             w[3] = (w[3] & 0xFFFFu) | 24u << 16 | 3u << 24; }},
        {"duplicate type", layout_duplicate_type, 36, [](std::array<uint32_t, 7>& w) { w[0] = 0x0010u | 1u << 16; }},
        {"token 15 bytes before the quantity", layout_compensation_position, 35, [](std::array<uint32_t, 7>& w) {
             w[2] = 13u | 2u << 8 | 16u << 16 | 3u << 24; w[4] = (w[4] & 0xFFFFFFu) | 5u << 24; }},
        {"side at byte 0 beside the 8-byte heartbeat", layout_compensation_position, 35,
         [](std::array<uint32_t, 7>& w) { w[4] = w[4] & ~0xFFu; }},
    };
    for (const Case& c : cases) {
        std::array<uint32_t, 7> w = base;
        w[0] = type++ | 1u << 16;
        c.change(w);
        w[5] = (w[5] & ~0xFF0000u) | uint32_t(c.trailing) << 16;
        load(w, c.reason, c.name);
    }
}

// Last checked byte 3, 4 or 5 bytes after the quantity start, so G of 4, 5 and 6
TEST(layout_g_boundary)
{
    enum Moved { account, price, side };
    const char* names[] = {"account", "price", "side"};
    struct Placement { int reach, quantity_width, trailing; std::vector<std::array<int, 3>> fields; };
    auto move = [](std::array<uint32_t, 7>& w, int field, int offset, int width) {
        if (field == account)
            w[2] = (w[2] & ~0xFFFu) | uint32_t(offset) | uint32_t(width - 1) << 8;
        else if (field == price)
            w[3] = (w[3] & ~0x0FFF0000u) | uint32_t(offset) << 16 | uint32_t(width - 1) << 24;
        else
            w[4] = (w[4] & ~0xFFu) | uint32_t(offset);
    };

    // list the placements for one quantity start, each field as {field, offset, width}
    auto placements = [](int start) {
        std::vector<Placement> list;
        for (int trailing = start + 4; trailing <= start + 6; ++trailing)
            list.push_back({3, 4, trailing, {}});
        for (int field : {account, price, side})
            for (int reach = 3; reach <= 5; ++reach)
                for (int width = 1; width <= (field == side ? 1 : 4); ++width)
                    for (int quantity_width = 1; quantity_width <= std::min(4, reach + 1 - width); ++quantity_width)
                        for (int trailing = start + reach + 1; trailing <= start + 6; ++trailing)
                            list.push_back({reach, quantity_width, trailing, {{field, start + reach - width + 1, width}}});
        const int pairs[][2] = {{account, side}, {side, account}, {price, account},
                                {account, price}, {side, price}, {price, side}};
        for (const auto& pair : pairs)
            for (int reach = 3; reach <= 5; ++reach)
                list.push_back({reach, 1, start + reach + 1, {{pair[0], start + 1, 1}, {pair[1], start + reach, 1}}});
        return list;
    };

    // G of 4 and 5 load, G of 6 is refused with reason 4, at both quantity parities
    std::array<uint32_t, 7> base = own_layout().entries[0];
    uint32_t type = 0x0300;
    int loads = 0;
    for (int start : {28, 29})
        for (const Placement& p : placements(start)) {
            std::array<uint32_t, 7> w = base;
            w[0] = type++ | 1u << 16;
            w[3] = (w[3] & ~0x7FFu) | uint32_t(start) | uint32_t(p.quantity_width - 1) << 8;
            w[5] = (w[5] & ~0xFFFF00u) | uint32_t(start - 2) << 8 | uint32_t(p.trailing) << 16;
            for (const auto& f : p.fields)
                move(w, f[0], f[1], f[2]);
            uint32_t want = p.reach <= 4 ? layout_accepted : layout_gap_too_large;
            Gateway g;
            load_own_layout(g, 0);
            uint32_t reason = g.load_layout(0, 14, w);
            if (reason != want) {
                std::printf("    quantity at %d width %d, trailing word at %d, last checked byte at %d", start,
                            p.quantity_width, p.trailing, start + p.reach);
                for (const auto& f : p.fields)
                    std::printf(", %s at %d width %d", names[f[0]], f[1], f[2]);
                std::printf(" gave %u\n", reason);
            }
            CHECK_EQ(reason, want);
            CHECK_EQ(g.layout_valid(0, 14), want == layout_accepted);
            CHECK_EQ(g.layout_status(0), 14u | want << 4);
            ++loads;
        }
    std::printf("    %d placements loaded\n", loads);
    CHECK_EQ(loads, 288);

    // replace follows the same bound
    for (int reach : {4, 5}) {
        std::array<uint32_t, 7> w = own_layout().entries[1];
        w[0] = type++ | 2u << 16;
        w[3] = (w[3] & ~0x7FFu) | 28u;
        w[4] = (w[4] & ~0xFFu) | uint32_t(28 + reach);
        w[5] = (w[5] & ~0xFF0000u) | 34u << 16;
        Gateway g;
        load_own_layout(g, 0);
        CHECK_EQ(g.load_layout(0, 14, w), reach <= 4 ? layout_accepted : layout_gap_too_large);
    }
}

// Feed

TEST(feed_datagrams)
{
    Bench b;
    b.g.set_feed_port(5001);
    b.g.set_feed_silence(1000);
    UdpFrameSpec spec;
    spec.payload = make_feed_payload(100, {{instrument_id, 20000, 20010}, {9, 1, 2}});
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now) == FeedResult::taken);
    CHECK_EQ(b.g.instrument(instrument_id).bid, 20000);
    CHECK(!b.g.table_stale());
    spec.payload = make_feed_payload(101, {{instrument_id, 20001, 20011}});
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now + 1000) == FeedResult::taken);
    CHECK(!b.g.table_stale());

    // Wrong port is ignored, a gap makes the table stale
    spec.destination_port = 5002;
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now + 2000) == FeedResult::ignored);
    spec.destination_port = 5001;
    spec.payload = make_feed_payload(103, {});
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now + 3000) == FeedResult::taken);
    CHECK(b.g.table_stale());
    CHECK_EQ(b.g.feed().stale, 5);
    CHECK_EQ(b.send(make_order(order(60, 1, 20005))).decisions[0].code, 5);
    b.g.write_register(0x0003, 0x20, b.now);
    CHECK(!b.g.table_stale());
    CHECK_EQ(b.send(make_order(order(61, 1, 20005))).decisions[0].code, 0);

    // Dropped datagrams
    spec.payload = make_feed_payload(104, {{1, 2, 3}});
    std::vector<uint8_t> bytes = make_udp_frame(spec);
    bytes[24] ^= 1;
    refresh_fcs(bytes);
    CHECK(b.g.feed_frame(Frame{bytes, false}, b.now) == FeedResult::dropped);
    b.g.clear_feed_stale();
    spec.payload = make_feed_payload(105, {{1, 2, 3}});
    spec.payload[5] = 2;
    CHECK(b.g.feed_frame(Frame{make_udp_frame(spec), false}, b.now) == FeedResult::dropped);
    CHECK_EQ(b.g.feed().dropped, 2);
    CHECK(b.g.table_stale());

    // Silence
    b.g.clear_feed_stale();
    b.g.advance_time(b.now + 999000);
    CHECK(!b.g.table_stale());
    b.g.advance_time(b.now + 1001000);
    CHECK_EQ(b.g.feed().stale, 9);
}

TEST(journal_encoding)
{
    JournalRecord r;
    r.time = 0x01020304;
    r.kind = JournalKind::rejected;
    r.lane = 2;
    r.session = 9;
    r.code = 11;
    r.account = 0x5A5;
    r.instrument = 0x1ABC;
    r.notional = 0xCAFEF00D;
    std::array<uint8_t, 16> bytes = r.encode();
    auto bits = [&](int high, int low) {
        uint64_t v = 0;
        for (int bit = high; bit >= low; --bit)
            v = v << 1 | ((bytes[size_t(15 - bit / 8)] >> (bit % 8)) & 1);
        return v;
    };
    CHECK_EQ(bits(127, 96), 0x01020304);
    CHECK_EQ(bits(95, 92), 3);
    CHECK_EQ(bits(91, 90), 2);
    CHECK_EQ(bits(89, 86), 9);
    CHECK_EQ(bits(85, 81), 11);
    CHECK_EQ(bits(80, 70), 0x5A5);
    CHECK_EQ(bits(69, 57), 0x1ABC);
    CHECK_EQ(bits(56, 32), 0);
    CHECK_EQ(bits(31, 0), 0xCAFEF00D);
}

TEST(late_decision_render)
{
    Bench b;
    OutFrame out = b.send(make_order(order(70, 10)));
    std::vector<uint8_t> late = out.render(uint8_t(1u << out.decisions[0].slot));
    CHECK(late == out.render_late({0}));
    OutFrame copy = out;
    copy.bytes = late;
    CHECK(frame_consistent(copy));
    size_t q = payload_offset(late) + 28;
    CHECK(late[q] == 0 && late[q + 1] == 0 && late[q + 2] == 0 && late[q + 3] == 0);
    b.g.playout_outcome(0, out.id, false, uint8_t(1u << out.decisions[0].slot), b.now);
    CHECK_EQ(b.g.counters(0).late, 1);
}

TEST(register_map)
{
    Gateway g;
    CHECK_EQ(g.read_register(0x0000), 0x48425054u);
    CHECK_EQ(g.read_register(0x1005), 1125000);
    CHECK_EQ(g.read_register(0x1006), 11250000);
    g.write_register(0x0200, 33);
    g.write_register(0x0201, 0x00320007);
    g.write_register(0x0202, 0x800003E8);
    g.write_register(0x0203, 1);
    CHECK(g.instrument(33).restricted);
    CHECK_EQ(g.instrument(33).clip, 1000);
    CHECK_EQ(g.instrument(33).collar, 0x32);
    CHECK_EQ(g.instrument(33).multiplier, 7);
    g.write_register(0x0300, 12);
    g.write_register(0x0301, 1000);
    g.write_register(0x0302, 100);
    g.write_register(0x0303, 50);
    g.write_register(0x0304, 1);
    g.write_register(0x0301, uint32_t(-300));
    g.write_register(0x0304, 2);
    g.write_register(0x0304, 0);
    CHECK_EQ(g.read_register(0x0308), 700);
    CHECK_EQ(int32_t(g.read_register(0x030B)), 550);
}

}  // namespace

int main(int argc, char** argv)
{
    int passed = 0, failed = 0;
    for (const Test& t : registry()) {
        bool selected = argc == 1;
        for (int i = 1; i < argc; ++i)
            selected = selected || std::strcmp(argv[i], t.name) == 0;
        if (!selected)
            continue;
        std::printf("test %s\n", t.name);
        std::fflush(stdout);
        failures_in_test = 0;
        t.body();
        if (failures_in_test) {
            std::printf("  FAIL %s (%d checks)\n", t.name, failures_in_test);
            failed++;
        } else {
            std::printf("  ok\n");
            passed++;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
