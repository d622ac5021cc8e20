// Undo of stomped frames
#include <algorithm>
#include <array>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "common.h"

namespace {

constexpr uint16_t count_neutered = 0x012;
constexpr uint16_t count_stomped = 0x014;
constexpr int kind_order = 0;
constexpr int kind_undo = 4;

// Every record the host holds once the ring is empty, decoded
std::vector<Record> decoded_journal(GatewayBench& gateway) {
    std::vector<Record> records;
    for (const auto& raw : drained(gateway))
        records.push_back(decode(raw));
    return records;
}

// Records of one kind and lane, from a position in the journal on
std::vector<Record> lane_records(const std::vector<Record>& all, size_t from, int kind, int lane) {
    std::vector<Record> found;
    for (size_t i = from; i < all.size(); ++i)
        if (all[i].kind == kind && all[i].lane == lane)
            found.push_back(all[i]);
    return found;
}

uint32_t notional_of(const refmodel::Order& o) {
    return refmodel::saturated_notional(o.price, o.quantity, static_cast<uint16_t>(1 + o.instrument % 4));
}

// Every order of the list must leave with its quantity, in a frame without TX_ER
void expect_passed(GatewayBench& gateway, const VenueTap& tap, int lane, const std::vector<refmodel::Order>& orders,
                   const std::string& what, size_t from_frame) {
    int failing = 0;
    for (const refmodel::Order& o : orders) {
        int64_t left = quantity_left(tap, lane, own_shape, gateway.session[lane][0].client_port, o.token, from_frame);
        if (left == static_cast<int64_t>(o.quantity))
            continue;
        if (++failing <= 4)
            gateway.bench.check(false, "lane %d: %s, token 0x%llX left %s (sent with quantity %u)", lane,
                                what.c_str(), static_cast<unsigned long long>(o.token),
                                left < 0 ? "in no frame without TX_ER" : ("with quantity " + std::to_string(left)).c_str(),
                                o.quantity);
    }
    gateway.bench.check(failing == 0, "lane %d: %s, %d of %zu orders did not pass", lane, what.c_str(), failing,
                        orders.size());
    if (failing == 0)
        gateway.bench.note("lane %d: %s, all %zu orders passed", lane, what.c_str(), orders.size());
}

// Undo records must name the orders in turn, with the notional each was charged
void expect_undone(Bench& bench, int lane, const std::vector<Record>& undo, const std::vector<refmodel::Order>& orders,
                   const std::vector<uint32_t>& charged, const std::string& what) {
    bench.check(undo.size() == orders.size(), "lane %d: %s, %zu undo records, must be %zu", lane, what.c_str(),
                undo.size(), orders.size());
    int wrong = 0;
    for (size_t i = 0; i < std::min(undo.size(), orders.size()); ++i) {
        const Record& r = undo[i];
        const refmodel::Order& o = orders[i];
        if (r.session == 0 && r.code == 0 && r.account == (o.account & 0x7FF) &&
            r.instrument == (o.instrument & 0x1FFF) && r.notional == charged[i])
            continue;
        if (++wrong <= 4)
            bench.check(false, "lane %d: %s, undo record %zu names session %d account %u instrument %u notional %u, "
                        "must be 0, %u, %u, %u", lane, what.c_str(), i, r.session, r.account, r.instrument,
                        r.notional, o.account & 0x7FF, o.instrument & 0x1FFF, charged[i]);
    }
    if (undo.size() == orders.size() && wrong == 0)
        bench.note("lane %d: %s, %zu undo records as charged", lane, what.c_str(), undo.size());
}

void expect_codes(Bench& bench, int lane, const std::vector<Record>& records, size_t from,
                  const std::vector<int>& codes, const std::string& what) {
    int wrong = 0;
    for (size_t i = 0; i < codes.size(); ++i) {
        int got = from + i < records.size() ? records[from + i].code : -1;
        if (got != codes[i] && ++wrong <= 4)
            bench.check(false, "lane %d: %s, order %zu recorded with code %d, must be %d", lane, what.c_str(), i, got,
                        codes[i]);
    }
    bench.check(wrong == 0, "lane %d: %s, %d of %zu order records with the wrong code", lane, what.c_str(), wrong,
                codes.size());
}

void send(GatewayBench& gateway, int lane, const std::vector<uint8_t>& frame, int gap, const std::string& label) {
    TrafficOptions options;
    options.gap = gap;
    options.label = label;
    gateway.send_order_frame(lane, frame, options);
}

// Frame of the orders with its last FCS byte spoiled; the next sequence number stays
std::vector<uint8_t> bad_fcs_frame(GatewayBench& gateway, int lane, const std::vector<refmodel::Order>& orders) {
    std::vector<uint8_t> payload;
    for (const refmodel::Order& o : orders)
        append(payload, refmodel::make_order(o));
    std::vector<uint8_t> frame = gateway.client_segment(lane, 0, payload, false);
    frame[frame.size() - 1] ^= 0x01;
    return frame;
}

std::vector<uint8_t> good_frame(GatewayBench& gateway, int lane, const std::vector<refmodel::Order>& orders) {
    std::vector<uint8_t> payload;
    for (const refmodel::Order& o : orders)
        append(payload, refmodel::make_order(o));
    return gateway.client_segment(lane, 0, payload);
}

// Every lane stomps a frame of 27 orders at the same time. One lane resends the tokens soon, while
// the others resend late, so that they undo at full rate while the soon lane's resend arrives.
//
// The specification's undo figures bound the soon lane's undo. The outcome arrives L = 584 ns after
// the stomped frame ends, and each item takes an idle order slot of the lane's own wheel, one in each
// 100 ns turn it leaves free. The resend issues one check every 54 byte times (4.32 turns), so at
// least 96 of 123 turns are idle and item k is undone within 684 + 128 (k + 1) ns, 100 ns of that
// allowed for the record and the pipeline. The resend follows after a gap of 100 byte times, so the
// token of its order k is complete 8 ns x (100 + 8 + 66 + 54 k) = 1,392 + 432 k ns after the stomped
// frame ends, at least 580 ns after the undo of the same token is due. The late lanes wait 1,000 byte
// times, 8 us, by which their own 27 items are done.
constexpr int orders_per_frame = 27;
constexpr int soon_gap = 100;
constexpr int late_gap = 1000;

void undo_contention(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    std::vector<OrderSource> sources;
    for (int lane = 0; lane < 4; ++lane)
        sources.emplace_back(gateway, lane);
    size_t journal_from = decoded_journal(gateway).size();

    // Lane 3 has the lowest priority for the shared undo source, lane 0 the highest
    for (int soon : {3, 0}) {
        bench.note("round: lane %d resends its 27 tokens after %d byte times, the other lanes after %d", soon,
                   soon_gap, late_gap);
        std::map<uint32_t, AccountState> before;
        for (uint32_t account = 0; account < 16; ++account)
            before[account] = read_account(gateway, account);
        std::vector<refmodel::Order> orders[4];
        size_t from_frame[4];
        for (int lane = 0; lane < 4; ++lane) {
            for (int i = 0; i < orders_per_frame; ++i)
                orders[lane].push_back(sources[static_cast<size_t>(lane)].valid(static_cast<uint32_t>(i)));
            from_frame[lane] = tap.frames[lane].size();
            std::string round = "lane " + std::to_string(soon) + " soon, ";
            send(gateway, lane, bad_fcs_frame(gateway, lane, orders[lane]), lane == soon ? soon_gap : late_gap,
                 round + "bad FCS, 27 orders");
            send(gateway, lane, good_frame(gateway, lane, orders[lane]), 12,
                 round + (lane == soon ? "resend soon" : "resend late"));
        }
        gateway.wait_traffic(200000, "stomped frames and resends");

        // Resends pass and every charge of the stomped frame comes back once
        std::vector<Record> records = decoded_journal(gateway);
        std::map<uint32_t, uint32_t> resent_notional;
        for (int lane = 0; lane < 4; ++lane) {
            std::string what = lane == soon ? "resend soon after the stomped frame" : "resend late";
            expect_passed(gateway, tap, lane, orders[lane], what, from_frame[lane]);
            std::vector<Record> decided = lane_records(records, journal_from, kind_order, lane);
            bench.check(decided.size() == 2 * orders_per_frame, "lane %d: %zu order records in the round, must be %d",
                        lane, decided.size(), 2 * orders_per_frame);
            expect_codes(bench, lane, decided, orders_per_frame, std::vector<int>(orders_per_frame, 0), what);
            std::vector<uint32_t> charged;
            for (const refmodel::Order& o : orders[lane]) {
                charged.push_back(notional_of(o));
                resent_notional[o.account] += notional_of(o);
            }
            expect_undone(bench, lane, lane_records(records, journal_from, kind_undo, lane), orders[lane], charged,
                          "stomped frame");
        }
        for (uint32_t account = 0; account < 16; ++account) {
            AccountState after = read_account(gateway, account);
            uint32_t grown = after.open - before[account].open;
            bench.check(grown == resent_notional[account], "account %u: open grew by %u in the round, the resent "
                        "orders charge %u", account, grown, resent_notional[account]);
        }
        journal_from = records.size();
    }
    standard_finish(gateway, false);
}
TestRegistration undo_contention_test("undo_contention", "short", undo_contention);

struct LaneCounts {
    uint32_t neutered;
    uint32_t stomped;
};

LaneCounts lane_counts(GatewayBench& gateway, int lane) {
    return {gateway.read(address::lane(lane, count_neutered)), gateway.read(address::lane(lane, count_stomped))};
}

// After the undo of the order and of its counted duplicate the token must pass again
void send_third(GatewayBench& gateway, const VenueTap& tap, int lane, const refmodel::Order& order,
                const std::string& what) {
    Bench& bench = gateway.bench;
    size_t journal_from = decoded_journal(gateway).size();
    LaneCounts counts = lane_counts(gateway, lane);
    AccountState before = read_account(gateway, order.account);
    size_t from_frame = tap.frames[lane].size();
    send(gateway, lane, good_frame(gateway, lane, {order}), 12, what + ", third send");
    gateway.wait_traffic(100000, "third send");

    std::vector<Record> decided = lane_records(decoded_journal(gateway), journal_from, kind_order, lane);
    bench.check(decided.size() == 1, "lane %d: %s, %zu order records for the third send", lane, what.c_str(),
                decided.size());
    expect_codes(bench, lane, decided, 0, {0}, what + ", third send");
    expect_passed(gateway, tap, lane, {order}, what + ", third send", from_frame);
    uint32_t neutered = lane_counts(gateway, lane).neutered - counts.neutered;
    bench.check(neutered == 0, "lane %d: %s, COUNT_NEUTERED grew by %u at the third send", lane, what.c_str(),
                neutered);
    uint32_t grown = read_account(gateway, order.account).open - before.open;
    bench.check(grown == notional_of(order), "lane %d: %s, account %u open grew by %u at the third send, must be %u",
                lane, what.c_str(), order.account, grown, notional_of(order));
}

// Account records after the undo must be those before the stomped frames
void expect_accounts(GatewayBench& gateway, const std::map<uint32_t, AccountState>& before, const std::string& what) {
    for (const auto& [account, state] : before) {
        AccountState after = read_account(gateway, account);
        gateway.bench.check(after.open == state.open && after.filled == state.filled,
                            "%s: account %u open %u filled %u, before the stomped frames %u %u", what.c_str(),
                            account, after.open, after.filled, state.open, state.filled);
    }
}

// An order and a counted duplicate of its token, both undone, then the token sent a third time
void undo_counted_duplicate(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    VenueTap tap(gateway);
    const int lane = 1;
    OrderSource source(gateway, lane);
    std::map<uint32_t, AccountState> before;
    for (uint32_t account = 4; account < 8; ++account)
        before[account] = read_account(gateway, account);

    // Duplicate in the stomped frame itself, three orders behind the original
    {
        std::string what = "duplicate in the same frame";
        bench.note("%s", what.c_str());
        std::vector<refmodel::Order> orders;
        for (uint32_t i = 0; i < 3; ++i)
            orders.push_back(source.valid(i));
        refmodel::Order copy = orders.front();
        orders.push_back(copy);
        size_t journal_from = decoded_journal(gateway).size();
        LaneCounts counts = lane_counts(gateway, lane);
        send(gateway, lane, bad_fcs_frame(gateway, lane, orders), 12, what + ", bad FCS");
        gateway.wait_traffic(100000, what.c_str());

        std::vector<Record> records = decoded_journal(gateway);
        expect_codes(bench, lane, lane_records(records, journal_from, kind_order, lane), 0, {0, 0, 0, 9}, what);
        std::vector<uint32_t> charged{notional_of(orders[0]), notional_of(orders[1]), notional_of(orders[2]), 0};
        expect_undone(bench, lane, lane_records(records, journal_from, kind_undo, lane), orders, charged, what);
        uint32_t stomped = lane_counts(gateway, lane).stomped - counts.stomped;
        bench.check(stomped == 1, "lane %d: %s, COUNT_STOMPED grew by %u, must be 1", lane, what.c_str(), stomped);
        expect_accounts(gateway, before, what);
        send_third(gateway, tap, lane, orders[0], what);
    }

    // Duplicate in the next frame, decided while the original's entry is still live. The original is
    // the 27th item of its frame's undo, which the specification lets finish no sooner than L and 26
    // wheel turns (3.2 us) after that frame ends, while the token of the next frame's first order is
    // complete 86 byte times (688 ns) after it. The copy fails the side check, so that its code (6)
    // and records are the same whether it is counted on the live entry or, in the reference model,
    // which undoes a stomped frame at its end, entered as a neutered-only entry of its own.
    {
        std::string what = "duplicate in the next frame";
        bench.note("%s", what.c_str());
        before.clear();
        for (uint32_t account = 4; account < 8; ++account)
            before[account] = read_account(gateway, account);
        std::vector<refmodel::Order> orders;
        for (uint32_t i = 0; i < orders_per_frame; ++i)
            orders.push_back(source.valid(i));
        refmodel::Order copy = orders.back();
        copy.side = 3;
        size_t journal_from = decoded_journal(gateway).size();
        LaneCounts counts = lane_counts(gateway, lane);
        send(gateway, lane, bad_fcs_frame(gateway, lane, orders), 12, what + ", bad FCS, 27 orders");
        send(gateway, lane, bad_fcs_frame(gateway, lane, {copy}), 12, what + ", bad FCS, copy of the last order");
        gateway.wait_traffic(100000, what.c_str());

        std::vector<Record> records = decoded_journal(gateway);
        std::vector<int> codes(orders_per_frame, 0);
        codes.push_back(6);
        expect_codes(bench, lane, lane_records(records, journal_from, kind_order, lane), 0, codes, what);
        std::vector<uint32_t> charged;
        for (const refmodel::Order& o : orders)
            charged.push_back(notional_of(o));
        orders.push_back(copy);
        charged.push_back(0);
        expect_undone(bench, lane, lane_records(records, journal_from, kind_undo, lane), orders, charged, what);
        uint32_t stomped = lane_counts(gateway, lane).stomped - counts.stomped;
        bench.check(stomped == 2, "lane %d: %s, COUNT_STOMPED grew by %u, must be 2", lane, what.c_str(), stomped);
        expect_accounts(gateway, before, what);
        send_third(gateway, tap, lane, orders[orders_per_frame - 1], what);
    }
    standard_finish(gateway, false);
}
TestRegistration undo_counted_duplicate_test("undo_counted_duplicate", "short", undo_counted_duplicate);

}  // namespace
