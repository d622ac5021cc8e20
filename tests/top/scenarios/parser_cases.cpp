// Order parser cases
#include <array>
#include <cstdio>
#include <functional>
#include <string>

#include "common.h"

namespace {

// What a frame must show at the venue pins, besides the comparison with the model
enum class Rule { any, whole, stomped };

// Venue frames of every lane as they leave, checked against the rule each was sent with
class Watch {
public:
    explicit Watch(GatewayBench& gateway) : gateway(gateway), bench(gateway.bench) {
        for (int lane = 0; lane < 4; ++lane) {
            std::function<void(const ReceivedFrame&)> compare = bench.venue[lane]->on_frame;
            bench.venue[lane]->on_frame = [this, lane, compare](const ReceivedFrame& frame) {
                seen[lane].push_back(Seen{frame.tx_error, frame.error_from, frame.bytes.size()});
                compare(frame);
            };
        }
    }

    void send(int lane, const std::vector<uint8_t>& frame, const std::string& label, Rule rule = Rule::whole,
              size_t stomp_by = 0) {
        sent[lane].push_back(Sent{label, rule, stomp_by});
        TrafficOptions options;
        options.label = label;
        gateway.send_order_frame(lane, frame, options);
    }

    // Check the frames sent since the last call, once wait_traffic has run
    void check() {
        for (int lane = 0; lane < 4; ++lane) {
            for (; checked[lane] < sent[lane].size(); ++checked[lane]) {
                const Sent& s = sent[lane][checked[lane]];
                if (checked[lane] >= seen[lane].size()) {
                    bench.check(false, "venue%d [%s]: frame never left", lane, s.label.c_str());
                    continue;
                }
                const Seen& f = seen[lane][checked[lane]];
                if (s.rule == Rule::whole)
                    bench.check(!f.tx_error, "venue%d [%s]: TX_ER from byte %zu of %zu, the frame must leave whole",
                                lane, s.label.c_str(), f.error_from, f.size);
                else if (s.rule == Rule::stomped)
                    bench.check(f.tx_error && f.error_from <= s.stomp_by,
                                "venue%d [%s]: TX_ER %d from byte %zu, it must be stomped from byte %zu or earlier",
                                lane, s.label.c_str(), f.tx_error, f.error_from, s.stomp_by);
            }
        }
    }

private:
    struct Sent {
        std::string label;
        Rule rule;
        size_t stomp_by;
    };
    struct Seen {
        bool tx_error;
        size_t error_from;
        size_t size;
    };
    GatewayBench& gateway;
    Bench& bench;
    std::vector<Sent> sent[4];
    std::vector<Seen> seen[4];
    size_t checked[4] = {0, 0, 0, 0};
};

// Order records of a lane as drained, in the order the lane wrote them
struct OrderRecord {
    int session;
    int code;
};

std::vector<OrderRecord> order_records(Bench& bench, int lane) {
    std::vector<OrderRecord> records;
    for (const JournalPacket& packet : bench.host->journal)
        for (const auto& r : packet.records) {
            if ((r[4] >> 4) != 0 || ((r[4] >> 2) & 3) != lane)
                continue;
            records.push_back(OrderRecord{(r[4] & 3) << 2 | r[5] >> 6, (r[5] >> 1) & 0x1F});
        }
    return records;
}

std::string codes_text(const std::vector<OrderRecord>& records) {
    std::string text;
    for (const OrderRecord& r : records)
        text += (text.empty() ? "" : " ") + std::to_string(r.code) + "/s" + std::to_string(r.session);
    return text.empty() ? "none" : text;
}

uint16_t session_word(int session, int word) {
    return static_cast<uint16_t>(address::lane_session + 8 * session + word);
}

// Segment of a session at a sequence number of its own, leaving the session's next number alone
std::vector<uint8_t> segment_at(GatewayBench& gateway, int lane, int session, uint32_t sequence,
                                const std::vector<uint8_t>& payload, uint8_t flags = 0x18) {
    SessionEnds& ends = gateway.session[lane][session];
    refmodel::TcpFrameSpec spec;
    spec.source_ip = ends.client_ip;
    spec.destination_ip = ends.venue_ip;
    spec.source_port = ends.client_port;
    spec.destination_port = ends.venue_port;
    spec.sequence = sequence;
    spec.acknowledgement = ends.venue_next;
    spec.ip_id = static_cast<uint16_t>(sequence);
    spec.flags = flags;
    spec.payload = payload;
    return refmodel::make_tcp_frame(spec);
}

// Load a further session with its client port moved, so that its tuple does not differ from those of
// sessions 0 and 1 by the same amount in every field
void configure_scattered(GatewayBench& gateway, int lane, int session) {
    gateway.session[lane][session].client_port = static_cast<uint16_t>(40000 + 16 * lane + 257 * session);
    gateway.configure_session(lane, session);
}

std::vector<uint8_t> slice(const std::vector<uint8_t>& bytes, size_t from, size_t to) {
    return std::vector<uint8_t>(bytes.begin() + static_cast<long>(from), bytes.begin() + static_cast<long>(to));
}

std::vector<uint8_t> heartbeats(int count, uint32_t first_stamp = 1) {
    std::vector<uint8_t> payload;
    for (int n = 0; n < count; ++n)
        append(payload, refmodel::make_heartbeat(first_stamp + static_cast<uint32_t>(n)));
    return payload;
}

// Runs of short messages in one segment, each case on its own session: they pass whole, in any number
void heartbeat_runs(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        for (int s = 2; s < 8; ++s)
            configure_scattered(gateway, lane, s);
    }
    gateway.sync();

    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);

        // 60 heartbeats and 73 cancels, then longer runs up to a frame of 2,042 bytes
        watch.send(lane, gateway.client_segment(lane, 0, heartbeats(60)), "60 heartbeats");
        std::vector<uint8_t> cancels;
        for (int n = 0; n < 73; ++n)
            append(cancels, refmodel::make_cancel(0xCA000000ull + static_cast<uint64_t>(n), 1, 0));
        watch.send(lane, gateway.client_segment(lane, 1, cancels), "73 cancels");
        watch.send(lane, gateway.client_segment(lane, 2, heartbeats(64)), "64 heartbeats");
        std::vector<uint8_t> mixed = heartbeats(64, 500);
        append(mixed, source.messages(1));
        watch.send(lane, gateway.client_segment(lane, 3, mixed), "64 heartbeats and an order");
        watch.send(lane, gateway.client_segment(lane, 4, heartbeats(66)), "66 heartbeats");
        watch.send(lane, gateway.client_segment(lane, 5, heartbeats(128)), "128 heartbeats");
        watch.send(lane, gateway.client_segment(lane, 6, heartbeats(248)), "248 heartbeats");

        // A run whose frame arrives with a bad FCS, the client's resend of it, and an order
        std::vector<uint8_t> bad = gateway.client_segment(lane, 7, heartbeats(64, 900), false);
        bad[bad.size() - 1] ^= 0xFF;
        watch.send(lane, bad, "64 heartbeats with a bad FCS", Rule::stomped, bad.size() - 4);
        watch.send(lane, gateway.client_segment(lane, 7, heartbeats(64, 900)), "resend of the 64 heartbeats");
        watch.send(lane, gateway.client_segment(lane, 7, source.messages(1)), "order after the resend");

        // An order on every session after its run
        for (int s = 0; s < 7; ++s)
            watch.send(lane, gateway.client_segment(lane, s, source.messages(1)),
                       "order after the run of session " + std::to_string(s));
    }
    gateway.wait_traffic(300000, "runs of short messages");
    watch.check();
    standard_finish(gateway, false);
}
TestRegistration heartbeat_runs_test("heartbeat_runs", "short", heartbeat_runs);

