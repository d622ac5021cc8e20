// Directed scenarios: fate after a transmit reset, table leaks, codes, feed checks, status reads
#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>

#include "common.h"

namespace {

void one_order(GatewayBench& gateway, int lane, const refmodel::Order& order, const std::string& label,
               const TrafficOptions& base = {}) {
    TrafficOptions options = base;
    options.label = label;
    gateway.send_order_frame(lane, gateway.client_segment(lane, 0, refmodel::make_order(order)), options);
}

void one_return(GatewayBench& gateway, int lane, const std::vector<uint8_t>& message, const std::string& label,
                const TrafficOptions& base = {}) {
    TrafficOptions options = base;
    options.label = label;
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, message), options);
}

// Fields of a drained journal record, bit 127 in byte 0
struct RecordFields {
    int kind;
    int lane;
    int code;
    uint32_t account;
};

RecordFields fields_of(const std::array<uint8_t, 16>& r) {
    RecordFields f;
    f.kind = r[4] >> 4;
    f.lane = (r[4] >> 2) & 3;
    f.code = (r[5] >> 1) & 0x1F;
    f.account = (static_cast<uint32_t>(r[5] & 1) << 10) | (static_cast<uint32_t>(r[6]) << 2) | (r[7] >> 6);
    return f;
}

