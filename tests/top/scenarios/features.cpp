// Feature scenarios: feed, open-order table, rate limits, watchdog, layouts, registers
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <functional>
#include <map>
#include <cstdio>
#include <dirent.h>
#include <fstream>
#include <sstream>

#include "common.h"

namespace {

// Send one order frame on session 0 of a lane
void one_order(GatewayBench& gateway, int lane, const refmodel::Order& order, const std::string& label,
               int gap = 12) {
    TrafficOptions options;
    options.gap = gap;
    options.label = label;
    gateway.send_order_frame(lane, gateway.client_segment(lane, 0, refmodel::make_order(order)), options);
}

void one_return(GatewayBench& gateway, int lane, const std::vector<uint8_t>& message, const std::string& label) {
    TrafficOptions options;
    options.label = label;
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, message), options);
}

// Quotes move the collar, then the feed falls silent (DR-06), a gap and a dropped datagram
void feed_scenario(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    gateway.write(address::feed_silence, 30);
    OrderSource source(gateway, 0);

    // Orders at the collar edge of instrument 3
    auto at_price = [&](uint32_t price, uint8_t side, const char* label) {
        refmodel::Order o = source.valid(3);
        o.price = price;
        o.side = side;
        one_order(gateway, 0, o, label);
    };
    for (int step = 0; step < 4; ++step) {
        uint32_t bid = 20000u + 1000u * static_cast<uint32_t>(step);
        uint32_t ask = bid + 10;
        TrafficOptions options;
        gateway.send_feed_frame(gateway.feed_datagram({{3, bid, ask}, {4, bid, 0}}), options);
        gateway.wait_traffic(100000, "quote update");
        at_price(ask + 500, 1, "buy at ask plus collar");
        at_price(ask + 501, 1, "buy above ask plus collar");
        at_price(bid - 500, 2, "sell at bid less collar");
        at_price(bid - 501, 2, "sell below bid less collar");
        refmodel::Order no_ask = source.valid(4);
        no_ask.price = bid;
        one_order(gateway, 0, no_ask, "buy of an instrument without an ask");
        gateway.wait_traffic(100000, "orders at the collar");
    }

    // Silence: the next order after the silence time is neutered
    bench.kernel.run_for(from_ns(36000));
    at_price(20000 + 3000 + 10, 1, "buy after the feed fell silent");
    gateway.wait_traffic(100000, "order after silence");
    gateway.compare(address::feed_stale, "FEED_STALE after silence");
    gateway.compare_masked(address::status, 0x200, "STATUS feed stale bit");

    // Quotes again, then clear
    TrafficOptions options;
    gateway.send_feed_frame(gateway.feed_datagram({{3, 30000, 30010}}), options);
    gateway.wait_traffic(100000, "quote after silence");
    gateway.clear_feed_stale();
    gateway.sync();
    at_price(30010, 1, "buy after the stale flag was cleared");
    gateway.wait_traffic(100000, "order after clear");

    // A sequence gap and a datagram with a bad IPv4 checksum
    gateway.feed_sequence += 1;
    gateway.send_feed_frame(gateway.feed_datagram({{3, 30000, 30010}}), options);
    std::vector<uint8_t> bad = gateway.feed_datagram({{3, 30000, 30010}});
    bad[14 + 10] ^= 0x01;
    refmodel::refresh_fcs(bad);
    gateway.send_feed_frame(bad, options);
    std::vector<uint8_t> short_count = gateway.feed_datagram({{3, 30000, 30010}});
    short_count[14 + 20 + 8 + 5] = 9;
    refmodel::refresh_fcs(short_count);
    gateway.send_feed_frame(short_count, options);
    gateway.wait_traffic(100000, "bad datagrams");
    at_price(30010, 1, "buy after a feed gap");
    gateway.wait_traffic(100000, "order after gap");
    gateway.write(address::feed_silence, 0);
    standard_finish(gateway, false);
}
TestRegistration feed_test("feed_quotes_and_silence", "short", feed_scenario);

