// Close frame spacing, fills under load and execution records
#include <algorithm>
#include <cstdio>
#include <random>

#include "common.h"

namespace {

// Drained journal records of one kind on one lane, optionally of one check code
size_t drained_records(Bench& bench, int kind, int lane, int code = -1) {
    size_t count = 0;
    for (const JournalPacket& packet : bench.host->journal)
        for (const auto& record : packet.records) {
            int record_kind = record[4] >> 4;
            int record_lane = (record[4] >> 2) & 3;
            int record_code = (record[5] >> 1) & 0x1F;
            if (record_kind == kind && record_lane == lane && (code < 0 || record_code == code))
                ++count;
        }
    return count;
}

// Wait until the model's records are all drained and the ring is empty
void wait_journal(GatewayBench& gateway, const char* what) {
    Bench& bench = gateway.bench;
    size_t records = gateway.model.journal().size();
    uint64_t limit = bench.kernel.now() + from_ns(150000);
    while (bench.host->journal_records < records || gateway.read(address::journal_fill) != 0) {
        if (bench.kernel.now() > limit) {
            bench.check(false, "%s: %llu records drained, model %zu, JOURNAL_FILL %u", what,
                        static_cast<unsigned long long>(bench.host->journal_records), records,
                        gateway.read(address::journal_fill));
            return;
        }
        bench.kernel.run_for(from_ns(2000));
    }
}

// Wait for the queued frames, and report frames that never left instead of stopping
void settle(GatewayBench& gateway, uint64_t timeout_ns, const char* what) {
    Bench& bench = gateway.bench;
    uint64_t limit = bench.kernel.now() + from_ns(static_cast<double>(timeout_ns));
    while (gateway.traffic_pending() && bench.kernel.now() < limit)
        bench.kernel.run_for(from_ns(2000));
    for (int lane = 0; lane < 4; ++lane) {
        if (!gateway.expected_orders[lane].empty()) {
            bench.check(false, "%s: lane %d: %zu order-path frames never left the venue port, first [%s]", what,
                        lane, gateway.expected_orders[lane].size(),
                        gateway.expected_orders[lane].front().label.c_str());
            gateway.expected_orders[lane].clear();
        }
    }
    gateway.wait_traffic(100000, what);
}

uint32_t lane_counter(GatewayBench& gateway, int lane, uint16_t offset) {
    return gateway.read(address::lane(lane, offset));
}

constexpr uint16_t count_neutered = 0x012;
constexpr uint16_t count_stomped = 0x014;
constexpr uint16_t count_unexpected = 0x016;
constexpr uint16_t count_refused = 0x017;

// Back-to-back order frames with a one-byte preamble and an 8-byte gap after some or all of them.
// The least legal input spacing leaves a gap of 1 or 2 byte times on the venue port, depending on
// how the start-of-frame synchronizer rounds, and every frame must still leave whole at L. The
// receive clocks of lanes 0, 2 and 3 run fast enough for the rounding to turn at least once in the
// run of short frames, and lane 1 runs slow.
void short_preamble_spacing(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);

    // Every 30th frame short, then a run of short frames long enough for the rounding to turn
    const int sparse = 150;
    const int run = 120;
    uint64_t received_before[4];
    for (int lane = 0; lane < 4; ++lane) {
        received_before[lane] = bench.venue[lane]->frames_received;
        OrderSource source(gateway, lane);
        for (int n = 0; n < sparse + run; ++n) {
            refmodel::Order order = source.valid(static_cast<uint32_t>(n));
            std::vector<uint8_t> frame = gateway.client_segment(lane, 0, refmodel::make_order(order));
            if (frame.size() != 112)
                bench.fail("order frame is %zu bytes, expected 112", frame.size());
            TrafficOptions options;
            bool short_spacing = n >= sparse || n % 30 == 29;
            if (short_spacing) {
                options.preamble = 1;
                options.gap = 8;
            }
            char label[64];
            std::snprintf(label, sizeof label, "order %d%s", n,
                          short_spacing ? ", one-byte preamble and 8-byte gap" : "");
            options.label = label;
            gateway.send_order_frame(lane, frame, options);
        }
    }
    bench.note("sent %d order frames a lane, every 30th of the first %d and all of the last %d with a one-byte "
               "preamble and an 8-byte gap", sparse + run, sparse, run);
    settle(gateway, 400000, "short preamble frames");

