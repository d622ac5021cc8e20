// Domain resets in mid-traffic (DR-04)
#include <cstdio>

#include "common.h"

namespace {

constexpr double cycle_ns = 8.0;
const int first_cycles[] = {0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 48};

// Keep the other lanes busy in both directions; their frames are compared strictly
void background(GatewayBench& gateway, int skip_lane, int frames, uint64_t token_base) {
    for (int lane = 0; lane < 4; ++lane) {
        if (lane == skip_lane)
            continue;
        OrderSource source(gateway, lane, token_base + 0x100000ull * static_cast<uint64_t>(lane));
        for (int n = 0; n < frames; ++n) {
            TrafficOptions options;
            options.gap = 30;
            options.label = "background order";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
            options.label = "background return";
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(n, true)), options);
        }
    }
}

// Mark the frames of a lane that a fault or a reset may stomp or lose
void loosen(GatewayBench& gateway, int lane) {
    gateway.loose[lane] = true;
    for (ExpectedOrderFrame& e : gateway.expected_orders[lane]) {
        e.allow_fault_stomp = true;
        e.allow_missing = true;
    }
    for (ExpectedReturnFrame& e : gateway.expected_returns[lane])
        e.allow_missing = true;
}

// Stop one receive clock of a lane in mid-frame, start it again, and send a frame
// at each offset from the first cycles after the restart
void receive_clock_reset(Bench& bench, bool venue_side) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    int lane = venue_side ? 2 : 1;
    RgmiiPhy& phy = venue_side ? *bench.venue[lane] : *bench.client[lane];
    background(gateway, lane, 40, 0x50000000);
    OrderSource source(gateway, lane);

    // Traffic on the lane, then the clock stops inside a frame
    for (int n = 0; n < 6; ++n) {
        TrafficOptions options;
        options.label = "order before the clock stops";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
        options.label = "return before the clock stops";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(n, true)), options);
    }
    bench.kernel.run_until([&] { return phy.in_frame() && phy.queued() == 1; }, from_ns(100000), "frame in flight");
    bench.kernel.run_for(from_ns(300));
    bench.note("%s clock stops at %.1f us, in a frame", phy.name().c_str(), to_ns(bench.kernel.now()) / 1000.0);
    phy.stop_clock();
    gateway.model.set_lane_fault(lane, true);
    loosen(gateway, lane);
    bench.kernel.run_for(from_ns(3000));
    uint32_t status = gateway.read(address::status);
    bench.check(((status >> (4 + lane)) & 1) == 1, "STATUS 0x%08X does not show lane %d in fault after clock loss",
                status, lane);

    // Resend from the sequence the model holds: the cut frame did not advance it
    gateway.session[lane][0].client_next = gateway.model.session_word(lane, 0, 4);
    gateway.session[lane][0].venue_next = gateway.model.session_word(lane, 0, 5);

    // Restart with a frame in each early cycle
    int restarts = 0;
    for (int offset : first_cycles) {
        uint64_t restart = bench.kernel.now() + from_ns(1.37);
        phy.start_clock(restart);
        gateway.model.set_lane_fault(lane, false);
        TrafficOptions options;
        options.not_before = restart + from_ns(cycle_ns * offset);
        options.allow_fault_stomp = true;
        options.allow_missing = true;
        options.label = "frame " + std::to_string(offset) + " cycles after the restart";
        if (venue_side) {
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(offset, true)),
                                     options);
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
        } else {
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
            gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(offset, true)),
                                     options);
        }
        bench.kernel.run_for(from_ns(4000));
        ++restarts;
        if (offset != first_cycles[sizeof first_cycles / sizeof first_cycles[0] - 1]) {
            phy.stop_clock();
            gateway.model.set_lane_fault(lane, true);
            bench.kernel.run_for(from_ns(2000));
        }
    }
    bench.kernel.run_for(from_ns(5000));
    loosen(gateway, lane);
    gateway.wait_traffic(300000, "frames around the restarts");

    // Load both next sequence numbers, since the reset may have taken frames the model counted, then rearm
    gateway.loose[lane] = false;
    gateway.session[lane][0].client_next += 0x10000;
    gateway.session[lane][0].venue_next += 0x10000;
    gateway.write(address::lane(lane, address::lane_session + 4), gateway.session[lane][0].client_next);
    gateway.write(address::lane(lane, address::lane_session + 5), gateway.session[lane][0].venue_next);
    gateway.write(address::control, 1u << lane);
    gateway.sync();
    bench.kernel.run_for(from_ns(2000));
    status = gateway.read(address::status);
    bench.check(((status >> (4 + lane)) & 1) == 0, "lane %d still in fault after rearm, STATUS 0x%08X", lane, status);
    for (int n = 0; n < 10; ++n) {
        TrafficOptions options;
        options.label = "order after rearm";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
        options.label = "return after rearm";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(n, true)), options);
    }
    gateway.wait_traffic(200000, "traffic after rearm");
    bench.note("%d restarts with a frame in the first cycles", restarts);

    // Counters of the reset lane depend on which frames the reset took; compare the rest
    for (int other = 0; other < 4; ++other)
        if (other != lane)
            gateway.compare_lane_counters(other);
    for (int a = 0; a < 16; ++a)
        if (a / 4 != lane)
            gateway.compare_credit(static_cast<uint32_t>(a));
    gateway.report_statistics(false);
}
TestRegistration client_reset("reset_client_rx", "short", [](Bench& bench) { receive_clock_reset(bench, false); });
TestRegistration venue_reset("reset_venue_rx", "short", [](Bench& bench) { receive_clock_reset(bench, true); });

