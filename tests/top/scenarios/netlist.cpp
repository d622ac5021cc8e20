// Netlist scenario
#include "common.h"

namespace {

// Orders on every lane with some failing, a fill on each lane, the journal drained
void netlist_orders(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);

    // Send 100 orders a lane in segments of 10, every eighth one failing a different check
    const int orders = 100;
    std::vector<refmodel::Order> first;
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<uint8_t> payload;
        for (int n = 0; n < orders; ++n) {
            refmodel::Order o = source.valid(static_cast<uint32_t>(n));
            if (n % 8 == 7) {
                switch ((n / 8) % 4) {
                case 0: o.side = 3; break;
                case 1: o.instrument = 9000; break;
                case 2: o.price = standard_ask(o.instrument) + 10000; break;
                default: o.account = 3000; break;
                }
            }
            if (n == 0)
                first.push_back(o);
            append(payload, refmodel::make_order(o));
            if (n % 10 == 9) {
                TrafficOptions options;
                options.label = "orders " + std::to_string(n - 9) + " to " + std::to_string(n);
                gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
                payload.clear();
            }
        }
    }
    gateway.wait_traffic(400000, "orders");
    for (int lane = 0; lane < 4; ++lane) {
        refmodel::LaneCounters counters = gateway.model.counters(lane);
        bench.note("lane %d: model passes %u and neuters %u of %d orders", lane, counters.passed, counters.neutered,
                   orders);
        bench.check(counters.neutered == 12 && counters.passed == 88,
                    "lane %d: model passes %u and neuters %u, expected 88 and 12", lane, counters.passed,
                    counters.neutered);
    }

    // Fill the first order of each lane in full
    for (int lane = 0; lane < 4; ++lane) {
        const refmodel::Order& o = first[static_cast<size_t>(lane)];
        TrafficOptions options;
        options.label = "acknowledgement";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_accepted(o.token, 11, 1)),
                                 options);
        options.label = "fill";
        std::vector<uint8_t> fill = refmodel::make_executed(o.token, o.quantity, o.price, 0, 21);
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, fill), options);
    }
    gateway.wait_traffic(100000, "fills");

    // Drain the journal with register reads in between
    for (int i = 0; i < 10; ++i)
        (void)gateway.read(address::time);
    size_t records = gateway.model.journal().size();
    uint64_t limit = bench.kernel.now() + from_ns(400000);
    while (bench.host->journal_records < records || gateway.read(address::journal_fill) != 0) {
        if (bench.kernel.now() > limit)
            bench.fail("journal drain: %llu records drained, %zu expected, JOURNAL_FILL %u",
                       static_cast<unsigned long long>(bench.host->journal_records), records,
                       gateway.read(address::journal_fill));
        bench.kernel.run_for(from_ns(2000));
    }
    bench.note("journal: %zu records drained at %.1f us", records, to_ns(bench.kernel.now()) / 1000.0);
    standard_finish(gateway, true);
}
TestRegistration netlist_orders_test("netlist_orders", "netlist", netlist_orders);

}  // namespace