    // Every frame left, none stomped
    gateway.sync();
    for (int lane = 0; lane < 4; ++lane) {
        uint64_t left = bench.venue[lane]->frames_received - received_before[lane];
        uint32_t stomped = lane_counter(gateway, lane, count_stomped);
        uint32_t neutered = lane_counter(gateway, lane, count_neutered);
        uint32_t refused = lane_counter(gateway, lane, count_refused);
        uint32_t transmit_stomped = gateway.read(address::port(4 + lane, 4));
        bench.note("lane %d: %llu of %d frames left the venue port, COUNT_STOMPED %u, COUNT_NEUTERED %u, "
                   "COUNT_REFUSED %u, PORT_TX_STOMPED %u", lane, static_cast<unsigned long long>(left), sparse + run,
                   stomped, neutered, refused, transmit_stomped);
        bench.check(left == static_cast<uint64_t>(sparse + run) && stomped == 0 && transmit_stomped == 0,
                    "lane %d: %llu of %d frames left, COUNT_STOMPED %u, PORT_TX_STOMPED %u", lane,
                    static_cast<unsigned long long>(left), sparse + run, stomped, transmit_stomped);
        bench.check(neutered == 0 && refused == 0, "lane %d: COUNT_NEUTERED %u and COUNT_REFUSED %u where every "
                    "order passes", lane, neutered, refused);
    }
    standard_finish(gateway, true);
}
TestRegistration short_preamble_test("short_preamble_spacing", "short", short_preamble_spacing, [] {
    BenchOptions options;
    options.client_ppm[1] = -100.0;
    options.client_ppm[2] = 90.0;
    options.client_ppm[3] = 70.0;
    return options;
});

