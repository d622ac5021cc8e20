// Clock loss, PLL lock loss and the heartbeat in mid-traffic (DR-04, DR-05)
#include <cstdio>
#include <set>
#include <string>
#include <vector>

#include "common.h"

namespace {

constexpr int pll_a = 0;
constexpr int pll_b = 1;
constexpr int pll_c = 2;
constexpr double glitch_ns = 2000.0;

// An order frame as the client PHY sent it
struct SentOrder {
    int lane = 0;
    uint64_t token = 0;
    uint32_t account = 0;
    uint32_t notional = 0;
    uint64_t start = 0;
    uint64_t end = 0;
};

class World {
public:
    explicit World(Bench& bench) : bench(bench), gateway(bench) {
        for (int lane = 0; lane < 4; ++lane)
            sources.emplace_back(gateway, lane);
    }

    Bench& bench;
    GatewayBench gateway;
    std::vector<OrderSource> sources;
    std::vector<uint64_t> resting[4];    // acknowledged before the event
    std::vector<SentOrder> orders;

    void start();
    void order(int lane, const TrafficOptions& options, uint32_t index = 0, bool outside_collar = false);
    void heartbeat_return(int lane, uint32_t stamp, const TrafficOptions& options);
    void traffic(int frames, const std::string& label, bool outside_collar = false);
    void loosen(int lane);
    void loosen_all() {
        for (int lane = 0; lane < 4; ++lane)
            loosen(lane);
    }
    void tighten() {
        for (int lane = 0; lane < 4; ++lane)
            gateway.loose[lane] = false;
    }
    void reload_sequences(int lane);
    void first_frames(uint64_t release, const char* what);
    void probe_tokens(const std::set<uint64_t>& skip, const char* what);
    void compare_credit_all();
    void wait_mid_frame(double into_ns = 250.0);
};

// Start, then rest two acknowledged orders on every lane and fill one of them in part
void World::start() {
    standard_start(gateway);
    gateway.undo_lost_frames = true;
    for (int lane = 0; lane < 4; ++lane)
        for (int n = 0; n < 3; ++n) {
            TrafficOptions options;
            options.label = "order before the event";
            order(lane, options, static_cast<uint32_t>(n));
        }
    gateway.wait_traffic(100000, "orders before the event");
    for (const SentOrder& o : orders) {
        if (resting[o.lane].size() == 2)
            continue;
        resting[o.lane].push_back(o.token);
        TrafficOptions options;
        options.label = "acknowledgement before the event";
        std::vector<uint8_t> payload = refmodel::make_accepted(o.token, 0x5000 + o.token, 7);
        if (resting[o.lane].size() == 2)
            append(payload, refmodel::make_executed(o.token, 5, standard_ask(0), 5, 0x9000 + o.token));
        gateway.send_venue_frame(o.lane, gateway.venue_segment(o.lane, 0, payload), options);
    }
    gateway.wait_traffic(100000, "acknowledgements before the event");
}

void World::order(int lane, const TrafficOptions& options, uint32_t index, bool outside_collar) {
    refmodel::Order o = sources[static_cast<size_t>(lane)].valid(index);
    if (outside_collar)
        o.price = standard_ask(o.instrument) + 10000;
    SentOrder sent;
    sent.lane = lane;
    sent.token = o.token;
    sent.account = o.account;
    sent.notional = refmodel::saturated_notional(o.price, o.quantity,
                                                 gateway.model.instrument(o.instrument).multiplier);
    size_t index_in_list = orders.size();
    orders.push_back(sent);
    TrafficOptions with_times = options;
    std::vector<uint8_t> bytes = gateway.client_segment(lane, 0, refmodel::make_order(o));
    with_times.on_model = [this, index_in_list, lane](const refmodel::OutFrame&) {
        const SentFrame& frame = bench.client[lane]->sent.back();
        orders[index_in_list].start = frame.start;
        orders[index_in_list].end = frame.end ? frame.end : bench.kernel.now();
    };
    gateway.send_order_frame(lane, bytes, with_times);
}

void World::heartbeat_return(int lane, uint32_t stamp, const TrafficOptions& options) {
    gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, refmodel::make_heartbeat(stamp, true)), options);
}