// Eight live orders in the two candidate sets of a ninth (DR-02)
void occupancy(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 2;
    uint32_t key0 = gateway.model.read_register(address::lane(lane, address::lane_hash_key0));
    uint32_t key1 = gateway.model.read_register(address::lane(lane, address::lane_hash_key1));
    std::vector<uint64_t> tokens;
    refmodel::HashResult first = refmodel::open_order_hash(0x4242000000000001ull, 0, key0, key1);
    tokens.push_back(0x4242000000000001ull);
    for (uint64_t t = 0x4242000000000002ull; tokens.size() < 10 && t < 0x4242000000000002ull + 400000000ull; ++t) {
        refmodel::HashResult h = refmodel::open_order_hash(t, 0, key0, key1);
        if ((h.set_a == first.set_a && h.set_b == first.set_b) || (h.set_a == first.set_b && h.set_b == first.set_a))
            tokens.push_back(t);
    }
    if (tokens.size() < 10)
        bench.fail("found only %zu tokens for one pair of sets", tokens.size());
    bench.note("sets %d and %d: tokens found for a fill to eight live entries", first.set_a, first.set_b);

    OrderSource source(gateway, lane);
    for (int i = 0; i < 8; ++i) {
        refmodel::Order o = source.valid(static_cast<uint32_t>(i));
        o.token = tokens[static_cast<size_t>(i)];
        one_order(gateway, lane, o, "fill entry " + std::to_string(i));
    }
    gateway.wait_traffic(100000, "fill to eight live entries");
    gateway.compare(address::lane(lane, 0x017), "COUNT_REFUSED after eight");
    refmodel::Order ninth = source.valid(8);
    ninth.token = tokens[8];
    one_order(gateway, lane, ninth, "ninth order, refused for space");
    gateway.wait_traffic(100000, "ninth order");
    gateway.compare(address::lane(lane, 0x017), "COUNT_REFUSED after the ninth");

    // Free one entry through the venue, then the ninth fits
    one_return(gateway, lane, refmodel::make_cancelled(tokens[0], 10, 0), "cancel of the first");
    gateway.wait_traffic(100000, "cancel");
    ninth.token = tokens[9];
    one_order(gateway, lane, ninth, "ninth order after a cancel");
    gateway.wait_traffic(100000, "ninth order after a cancel");
    standard_finish(gateway, false);
}
TestRegistration occupancy_test("open_order_refusal", "short", occupancy);

// A neutered duplicate whose reject echoes a live order's token (DR-03)
void token_reuse(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int lane = 3;
    const uint32_t account = 13;
    refmodel::Order order = gateway.order(0x0DDC0FFEEull, account, 2, standard_ask(2), 100, 1);
    uint32_t notional = refmodel::saturated_notional(order.price, order.quantity, 3);
    gateway.set_credit(account, notional);
    one_order(gateway, lane, order, "order that uses the whole limit");
    gateway.wait_traffic(100000, "first order");
    gateway.compare_credit(account);
    one_order(gateway, lane, order, "duplicate of a live token");
    gateway.wait_traffic(100000, "duplicate");
    gateway.compare_credit(account);
    one_return(gateway, lane, refmodel::make_rejected(order.token, 7), "reject of the duplicate");
    gateway.wait_traffic(100000, "reject");
    gateway.compare_credit(account);
    one_order(gateway, lane, order, "second duplicate");
    one_return(gateway, lane, refmodel::make_accepted(order.token, 1, 2), "acknowledgement of the original");
    gateway.wait_traffic(100000, "second duplicate");
    one_return(gateway, lane, refmodel::make_rejected(order.token, 7), "reject of the second duplicate");
    one_return(gateway, lane, refmodel::make_rejected(order.token, 7), "reject with nothing outstanding");
    gateway.wait_traffic(100000, "rejects");
    gateway.compare_credit(account);
    one_return(gateway, lane, refmodel::make_executed(order.token, 40, order.price - 5, 60, 1), "partial fill");
    one_return(gateway, lane, refmodel::make_cancelled(order.token, 60, 0), "cancel of the rest");
    gateway.wait_traffic(100000, "fill and cancel");
    gateway.compare_credit(account);
    one_order(gateway, lane, order, "token reused after the entry was freed");
    gateway.wait_traffic(100000, "reuse");
    standard_finish(gateway, false);
}
TestRegistration token_reuse_test("neutered_token_reuse", "short", token_reuse);