// A segment with a bad FCS, a one-byte preamble and a 9-byte gap, followed back to back by four
// frames on other sessions, so that the next frame can launch while its last bytes are in the
// output stages. Its stomped outcome must reach the core: the undo runs, the charge is released
// and the same segment sent again with a good FCS passes. The receive clocks run fast, so the
// start-of-frame synchronizer rounds the gap down at some phases of tx_clk.
void bad_fcs_close_spacing(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const uint32_t restricted = 16;
    gateway.set_instrument(restricted, true, false, 1000000, 500, 1);
    gateway.publish_quotes({{restricted, standard_bid(restricted), standard_ask(restricted)}});

    // A third session whose tuple folds apart from the first two
    for (int lane = 0; lane < 4; ++lane) {
        SessionEnds& ends = gateway.session[lane][2];
        ends.client_ip = 0x0A5A0033u | static_cast<uint32_t>(lane << 8);
        ends.client_port = static_cast<uint16_t>(41000 + 7 * lane);
        gateway.configure_session(lane, 2);
        gateway.set_credit(100 + static_cast<uint32_t>(lane), 2000000000u);
    }

    // Four rounds with a 9-byte gap and one with an 8-byte gap, after which the next frame always
    // launches within the output stages. At 100 ppm a lane's receive clock slips 0.6 ns against
    // tx_clk from round to round and the lanes start 2 ns apart, so the segments of the first
    // four rounds meet every phase in steps of 0.6 ns. The rounds start at fixed times, which
    // keeps the phases apart from the length of the configuration.
    const int gaps[] = {9, 9, 9, 9, 8};
    const int rounds = 5;
    const int orders = 22;
    const double round_ns = 246000.0;
    const double stagger_ns = 29000.0;
    size_t charged_per_segment = 0;
    for (int i = 0; i < orders; ++i)
        charged_per_segment += i % 3 != 2;

    std::vector<OrderSource> sources;
    for (int lane = 0; lane < 4; ++lane)
        sources.emplace_back(gateway, lane, 0xBADF000000ull + 0x1000000ull * static_cast<uint64_t>(lane));
    uint64_t first = std::max(from_ns(246000), bench.kernel.now() + from_ns(2000));
    for (int round = 0; round < rounds; ++round) {
        std::string name = "round " + std::to_string(round);
        uint64_t start = first + from_ns(round_ns * round);
        std::vector<uint8_t> segments[4];
        std::vector<uint64_t> restricted_tokens[4];
        AccountState before[4];
        for (int lane = 0; lane < 4; ++lane)
            before[lane] = read_account(gateway, 100 + static_cast<uint32_t>(lane));
        for (int lane = 0; lane < 4; ++lane) {
            OrderSource& source = sources[static_cast<size_t>(lane)];

            // 22 orders, every third on the restricted instrument
            std::vector<uint8_t> payload;
            for (int i = 0; i < orders; ++i) {
                refmodel::Order order = source.valid(static_cast<uint32_t>(i));
                order.account = 100 + static_cast<uint32_t>(lane);
                if (i % 3 == 2) {
                    order.instrument = restricted;
                    order.price = standard_ask(restricted);
                    restricted_tokens[lane].push_back(order.token);
                }
                append(payload, refmodel::make_order(order));
            }
            segments[lane] = payload;
            std::vector<uint8_t> bad = gateway.client_segment(lane, 0, payload, false);
            bad[bad.size() - 2] ^= 0x20;
            TrafficOptions options;
            options.preamble = 1;
            options.gap = gaps[round];
            options.not_before = start + from_ns(stagger_ns * lane);
            options.label = name + ": 22 orders with a bad FCS and a " + std::to_string(gaps[round]) + "-byte gap";
            gateway.send_order_frame(lane, bad, options);

            // Four frames of two passing orders on sessions 1 and 2, back to back
            for (int k = 0; k < 4; ++k) {
                TrafficOptions next;
                next.label = name + ": two orders after the bad segment";
                gateway.send_order_frame(lane, gateway.client_segment(lane, 1 + k % 2, source.messages(2)), next);
            }
        }

        for (int lane = 0; lane < 4; ++lane) {
            const uint32_t account = 100 + static_cast<uint32_t>(lane);
            uint64_t at = start + from_ns(stagger_ns * lane);

            // The bad segment's charges are released once its outcome is in
            bench.kernel.run_until_time(at + from_ns(35000));
            AccountState after = read_account(gateway, account);
            bench.check(after.open == before[lane].open,
                        "%s lane %d: account %u open %u 35 us after the bad segment, %u before it", name.c_str(),
                        lane, account, after.open, before[lane].open);

            // The same segment with a good FCS 60 us after the bad one, then the venue rejects the
            // neutered orders on the restricted instrument
            TrafficOptions options;
            options.not_before = at + from_ns(60000);
            options.label = name + ": the same 22 orders with a good FCS";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, segments[lane]), options);
            std::vector<uint8_t> rejects;
            for (uint64_t token : restricted_tokens[lane])
                append(rejects, refmodel::make_rejected(token, 4));
            options.not_before = at + from_ns(80000);
            options.label = name + ": rejects of the restricted orders";
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, rejects), options);
        }
        settle(gateway, 300000, "bad segment and its resend");
    }

    // Every bad segment was undone, and no resend was taken for a duplicate
    wait_journal(gateway, "records of the bad segments");
    for (int lane = 0; lane < 4; ++lane) {
        size_t undo = drained_records(bench, 4, lane);
        size_t duplicates = drained_records(bench, 0, lane, 9);
        bench.note("lane %d: %zu undo records, %zu order records with code 9", lane, undo, duplicates);
        bench.check(undo >= charged_per_segment * rounds && duplicates == 0,
                    "lane %d: %zu undo records where %d bad segments of %zu charged orders each need %zu, and %zu "
                    "orders neutered as duplicates (code 9)", lane, undo, rounds, charged_per_segment,
                    charged_per_segment * rounds, duplicates);
    }
    standard_finish(gateway, true);
}
TestRegistration bad_fcs_close_test("bad_fcs_close_spacing", "short", bad_fcs_close_spacing, [] {
    BenchOptions options;
    for (int lane = 0; lane < 4; ++lane)
        options.client_ppm[lane] = 100.0;
    return options;
});

