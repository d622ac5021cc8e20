// Journal scenarios: records drained over the bridge, refusals with a full ring
#include <algorithm>
#include <set>

#include "common.h"

namespace {

void one_frame(GatewayBench& gateway, int lane, int session, const std::vector<uint8_t>& payload,
               const std::string& label, bool advance = true) {
    TrafficOptions options;
    options.gap = 24;
    options.label = label;
    gateway.send_order_frame(lane, gateway.client_segment(lane, session, payload, advance), options);
}

void one_return(GatewayBench& gateway, int lane, int session, const std::vector<uint8_t>& message,
                const std::string& label) {
    TrafficOptions options;
    options.label = label;
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, session, message), options);
}

// Wait until the host holds every record the model expects and the ring is empty
void wait_drained(GatewayBench& gateway, size_t records, const char* what) {
    Bench& bench = gateway.bench;
    uint64_t limit = bench.kernel.now() + from_ns(400000);
    while (bench.host->journal_records < records || gateway.read(address::journal_fill) != 0) {
        if (bench.kernel.now() > limit)
            bench.fail("%s: %llu records drained, %zu expected, JOURNAL_FILL %u", what,
                       static_cast<unsigned long long>(bench.host->journal_records), records,
                       gateway.read(address::journal_fill));
        bench.kernel.run_for(from_ns(2000));
    }
}

// Every kind of record on every lane and both sessions, drained while the host reads registers
void journal_drain(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        for (int session = 0; session < 2; ++session) {
            OrderSource source(gateway, lane, 0x4A000000ull + 0x100000ull * static_cast<uint64_t>(lane * 2 + session));
            refmodel::Order filled = source.valid(static_cast<uint32_t>(session));
            refmodel::Order cancelled = source.valid(static_cast<uint32_t>(session + 1));
            refmodel::Order failing = source.valid(static_cast<uint32_t>(session + 2));
            failing.side = 3;
            refmodel::Order restricted = source.valid(static_cast<uint32_t>(session + 3));
            restricted.instrument = 9000 + static_cast<uint32_t>(lane);
            std::vector<uint8_t> payload;
            append(payload, refmodel::make_order(filled));
            append(payload, refmodel::make_order(cancelled));
            append(payload, refmodel::make_order(failing));
            append(payload, refmodel::make_order(restricted));
            one_frame(gateway, lane, session, payload, "four orders, two failing");
            one_frame(gateway, lane, session, refmodel::make_order(filled), "duplicate of a live token");
            gateway.wait_traffic(100000, "orders");

            one_return(gateway, lane, session, refmodel::make_accepted(filled.token, 1, 1), "acknowledgement");
            one_return(gateway, lane, session, refmodel::make_rejected(filled.token, 7), "reject of the duplicate");
            one_return(gateway, lane, session,
                       refmodel::make_executed(filled.token, filled.quantity / 2, filled.price - 1,
                                               filled.quantity - filled.quantity / 2, 1),
                       "partial fill");
            one_return(gateway, lane, session, refmodel::make_cancelled(cancelled.token, cancelled.quantity, 0),
                       "cancel");
            one_return(gateway, lane, session, refmodel::make_executed(0x7777ull, 5, 100, 0, 2),
                       "fill that meets no entry");
            gateway.wait_traffic(100000, "execution reports");
        }
    }

    // Undo: a segment of three orders with a bad FCS on lane 2
    OrderSource source(gateway, 2, 0x4AF00000ull);
    std::vector<uint8_t> bad = gateway.client_segment(2, 1, source.messages(3), false);
    bad[bad.size() - 3] ^= 0x10;
    TrafficOptions options;
    options.label = "three orders with a bad FCS";
    gateway.send_order_frame(2, bad, options);
    gateway.wait_traffic(100000, "bad FCS frame");

    // Host records: a limit change and a lock clear
    gateway.write(address::credit_account, 5);
    gateway.write(address::credit_limit, 12345);
    gateway.write(address::credit_command, 2);
    gateway.sync();
    gateway.write(address::credit_command, 3);
    gateway.sync();

    // Drain with register reads in between, then compare every stream with the model
    for (int i = 0; i < 20; ++i)
        (void)gateway.read(address::time);
    wait_drained(gateway, gateway.model.journal().size(), "journal drain");

    std::set<int> kinds, codes, lanes_sessions;
    for (const JournalPacket& packet : bench.host->journal)
        for (const auto& r : packet.records) {
            int kind = r[4] >> 4;
            kinds.insert(kind);
            if (kind == 0) {
                codes.insert((r[5] >> 1) & 0x1F);
                lanes_sessions.insert(((r[4] >> 2) & 3) * 16 + (((r[4] & 3) << 2) | (r[5] >> 6)));
            }
        }
    bench.check(kinds.size() == 6, "journal: %zu of the 6 record kinds drained", kinds.size());
    bench.check(lanes_sessions.size() == 8, "journal: orders of %zu of the 8 lane and session pairs drained",
                lanes_sessions.size());
    bench.check(codes.count(0) && codes.count(2) && codes.count(6) && codes.count(9),
                "journal: order codes 0, 2, 6 and 9 not all drained");
    uint32_t lost = gateway.read(address::journal_lost);
    uint32_t refused = gateway.read(address::journal_refused);
    bench.check(lost == 0 && refused == 0, "JOURNAL_LOST %u and JOURNAL_REFUSED %u, expected 0", lost, refused);
    standard_finish(gateway, false);
}
TestRegistration journal_drain_test("journal_drain", "short", journal_drain);