// Orders and venue heartbeats on every lane; heartbeats move no notional, so a lost one changes nothing
void World::traffic(int frames, const std::string& label, bool outside_collar) {
    for (int lane = 0; lane < 4; ++lane)
        for (int n = 0; n < frames; ++n) {
            TrafficOptions options;
            options.label = label;
            order(lane, options, static_cast<uint32_t>(n), outside_collar);
            heartbeat_return(lane, static_cast<uint32_t>(n), options);
        }
}

// Let the frames of a lane be stomped, cut or lost from now on
void World::loosen(int lane) {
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

// Load both next sequence numbers, since a frame the gateway never saw still advanced the model's
void World::reload_sequences(int lane) {
    SessionEnds& ends = gateway.session[lane][0];
    ends.client_next += 0x10000;
    ends.venue_next += 0x10000;
    gateway.write(address::lane(lane, address::lane_session + 4), ends.client_next);
    gateway.write(address::lane(lane, address::lane_session + 5), ends.venue_next);
    gateway.sync();
}

// Frames from the release on: the first two may be lost whole, any that leaves must be
// exact from its first byte, and the rest must leave
void World::first_frames(uint64_t release, const char* what) {
    for (int lane = 0; lane < 4; ++lane)
        for (int n = 0; n < 6; ++n) {
            TrafficOptions options;
            options.not_before = release + from_ns(8.0 * n);
            options.allow_missing = n < 2;
            options.label = std::string("frame ") + std::to_string(n) + " after " + what;
            order(lane, options, static_cast<uint32_t>(n));
            heartbeat_return(lane, static_cast<uint32_t>(100 + n), options);
        }
    gateway.wait_traffic(200000, "frames after the release");
}

// Send again the tokens of every order so far: a live entry neuters its duplicate, a freed one
// lets the order pass, and the model must agree on each
void World::probe_tokens(const std::set<uint64_t>& skip, const char* what) {
    size_t probes = 0;
    std::vector<SentOrder> list = orders;
    for (const SentOrder& o : list) {
        if (skip.count(o.token) || o.start == 0)
            continue;
        refmodel::Order again = gateway.order(o.token, o.account, (o.token - 1) % 16, standard_ask((o.token - 1) % 16),
                                              12, 1);
        TrafficOptions options;
        options.label = std::string("token sent again after ") + what;
        gateway.send_order_frame(o.lane, gateway.client_segment(o.lane, 0, refmodel::make_order(again)), options);
        ++probes;
    }
    gateway.wait_traffic(400000, "tokens sent again");
    bench.note("%s: %zu tokens sent again to probe the open-order tables", what, probes);
}

void World::compare_credit_all() {
    for (uint32_t a = 0; a < 16; ++a)
        gateway.compare_credit(a);
}

// Queue traffic and run until every client PHY is inside a frame
void World::wait_mid_frame(double into_ns) {
    bench.kernel.run_until([&] {
        for (int lane = 0; lane < 4; ++lane)
            if (!bench.client[lane]->in_frame() || bench.client[lane]->queued() < 3)
                return false;
        return true;
    }, from_ns(100000), "every lane inside a frame");
    bench.kernel.run_for(from_ns(into_ns));
}

// Wait for a STATUS bit pattern, reading through the bridge
void wait_status(World& world, uint32_t mask, uint32_t value, const char* what) {
    uint64_t limit = world.bench.kernel.now() + from_ns(100000);
    while ((world.gateway.read(address::status) & mask) != value) {
        if (world.bench.kernel.now() > limit)
            world.bench.fail("STATUS never shows %s", what);
        world.bench.kernel.run_for(from_ns(500));
    }
}

std::vector<std::string> lane_fifos(const char* unit) {
    std::vector<std::string> names;
    for (int lane = 0; lane < 4; ++lane)
        names.push_back("lanes[" + std::to_string(lane) + "].lane." + unit);
    return names;
}

void add(std::vector<std::string>& to, const std::vector<std::string>& from) {
    to.insert(to.end(), from.begin(), from.end());
}

// PLL A loss: tx_clk, tx_clk90 and sdram_clk domains reset under traffic on every lane
void pll_a_loss(Bench& bench) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();

    // Two losses, one early and one late in the frames on the wire
    uint64_t first_event = 0;
    uint32_t lost_before = gateway.read(address::journal_lost);
    for (double phase : {250.0, 700.0}) {
        uint32_t fill = gateway.read(address::journal_fill);
        world.traffic(10, "order across the PLL A loss");
        world.wait_mid_frame(phase);
        uint64_t event = bench.kernel.now();
        if (!first_event)
            first_event = event;
        bench.note("PLL A reference glitch at %.1f us, %.0f ns into the frames on the client pins, JOURNAL_FILL %u "
                   "shortly before, %llu records drained, %llu SDRAM refreshes", to_ns(event) / 1000.0, phase, fill,
                   static_cast<unsigned long long>(bench.host->journal_records),
                   static_cast<unsigned long long>(bench.sdram->refreshes));
        world.loosen_all();
        gateway.cut_from_ns = to_ns(event);
        gateway.cut_to_ns = to_ns(event) + glitch_ns + 33 * 40.0 + 500.0;
        bench.set_reference_glitch(pll_a, true);

        // No record can be reserved from LOCK falling (four reference periods) to the relock
        uint64_t relock = event + from_ns(glitch_ns + 33 * 40.0);
        bench.kernel.at(event + from_ns(160), [&gateway] { gateway.model.set_journal_full(true); });
        bench.kernel.at(relock, [&gateway] { gateway.model.set_journal_full(false); });
        bench.kernel.run_for(from_ns(glitch_ns / 2));

        // Nothing leaves a venue port while the transmit domain is held
        uint64_t rises[4];
        for (int lane = 0; lane < 4; ++lane)
            rises[lane] = bench.venue[lane]->tx_ctl_rises;
        bench.kernel.run_for(from_ns(glitch_ns / 2));
        for (int lane = 0; lane < 4; ++lane)
            bench.check(bench.venue[lane]->tx_ctl_rises == rises[lane],
                        "venue%d starts a frame while PLL A is unlocked", lane);
        bench.set_reference_glitch(pll_a, false);

        // Relock takes 33 reference cycles in the model; frames run through the release
        wait_status(world, 0x1, 0x1, "PLL A locked again");
        gateway.model.transmit_reset(gateway.model_ns(relock));
        gateway.wait_traffic(200000, "frames across the PLL A loss");
        gateway.cut_from_ns = -1.0;
        world.tighten();
        bench.note("after the release: JOURNAL_STATUS 0x%X, JOURNAL_FILL %u, %llu SDRAM refreshes",
                   gateway.read(address::journal_status), gateway.read(address::journal_fill),
                   static_cast<unsigned long long>(bench.sdram->refreshes));
        world.first_frames(bench.kernel.now(), "the transmit reset");
    }

    std::vector<std::string> fifos;
    add(fifos, lane_fifos("order_playout.word_fifo"));
    add(fifos, lane_fifos("order_playout.decisions.decision_fifo"));
    add(fifos, lane_fifos("order_playout.decisions.outcome_fifo"));
    add(fifos, lane_fifos("return_playout.word_fifo"));
    fifos.push_back("record_journal.record_fifo");
    fifos.push_back("record_journal.drain_fifo");
    gateway.check_fifo_resets(first_event, fifos, "PLL A loss");

    world.probe_tokens({}, "the PLL A loss");
    world.compare_credit_all();
    for (int lane = 0; lane < 4; ++lane)
        bench.note("lane %d: %llu frames lost and undone", lane,
                   static_cast<unsigned long long>(gateway.lost_frames[lane]));
    bench.note("%llu frames cut by the transmit reset", static_cast<unsigned long long>(gateway.cut_frames));
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);

    // Records written while the SDRAM side is held are lost and counted, so the journal is
    // compared by count: every model record is either drained or counted in JOURNAL_LOST
    uint32_t lost = gateway.read(address::journal_lost) - lost_before;
    size_t want = gateway.model.journal().size();
    uint64_t limit = bench.kernel.now() + from_ns(500000);
    while (bench.host->journal_records + lost < want && bench.kernel.now() < limit)
        bench.kernel.run_for(from_ns(5000));
    bench.kernel.run_for(from_ns(5000));
    bench.check(bench.host->journal_records + lost == want,
                "journal: %llu records drained and %u counted lost, model %zu",
                static_cast<unsigned long long>(bench.host->journal_records), lost, want);
    bench.note("journal: %llu records drained, JOURNAL_LOST rose by %u, JOURNAL_REFUSED reads %u, JOURNAL_FILL %u, "
               "model %zu, %llu packet headers not recognized", static_cast<unsigned long long>(bench.host->journal_records),
               lost, gateway.read(address::journal_refused), gateway.read(address::journal_fill), want,
               static_cast<unsigned long long>(bench.host->unknown_headers));
    gateway.report_statistics(false);
}
TestRegistration pll_a_test("clock_loss_pll_a", "short", pll_a_loss);