// On every lane at once, a segment of 27 new orders and a segment of 27 fills of the lane's
// previous 27 orders, every 12 us for eleven steps. Every fill must release its open notional,
// add its filled notional and write its record.
void fill_segments_with_orders(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const uint32_t instrument = 800;
    const uint32_t price = 1050;
    const uint32_t quantity = 10;
    const uint32_t notional = price * quantity;
    gateway.set_instrument(instrument, false, false, 1000, 100, 1);
    gateway.publish_quotes({{instrument, 1000, 1100}});

    const int steps = 12;
    const int per_segment = 27;
    std::vector<uint64_t> previous[4];
    uint64_t next_token[4];
    for (int lane = 0; lane < 4; ++lane)
        next_token[lane] = 0xF111000000ull + 0x1000000ull * static_cast<uint64_t>(lane);
    uint64_t first = bench.kernel.now() + from_ns(2000);
    for (int step = 0; step < steps; ++step) {
        uint64_t start = first + from_ns(12000.0 * step);
        for (int lane = 0; lane < 4; ++lane) {
            std::vector<uint8_t> orders;
            std::vector<uint8_t> fills;
            std::vector<uint64_t> tokens;
            for (int i = 0; i < per_segment; ++i) {
                refmodel::Order order = gateway.order(next_token[lane]++, static_cast<uint32_t>(lane), instrument,
                                                      price, quantity);
                tokens.push_back(order.token);
                append(orders, refmodel::make_order(order));
            }
            for (size_t i = 0; i < previous[lane].size(); ++i)
                append(fills, refmodel::make_executed(previous[lane][i], quantity, price, 0,
                                                      1000u * static_cast<uint64_t>(step) + i));
            TrafficOptions options;
            options.not_before = start;
            options.label = "step " + std::to_string(step) + ": 27 new orders";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, orders), options);
            if (!fills.empty()) {
                options.label = "step " + std::to_string(step) + ": 27 fills of the previous orders";
                gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, fills), options);
            }
            previous[lane] = tokens;
        }
    }
    settle(gateway, 200000, "orders and fills");
    wait_journal(gateway, "order and fill records");

    // Open holds the last step's orders, filled every earlier one
    const uint32_t open_due = per_segment * notional;
    const uint32_t filled_due = (steps - 1) * per_segment * notional;
    uint32_t lost = gateway.read(address::journal_lost);
    for (int lane = 0; lane < 4; ++lane) {
        AccountState account = read_account(gateway, static_cast<uint32_t>(lane));
        size_t fill_records = drained_records(bench, 1, lane);
        uint32_t unexpected = lane_counter(gateway, lane, count_unexpected);
        bench.note("lane %d: account %d open %u filled %u, %zu fill records, COUNT_UNEXPECTED %u", lane, lane,
                   account.open, account.filled, fill_records, unexpected);
        bench.check(account.open == open_due && account.filled == filled_due,
                    "lane %d: account %d open %u and filled %u where %u and %u are due", lane, lane, account.open,
                    account.filled, open_due, filled_due);
        bench.check(fill_records == static_cast<size_t>((steps - 1) * per_segment),
                    "lane %d: %zu fill records drained where %d fills were sent", lane, fill_records,
                    (steps - 1) * per_segment);
        bench.check(unexpected == 0, "lane %d: COUNT_UNEXPECTED %u", lane, unexpected);
    }
    bench.check(lost == 0, "JOURNAL_LOST %u", lost);
    standard_finish(gateway, false);
}
TestRegistration fill_segments_test("fill_segments_with_orders", "short", fill_segments_with_orders);