// tx_clk resets just after an order has left, and in mid-frame. The core cannot tell a frame
// that left from one that was cut, so the charge must stay until the venue answers. The outcome
// is written before the last byte leaves and crosses once written, so the first part holds on
// b299e4b and only the reset in mid-frame shows the difference.
void transmit_reset(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    if (!bench.kernel.pins().observe_enabled)
        bench.fail("no playout tap in this build, the reset cannot be placed");
    const int lane = 0;
    OrderSource source(gateway, lane, 0x7E5E7000ull);

    // Watch the playout's outcome write of the lane and place the reset after it
    bool armed = false;
    bool previous = false;
    uint64_t delay = 0;
    uint64_t reset_at = 0;
    bench.kernel.add_monitor([&] {
        bool now = (bench.kernel.pins().observe_outcome_write & (1u << lane)) != 0;
        if (armed && now && !previous) {
            armed = false;
            reset_at = bench.kernel.now() + delay;
            bench.kernel.at(reset_at, [&] {
                bench.kernel.pins().tb_tx_reset = 1;
                gateway.model.transmit_reset(gateway.model_ns());
            });
            bench.kernel.at(reset_at + from_ns(1000), [&] { bench.kernel.pins().tb_tx_reset = 0; });
        }
        previous = now;
    });

    // One order per reset, the reset later after each outcome write
    const double delays_ns[] = {14.5, 15.0, 15.5, 16.0, 16.5, 17.0, 18.0, 22.0};
    int attempt = 0;
    for (double delay_ns : delays_ns) {
        refmodel::Order order = source.valid(static_cast<uint32_t>(attempt));
        delay = from_ns(delay_ns);
        reset_at = 0;
        armed = true;
        char label[80];
        std::snprintf(label, sizeof label, "order before a transmit reset %.1f ns after its outcome write", delay_ns);
        one_order(gateway, lane, order, label);
        bench.kernel.run_until([&] { return reset_at != 0 && bench.kernel.now() > reset_at + from_ns(4000); },
                               from_ns(100000), "transmit reset");
        gateway.wait_traffic(100000, "order before the reset");
        bench.note("reset %.1f ns after the outcome write of token 0x%llX", delay_ns,
                   static_cast<unsigned long long>(order.token));

        // Still charged, then filled by the venue
        gateway.compare_credit(order.account);
        one_return(gateway, lane, refmodel::make_executed(order.token, order.quantity, order.price, 0, 100 + attempt),
                   "fill of the order the reset met");
        gateway.wait_traffic(100000, "fill after the reset");
        gateway.compare_credit(order.account);
        ++attempt;
    }
    gateway.compare(address::lane(lane, 0x016), "COUNT_UNEXPECTED after the fills");

    // A reset in mid-frame: the core cannot tell the cut frame from one that left, so its charge
    // stays until the venue rejects the client's cancel of the token
    refmodel::Order cut = source.valid(static_cast<uint32_t>(attempt));
    uint64_t start = bench.kernel.now() + from_ns(2000);
    TrafficOptions options;
    options.not_before = start;
    options.allow_fault_stomp = true;
    options.allow_missing = true;
    std::vector<uint8_t> cut_expected;
    options.on_model = [&](const refmodel::OutFrame& out) { cut_expected = out.bytes; };
    one_order(gateway, lane, cut, "order cut by a transmit reset", options);

    // The cut frame ends early, with or without TX_ER, and what left must be its head
    std::function<void(const ReceivedFrame&)> compare_frame = bench.venue[lane]->on_frame;
    bool cut_seen = false;
    bench.venue[lane]->on_frame = [&](const ReceivedFrame& frame) {
        cut_seen = true;
        size_t head = std::min(frame.bytes.size(), cut_expected.size());
        if (frame.tx_error)
            head = std::min(head, frame.error_from);
        bool prefix = std::equal(frame.bytes.begin(), frame.bytes.begin() + static_cast<long>(head),
                                 cut_expected.begin());
        bench.check((frame.tx_error || frame.bytes.size() < cut_expected.size()) && prefix,
                    "venue%d: frame met by the reset left %zu of %zu bytes, TX_ER %d, head %s", lane,
                    frame.bytes.size(), cut_expected.size(), frame.tx_error, prefix ? "matches" : "differs");
        gateway.expected_orders[lane].clear();
    };

    // Assert the reset just after a tx_clk edge, where the output cells change anyway
    uint64_t middle = start + from_ns(568.0 + 400.0);
    bool clock_before = false;
    bool cut_armed = true;
    bench.kernel.add_monitor([&] {
        bool clock = bench.kernel.pins().observe_tx_clk != 0;
        if (cut_armed && clock && !clock_before && bench.kernel.now() >= middle) {
            cut_armed = false;
            uint64_t at = bench.kernel.now() + from_ns(0.3);
            bench.kernel.at(at, [&] {
                bench.kernel.pins().tb_tx_reset = 1;
                gateway.model.transmit_reset(gateway.model_ns());
            });
            bench.kernel.at(at + from_ns(1000), [&] { bench.kernel.pins().tb_tx_reset = 0; });
        }
        clock_before = clock;
    });
    gateway.wait_traffic(100000, "order cut by the reset");
    bench.kernel.run_for(from_ns(4000));
    bench.check(!cut_armed, "the reset in mid-frame was never asserted");
    bench.check(cut_seen, "no frame left for the order the reset met");
    bench.venue[lane]->on_frame = compare_frame;
    gateway.compare_credit(cut.account);
    options = TrafficOptions();
    options.label = "cancel of the cut order";
    gateway.send_order_frame(lane, gateway.client_segment(lane, 0, refmodel::make_cancel(cut.token, cut.account, 1)),
                             options);
    gateway.wait_traffic(100000, "cancel");
    one_return(gateway, lane, refmodel::make_rejected(cut.token, 3), "reject of the cancel");
    gateway.wait_traffic(100000, "reject of the cancel");
    gateway.compare_credit(cut.account);

    // A reset must not add to the transmit counts; the cut frame may be counted or not
    gateway.sync();
    for (int l = 0; l < 4; ++l)
        gateway.compare_lane_counters(l);
    for (int p = 0; p < 9; ++p) {
        gateway.compare(address::port(p, 1), "PORT_FRAMES");
        gateway.compare(address::port(p, 2), "PORT_FCS_ERRORS");
        if (p == 8)
            continue;
        for (uint16_t c = 3; c <= 4; ++c) {
            uint32_t device = gateway.read(address::port(p, c));
            uint32_t model = gateway.model.read_register(address::port(p, c));
            bench.check(device <= model && device + 1 >= model, "port %d %s reads %u, model %u (one less allowed)", p,
                        c == 3 ? "PORT_TX_FRAMES" : "PORT_TX_STOMPED", device, model);
        }
    }
    for (uint32_t a = 0; a < 16; ++a)
        gateway.compare_credit(a);
    gateway.compare_journal();
    gateway.report_statistics(false);
}
TestRegistration transmit_reset_test("transmit_reset_fate", "short", transmit_reset);