// Subsets of the orders whose charge a core reset may or may not have kept
bool credit_within(World& world, uint32_t account, const std::vector<SentOrder>& uncertain, bool model_charged_before) {
    GatewayBench& gateway = world.gateway;
    Bench& bench = world.bench;
    bench.host->write(address::credit_account, account);
    bench.host->write(address::credit_command, 0);
    uint64_t limit = bench.kernel.now() + from_ns(20000);
    while (gateway.read(address::credit_status) & 1)
        if (bench.kernel.now() > limit)
            bench.fail("CREDIT_STATUS stays busy reading account %u", account);
    uint32_t open = gateway.read(address::credit_read_open);
    uint32_t filled = gateway.read(address::credit_read_filled);
    uint32_t limit_value = gateway.read(address::credit_read_limit);
    int32_t headroom = static_cast<int32_t>(gateway.read(address::credit_read_headroom));
    refmodel::CreditRecord want = gateway.model.credit(account);
    std::vector<uint32_t> mine;
    for (const SentOrder& o : uncertain)
        if (o.account == account)
            mine.push_back(o.notional);
    bool matched = false;
    for (uint32_t mask = 0; mask < (1u << mine.size()) && !matched; ++mask) {
        int64_t expected_open = want.open;
        for (size_t i = 0; i < mine.size(); ++i)
            if (mask & (1u << i))
                expected_open += model_charged_before ? -static_cast<int64_t>(mine[i]) : mine[i];
        matched = open == expected_open && filled == want.filled && limit_value == want.limit &&
                  headroom == static_cast<int64_t>(want.limit) - expected_open - want.filled;
    }
    bench.check(matched, "account %u: open %u filled %u headroom %d, model open %u filled %u with %zu orders "
                "of uncertain charge", account, open, filled, headroom, want.open, want.filled, mine.size());
    return matched;
}