// Read the bid of one instrument through the host port
uint32_t read_bid(GatewayBench& gateway, uint32_t instrument) {
    gateway.write(address::inst_index, instrument);
    gateway.write(address::inst_command, 2);
    uint64_t limit = gateway.bench.kernel.now() + from_ns(20000);
    while (gateway.read(address::inst_status) & 1)
        if (gateway.bench.kernel.now() > limit)
            gateway.bench.fail("INST_STATUS stays busy on a read");
    return gateway.read(address::inst_read_bid);
}

// Feed clock loss: PLL C drops lock and resets the feed domain
void feed_reset(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    background(gateway, -1, 30, 0x60000000);
    for (int n = 0; n < 5; ++n) {
        TrafficOptions options;
        options.gap = 40;
        gateway.send_feed_frame(gateway.feed_datagram({{1, standard_bid(1), standard_ask(1)}}), options);
    }
    bench.kernel.run_until([&] { return bench.feed->in_frame() && bench.feed->queued() == 1; }, from_ns(100000),
                           "feed frame in flight");
    bench.kernel.run_for(from_ns(200));
    bench.feed->stop_clock();
    gateway.model.set_feed_link(false, gateway.model_ns());
    bench.kernel.run_for(from_ns(4000));
    uint32_t stale = gateway.read(address::feed_stale);
    bench.check((stale & 0x3) == 0x3, "FEED_STALE 0x%X after feed clock loss, link lost expected", stale);

    // Restart with a datagram around the end of the reset; PLL C locks 33 reference cycles
    // after the restart in the model, so the sweep covers the first cycles after that
    uint32_t taken_bids = 0;
    uint32_t previous_bid = read_bid(gateway, 2);
    int uncertain = 0;
    for (int offset = -6; offset <= 12; offset += 2) {
        uint64_t restart = bench.kernel.now() + from_ns(0.9);
        bench.feed->start_clock(restart);
        uint32_t bid = 50000u + static_cast<uint32_t>(offset + 100);
        SendRequest request;
        request.bytes = gateway.feed_datagram({{2, bid, bid + 10}});
        request.not_before = restart + from_ns(8.0 * (33 + 2 + offset));
        bench.feed->send(request);
        ++uncertain;
        bench.kernel.run_for(from_ns(3000));
        uint32_t now_bid = read_bid(gateway, 2);
        bench.check(now_bid == previous_bid || now_bid == bid,
                    "instrument 2 bid reads %u after a datagram %d cycles from the reset end, expected %u or %u",
                    now_bid, offset, previous_bid, bid);
        if (now_bid == bid && now_bid != previous_bid)
            ++taken_bids;
        previous_bid = now_bid;
        bench.feed->stop_clock();
        bench.kernel.run_for(from_ns(2000));
    }
    bench.note("%u of %d datagrams around the reset end were taken", taken_bids, uncertain);

    // Start for good; the model learns the sequence again after the link loss
    gateway.model.set_feed_link(true, gateway.model_ns());
    bench.feed->start_clock(bench.kernel.now() + from_ns(0.9));
    uint64_t limit = bench.kernel.now() + from_ns(100000);
    while (!(gateway.read(address::status) & 0x4)) {
        if (bench.kernel.now() > limit)
            bench.fail("PLL C does not lock again");
    }
    uint32_t datagrams_before = gateway.read(address::feed_datagrams);
    uint32_t model_before = gateway.model.read_register(address::feed_datagrams);
    for (int n = 0; n < 5; ++n) {
        TrafficOptions options;
        gateway.send_feed_frame(gateway.feed_datagram({{3, standard_bid(3) + n, standard_ask(3) + n}}), options);
    }
    gateway.wait_traffic(300000, "feed after restart");
    gateway.clear_feed_stale();
    gateway.sync();
    uint32_t datagrams_after = gateway.read(address::feed_datagrams);
    uint32_t model_after = gateway.model.read_register(address::feed_datagrams);
    bench.check(datagrams_after - datagrams_before == model_after - model_before,
                "%u datagrams taken after the restart, model %u", datagrams_after - datagrams_before,
                model_after - model_before);
    bench.check(datagrams_before >= model_before && datagrams_before <= model_before + taken_bids,
                "FEED_DATAGRAMS %u before the last restart, model %u plus up to %u taken around the reset end",
                datagrams_before, model_before, taken_bids);
    gateway.compare(address::feed_stale, "FEED_STALE after clear");
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    for (int a = 0; a < 16; ++a)
        gateway.compare_credit(static_cast<uint32_t>(a));
    gateway.report_statistics(false);
}
TestRegistration feed_reset_test("reset_feed", "short", feed_reset);