// A retransmitted order whose lookup counts a duplicate on a live entry, while the venue's
// cancel of that entry arrives before the retransmission's commit. The entry must end free.
void open_order_leak(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 2;
    uint32_t key0 = gateway.model.read_register(address::lane(lane, address::lane_hash_key0));
    uint32_t key1 = gateway.model.read_register(address::lane(lane, address::lane_hash_key1));

    // Tokens that share one pair of candidate sets, so that eight kept entries refuse a ninth
    const int pairs = 8;
    std::vector<uint64_t> tokens;
    uint64_t first = 0x1EA4000000000001ull;
    refmodel::HashResult pair = refmodel::open_order_hash(first, 0, key0, key1);
    for (uint64_t t = first; tokens.size() < pairs + 1 && t < first + 400000000ull; ++t) {
        refmodel::HashResult h = refmodel::open_order_hash(t, 0, key0, key1);
        if ((h.set_a == pair.set_a && h.set_b == pair.set_b) || (h.set_a == pair.set_b && h.set_b == pair.set_a))
            tokens.push_back(t);
    }
    if (tokens.size() < pairs + 1)
        bench.fail("found only %zu tokens for sets %d and %d", tokens.size(), pair.set_a, pair.set_b);
    bench.note("sets %d and %d: %zu tokens", pair.set_a, pair.set_b, tokens.size());

    // Start the cancel 110 ns ahead of the retransmission. On b299e4b a cancel reached the table
    // 1.10 to 1.24 us after its frame started, and a retransmission's lookup 0.94 us after its own,
    // with the commit 0.24 us later, so the cancel falls between the two.
    const double cancel_lead_ns = 110.0;
    OrderSource source(gateway, lane);
    for (int k = 0; k < pairs; ++k) {
        refmodel::Order order = source.valid(static_cast<uint32_t>(k));
        order.token = tokens[static_cast<size_t>(k)];
        std::string name = "token " + std::to_string(k + 1);

        // The order passes and its entry is live
        SessionEnds& ends = gateway.session[lane][0];
        uint32_t sequence = ends.client_next;
        one_order(gateway, lane, order, name + ": order");
        gateway.wait_traffic(100000, "order");

        // Its segment again, and the venue's cancel just ahead of it
        std::vector<uint8_t> again = refmodel::make_order(order);
        ends.client_next = sequence;
        std::vector<uint8_t> resend = gateway.client_segment(lane, 0, again, false);
        ends.client_next = sequence + static_cast<uint32_t>(again.size());
        uint64_t start = bench.kernel.now() + from_ns(3000);
        TrafficOptions options;
        options.not_before = start;
        options.label = name + ": retransmission";
        gateway.send_order_frame(lane, resend, options);
        options.not_before = start - from_ns(cancel_lead_ns);
        one_return(gateway, lane, refmodel::make_cancelled(order.token, order.quantity, 0), name + ": cancel",
                   options);
        gateway.wait_traffic(100000, "retransmission and cancel");
    }

    // Every entry is free again: a ninth token of the pair and seven of the tokens reused must pass
    refmodel::Order last = source.valid(static_cast<uint32_t>(pairs));
    last.token = tokens[pairs];
    one_order(gateway, lane, last, "ninth token of the same sets");
    gateway.wait_traffic(100000, "ninth token");
    gateway.compare(address::lane(lane, 0x017), "COUNT_REFUSED after the cancels");
    for (size_t k = 0; k < 7; ++k) {
        refmodel::Order reuse = source.valid(static_cast<uint32_t>(k));
        reuse.token = tokens[k];
        one_order(gateway, lane, reuse, "token " + std::to_string(k + 1) + " reused");
    }
    gateway.wait_traffic(200000, "reused tokens");
    standard_finish(gateway, false);
}
TestRegistration open_order_leak_test("open_order_leak", "short", open_order_leak);