// Orders sent on all lanes in segments of up to 27
void send_orders(GatewayBench& gateway, std::vector<OrderSource>& sources, int count, const char* label) {
    int lane = 0;
    while (count > 0) {
        int here = std::min(count, 27);
        std::vector<uint8_t> payload = sources[static_cast<size_t>(lane)].messages(here);
        TrafficOptions options;
        options.label = label;
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
        count -= here;
        lane = (lane + 1) % 4;
    }
    gateway.wait_traffic(600000, label);
}

// A full ring refuses reservations, so orders are neutered with code 15 (DR-07)
void journal_full(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    std::vector<OrderSource> sources;
    for (int lane = 0; lane < 4; ++lane)
        sources.emplace_back(gateway, lane);

    // Stop the drain once the ring is empty
    wait_drained(gateway, gateway.model.journal().size(), "records of the configuration");
    gateway.write_device_only(address::journal_control, 0);
    gateway.sync();

    // Fill the ring to its last reservation: ring size less the 16-record margin, plus one
    const int room = (1 << address::journal_ring_log2) - 16 + 1;
    send_orders(gateway, sources, room, "orders that fill the ring");
    uint32_t fill = gateway.read(address::journal_fill);
    uint32_t refused = gateway.read(address::journal_refused);
    bench.check(fill == static_cast<uint32_t>(room) && refused == 0,
                "full ring: JOURNAL_FILL %u and JOURNAL_REFUSED %u, expected %d and 0", fill, refused, room);

    // Every order is now neutered with code 15 and its record is lost for want of room
    gateway.model.set_journal_full(true);
    send_orders(gateway, sources, 40, "orders refused a reservation");
    refused = gateway.read(address::journal_refused);
    uint32_t lost = gateway.read(address::journal_lost);
    bench.check(refused == 40 && lost == 40, "after refusals: JOURNAL_REFUSED %u and JOURNAL_LOST %u, expected 40",
                refused, lost);
    size_t journal_codes = 0;
    for (const refmodel::JournalRecord& r : gateway.model.journal())
        journal_codes += r.kind == refmodel::JournalKind::order && r.code == 15;
    bench.check(journal_codes == 40, "the model neutered %zu orders with code 15, expected 40", journal_codes);

    // Drain again, and orders pass
    gateway.model.set_journal_full(false);
    gateway.write_device_only(address::journal_control, 1);
    gateway.journal_refusals_dropped = true;
    size_t expected = 0;
    for (const refmodel::JournalRecord& r : gateway.model.journal())
        if (!(r.kind == refmodel::JournalKind::order && r.code == 15))
            ++expected;
    wait_drained(gateway, expected, "full ring");
    send_orders(gateway, sources, 30, "orders after the drain");
    standard_finish(gateway, false);
}
TestRegistration journal_full_test("journal_full", "short", journal_full);

}  // namespace