// Pass messages of 4 to 7 bytes back to back: the loader refuses the length, or the lane frames them all
void short_message_runs(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const int lane = 3;
    OrderSource source(gateway, lane);
    for (uint32_t length = 4; length <= 7; ++length) {
        const int entry = static_cast<int>(length) + 8;
        const uint8_t type = static_cast<uint8_t>(length - 1);
        const std::array<uint32_t, 7> words = {{type, length, 0, 0, 0, 0x00FFFF00u, 0}};
        uint16_t base = static_cast<uint16_t>(address::lane_layout + 8 * entry);
        for (int word = 0; word < 7; ++word)
            gateway.write(address::lane(lane, static_cast<uint16_t>(base + word)), words[static_cast<size_t>(word)]);
        gateway.write(address::lane(lane, static_cast<uint16_t>(base + 7)), 1);
        uint32_t status = gateway.wait_layout_status(lane, entry);
        uint32_t expected = gateway.model.read_register(address::lane(lane, address::lane_layout_status));
        bench.check(status == expected, "pass message of %u bytes: LAYOUT_STATUS reads 0x%02X, model 0x%02X", length,
                    status, expected);
        uint32_t reason = (status >> 4) & 0xF;
        if (reason != 0) {
            bench.note("pass message of %u bytes: refused with reason %u", length, reason);
            continue;
        }

        // Two full frames of them at line rate, then an order
        size_t count = 1980 / length;
        bench.note("pass message of %u bytes: accepted, %zu of them in each of two frames", length, count);
        for (int frame = 0; frame < 2; ++frame) {
            std::vector<uint8_t> payload;
            for (size_t n = 0; n < count; ++n) {
                std::vector<uint8_t> message = {0, static_cast<uint8_t>(length), 0x00, type};
                for (uint32_t k = 4; k < length; ++k)
                    message.push_back(static_cast<uint8_t>(0x5A ^ (n + k)));
                append(payload, message);
            }
            watch.send(lane, gateway.client_segment(lane, 0, payload),
                       std::to_string(count) + " messages of " + std::to_string(length) + " bytes");
        }
        watch.send(lane, gateway.client_segment(lane, 0, source.messages(1)), "order after the short messages");
        gateway.wait_traffic(200000, "short messages");
        watch.check();
    }
    standard_finish(gateway, false);
}
TestRegistration short_message_runs_test("short_message_runs", "short", short_message_runs);