// An order on an account whose stored word has a double error is refused with code 1
void locked_account(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 2;
    const uint32_t account = 9;
    Vtb_top& pins = bench.kernel.pins();
    if (!pins.observe_enabled)
        bench.fail("no testbench taps in this build, the credit record cannot be corrupted");
    pins.tb_credit_account = account;
    pins.tb_credit_corrupt = 1;
    bench.kernel.run_for(from_ns(50));
    pins.tb_credit_corrupt = 0;
    gateway.model.credit_lock(account);

    OrderSource source(gateway, lane, 0x10CC0000ull);
    for (int n = 0; n < 2; ++n) {
        refmodel::Order order = source.valid(static_cast<uint32_t>(n));
        order.account = account;
        one_order(gateway, lane, order, n == 0 ? "order that meets the double error" : "order on the locked account");
        gateway.wait_traffic(100000, "order on a locked account");
    }
    refmodel::Order other = source.valid(2);
    one_order(gateway, lane, other, "order on another account");
    gateway.wait_traffic(100000, "order on another account");

    // STATUS and CREDIT_ALARM report the error, which the model does not hold, so compare the rest
    gateway.sync();
    for (int l = 0; l < 4; ++l)
        gateway.compare_lane_counters(l);
    for (uint32_t a = 0; a < 16; ++a)
        gateway.compare_credit(a);
    gateway.compare_journal();
    gateway.report_statistics(false);
}
TestRegistration locked_account_test("locked_account_code", "short", locked_account);

// An account with a limit of 0 refuses an order of zero notional
void closed_account(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 1;
    gateway.set_credit(5, 0);
    gateway.set_credit(6, 1000);
    OrderSource source(gateway, lane, 0xC105ED00ull);
    refmodel::Order closed = source.valid(0);
    closed.account = 5;
    closed.price = 0;
    one_order(gateway, lane, closed, "zero notional on an account with limit 0");
    refmodel::Order open = source.valid(1);
    open.account = 6;
    open.price = 0;
    one_order(gateway, lane, open, "zero notional on an account with limit 1000");
    gateway.wait_traffic(100000, "zero notional orders");
    standard_finish(gateway, false);
}
TestRegistration closed_account_test("zero_notional_limit_zero", "short", closed_account);