// PLL B loss: the core and every domain reset with it, under traffic on every lane
void pll_b_loss(Bench& bench) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();

    world.traffic(10, "order across the PLL B loss");
    world.wait_mid_frame();
    uint64_t event = bench.kernel.now();
    bench.note("PLL B reference glitch at %.1f us, every lane inside a frame", to_ns(event) / 1000.0);
    world.loosen_all();
    bench.set_reference_glitch(pll_b, true);
    gateway.model.core_reset(gateway.model_ns(event));
    bench.kernel.run_for(from_ns(glitch_ns));
    bench.set_reference_glitch(pll_b, false);

    // PLL B locks after 32 anchors of 5 reference cycles; the bridge restarts with the core
    bench.kernel.run_for(from_ns(12000));
    bench.host->abort();
    wait_status(world, 0x3, 0x3, "PLL A and B locked again");
    uint64_t release = bench.kernel.now();
    gateway.wait_traffic(200000, "frames across the PLL B loss");

    // Registers are back at their reset values and every lane is in fault
    gateway.compare_masked(address::status, 0x1F3, "STATUS after the core reset");
    gateway.compare(address::watchdog_timeout, "WATCHDOG_TIMEOUT after the core reset");
    for (int lane = 0; lane < 4; ++lane) {
        char name[48];
        std::snprintf(name, sizeof name, "lane %d LANE_CONTROL after the core reset", lane);
        gateway.compare(address::lane(lane, address::lane_control), name);
    }

    // Orders whose check came near the reset may have kept their charge or lost it
    std::vector<SentOrder> uncertain;
    std::set<uint64_t> skip;
    for (const SentOrder& o : world.orders)
        if (o.start && o.end + from_ns(600) > event && o.end < event + from_ns(1200)) {
            uncertain.push_back(o);
            skip.insert(o.token);
        }
    bench.note("%zu orders ended within 0.6 us before or 1.2 us after the glitch", uncertain.size());
    for (uint32_t a = 0; a < 16; ++a)
        credit_within(world, a, uncertain, false);

    // The first frames meet an unconfigured core: unknown session, scrubbed
    world.tighten();
    world.first_frames(bench.kernel.now(), "the core reset");

    // Configure the lanes again, but leave the tables alone
    gateway.write(address::control, 0x0F);
    for (int lane = 0; lane < 4; ++lane) {
        gateway.configure_lane(lane);
        gateway.configure_session(lane, 0);
        gateway.configure_session(lane, 1);
    }
    gateway.write(address::feed_port, 5001);
    gateway.clear_feed_stale();
    gateway.sync();
    gateway.compare_masked(address::status, 0x1F7, "STATUS after configuration");
    world.traffic(4, "order after the core reset");
    gateway.wait_traffic(200000, "orders after the core reset");

    std::vector<std::string> fifos;
    add(fifos, lane_fifos("client_mac.crossing"));
    add(fifos, lane_fifos("venue_mac.crossing"));
    add(fifos, lane_fifos("order_playout.word_fifo"));
    add(fifos, lane_fifos("order_playout.decisions.decision_fifo"));
    add(fifos, lane_fifos("order_playout.decisions.outcome_fifo"));
    add(fifos, lane_fifos("return_playout.word_fifo"));
    fifos.push_back("feed_mac.crossing");
    fifos.push_back("host_bridge.command_fifo");
    fifos.push_back("host_bridge.response_fifo");
    fifos.push_back("record_journal.record_fifo");
    fifos.push_back("record_journal.drain_fifo");
    gateway.check_fifo_resets(event, fifos, "PLL B loss");
    bench.note("released at %.1f us", to_ns(release) / 1000.0);

    world.probe_tokens(skip, "the PLL B loss");
    for (uint32_t a = 0; a < 16; ++a)
        credit_within(world, a, uncertain, false);
    gateway.report_statistics(false);
}
TestRegistration pll_b_test("clock_loss_pll_b", "short", pll_b_loss);

