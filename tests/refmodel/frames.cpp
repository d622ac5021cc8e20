// Frame arithmetic and stimulus
#include "refmodel.h"

#include <cstring>

namespace refmodel {

uint32_t crc32(const uint8_t* data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

uint16_t ones_add(uint16_t a, uint16_t b)
{
    uint32_t sum = uint32_t(a) + b;
    return uint16_t((sum & 0xFFFFu) + (sum >> 16));
}

uint16_t ones_sum(const uint8_t* data, size_t length, size_t parity_base)
{
    uint16_t sum = 0;
    for (size_t i = 0; i < length; ++i) {
        bool high = ((parity_base + i) & 1u) == 0;
        sum = ones_add(sum, high ? uint16_t(data[i] << 8) : uint16_t(data[i]));
    }
    return sum;
}

bool fcs_good(const std::vector<uint8_t>& frame)
{
    if (frame.size() < 4)
        return false;
    size_t n = frame.size() - 4;
    uint32_t crc = crc32(frame.data(), n);
    uint32_t received = uint32_t(frame[n]) | uint32_t(frame[n + 1]) << 8 | uint32_t(frame[n + 2]) << 16 |
                        uint32_t(frame[n + 3]) << 24;
    return crc == received;
}

void refresh_fcs(std::vector<uint8_t>& frame)
{
    size_t n = frame.size() - 4;
    uint32_t crc = crc32(frame.data(), n);
    for (int i = 0; i < 4; ++i)
        frame[n + i] = uint8_t(crc >> (8 * i));
}

uint32_t saturated_notional(uint32_t price, uint32_t quantity, uint16_t multiplier)
{
    unsigned __int128 product = (unsigned __int128)price * quantity * multiplier;
    return product > 0xFFFFFFFFu ? 0xFFFFFFFFu : uint32_t(product);
}

// IPv4 location helper
static bool locate_ipv4(const std::vector<uint8_t>& frame, size_t& ip)
{
    if (frame.size() < 18)
        return false;
    uint16_t ethertype = uint16_t(frame[12] << 8 | frame[13]);
    ip = 14;
    if (ethertype == 0x8100) {
        if (frame.size() < 22)
            return false;
        ethertype = uint16_t(frame[16] << 8 | frame[17]);
        ip = 18;
    }
    return ethertype == 0x0800 && frame.size() >= ip + 20 + 4;
}

bool ipv4_checksum_good(const std::vector<uint8_t>& frame)
{
    size_t ip;
    if (!locate_ipv4(frame, ip))
        return false;
    size_t header = size_t(frame[ip] & 0x0F) * 4;
    if (header < 20 || ip + header > frame.size() - 4)
        return false;
    return ones_sum(&frame[ip], header, 0) == 0xFFFF;
}

bool tcp_checksum_good(const std::vector<uint8_t>& frame)
{
    size_t ip;
    if (!locate_ipv4(frame, ip))
        return false;
    size_t header = size_t(frame[ip] & 0x0F) * 4;
    size_t total = size_t(frame[ip + 2] << 8 | frame[ip + 3]);
    if (frame[ip + 9] != 6 || header < 20 || total < header + 20 || ip + total > frame.size() - 4)
        return false;
    size_t tcp = ip + header;
    size_t length = total - header;
    uint16_t sum = ones_sum(&frame[ip + 12], 8, 0);
    sum = ones_add(sum, 6);
    sum = ones_add(sum, uint16_t(length));
    sum = ones_add(sum, ones_sum(&frame[tcp], length, 0));
    return sum == 0xFFFF;
}

static void put16(std::vector<uint8_t>& v, size_t at, uint16_t x)
{
    v[at] = uint8_t(x >> 8);
    v[at + 1] = uint8_t(x);
}

static void put32(std::vector<uint8_t>& v, size_t at, uint32_t x)
{
    for (int i = 0; i < 4; ++i)
        v[at + i] = uint8_t(x >> (24 - 8 * i));
}

static void put64(std::vector<uint8_t>& v, size_t at, uint64_t x)
{
    for (int i = 0; i < 8; ++i)
        v[at + i] = uint8_t(x >> (56 - 8 * i));
}

static size_t put_ethernet(std::vector<uint8_t>& frame, const std::array<uint8_t, 6>& destination,
                           const std::array<uint8_t, 6>& source, bool vlan, uint16_t tci)
{
    frame.insert(frame.end(), destination.begin(), destination.end());
    frame.insert(frame.end(), source.begin(), source.end());
    if (vlan) {
        frame.push_back(0x81);
        frame.push_back(0x00);
        frame.push_back(uint8_t(tci >> 8));
        frame.push_back(uint8_t(tci));
    }
    frame.push_back(0x08);
    frame.push_back(0x00);
    return frame.size();
}

static void finish_frame(std::vector<uint8_t>& frame, size_t minimum_length)
{
    while (frame.size() + 4 < minimum_length)
        frame.push_back(0);
    frame.resize(frame.size() + 4);
    refresh_fcs(frame);
}

std::vector<uint8_t> make_tcp_frame(const TcpFrameSpec& spec)
{
    std::vector<uint8_t> frame;
    size_t ip = put_ethernet(frame, spec.destination, spec.source, spec.vlan, spec.vlan_tci);

    // IPv4 header
    std::vector<uint8_t> ip_options = spec.ip_options;
    while (ip_options.size() % 4)
        ip_options.push_back(0);
    std::vector<uint8_t> tcp_options = spec.tcp_options;
    while (tcp_options.size() % 4)
        tcp_options.push_back(0);
    size_t ip_header = 20 + ip_options.size();
    size_t tcp_header = 20 + tcp_options.size();
    size_t total = ip_header + tcp_header + spec.payload.size();
    frame.resize(ip + total, 0);
    frame[ip] = uint8_t(0x40 | (ip_header / 4));
    put16(frame, ip + 2, uint16_t(total));
    put16(frame, ip + 4, spec.ip_id);
    put16(frame, ip + 6, spec.ip_fragment);
    frame[ip + 8] = 64;
    frame[ip + 9] = 6;
    put32(frame, ip + 12, spec.source_ip);
    put32(frame, ip + 16, spec.destination_ip);
    std::memcpy(&frame[ip + 20], ip_options.data(), ip_options.size());
    put16(frame, ip + 10, uint16_t(~ones_sum(&frame[ip], ip_header, 0)));

    // TCP header and payload
    size_t tcp = ip + ip_header;
    put16(frame, tcp, spec.source_port);
    put16(frame, tcp + 2, spec.destination_port);
    put32(frame, tcp + 4, spec.sequence);
    put32(frame, tcp + 8, spec.acknowledgement);
    frame[tcp + 12] = uint8_t((tcp_header / 4) << 4);
    frame[tcp + 13] = spec.flags;
    put16(frame, tcp + 14, spec.window);
    std::memcpy(&frame[tcp + 20], tcp_options.data(), tcp_options.size());
    if (!spec.payload.empty())
        std::memcpy(&frame[tcp + tcp_header], spec.payload.data(), spec.payload.size());
    size_t length = tcp_header + spec.payload.size();
    uint16_t sum = ones_sum(&frame[ip + 12], 8, 0);
    sum = ones_add(sum, 6);
    sum = ones_add(sum, uint16_t(length));
    sum = ones_add(sum, ones_sum(&frame[tcp], length, 0));
    put16(frame, tcp + 16, uint16_t(~sum));

    finish_frame(frame, spec.minimum_length);
    return frame;
}

std::vector<uint8_t> make_udp_frame(const UdpFrameSpec& spec)
{
    std::vector<uint8_t> frame;
    size_t ip = put_ethernet(frame, spec.destination, spec.source, false, 0);
    size_t total = 28 + spec.payload.size();
    frame.resize(ip + total, 0);
    frame[ip] = 0x45;
    put16(frame, ip + 2, uint16_t(total));
    put16(frame, ip + 6, 0x4000);
    frame[ip + 8] = 64;
    frame[ip + 9] = 17;
    put32(frame, ip + 12, spec.source_ip);
    put32(frame, ip + 16, spec.destination_ip);
    put16(frame, ip + 10, uint16_t(~ones_sum(&frame[ip], 20, 0)));
    size_t udp = ip + 20;
    put16(frame, udp, spec.source_port);
    put16(frame, udp + 2, spec.destination_port);
    put16(frame, udp + 4, uint16_t(8 + spec.payload.size()));
    if (!spec.payload.empty())
        std::memcpy(&frame[udp + 8], spec.payload.data(), spec.payload.size());
    finish_frame(frame, 64);
    return frame;
}

// Own order-entry messages
std::vector<uint8_t> make_order(const Order& order)
{
    std::vector<uint8_t> m(54, 0);
    put16(m, 0, 54);
    put16(m, 2, order.type);
    put64(m, 4, order.token);
    put32(m, 12, order.account);
    put32(m, 16, order.instrument);
    m[20] = order.side;
    m[21] = order.time_in_force;
    put32(m, 22, order.price);
    put32(m, 28, order.quantity);
    put64(m, 34, order.original_token);
    return m;
}

std::vector<uint8_t> make_logon(const char* session_id)
{
    std::vector<uint8_t> m(24, 0);
    put16(m, 0, 24);
    put16(m, 2, 0x0001);
    for (size_t i = 0; i < 20 && session_id[i]; ++i)
        m[4 + i] = uint8_t(session_id[i]);
    return m;
}

std::vector<uint8_t> make_heartbeat(uint32_t time_stamp, bool venue)
{
    std::vector<uint8_t> m(8, 0);
    put16(m, 0, 8);
    put16(m, 2, venue ? 0x0082 : 0x0002);
    put32(m, 4, time_stamp);
    return m;
}

std::vector<uint8_t> make_cancel(uint64_t token, uint32_t account, uint32_t reason)
{
    std::vector<uint8_t> m(20, 0);
    put16(m, 0, 20);
    put16(m, 2, 0x0012);
    put64(m, 4, token);
    put32(m, 12, account);
    put32(m, 16, reason);
    return m;
}

std::vector<uint8_t> make_accepted(uint64_t token, uint64_t venue_id, uint32_t time_stamp)
{
    std::vector<uint8_t> m(24, 0);
    put16(m, 0, 24);
    put16(m, 2, 0x0090);
    put64(m, 4, token);
    put64(m, 12, venue_id);
    put32(m, 20, time_stamp);
    return m;
}

std::vector<uint8_t> make_executed(uint64_t token, uint32_t fill_quantity, uint32_t fill_price,
                                   uint32_t leaves_quantity, uint64_t execution_id)
{
    std::vector<uint8_t> m(32, 0);
    put16(m, 0, 32);
    put16(m, 2, 0x0091);
    put64(m, 4, token);
    put32(m, 12, fill_quantity);
    put32(m, 16, fill_price);
    put32(m, 20, leaves_quantity);
    put64(m, 24, execution_id);
    return m;
}

std::vector<uint8_t> make_cancelled(uint64_t token, uint32_t cancel_quantity, uint32_t reason)
{
    std::vector<uint8_t> m(20, 0);
    put16(m, 0, 20);
    put16(m, 2, 0x0092);
    put64(m, 4, token);
    put32(m, 12, cancel_quantity);
    put32(m, 16, reason);
    return m;
}

std::vector<uint8_t> make_rejected(uint64_t token, uint32_t reason)
{
    std::vector<uint8_t> m(20, 0);
    put16(m, 0, 20);
    put16(m, 2, 0x0093);
    put64(m, 4, token);
    put32(m, 12, reason);
    return m;
}

std::vector<uint8_t> make_feed_payload(uint32_t sequence, const std::vector<FeedEntry>& entries)
{
    std::vector<uint8_t> p(8 + 12 * entries.size(), 0);
    put32(p, 0, sequence);
    put16(p, 4, uint16_t(entries.size()));
    for (size_t i = 0; i < entries.size(); ++i) {
        put32(p, 8 + 12 * i, entries[i].instrument);
        put32(p, 12 + 12 * i, entries[i].bid);
        put32(p, 16 + 12 * i, entries[i].ask);
    }
    return p;
}

// Own layout register words
static std::array<uint32_t, 7> layout_words(uint16_t type, uint32_t message_class, uint32_t length)
{
    std::array<uint32_t, 7> w{};
    w[0] = type | message_class << 16;
    w[1] = length;
    w[5] = 0xFFu << 8 | 0xFFu << 16;
    return w;
}

OwnLayout own_layout()
{
    OwnLayout layout;

    // Length at 0 and type at 2, both two bytes big-endian
    layout.framing = 0u | 1u << 3 | 2u << 8 | 1u << 11;

    // Checked classes
    for (uint16_t type : {uint16_t(0x0010), uint16_t(0x0011)}) {
        std::array<uint32_t, 7> w = layout_words(type, type == 0x0010 ? 1 : 2, 54);
        w[2] = 12u | 3u << 8 | 16u << 16 | 3u << 24;
        w[3] = 28u | 3u << 8 | 22u << 16 | 3u << 24;
        w[4] = 20u | 1u << 8 | 2u << 16 | 4u << 24;
        w[5] = 7u | 26u << 8 | 32u << 16;
        layout.entries.push_back(w);
    }

    // Client pass and cancel
    layout.entries.push_back(layout_words(0x0001, 0, 24));
    layout.entries.push_back(layout_words(0x0002, 0, 8));
    {
        std::array<uint32_t, 7> w = layout_words(0x0012, 3, 20);
        w[2] = 12u | 3u << 8;
        w[4] = 4u << 24;
        w[5] |= 7u;
        layout.entries.push_back(w);
    }

    // Venue messages
    layout.entries.push_back(layout_words(0x0081, 0, 24));
    layout.entries.push_back(layout_words(0x0082, 0, 8));
    const struct { uint16_t type; uint32_t message_class; uint32_t length; } venue[] = {
        {0x0090, 5, 24}, {0x0091, 6, 32}, {0x0092, 7, 20}, {0x0093, 8, 20}};
    for (const auto& v : venue) {
        std::array<uint32_t, 7> w = layout_words(v.type, v.message_class, v.length);
        w[4] = 4u << 24;
        w[5] |= 7u;
        if (v.message_class == 6)
            w[6] = 12u | 16u << 8;
        layout.entries.push_back(w);
    }
    return layout;
}

void load_own_layout(Gateway& gateway, int lane)
{
    OwnLayout layout = own_layout();
    gateway.set_framing(lane, layout.framing);
    for (size_t e = 0; e < layout.entries.size(); ++e)
        gateway.load_layout(lane, int(e), layout.entries[e]);
}

std::array<uint32_t, 7> session_words(uint32_t client_ip, uint32_t venue_ip, uint16_t client_port, uint16_t venue_port,
                                      bool valid, uint32_t client_next, uint32_t venue_next,
                                      uint16_t limit_100ms, uint16_t limit_1s)
{
    return {client_ip, venue_ip, uint32_t(client_port) << 16 | venue_port, valid ? 1u : 0u,
            client_next, venue_next, uint32_t(limit_1s) << 16 | limit_100ms};
}

}  // namespace refmodel