// Sessions whose addresses and ports all differ by the same amount
void shared_signature(Bench& bench, int sessions) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const int lane = 1;
    for (int s = 0; s < sessions; ++s) {
        SessionEnds& ends = gateway.session[lane][s];
        ends.client_ip = 0x0A000001u | static_cast<uint32_t>(s) << 8;
        ends.venue_ip = 0xC0A80000u | static_cast<uint32_t>(s);
        ends.client_port = static_cast<uint16_t>(40000 + s);
        ends.venue_port = static_cast<uint16_t>(9000 + s);
        gateway.configure_session(lane, s);
    }
    gateway.sync();

    // One order on each session, twice, with word 4 written again in between
    OrderSource source(gateway, lane);
    for (int round = 0; round < 2; ++round) {
        for (int s = 0; s < sessions; ++s) {
            refmodel::Order order = source.valid(static_cast<uint32_t>(s));
            watch.send(lane, gateway.client_segment(lane, s, refmodel::make_order(order)),
                       "round " + std::to_string(round) + ", order on session " + std::to_string(s));
        }
        gateway.wait_traffic(200000, "orders on the sessions");
        watch.check();
        for (int s = 0; s < sessions; ++s)
            gateway.write(address::lane(lane, session_word(s, 4)), gateway.session[lane][s].client_next);
        gateway.sync();
    }

    // A SYN on the last session, then an order on it
    const int last = sessions - 1;
    SessionEnds& ends = gateway.session[lane][last];
    ends.client_next += 0x1000;
    watch.send(lane, segment_at(gateway, lane, last, ends.client_next - 1, {}, 0x02), "SYN on the last session");
    watch.send(lane, gateway.client_segment(lane, last, source.messages(1)), "order after the SYN");
    gateway.wait_traffic(200000, "order after the SYN");
    watch.check();
    standard_finish(gateway, false);
}
TestRegistration shared_signature_test("shared_session_signature", "short",
                                       [](Bench& bench) { shared_signature(bench, 4); });