// PLL C loss: the feed clock runs on, but its PLL loses lock and the feed domain resets
//
// Orders near the stale edge are priced outside the collar, so they fail whichever side of
// the edge their check falls; orders that would pass come before and after it.
void pll_c_loss(Bench& bench) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();

    world.traffic(8, "order outside the collar across the PLL C loss", true);
    TrafficOptions feed_options;
    feed_options.gap = 40;
    gateway.send_feed_frame(gateway.feed_datagram({{5, standard_bid(5), standard_ask(5)}}), feed_options);

    // The datagram that the glitch cuts goes to the PHY alone, since the gateway never takes it
    SendRequest cut;
    cut.bytes = gateway.feed_datagram({{5, standard_bid(5), standard_ask(5)}});
    bench.feed->send(cut);
    bench.kernel.run_until([&] { return bench.feed->in_frame() && bench.feed->queued() == 1; }, from_ns(100000),
                           "second datagram in flight");
    bench.kernel.run_for(from_ns(200));
    uint64_t event = bench.kernel.now();
    bench.note("PLL C reference glitch at %.1f us, inside a datagram", to_ns(event) / 1000.0);
    bench.set_reference_glitch(pll_c, true);
    gateway.model.set_feed_link(false, gateway.model_ns(event));
    world.traffic(3, "order while PLL C is unlocked");
    bench.kernel.run_for(from_ns(glitch_ns));
    uint32_t stale = gateway.read(address::feed_stale);
    bench.check((stale & 0x3) == 0x3, "FEED_STALE 0x%X while PLL C is unlocked, link lost expected", stale);
    bench.set_reference_glitch(pll_c, false);
    wait_status(world, 0x4, 0x4, "PLL C locked again");
    gateway.wait_traffic(200000, "orders while the feed was lost");

    // Stale until cleared; the first datagram after the loss shows the gap left by the cut one
    gateway.model.set_feed_link(true, gateway.model_ns());
    world.traffic(3, "order after PLL C relocks, table still stale");
    for (int n = 0; n < 3; ++n)
        gateway.send_feed_frame(gateway.feed_datagram({{6, standard_bid(6) + n, standard_ask(6) + n}}), feed_options);
    gateway.wait_traffic(200000, "orders and datagrams while still stale");
    gateway.compare(address::feed_stale, "FEED_STALE after the first datagrams");
    gateway.compare(address::feed_sequence, "FEED_SEQUENCE after the first datagrams");
    gateway.compare(address::feed_datagrams, "FEED_DATAGRAMS after the first datagrams");
    gateway.clear_feed_stale();
    gateway.sync();
    world.first_frames(bench.kernel.now(), "the feed reset");
    gateway.check_fifo_resets(event, {"feed_mac.crossing"}, "PLL C loss");
    world.probe_tokens({}, "the PLL C loss");
    world.compare_credit_all();
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    gateway.compare(address::feed_stale, "FEED_STALE after clear");
    gateway.report_statistics(false);
}
TestRegistration pll_c_test("clock_loss_pll_c", "short", pll_c_loss);