// Bridge clock loss in the middle of a stream of writes: no old word may come back
void bridge_reset(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    background(gateway, -1, 40, 0x70000000);
    uint32_t previous = gateway.read(address::scratch);
    for (int cycle = 0; cycle < 6; ++cycle) {
        for (uint32_t i = 1; i <= 64; ++i)
            bench.host->write(address::scratch, 0xB0000000u | (static_cast<uint32_t>(cycle) << 16) | i);
        bench.kernel.run_for(from_ns(120 + 37 * cycle));
        bench.host->stop_clock();
        bench.kernel.run_for(from_ns(1500));
        bench.host->abort();

        // The first command is on offer at the first edge after the restart
        uint16_t tag = bench.host->read_request(address::scratch);
        bench.host->start(bench.kernel.now() + from_ns(0.6));
        bench.kernel.run_until([&] { return bench.host->has_response(tag); }, from_ns(100000),
                               "first read after the bridge restart");
        uint32_t first = bench.host->take_response(tag);
        bool from_stream = (first >> 16) == (0xB000u | static_cast<uint32_t>(cycle)) && (first & 0xFFFF) >= 1 &&
                           (first & 0xFFFF) <= 64;
        bench.check(from_stream || first == previous,
                    "SCRATCH reads 0x%08X after the bridge restart, neither a write of this stream nor 0x%08X", first,
                    previous);
        for (int k = 0; k < 20; ++k) {
            uint32_t again = gateway.read(address::scratch);
            if (again != first) {
                bench.check(false, "SCRATCH changes from 0x%08X to 0x%08X after the restart: a write was replayed",
                            first, again);
                break;
            }
        }
        bench.host->write(address::scratch, 0xC0DE0000u | static_cast<uint32_t>(cycle));
        uint32_t written = gateway.read(address::scratch);
        bench.check(written == (0xC0DE0000u | static_cast<uint32_t>(cycle)), "SCRATCH reads 0x%08X after a new write",
                    written);
        previous = written;
        bench.note("restart %d: SCRATCH held 0x%08X", cycle, first);
    }
    gateway.wait_traffic(300000, "traffic across bridge resets");
    uint32_t errors = gateway.read(address::bridge_errors);
    bench.check(errors == 0, "BRIDGE_ERRORS reads %u after bridge resets at command boundaries", errors);
    gateway.report_statistics(true);
}
TestRegistration bridge_reset_test("reset_bridge", "short", bridge_reset);

}  // namespace