TestRegistration shared_signature_all_test("shared_session_signature_16", "short",
                                           [](Bench& bench) { shared_signature(bench, 16); });

// Segments of one order and one heartbeat, each sent again at once, with the log full
void retransmission_long_log(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const int lane = 2;
    const int segments = 24;
    OrderSource source(gateway, lane);
    for (int n = 0; n < segments; ++n) {
        std::vector<uint8_t> payload = source.messages(1);
        append(payload, refmodel::make_heartbeat(static_cast<uint32_t>(n)));
        std::vector<uint8_t> frame = gateway.client_segment(lane, 0, payload);
        watch.send(lane, frame, "segment " + std::to_string(n));
        watch.send(lane, frame, "segment " + std::to_string(n) + " again");
    }
    gateway.wait_traffic(300000, "segments and their copies");
    watch.check();
    standard_finish(gateway, false);

    // Each order passes, and its copy is neutered as retransmitted
    std::vector<OrderRecord> records = order_records(bench, lane);
    bool match = records.size() == static_cast<size_t>(2 * segments);
    for (size_t i = 0; match && i < records.size(); ++i)
        match = records[i].code == (i % 2 ? 12 : 0);
    bench.check(match, "lane %d order records %s, every segment must give code 0 and its copy code 12", lane,
                codes_text(records).c_str());
}
TestRegistration retransmission_log_test("retransmission_long_log", "short", retransmission_long_log);

// An order cut before its quantity in a segment that began by resuming a forced order
void straddle_prior_code(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);

    // Code 13 carried: A cut in its quantity, then B, then C and D cut before theirs
    const size_t cuts[2] = {10, 14};
    for (int lane = 0; lane < 2; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<uint8_t> stream = source.messages(4);
        size_t cut = cuts[lane];
        std::string name = "C and D cut at byte " + std::to_string(cut) + ", ";
        watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 0, 30)), name + "A to byte 29");
        watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 30, 108 + cut)),
                   name + "rest of A, B and the head of C");
        watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 108 + cut, 162 + cut)),
                   name + "rest of C and the head of D");
        watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 162 + cut, 216)), name + "rest of D");
    }

    // Code 12 carried: A retransmitted and cut after its trailing word, then B, then C and D as above
    const int lane = 2;
    OrderSource source(gateway, lane);
    std::vector<uint8_t> stream = source.messages(4);
    SessionEnds& ends = gateway.session[lane][0];
    uint32_t start = ends.client_next;
    watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 0, 40)), "A to byte 39");
    watch.send(lane, segment_at(gateway, lane, 0, start, slice(stream, 0, 48)), "A to byte 47 again");
    ends.client_next = start + 48;
    watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 48, 118)), "rest of A, B and the head of C");
    watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 118, 172)), "rest of C and the head of D");
    watch.send(lane, gateway.client_segment(lane, 0, slice(stream, 172, 216)), "rest of D");
    gateway.wait_traffic(200000, "cut orders");
    watch.check();
    standard_finish(gateway, false);

    // B, C and D are checked as usual and pass
    for (int l = 0; l < 3; ++l) {
        std::vector<OrderRecord> records = order_records(bench, l);
        bool pass = records.size() == 5;
        for (size_t i = 2; pass && i < 5; ++i)
            pass = records[i].code == 0;
        bench.check(pass, "lane %d order records %s, the last three (B, C and D) must pass", l,
                    codes_text(records).c_str());
    }
}
TestRegistration straddle_prior_test("straddle_prior_code", "short", straddle_prior_code);