// Every receive clock of the four lanes stopped in turn, under traffic on every lane
void receive_loss(Bench& bench) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();

    for (int port = 0; port < 8; ++port) {
        int lane = port % 4;
        bool venue_side = port >= 4;
        RgmiiPhy& phy = venue_side ? *bench.venue[lane] : *bench.client[lane];
        world.traffic(4, "order while " + phy.name() + " stops");
        // Stop late in a received frame, while the venue transmitter is early in the frame before it
        bench.kernel.run_until([&] { return phy.in_frame() && phy.queued() >= 2; }, from_ns(100000),
                               "frame in flight on the port");
        bench.kernel.run_for(from_ns(650));
        uint64_t event = bench.kernel.now();
        phy.stop_clock();
        gateway.model.set_lane_fault(lane, true);
        world.loosen(lane);
        bench.kernel.run_for(from_ns(3000));
        uint32_t status = gateway.read(address::status);
        bench.check(((status >> (4 + lane)) & 1) == 1, "STATUS 0x%08X does not show lane %d in fault after %s stops",
                    status, lane, phy.name().c_str());

        // Restart, and let the frames queued behind the stop through as the lane allows
        phy.start_clock(bench.kernel.now() + from_ns(1.37));
        gateway.model.set_lane_fault(lane, false);
        gateway.wait_traffic(200000, "frames around the receive clock loss");
        gateway.loose[lane] = false;
        world.reload_sequences(lane);

        // Still in fault: frames leave with every order neutered, exact from the first byte
        world.first_frames(bench.kernel.now(), phy.name().c_str());
        gateway.write(address::control, 1u << lane);
        gateway.sync();
        // The lane faults about 0.25 us after the stop, so a venue frame on the wire from
        // before the stop to 0.4 us after it must be stomped
        size_t spanning = 0;
        for (const ReceivedFrame& frame : bench.venue[lane]->received) {
            if (frame.start > event + from_ns(100) || frame.end < event + from_ns(400))
                continue;
            ++spanning;
            bench.check(frame.tx_error, "venue%d frame from %.1f to %.1f ns spans the fault of %s without TX_ER", lane,
                        to_ns(frame.start), to_ns(frame.end), phy.name().c_str());
        }
        bench.check(spanning > 0, "no venue%d frame spans the fault of %s, so the stomp is not seen", lane,
                    phy.name().c_str());
        std::vector<std::string> fifo{"lanes[" + std::to_string(lane) + "].lane." +
                                      (venue_side ? "venue_mac.crossing" : "client_mac.crossing")};
        gateway.check_fifo_resets(event, fifo, (phy.name() + " clock loss").c_str());
        bench.note("%s stopped at %.1f us and restarted", phy.name().c_str(), to_ns(event) / 1000.0);
    }

    world.traffic(3, "order after every port restarted");
    gateway.wait_traffic(200000, "orders after every port restarted");
    world.probe_tokens({}, "the receive clock losses");
    world.compare_credit_all();
    gateway.report_statistics(false);
}
TestRegistration receive_test("clock_loss_receive", "short", receive_loss);