// Venue segments holding a fill or a cancel followed by unexpected rejects on one lane.
// Every record must be written while the record FIFO and the ring have room.
void execution_records_in_segment(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 1;
    OrderSource source(gateway, lane, 0xE5E6000000ull);
    TrafficOptions options;

    // Fourteen orders pass and the venue accepts each
    std::vector<refmodel::Order> orders;
    std::vector<uint8_t> payload;
    std::vector<uint8_t> accepted;
    for (int i = 0; i < 14; ++i) {
        orders.push_back(source.valid(static_cast<uint32_t>(i)));
        append(payload, refmodel::make_order(orders.back()));
        append(accepted, refmodel::make_accepted(orders.back().token, 100 + i, 1));
    }
    options.label = "fourteen orders";
    gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
    gateway.wait_traffic(100000, "orders");
    options.label = "acceptance of each order";
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, accepted), options);
    gateway.wait_traffic(100000, "acceptances");
    uint32_t unexpected_before = lane_counter(gateway, lane, count_unexpected);

    // A fill of a whole order, then three rejects of acknowledged orders
    std::vector<uint8_t> segment = refmodel::make_executed(orders[0].token, orders[0].quantity, orders[0].price, 0, 1);
    for (int i = 1; i <= 3; ++i)
        append(segment, refmodel::make_rejected(orders[static_cast<size_t>(i)].token, 5));
    options.label = "fill and three unexpected rejects";
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, segment), options);
    gateway.wait_traffic(100000, "fill and rejects");

    // A cancel, then three such rejects
    segment = refmodel::make_cancelled(orders[4].token, orders[4].quantity, 0);
    for (int i = 5; i <= 7; ++i)
        append(segment, refmodel::make_rejected(orders[static_cast<size_t>(i)].token, 5));
    options.label = "cancel and three unexpected rejects";
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, segment), options);
    gateway.wait_traffic(100000, "cancel and rejects");

    // Six segments of a fill and one unexpected reject
    for (int i = 8; i < 14; ++i) {
        const refmodel::Order& order = orders[static_cast<size_t>(i)];
        segment = refmodel::make_executed(order.token, order.quantity, order.price, 0, static_cast<uint64_t>(i));
        append(segment, refmodel::make_rejected(orders[1].token, 5));
        options.label = "fill and one unexpected reject";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, segment), options);
    }
    gateway.wait_traffic(100000, "fills and rejects");
    wait_journal(gateway, "execution records");

    size_t fills = drained_records(bench, 1, lane);
    size_t cancels = drained_records(bench, 2, lane);
    size_t rejects = drained_records(bench, 3, lane);
    uint32_t lost = gateway.read(address::journal_lost);
    uint32_t unexpected = lane_counter(gateway, lane, count_unexpected) - unexpected_before;
    bench.note("lane %d: %zu fill, %zu cancel and %zu reject records, JOURNAL_LOST %u, %u unexpected", lane, fills,
               cancels, rejects, lost, unexpected);
    bench.check(fills == 7 && cancels == 1 && rejects == 12,
                "lane %d: %zu fill, %zu cancel and %zu reject records drained where 7, 1 and 12 are due", lane, fills,
                cancels, rejects);
    bench.check(lost == 0, "JOURNAL_LOST %u", lost);
    bench.check(unexpected == 12, "lane %d: COUNT_UNEXPECTED rose by %u, 12 rejects were unexpected", lane,
                unexpected);
    standard_finish(gateway, false);
}
TestRegistration execution_records_segment_test("exec_records_in_segment", "short", execution_records_in_segment);