// Orders that fail the credit check while the ring refuses reservations keep code 11.
// The drain is started and stopped while they stream, so that some are refused at their
// check and find room again by the time their record arrives.
void journal_refusal_code(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const uint32_t failing[4] = {3, 7, 11, 15};
    for (uint32_t account : failing)
        gateway.set_credit(account, 1);
    uint64_t limit = bench.kernel.now() + from_ns(400000);
    while (bench.host->journal_records < gateway.model.journal().size() || gateway.read(address::journal_fill) != 0) {
        if (bench.kernel.now() > limit)
            bench.fail("configuration records not drained");
        bench.kernel.run_for(from_ns(2000));
    }
    gateway.write_device_only(address::journal_control, 0);
    gateway.sync();

    // Fill the ring to its last reservation
    std::vector<OrderSource> sources;
    for (int lane = 0; lane < 4; ++lane)
        sources.emplace_back(gateway, lane, 0xF0000000ull + 0x1000000ull * static_cast<uint64_t>(lane));
    int count = (1 << address::journal_ring_log2) - 16 + 1;
    for (int lane = 0; count > 0; lane = (lane + 1) % 4) {
        int here = std::min(count, 27);
        TrafficOptions options;
        options.label = "order that fills the ring";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, sources[static_cast<size_t>(lane)].messages(here)),
                                 options);
        count -= here;
    }
    gateway.wait_traffic(600000, "orders that fill the ring");
    uint32_t refused_before = gateway.read(address::journal_refused);
    uint32_t lost_before = gateway.read(address::journal_lost);
    bench.note("ring filled: JOURNAL_FILL %u, JOURNAL_REFUSED %u", gateway.read(address::journal_fill), refused_before);

    // Credit-failing orders on every lane while the drain runs in short bursts
    size_t journal_mark = bench.host->journal_records;
    for (int segment = 0; segment < 6; ++segment) {
        for (int lane = 0; lane < 4; ++lane) {
            std::vector<uint8_t> payload;
            for (int k = 0; k < 27; ++k) {
                refmodel::Order o = sources[static_cast<size_t>(lane)].valid(static_cast<uint32_t>(k));
                o.account = failing[lane];
                append(payload, refmodel::make_order(o));
            }
            TrafficOptions options;
            options.gap = 12;
            options.label = "credit-failing order";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
        }
    }
    for (int burst = 0; burst < 12; ++burst) {
        bench.kernel.run_for(from_ns(4000));
        gateway.write_device_only(address::journal_control, 1);
        bench.kernel.run_for(from_ns(1500 + 250 * burst));
        gateway.write_device_only(address::journal_control, 0);
        bench.note("drain burst %d: JOURNAL_FILL %u, JOURNAL_REFUSED %u, JOURNAL_LOST %u", burst,
                   gateway.read(address::journal_fill), gateway.read(address::journal_refused),
                   gateway.read(address::journal_lost));
    }
    gateway.wait_traffic(600000, "credit-failing orders");
    gateway.write_device_only(address::journal_control, 1);
    gateway.sync();
    uint64_t quiet = bench.kernel.now() + from_ns(400000);
    while (gateway.read(address::journal_fill) != 0 && bench.kernel.now() < quiet)
        bench.kernel.run_for(from_ns(5000));
    bench.kernel.run_for(from_ns(5000));

    uint32_t refused = gateway.read(address::journal_refused) - refused_before;
    uint32_t lost = gateway.read(address::journal_lost) - lost_before;
    bench.note("credit-failing orders: %u reservations refused, %u records lost", refused, lost);
    bench.check(refused > 0, "no reservation was refused, the ring never filled");
    bench.check(refused > lost, "every refused order lost its record (%u refused, %u lost), so no refused order "
                "was journaled and the case was not reached", refused, lost);

    // Every journaled record of those orders carries the credit code
    size_t index = 0;
    int checked = 0;
    std::map<int, int> codes;
    for (const JournalPacket& packet : bench.host->journal)
        for (const auto& r : packet.records) {
            if (index++ < journal_mark)
                continue;
            RecordFields f = fields_of(r);
            if (f.kind != 0 || f.account != failing[f.lane])
                continue;
            ++checked;
            ++codes[f.code];
        }
    for (const auto& [code, n] : codes)
        bench.note("  %d records with code %d", n, code);
    bench.check(checked > 0, "no record of a credit-failing order was drained");
    bench.check(codes.size() == 1 && codes.count(11) == 1,
                "records of orders that fail the credit check carry codes other than 11");
    for (uint32_t account : failing)
        gateway.compare_credit(account);
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    gateway.report_statistics(false);
}
TestRegistration journal_refusal_test("journal_refusal_code", "short", journal_refusal_code);

// UDP checksum of a feed frame made without one
void set_udp_checksum(std::vector<uint8_t>& bytes, uint16_t flip) {
    const size_t ip = 14;
    const size_t udp = ip + 20;
    size_t length = static_cast<size_t>(bytes[udp + 4] << 8 | bytes[udp + 5]);
    uint8_t pseudo[12] = {bytes[ip + 12], bytes[ip + 13], bytes[ip + 14], bytes[ip + 15],
                          bytes[ip + 16], bytes[ip + 17], bytes[ip + 18], bytes[ip + 19],
                          0, 17, static_cast<uint8_t>(length >> 8), static_cast<uint8_t>(length)};
    uint16_t sum = refmodel::ones_add(refmodel::ones_sum(pseudo, 12, 0), refmodel::ones_sum(&bytes[udp], length, 0));
    uint16_t check = static_cast<uint16_t>(~sum ^ flip);
    bytes[udp + 6] = static_cast<uint8_t>(check >> 8);
    bytes[udp + 7] = static_cast<uint8_t>(check);
    refmodel::refresh_fcs(bytes);
}