// Bridge clock stopped while every lane carries traffic and the host streams writes
void bridge_loss(Bench& bench) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();

    world.traffic(12, "order across the bridge clock loss");
    for (uint32_t i = 1; i <= 48; ++i)
        bench.host->write(address::scratch, 0xB1000000u | i);
    world.wait_mid_frame();
    uint64_t event = bench.kernel.now();
    bench.host->stop_clock();
    bench.note("bridge clock stopped at %.1f us in a stream of writes", to_ns(event) / 1000.0);
    bench.kernel.run_for(from_ns(3000));
    bench.host->abort();
    uint16_t tag = bench.host->read_request(address::scratch);
    bench.host->start(bench.kernel.now() + from_ns(0.6));
    bench.kernel.run_until([&] { return bench.host->has_response(tag); }, from_ns(100000),
                           "first read after the bridge restart");
    uint32_t first = bench.host->take_response(tag);
    bench.check((first >> 24) == 0xB1 || first == 0, "SCRATCH reads 0x%08X after the bridge restart", first);
    for (int k = 0; k < 10; ++k) {
        uint32_t again = gateway.read(address::scratch);
        if (again != first) {
            bench.check(false, "SCRATCH changes from 0x%08X to 0x%08X after the restart: a write was replayed", first,
                        again);
            break;
        }
    }
    gateway.write(address::scratch, 0);
    gateway.wait_traffic(200000, "orders across the bridge clock loss");
    world.first_frames(bench.kernel.now(), "the bridge reset");

    std::vector<std::string> fifos{"host_bridge.command_fifo", "host_bridge.response_fifo",
                                   "record_journal.drain_fifo"};
    gateway.check_fifo_resets(event, fifos, "bridge clock loss");
    world.probe_tokens({}, "the bridge clock loss");
    world.compare_credit_all();
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    gateway.report_statistics(false);
}
TestRegistration bridge_test("clock_loss_bridge", "short", bridge_loss);

// Count frames that start on the venue ports
uint64_t venue_starts(Bench& bench) {
    uint64_t total = 0;
    for (int lane = 0; lane < 4; ++lane)
        total += bench.venue[lane]->tx_ctl_rises;
    return total;
}