// One-byte payloads that the header parser scrubs: unknown session, sequence not known, SYN, lost direction
void single_byte_scrub(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const uint8_t values[] = {0x00, 0x01, 0xFF, 0xA5};

    // Session 2 of lane 1 without its next sequence number
    SessionEnds& unknown = gateway.session[1][2];
    std::array<uint32_t, 7> words = refmodel::session_words(unknown.client_ip, unknown.venue_ip, unknown.client_port,
                                                            unknown.venue_port, true, unknown.client_next,
                                                            unknown.venue_next, 0, 0);
    for (int word : {0, 1, 2, 3, 6})
        gateway.write(address::lane(1, session_word(2, word)), words[static_cast<size_t>(word)]);
    gateway.sync();

    for (uint8_t value : values) {
        char name[64];

        // No session on the tuple
        refmodel::TcpFrameSpec spec;
        spec.source_ip = 0x0A4D0001;
        spec.destination_ip = 0x0A4D0002;
        spec.sequence = 0x1234;
        spec.payload = {value};
        std::snprintf(name, sizeof name, "0x%02X alone on an unknown session", value);
        watch.send(0, refmodel::make_tcp_frame(spec), name, Rule::stomped, 54);

        // Payload before the next sequence is known
        std::snprintf(name, sizeof name, "0x%02X before the sequence is known", value);
        watch.send(1, gateway.client_segment(1, 2, {value}, false), name, Rule::stomped, 54);

        // SYN with the byte, then the byte on the lost direction
        SessionEnds& ends = gateway.session[2][0];
        ends.client_next += 0x100;
        std::snprintf(name, sizeof name, "SYN with 0x%02X", value);
        watch.send(2, segment_at(gateway, 2, 0, ends.client_next - 1, {value}, 0x02), name, Rule::stomped, 54);
        ends.client_next += 1;
        std::snprintf(name, sizeof name, "0x%02X on the lost direction", value);
        watch.send(2, gateway.client_segment(2, 0, {value}), name, Rule::stomped, 54);
    }
    gateway.wait_traffic(200000, "one-byte payloads");
    watch.check();

    // Word 4 frames the direction again
    OrderSource source(gateway, 2);
    gateway.write(address::lane(2, session_word(0, 4)), gateway.session[2][0].client_next);
    gateway.sync();
    watch.send(2, gateway.client_segment(2, 0, source.messages(1)), "order after word 4");
    gateway.wait_traffic(100000, "order after word 4");
    watch.check();
    standard_finish(gateway, false);
}
TestRegistration single_byte_scrub_test("single_byte_scrub", "short", single_byte_scrub);

// What takes the place of the resumed segment of a cut order
enum class Instead { gap, syn, retransmission };

// An order cut after its token, then another segment where its resumed segment should come
void cut_and_replace(GatewayBench& gateway, Watch& watch, OrderSource& source, int lane, int session,
                     Instead instead) {
    std::string name = "session " + std::to_string(session) + ", ";
    SessionEnds& ends = gateway.session[lane][session];
    std::vector<uint8_t> earlier;
    if (instead == Instead::retransmission) {
        earlier = gateway.client_segment(lane, session, source.messages(1));
        watch.send(lane, earlier, name + "order");
    }
    size_t cut = instead == Instead::gap ? 20 : instead == Instead::syn ? 14 : 16;
    std::vector<uint8_t> order = source.messages(1);
    watch.send(lane, gateway.client_segment(lane, session, slice(order, 0, cut)),
               name + "order to byte " + std::to_string(cut - 1));
    switch (instead) {
    case Instead::gap:
        watch.send(lane, segment_at(gateway, lane, session, ends.client_next + static_cast<uint32_t>(54 - cut),
                                    source.messages(1)),
                   name + "the next order beyond the next sequence", Rule::stomped, 54);
        break;
    case Instead::syn:
        ends.client_next += 0x2000;
        watch.send(lane, segment_at(gateway, lane, session, ends.client_next - 1, {}, 0x02), name + "SYN");
        break;
    case Instead::retransmission:
        watch.send(lane, earlier, name + "the order before it again");
        break;
    }
}