uint32_t host_bid(GatewayBench& gateway, uint32_t instrument) {
    gateway.write(address::inst_index, instrument);
    gateway.write(address::inst_command, 2);
    uint64_t limit = gateway.bench.kernel.now() + from_ns(20000);
    while (gateway.read(address::inst_status) & 1)
        if (gateway.bench.kernel.now() > limit)
            gateway.bench.fail("INST_STATUS stays busy on a read");
    return gateway.read(address::inst_read_bid);
}

// A fragment and a datagram with a wrong UDP checksum change no quote and are counted
void feed_checks(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    TrafficOptions options;

    // A good checksum is taken
    std::vector<uint8_t> good = gateway.feed_datagram({{5, 30000, 30010}});
    set_udp_checksum(good, 0);
    gateway.send_feed_frame(good, options);

    // First fragment, wrong UDP checksum, and a later fragment
    std::vector<uint8_t> fragment = gateway.feed_datagram({{3, 40000, 40010}});
    fragment[14 + 6] = 0x20;
    fragment[14 + 10] = 0;
    fragment[14 + 11] = 0;
    uint16_t header = static_cast<uint16_t>(~refmodel::ones_sum(&fragment[14], 20, 0));
    fragment[14 + 10] = static_cast<uint8_t>(header >> 8);
    fragment[14 + 11] = static_cast<uint8_t>(header);
    refmodel::refresh_fcs(fragment);
    gateway.send_feed_frame(fragment, options);
    std::vector<uint8_t> wrong = gateway.feed_datagram({{4, 50000, 50010}});
    set_udp_checksum(wrong, 0x0100);
    gateway.send_feed_frame(wrong, options);
    std::vector<uint8_t> later = gateway.feed_datagram({{6, 60000, 60010}});
    later[14 + 6] = 0x00;
    later[14 + 7] = 0x03;
    later[14 + 10] = 0;
    later[14 + 11] = 0;
    header = static_cast<uint16_t>(~refmodel::ones_sum(&later[14], 20, 0));
    later[14 + 10] = static_cast<uint8_t>(header >> 8);
    later[14 + 11] = static_cast<uint8_t>(header);
    refmodel::refresh_fcs(later);
    gateway.send_feed_frame(later, options);
    gateway.wait_traffic(200000, "feed frames");
    gateway.sync();

    gateway.compare(address::feed_dropped, "FEED_DROPPED after a fragment and a wrong UDP checksum");
    for (uint32_t instrument : {3u, 4u, 5u, 6u}) {
        uint32_t bid = host_bid(gateway, instrument);
        bench.check(bid == gateway.model.instrument(instrument).bid, "instrument %u bid %u, model %u", instrument, bid,
                    gateway.model.instrument(instrument).bid);
    }

    // Orders against the quotes the model holds
    gateway.clear_feed_stale();
    gateway.sync();
    OrderSource source(gateway, 3);
    for (uint32_t instrument : {3u, 4u, 6u}) {
        refmodel::Order o = source.valid(instrument);
        o.instrument = instrument;
        o.side = 2;
        o.price = standard_bid(instrument);
        one_order(gateway, 3, o, "sell at the bid before the dropped frames");
    }
    gateway.wait_traffic(100000, "orders after the feed frames");
    standard_finish(gateway, false);
}
TestRegistration feed_checks_test("feed_checks", "short", feed_checks);