// A burst across a window edge (DR-08), with slices short enough to simulate
void rate_burst(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const uint32_t slice = 864;               // 9.6 us, eight order frames at 1.2 us spacing
    const double period_ns = slice / 0.09;
    const double check_delay_ns = 850.0;      // RX_CTL rise to the rate check
    gateway.configure_session(0, 0, 16, 0);
    gateway.configure_session(1, 0, 0, 16);
    gateway.write(address::lane(0, address::lane_slice_100ms), slice);
    gateway.bench.host->drain();
    uint64_t written_0 = bench.host->last_word_taken;
    gateway.write(address::lane(1, address::lane_slice_1s), slice);
    gateway.bench.host->drain();
    uint64_t written_1 = bench.host->last_word_taken;
    gateway.sync();
    bench.note("slice registers taken %.3f ns apart; lane 1 shares lane 0's phase estimate within that",
               to_ns(written_1 - written_0));

    // Put the model's slice edges on the device's estimated edges
    double boundary = to_ns(written_0) + 200.0;
    double offset = check_delay_ns - boundary;
    while (offset < 0)
        offset += period_ns * 64;
    gateway.model_offset_ns = static_cast<int64_t>(offset);

    // Start each burst so that checks fall mid-way between slice edges
    int bursts = long_run() ? 6 : 2;
    for (int burst = 0; burst < bursts; ++burst) {
        double now = to_ns(bench.kernel.now());
        double k = std::ceil((now + 2000.0 - boundary) / period_ns);
        double start = boundary + k * period_ns + 600.0 - check_delay_ns;
        for (int lane = 0; lane < 2; ++lane) {
            OrderSource source(gateway, lane, 0xAB000000ull * static_cast<uint64_t>(lane + 1) +
                                                  0x10000ull * static_cast<uint64_t>(burst));
            for (int n = 0; n < 40; ++n) {
                TrafficOptions options;
                options.gap = 30;
                options.not_before = n == 0 ? from_ns(start) : 0;
                options.label = "burst " + std::to_string(burst) + " order " + std::to_string(n);
                gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
            }
        }
        gateway.wait_traffic(200000, "rate burst");
        bench.kernel.run_for(from_ns(period_ns * (3 + burst)));
    }
    for (int lane = 0; lane < 2; ++lane) {
        refmodel::LaneCounters counters = gateway.model.counters(lane);
        bench.note("lane %d: model passes %u and neuters %u of %d orders", lane, counters.passed, counters.neutered,
                   40 * bursts);
    }
    standard_finish(gateway, false);
}
TestRegistration rate_test("rate_limit_burst", "short", rate_burst);

// Heartbeat lapse holds the venue transmitters off until rearmed
void watchdog(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    gateway.write(address::watchdog_timeout, 25);
    gateway.write(address::heartbeat, 1);
    OrderSource sources[4] = {OrderSource(gateway, 0), OrderSource(gateway, 1), OrderSource(gateway, 2),
                              OrderSource(gateway, 3)};
    for (int beat = 0; beat < 4; ++beat) {
        for (int lane = 0; lane < 4; ++lane)
            for (int n = 0; n < 5; ++n)
                one_order(gateway, lane, sources[lane].valid(static_cast<uint32_t>(n)), "order with heartbeats");
        bench.kernel.run_for(from_ns(8000));
        gateway.write(address::heartbeat, 1);
    }
    gateway.wait_traffic(100000, "orders with heartbeats");

    // Long frames across the lapse
    uint64_t last_beat = bench.kernel.now();
    for (int lane = 0; lane < 4; ++lane) {
        for (int n = 0; n < 8; ++n) {
            TrafficOptions options;
            options.gap = 20;
            options.allow_fault_stomp = true;
            options.allow_missing = true;
            options.label = "packed segment across the lapse";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, sources[lane].messages(20)), options);
        }
    }
    bench.kernel.run_until([&] { return bench.kernel.now() > last_beat + from_ns(24000); }, from_ns(50000), "lapse");
    for (int lane = 0; lane < 4; ++lane)
        for (ExpectedOrderFrame& e : gateway.expected_orders[lane]) {
            e.allow_fault_stomp = true;
            e.allow_missing = true;
        }
    bench.kernel.run_until([&] {
        for (int lane = 0; lane < 4; ++lane)
            if (bench.client[lane]->sending())
                return false;
        return true;
    }, from_ns(200000), "frames across the lapse");
    bench.kernel.run_for(from_ns(3000));
    for (int lane = 0; lane < 4; ++lane)
        gateway.expected_orders[lane].clear();
    gateway.compare_masked(address::status, 0x100, "STATUS watchdog bit");
    for (int lane = 0; lane < 4; ++lane)
        one_order(gateway, lane, sources[lane].valid(1), "order while lapsed");
    bench.kernel.run_for(from_ns(6000));
    for (int lane = 0; lane < 4; ++lane)
        bench.check(gateway.expected_orders[lane].empty(), "lane %d: the model expects a frame while lapsed", lane);

    // Rearm
    gateway.write(address::control, 0x10);
    gateway.write(address::heartbeat, 1);
    gateway.write(address::watchdog_timeout, 0);
    gateway.sync();
    gateway.compare_masked(address::status, 0x1F0, "STATUS after rearm");
    gateway.write(address::control, 0x0F);
    for (int lane = 0; lane < 4; ++lane)
        for (int n = 0; n < 3; ++n)
            one_order(gateway, lane, sources[lane].valid(static_cast<uint32_t>(n)), "order after rearm");
    gateway.wait_traffic(100000, "orders after rearm");
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    gateway.report_statistics(false);
}
TestRegistration watchdog_test("watchdog_lapse", "short", watchdog);