// Cut orders whose announced resumed segment does not come, one case a lane and all three on lane 3
void resume_missing(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    for (int lane = 2; lane < 4; ++lane)
        configure_scattered(gateway, lane, 2);
    gateway.sync();
    const Instead cases[3] = {Instead::gap, Instead::syn, Instead::retransmission};
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (int s = 0; s < 3; ++s)
            if (lane == s || lane == 3)
                cut_and_replace(gateway, watch, source, lane, s, cases[s]);
    }
    gateway.wait_traffic(200000, "cut orders and what came instead");
    watch.check();
    standard_finish(gateway, false);

    // One forced code 12 record for each cut order, and one for the retransmitted order
    const int wanted[3] = {1, 1, 2};
    for (int lane = 0; lane < 4; ++lane) {
        std::vector<OrderRecord> records = order_records(bench, lane);
        for (int s = 0; s < 3; ++s) {
            if (lane != s && lane != 3)
                continue;
            int count = 0;
            for (const OrderRecord& r : records)
                count += r.session == s && r.code == 12;
            bench.check(count == wanted[s], "lane %d session %d: %d code 12 records, %d wanted (order records %s)",
                        lane, s, count, wanted[s], codes_text(records).c_str());
        }
    }
}
TestRegistration resume_missing_test("resume_missing_code", "short", resume_missing);

// IPv4 fragment of a segment: IPv4 header of the segment's frame, then the part of its datagram payload
std::vector<uint8_t> fragment(const std::vector<uint8_t>& whole, uint16_t id, size_t from, size_t to, bool more) {
    const size_t ip = 14;
    std::vector<uint8_t> frame(whole.begin(), whole.begin() + static_cast<long>(ip + 20));
    frame.insert(frame.end(), whole.begin() + static_cast<long>(ip + 20 + from),
                 whole.begin() + static_cast<long>(ip + 20 + to));
    size_t total = 20 + to - from;
    uint16_t flags = static_cast<uint16_t>((more ? 0x2000 : 0) | (from / 8));
    frame[ip + 2] = static_cast<uint8_t>(total >> 8);
    frame[ip + 3] = static_cast<uint8_t>(total);
    frame[ip + 4] = static_cast<uint8_t>(id >> 8);
    frame[ip + 5] = static_cast<uint8_t>(id);
    frame[ip + 6] = static_cast<uint8_t>(flags >> 8);
    frame[ip + 7] = static_cast<uint8_t>(flags);
    frame[ip + 10] = 0;
    frame[ip + 11] = 0;
    uint16_t check = static_cast<uint16_t>(~refmodel::ones_sum(&frame[ip], 20, 0));
    frame[ip + 10] = static_cast<uint8_t>(check >> 8);
    frame[ip + 11] = static_cast<uint8_t>(check);
    if (frame.size() < 60)
        frame.resize(60, 0);
    frame.resize(frame.size() + 4, 0);
    refmodel::refresh_fcs(frame);
    return frame;
}

// Every fragment on a known session is scrubbed and counted
void fragment_scrub_count(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const int lane = 3;
    OrderSource source(gateway, lane);
    uint32_t before = gateway.read(address::lane(lane, 0x013));

    // Two fragments of one datagram, the second at offset 128
    std::vector<uint8_t> whole = gateway.client_segment(lane, 0, source.messages(3), false);
    watch.send(lane, fragment(whole, 0x7001, 0, 128, true), "first fragment of datagram 1", Rule::any);
    watch.send(lane, fragment(whole, 0x7001, 128, 182, false), "last fragment of datagram 1 at 128", Rule::any);

    // A first fragment, then a middle and a last fragment of other datagrams
    whole = gateway.client_segment(lane, 0, source.messages(5), false);
    watch.send(lane, fragment(whole, 0x7002, 0, 128, true), "first fragment of datagram 2", Rule::any);
    watch.send(lane, fragment(whole, 0x7003, 128, 256, true), "middle fragment of datagram 3", Rule::any);
    watch.send(lane, fragment(whole, 0x7004, 256, 290, false), "last fragment of datagram 4", Rule::any);
    watch.send(lane, fragment(whole, 0x7002, 128, 256, true), "middle fragment of datagram 2", Rule::any);
    watch.send(lane, fragment(whole, 0x7002, 256, 290, false), "last fragment of datagram 2", Rule::any);
    const uint32_t fragments = 7;
    gateway.wait_traffic(200000, "fragments");
    watch.check();
    gateway.sync();
    uint32_t after = gateway.read(address::lane(lane, 0x013));
    bench.check(after - before == fragments, "COUNT_SCRUBBED rose by %u over %u scrubbed fragments", after - before,
                fragments);
    standard_finish(gateway, false);
}
TestRegistration fragment_scrub_test("fragment_scrub_count", "short", fragment_scrub_count);