// A lapsed heartbeat holds every venue transmitter at a frame boundary, and only the host releases it
void heartbeat_hold(Bench& bench, bool transmit_reset) {
    World world(bench);
    GatewayBench& gateway = world.gateway;
    world.start();
    gateway.write(address::watchdog_timeout, 20);

    // Give the model the heartbeat once the gateway has taken it, so the model never lapses first
    gateway.write_device_only(address::heartbeat, 1);
    gateway.sync();
    gateway.model.heartbeat(gateway.model_ns());
    uint64_t last_beat = bench.kernel.now();

    // Traffic across the lapse; every frame that leaves must be whole, or stomped to its end
    world.traffic(30, "order across the lapse");
    bench.kernel.run_until([&] { return bench.kernel.now() > last_beat + from_ns(18000); }, from_ns(50000),
                           "two microseconds before the lapse");
    world.loosen_all();
    bench.kernel.run_for(from_ns(6000));
    uint32_t status = gateway.read(address::status);
    bench.check((status & 0x100) != 0, "STATUS 0x%08X does not show the lapse", status);
    bench.note("lapsed by %.1f us, %llu venue frames so far", to_ns(bench.kernel.now()) / 1000.0,
               static_cast<unsigned long long>(venue_starts(bench)));

    // Held: orders keep coming, heartbeats and lane rearms do not release the transmitters
    uint64_t held_from = venue_starts(bench);
    uint64_t cut_before = 0;
    for (int lane = 0; lane < 4; ++lane)
        for (const ReceivedFrame& frame : bench.venue[lane]->received)
            if (!frame.tx_error && frame.bytes.size() < 64)
                ++cut_before;
    bench.check(cut_before == 0, "%llu venue frames ended short without TX_ER at the lapse",
                static_cast<unsigned long long>(cut_before));
    gateway.wait_traffic(300000, "orders across the lapse");
    world.tighten();
    for (int round = 0; round < 3; ++round) {
        world.traffic(2, "order while lapsed");
        gateway.write(address::heartbeat, 1);
        gateway.write(address::control, 0x0F);
        bench.kernel.run_for(from_ns(4000));
    }
    gateway.wait_traffic(100000, "orders while lapsed");
    bench.check(venue_starts(bench) == held_from, "%llu venue frames started after heartbeats and lane rearms while "
                "lapsed", static_cast<unsigned long long>(venue_starts(bench) - held_from));

    // A transmit reset while lapsed must not release the hold either
    uint64_t event = bench.kernel.now();
    if (transmit_reset) {
        bench.note("PLL A reference glitch at %.1f us while lapsed", to_ns(event) / 1000.0);
        bench.set_reference_glitch(pll_a, true);
        bench.kernel.run_for(from_ns(glitch_ns));
        bench.set_reference_glitch(pll_a, false);
        wait_status(world, 0x1, 0x1, "PLL A locked again");
        gateway.model.transmit_reset(gateway.model_ns());
        world.traffic(3, "order while lapsed, after the PLL A loss");
        gateway.wait_traffic(100000, "orders while lapsed after the PLL A loss");
        bench.kernel.run_for(from_ns(4000));
        status = gateway.read(address::status);
        bench.check((status & 0x100) != 0, "STATUS 0x%08X: the lapse was cleared by the PLL A loss", status);
        bench.check(venue_starts(bench) == held_from, "%llu venue frames started after the PLL A loss while lapsed",
                    static_cast<unsigned long long>(venue_starts(bench) - held_from));
        gateway.check_fifo_resets(event, lane_fifos("order_playout.word_fifo"), "PLL A loss while lapsed");
    }

    // The host releases it; the first frame after is whole
    gateway.write(address::watchdog_timeout, 0);
    gateway.write(address::control, 0x10);
    gateway.sync();
    gateway.compare_masked(address::status, 0x1F0, "STATUS after rearm");
    world.first_frames(bench.kernel.now(), "the rearm");
    world.probe_tokens({}, "the lapse");
    world.compare_credit_all();
    for (int lane = 0; lane < 4; ++lane)
        gateway.compare_lane_counters(lane);
    gateway.report_statistics(false);
}
TestRegistration heartbeat_test("heartbeat_hold", "short", [](Bench& bench) { heartbeat_hold(bench, false); });
TestRegistration heartbeat_reset_test("heartbeat_hold_pll_a", "short",
                                      [](Bench& bench) { heartbeat_hold(bench, true); });

}  // namespace