// On every lane, a venue segment of four acceptances ending with a fill or a cancel of the last
// accepted order, and back to back a frame with an unexpected reject, while the client port
// carries five orders at random offsets
void execution_records_across_frames(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int repeats = 10;
    std::mt19937 random(2027);
    std::vector<OrderSource> sources;
    for (int lane = 0; lane < 4; ++lane)
        sources.emplace_back(gateway, lane, 0xC205000000ull + 0x1000000ull * static_cast<uint64_t>(lane));

    // Four orders a repeat pass first
    std::vector<refmodel::Order> orders[4];
    for (int lane = 0; lane < 4; ++lane) {
        for (int repeat = 0; repeat < repeats; ++repeat) {
            std::vector<uint8_t> payload;
            for (int i = 0; i < 4; ++i) {
                orders[lane].push_back(sources[static_cast<size_t>(lane)].valid(static_cast<uint32_t>(i)));
                append(payload, refmodel::make_order(orders[lane].back()));
            }
            TrafficOptions options;
            options.label = "four orders";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
        }
    }
    gateway.wait_traffic(200000, "orders");

    for (int repeat = 0; repeat < repeats; ++repeat) {
        uint64_t start = bench.kernel.now() + from_ns(1000);
        for (int lane = 0; lane < 4; ++lane) {
            const refmodel::Order* four = &orders[lane][static_cast<size_t>(4 * repeat)];
            std::vector<uint8_t> first;
            for (int i = 0; i < 4; ++i)
                append(first, refmodel::make_accepted(four[i].token, 200 + i, 2));
            bool fill = (repeat + lane) % 2 == 0;
            append(first, fill ? refmodel::make_executed(four[3].token, four[3].quantity, four[3].price, 0,
                                                         static_cast<uint64_t>(repeat))
                               : refmodel::make_cancelled(four[3].token, four[3].quantity, 0));
            TrafficOptions options;
            options.not_before = start;
            options.label = fill ? "four acceptances and a fill" : "four acceptances and a cancel";
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, first), options);
            TrafficOptions next;
            next.label = "unexpected reject";
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_rejected(four[0].token, 5)),
                                     next);

            // Five orders at random offsets over the two frames
            std::vector<uint64_t> offsets;
            for (int k = 0; k < 5; ++k)
                offsets.push_back(std::uniform_int_distribution<uint64_t>(0, 1600)(random));
            std::sort(offsets.begin(), offsets.end());
            for (uint64_t offset : offsets) {
                TrafficOptions client;
                client.not_before = start + from_ns(static_cast<double>(offset));
                client.label = "order at a random offset";
                gateway.send_order_frame(lane,
                                         gateway.client_segment(lane, 0, sources[static_cast<size_t>(lane)].messages(1)),
                                         client);
            }
        }
        gateway.wait_traffic(100000, "acceptances, fills, cancels and rejects");
    }
    wait_journal(gateway, "execution records");

    uint32_t lost = gateway.read(address::journal_lost);
    for (int lane = 0; lane < 4; ++lane) {
        size_t ends = drained_records(bench, 1, lane) + drained_records(bench, 2, lane);
        size_t rejects = drained_records(bench, 3, lane);
        bench.note("lane %d: %zu fill and cancel records, %zu reject records", lane, ends, rejects);
        bench.check(ends == static_cast<size_t>(repeats) && rejects == static_cast<size_t>(repeats),
                    "lane %d: %zu fill and cancel records and %zu reject records drained where %d of each are due",
                    lane, ends, rejects, repeats);
    }
    bench.check(lost == 0, "JOURNAL_LOST %u", lost);
    standard_finish(gateway, false);
}
TestRegistration execution_records_frames_test("exec_records_across_frames", "short",
                                               execution_records_across_frames);

}  // namespace