// Session word 3 after the oscillator stops: the core comes back with no valid session
void session_valid_core_reset(Bench& bench) {
    GatewayBench gateway(bench);
    Watch watch(gateway);
    standard_start(gateway);
    const int lane = 1;
    OrderSource source(gateway, lane);
    watch.send(lane, gateway.client_segment(lane, 0, source.messages(1)), "order before the stop");
    gateway.wait_traffic(100000, "order before the stop");
    watch.check();
    uint64_t limit = bench.kernel.now() + from_ns(200000);
    while (bench.host->journal_records < gateway.model.journal().size() && bench.kernel.now() < limit)
        bench.kernel.run_for(from_ns(2000));

    // Stop the oscillator for 200 us, so PLL A and PLL B lose lock
    bench.note("oscillator stopped at %.1f us", to_ns(bench.kernel.now()) / 1000.0);
    bench.oscillator->stop();
    gateway.model.core_reset(gateway.model_ns());
    bench.kernel.run_for(from_ns(200000));
    bench.oscillator->start(bench.kernel.now() + from_ns(3.0));
    gateway.model.transmit_reset(gateway.model_ns());
    bench.kernel.run_for(from_ns(12000));
    bench.host->abort();
    limit = bench.kernel.now() + from_ns(100000);
    while ((gateway.read(address::status) & 0x3) != 0x3) {
        if (bench.kernel.now() > limit)
            bench.fail("PLL A and B do not lock again after the oscillator restarts");
        bench.kernel.run_for(from_ns(500));
    }
    limit = bench.kernel.now() + from_ns(200000);
    while (!(gateway.read(address::journal_status) & 1)) {
        if (bench.kernel.now() > limit)
            bench.fail("JOURNAL_STATUS never shows the SDRAM initialized after the restart");
        bench.kernel.run_for(from_ns(2000));
    }
    bench.note("locked and SDRAM initialized again at %.1f us", to_ns(bench.kernel.now()) / 1000.0);

    // The steps after a reset, with no session loaded again
    gateway.write(address::control, 0x0F);
    for (int l = 0; l < 4; ++l)
        gateway.configure_lane(l);
    gateway.write(address::feed_port, 5001);
    gateway.publish_quotes({{0, standard_bid(0), standard_ask(0)}});
    gateway.clear_feed_stale();
    gateway.sync();

    // Word 3 of every session loaded before the stop reads 0
    for (int l = 0; l < 4; ++l)
        for (int s = 0; s < 2; ++s) {
            uint32_t word = gateway.read(address::lane(l, session_word(s, 3)));
            bench.check(word == 0, "lane %d session %d word 3 reads 0x%08X after the core reset, 0 wanted", l, s, word);
            char name[64];
            std::snprintf(name, sizeof name, "lane %d session %d word 3 after the core reset", l, s);
            gateway.compare(address::lane(l, session_word(s, 3)), name);
        }

    // An order on the old session is scrubbed as of an unknown session
    watch.send(lane, gateway.client_segment(lane, 0, source.messages(1)), "order on the old session", Rule::any);
    gateway.wait_traffic(100000, "order after the core reset");
    watch.check();
    gateway.sync();
    for (int l = 0; l < 4; ++l)
        gateway.compare_lane_counters(l);
    gateway.compare_journal();
    gateway.report_statistics(false);
}
TestRegistration session_valid_test("session_valid_core_reset", "short", session_valid_core_reset);

}  // namespace