// A disabled lane neuters every order
void lane_disable(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    gateway.write(address::lane(3, address::lane_control), 0);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (int n = 0; n < 5; ++n)
            one_order(gateway, lane, source.valid(static_cast<uint32_t>(n)), "order on lane " + std::to_string(lane));
    }
    gateway.wait_traffic(100000, "orders with lane 3 disabled");
    standard_finish(gateway, false);
}
TestRegistration lane_disable_test("lane_disable", "short", lane_disable);

// Layout entries that the loader must reject, each with its reason
void layout_loader(Bench& bench) {
    GatewayBench gateway(bench);
    gateway.bring_up();
    refmodel::OwnLayout own = refmodel::own_layout();
    for (int lane = 0; lane < 4; ++lane)
        gateway.configure_lane(lane);
    std::array<uint32_t, 7> base = own.entries[0];
    struct Case {
        const char* name;
        std::function<void(std::array<uint32_t, 7>&)> change;
    };
    std::vector<Case> cases = {
        {"quantity past the length", [](std::array<uint32_t, 7>& w) { w[3] = (w[3] & ~0xFFu) | 60u; }},
        {"checked class of 12 bytes", [](std::array<uint32_t, 7>& w) { w[1] = 12; }},
        {"no trailing compensation", [](std::array<uint32_t, 7>& w) { w[5] |= 0xFFu << 16; }},
        {"price after the quantity", [](std::array<uint32_t, 7>& w) { w[3] = (w[3] & 0xFF00FFFFu) | (40u << 16); }},
        {"instrument too late", [](std::array<uint32_t, 7>& w) { w[2] = (w[2] & 0xFF00FFFFu) | (22u << 16); }},
        {"compensation over the quantity", [](std::array<uint32_t, 7>& w) { w[5] = (w[5] & 0xFF00FFFFu) | (30u << 16); }},
        {"duplicate type", [](std::array<uint32_t, 7>&) {}},
        {"length 3", [](std::array<uint32_t, 7>& w) { w[0] = 0x0077u | (0u << 16); w[1] = 3; }},
        {"class 9", [](std::array<uint32_t, 7>& w) { w[0] = 0x0078u | (9u << 16); }},
        {"side past the length", [](std::array<uint32_t, 7>& w) { w[1] = 40; w[4] = (w[4] & ~0xFFu) | 45u; }},
    };
    int entry = 15;
    for (const Case& c : cases) {
        std::array<uint32_t, 7> words = base;
        c.change(words);
        uint16_t at = static_cast<uint16_t>(address::lane_layout + 8 * entry);
        for (int w = 0; w < 7; ++w)
            gateway.write(address::lane(1, static_cast<uint16_t>(at + w)), words[static_cast<size_t>(w)]);
        gateway.write(address::lane(1, static_cast<uint16_t>(at + 7)), 1);
        uint64_t committed = bench.host->last_word_taken;
        uint32_t status = gateway.compare(address::lane(1, address::lane_layout_status), c.name);
        uint32_t expected = gateway.model.read_register(address::lane(1, address::lane_layout_status));
        uint64_t limit = bench.kernel.now() + from_ns(20000);
        while (status != expected && bench.kernel.now() < limit)
            status = gateway.read(address::lane(1, address::lane_layout_status));
        if (status == expected)
            bench.note("%s: LAYOUT_STATUS 0x%02X, read %.0f ns after the commit word was taken", c.name, status,
                       to_ns(bench.kernel.now() - committed));
        gateway.compare(address::lane(1, at), "entry word 0 with its valid bit");
    }
    // Read back a whole valid entry and a session
    for (int w = 0; w < 7; ++w)
        gateway.compare(address::lane(0, static_cast<uint16_t>(address::lane_layout + w)), "own layout entry 0");
    gateway.configure_session(0, 5);
    for (int w = 0; w < 8; ++w)
        gateway.compare(address::lane(0, static_cast<uint16_t>(address::lane_session + 8 * 5 + w)), "session 5");
}
TestRegistration layout_test("layout_loader", "short", layout_loader);