// Session word 7 through the bridge: return sequence known from a SYN, return path unframed
void session_status(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 1;
    const int index = 4;
    SessionEnds& ends = gateway.session[lane][index];
    uint16_t base = static_cast<uint16_t>(address::lane_session + 8 * index);
    // Bit 0 follows a host write only from the next frame start of the lane, so compare bits 2:1
    auto word7 = [&](const char* name) {
        gateway.compare_masked(address::lane(lane, static_cast<uint16_t>(base + 7)), 0x6, name);
    };

    // Session valid with only the client sequence loaded
    std::array<uint32_t, 7> words = refmodel::session_words(ends.client_ip, ends.venue_ip, ends.client_port,
                                                            ends.venue_port, true, ends.client_next, ends.venue_next,
                                                            0, 0);
    for (int word : {0, 1, 2, 3, 4, 6})
        gateway.write(address::lane(lane, static_cast<uint16_t>(base + word)), words[static_cast<size_t>(word)]);
    gateway.sync();
    word7("session word 7, return sequence not loaded");

    // A SYN from the venue gives the return sequence
    refmodel::TcpFrameSpec syn;
    syn.destination = {{0x02, 0, 0, 0, 0, 0x01}};
    syn.source = {{0x02, 0, 0, 0, 0, 0x02}};
    syn.source_ip = ends.venue_ip;
    syn.destination_ip = ends.client_ip;
    syn.source_port = ends.venue_port;
    syn.destination_port = ends.client_port;
    syn.sequence = ends.venue_next - 1;
    syn.acknowledgement = ends.client_next;
    syn.flags = 0x12;
    TrafficOptions options;
    options.label = "venue SYN";
    gateway.send_venue_frame(lane, refmodel::make_tcp_frame(syn), options);
    gateway.wait_traffic(100000, "venue SYN");
    gateway.sync();
    word7("session word 7 after the venue SYN");

    // A message of unknown type loses the return framing
    options.label = "venue heartbeat";
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, index, refmodel::make_heartbeat(7, true)), options);
    std::vector<uint8_t> unknown = refmodel::make_heartbeat(8, true);
    unknown[3] = 0x9F;
    options.label = "venue message of unknown type";
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, index, unknown), options);
    gateway.wait_traffic(100000, "venue messages");
    gateway.sync();
    word7("session word 7 after a message of unknown type");

    // Writing word 5 frames the return path again
    gateway.write(address::lane(lane, static_cast<uint16_t>(base + 5)), ends.venue_next);
    gateway.sync();
    word7("session word 7 after word 5 is written");
    for (int s = 0; s < 2; ++s)
        gateway.compare_masked(address::lane(lane, static_cast<uint16_t>(address::lane_session + 8 * s + 7)), 0x6,
                               "session word 7 of a standard session");
    standard_finish(gateway, false);
}
TestRegistration session_status_test("session_status", "short", session_status);

// Port counters read while frames arrive back to back on every port
void port_counters_burst(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    int frames = long_run() ? 400 : 120;
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane, 0xB0000000ull + 0x1000000ull * static_cast<uint64_t>(lane));
        for (int n = 0; n < frames; ++n) {
            TrafficOptions options;
            options.label = "back-to-back order";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
            options.label = "back-to-back return";
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(n, true)), options);
        }
    }
    for (int n = 0; n < frames / 4; ++n) {
        TrafficOptions options;
        options.gap = 12;
        gateway.send_feed_frame(gateway.feed_datagram({{static_cast<uint32_t>(n % 16), standard_bid(n % 16),
                                                        standard_ask(n % 16)}}), options);
    }

    // Each read lies between the model's count when it was sent and when it was answered,
    // less the frames still between the pins and the counter
    static const char* names[] = {"PORT_FRAMES", "PORT_FCS_ERRORS", "PORT_TX_FRAMES", "PORT_TX_STOMPED"};
    const uint32_t in_flight = 3;
    int reads = 0;
    while (gateway.traffic_pending() && reads < 2000) {
        for (int p = 0; p < 9; ++p) {
            for (uint16_t c = 1; c <= 4; ++c) {
                if (p == 8 && c >= 3)
                    continue;
                uint16_t at = address::port(p, c);
                uint32_t before = gateway.model.read_register(at);
                uint32_t value = gateway.read(at);
                uint32_t after = gateway.model.read_register(at);
                ++reads;
                bench.check(value + in_flight >= before && value <= after,
                            "port %d %s reads %u during the burst, model %u to %u", p, names[c - 1], value, before,
                            after);
            }
        }
    }
    bench.note("%d port counter reads during the burst", reads);
    bench.check(reads >= 100, "only %d port counter reads during the burst", reads);
    gateway.wait_traffic(400000, "back-to-back frames");
    standard_finish(gateway, false);
}
TestRegistration port_counters_test("port_counters_burst", "short", port_counters_burst);

}  // namespace