// Global registers, the bridge error count and unanswered reads
void registers(Bench& bench) {
    GatewayBench gateway(bench);
    gateway.bring_up();
    gateway.compare(address::version, "VERSION");
    gateway.write(address::scratch, 0x12345678);
    gateway.compare(address::scratch, "SCRATCH");
    gateway.write(address::watchdog_timeout, 777);
    gateway.compare(address::watchdog_timeout, "WATCHDOG_TIMEOUT");
    gateway.write(address::watchdog_timeout, 0);
    gateway.write(address::feed_port, 0xBEEF);
    gateway.compare(address::feed_port, "FEED_PORT");
    gateway.write(address::feed_silence, 99);
    gateway.compare(address::feed_silence, "FEED_SILENCE");
    gateway.write(address::feed_silence, 0);
    for (int lane = 0; lane < 4; ++lane) {
        gateway.compare(address::lane(lane, address::lane_slice_100ms), "SLICE_100MS reset value");
        gateway.compare(address::lane(lane, address::lane_slice_1s), "SLICE_1S reset value");
        gateway.write(address::lane(lane, address::lane_hash_key0), 0xA0A0A0A0u + static_cast<uint32_t>(lane));
        gateway.compare(address::lane(lane, address::lane_hash_key0), "HASH_KEY0");
    }
    uint32_t time_a = gateway.read(address::time);
    uint64_t at_a = bench.kernel.now();
    bench.kernel.run_for(from_ns(10000));
    uint32_t time_b = gateway.read(address::time);
    double rate = (time_b - time_a) / (to_ns(bench.kernel.now() - at_a) / 1000.0);
    bench.check(rate > 89.0 && rate < 91.0, "TIME advances %.2f a microsecond, core_clk is 90 MHz", rate);

    // Words with other opcodes are counted and dropped
    bench.host->raw_word(0x3000ABCD);
    bench.host->raw_word(0x0000FFFF);
    gateway.compare(address::scratch, "SCRATCH after bad words");
    uint32_t errors = gateway.read(address::bridge_errors);
    bench.check(errors == 2, "BRIDGE_ERRORS reads %u after two bad words", errors);

    // Instrument read back
    gateway.set_instrument(77, true, false, 1234, 56, 7);
    gateway.write(address::inst_index, 77);
    gateway.write(address::inst_command, 2);
    while (gateway.read(address::inst_status) & 1) {
    }
    gateway.compare(address::inst_read_low, "INST_READ_LOW");
    gateway.compare(address::inst_read_high, "INST_READ_HIGH");
    gateway.compare(address::inst_read_bid, "INST_READ_BID");
    gateway.compare(address::inst_read_ask, "INST_READ_ASK");

    // Credit add and read back
    gateway.set_credit(5, 1000, 10, 20);
    gateway.write(address::credit_account, 5);
    gateway.write(address::credit_limit, static_cast<uint32_t>(-300));
    gateway.write(address::credit_command, 2);
    gateway.compare_credit(5);
    uint32_t bus = gateway.read(address::bus_errors);
    bench.check(bus == 0, "BUS_ERRORS reads %u", bus);
}
TestRegistration registers_test("registers", "short", registers);

}  // namespace
