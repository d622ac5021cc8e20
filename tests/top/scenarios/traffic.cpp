// Traffic scenarios
#include <cstdio>

#include "common.h"

namespace {

// Non-TCP frames, runts, empty segments and tagged frames in both directions
void short_frames(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        std::vector<std::vector<uint8_t>> frames;
        frames.push_back(raw_ethernet_frame(0x0806, 64, 1 + lane));
        frames.push_back(raw_ethernet_frame(0x88B5, 60, 2 + lane));
        frames.push_back(raw_ethernet_frame(0x86DD, 90, 3 + lane));
        frames.push_back(raw_ethernet_frame(0x0800, 64, 4 + lane));
        frames.push_back(raw_ethernet_frame(0x88B5, 20, 5 + lane));
        frames.push_back(raw_ethernet_frame(0x88B5, 17, 6 + lane));
        frames.push_back(raw_ethernet_frame(0x88B5, 1518, 7 + lane));
        refmodel::UdpFrameSpec udp;
        udp.payload.assign(30, static_cast<uint8_t>(lane));
        frames.push_back(refmodel::make_udp_frame(udp));
        frames.push_back(gateway.client_segment(lane, 0, {}));
        refmodel::TcpFrameSpec unknown;
        unknown.payload = refmodel::make_heartbeat(7);
        frames.push_back(refmodel::make_tcp_frame(unknown));
        OrderSource source(gateway, lane);
        frames.push_back(gateway.client_segment(lane, 0, refmodel::make_heartbeat(0x1234)));
        frames.push_back(gateway.client_segment(lane, 0, source.messages(1)));
        for (size_t i = 0; i < frames.size(); ++i) {
            TrafficOptions options;
            options.preamble = 1 + static_cast<int>((i + static_cast<size_t>(lane)) % 7);
            options.label = "client short " + std::to_string(i);
            gateway.send_order_frame(lane, frames[i], options);
            options.label = "venue short " + std::to_string(i);
            std::vector<uint8_t> back = frames[i];
            if (i == 8)
                back = gateway.venue_segment(lane, 0, {});
            else if (i == 10)
                back = gateway.venue_segment(lane, 0, refmodel::make_heartbeat(0x55, true));
            else if (i == 11)
                back = gateway.venue_segment(lane, 0, refmodel::make_accepted(source.next_token - 1, 77, 1));
            if (i == 10)
                options.gap = 300;
            gateway.send_venue_frame(lane, back, options);
        }

        // Minimum gap between minimum frames
        for (int i = 0; i < 20; ++i) {
            TrafficOptions options;
            options.label = "back-to-back 64";
            gateway.send_order_frame(lane, raw_ethernet_frame(0x0806, 64, 100 + i), options);
            gateway.send_venue_frame(lane, raw_ethernet_frame(0x0806, 64, 200 + i), options);
        }
    }
    gateway.wait_traffic(400000, "short frames");
    standard_finish(gateway, false);
}
TestRegistration short_frames_test("short_frames", "short", short_frames);

// Journal records and bytes a second, written into the ring and drained over the bridge
void journal_rate(Bench& bench, const char* window, uint64_t written, uint64_t drained, double seconds) {
    double written_rate = written / seconds;
    double drained_rate = drained / seconds;
    bench.note("journal over %s (%.3f ms): %llu records written into the ring, %.3f M/s, %.1f MB/s "
               "(specification 121 MB/s)", window, seconds * 1e3, static_cast<unsigned long long>(written),
               written_rate * 1e-6, written_rate * 16e-6);
    bench.note("journal over %s: %llu records drained over the bridge, %.3f M/s, %.1f MB/s; SDRAM write and drain "
               "%.1f MB/s (specification 242 MB/s)", window, static_cast<unsigned long long>(drained),
               drained_rate * 1e-6, drained_rate * 16e-6, (written_rate + drained_rate) * 16e-6);
}

// Back-to-back 112-byte order frames on every lane, venue acknowledgements or fills back at once
void line_rate(Bench& bench, int frames, bool fills = false) {
    GatewayBench gateway(bench);
    standard_start(gateway);

    // Start the journal count with the drain caught up
    bench.kernel.run_until([&] { return bench.host->journal_records * 4 >= bench.sdram->writes; }, from_ns(200000),
                           "journal drained before the traffic");
    uint64_t words_before = bench.sdram->writes;
    uint64_t drained_before = bench.host->journal_records;

    bench.note("sending %d order frames and %d return frames (%s) on each lane", frames, frames,
               fills ? "fills" : "acceptances");
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<refmodel::Order> orders;
        for (int n = 0; n < frames; ++n) {
            refmodel::Order o = source.valid(static_cast<uint32_t>(n));
            orders.push_back(o);
            std::vector<uint8_t> frame = gateway.client_segment(lane, 0, refmodel::make_order(o));
            if (frame.size() != 112)
                bench.fail("order frame is %zu bytes, expected 112", frame.size());
            TrafficOptions options;
            options.label = "line-rate order " + std::to_string(n);
            gateway.send_order_frame(lane, frame, options);

            // Acknowledge or fill the order sent three frames earlier, which has left the venue port by then.
            // Return frames are shorter, so pad each to one byte time more than an order frame, to
            // keep the return stream behind the orders whatever the PHY clock offsets.
            std::vector<uint8_t> message = refmodel::make_heartbeat(static_cast<uint32_t>(n), true);
            if (n >= 3) {
                const refmodel::Order& earlier = orders[static_cast<size_t>(n - 3)];
                message = fills ? refmodel::make_executed(earlier.token, earlier.quantity, earlier.price, 0,
                                                          static_cast<uint64_t>(n))
                                : refmodel::make_accepted(earlier.token, 5, 9);
            }
            std::vector<uint8_t> back = gateway.venue_segment(lane, 0, message);
            options.label = "line-rate acknowledgement " + std::to_string(n);
            options.gap = 12 + static_cast<int>(frame.size() - back.size()) + 1;
            gateway.send_venue_frame(lane, back, options);
        }
    }
    uint64_t began = bench.kernel.now();
    gateway.wait_traffic(static_cast<uint64_t>(frames) * 1100 + 100000, "line-rate traffic");
    double seconds = to_ns(bench.kernel.now() - began) * 1e-9;
    bench.note("%.0f orders a second per lane carried", frames / seconds);
    uint64_t written = (bench.sdram->writes - words_before) / 4;
    uint64_t drained = bench.host->journal_records - drained_before;
    journal_rate(bench, "the traffic", written, drained, seconds);

    // Measure again from the first frame once a lagging drain has caught up
    if (drained < written) {
        bench.kernel.run_until([&] { return (bench.host->journal_records - drained_before) * 4 >=
                                            bench.sdram->writes - words_before; },
                               from_ns(2000000), "journal drained after the traffic");
        journal_rate(bench, "the traffic and the drain after it", (bench.sdram->writes - words_before) / 4,
                     bench.host->journal_records - drained_before, to_ns(bench.kernel.now() - began) * 1e-9);
    }
    standard_finish(gateway, true);
}
TestRegistration line_rate_test("order_line_rate", "short", [](Bench& bench) { line_rate(bench, 150); });
TestRegistration line_rate_long("order_line_rate_full", "long", [](Bench& bench) { line_rate(bench, 20000); });
TestRegistration fill_rate_test("order_fill_rate", "short",
                                [](Bench& bench) { line_rate(bench, long_run() ? 20000 : 150, true); });

// Drift of every receive clock within 100 ppm while the lanes run at line rate
TestRegistration drifting("drifting_clocks", "short",
                          [](Bench& bench) { line_rate(bench, long_run() ? 20000 : 200); },
                          [] {
                              BenchOptions options;
                              for (int i = 0; i < 4; ++i) {
                                  options.client_ppm[i] *= 0.4;
                                  options.venue_ppm[i] *= 0.4;
                              }
                              options.wander_ppm = 60.0;
                              options.wander_period_us = 40.0;
                              return options;
                          });

// Segments of 27 orders and 2 bytes of the next, with failing orders among them
void packed(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    int segments = long_run() ? 200 : 6;
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        std::vector<uint8_t> stream = source.messages(28 * segments + 1, lane == 0 ? 0 : 3 + lane);
        size_t at = 0;
        for (int s = 0; s < segments; ++s) {
            size_t length = 27 * 54 + 2;
            std::vector<uint8_t> payload(stream.begin() + static_cast<long>(at),
                                         stream.begin() + static_cast<long>(at + length));
            at += length;
            TrafficOptions options;
            options.label = "packed segment " + std::to_string(s);
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);
        }
    }
    gateway.wait_traffic(static_cast<uint64_t>(segments) * 14000 + 100000, "packed segments");
    standard_finish(gateway, true);
}
TestRegistration packed_test("packed_segments", "short", packed);

// MSS cut at every byte position of an order (DR-01), client to venue
void cuts_client(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    OrderSource sources[4] = {OrderSource(gateway, 0), OrderSource(gateway, 1), OrderSource(gateway, 2),
                              OrderSource(gateway, 3)};
    for (int cut = 0; cut < 54; ++cut) {
        int lane = cut % 4;
        std::vector<uint8_t> stream = sources[lane].messages(4);
        size_t split = 54 + static_cast<size_t>(cut);
        std::vector<uint8_t> first(stream.begin(), stream.begin() + static_cast<long>(split));
        std::vector<uint8_t> second(stream.begin() + static_cast<long>(split), stream.end());
        TrafficOptions options;
        options.label = "cut " + std::to_string(cut) + " first";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, first), options);
        options.label = "cut " + std::to_string(cut) + " second";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, second), options);
    }
    gateway.wait_traffic(400000, "cut segments");
    standard_finish(gateway, false);
}
TestRegistration cuts_client_test("mss_cuts_client", "short", cuts_client);

// MSS cut at every byte position of an execution report (DR-01), venue to client
void cuts_venue(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    std::vector<uint64_t> tokens[4];
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (int i = 0; i < 8; ++i) {
            refmodel::Order o = source.valid(static_cast<uint32_t>(i));
            o.quantity = 1000;
            tokens[lane].push_back(o.token);
            TrafficOptions options;
            options.label = "resting order " + std::to_string(i);
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, refmodel::make_order(o)), options);
        }
    }
    gateway.wait_traffic(200000, "resting orders");
    for (int cut = 0; cut < 32; ++cut) {
        int lane = cut % 4;
        uint64_t token = tokens[lane][static_cast<size_t>(cut / 4)];
        std::vector<uint8_t> stream = refmodel::make_accepted(token, 1, 2);
        append(stream, refmodel::make_executed(token, 7, standard_ask(static_cast<uint32_t>(cut / 4 % 16)) - 3, 993,
                                               static_cast<uint64_t>(cut)));
        append(stream, refmodel::make_executed(token, 3, standard_ask(0), 990, 100u + static_cast<uint64_t>(cut)));
        size_t split = 24 + static_cast<size_t>(cut);
        std::vector<uint8_t> first(stream.begin(), stream.begin() + static_cast<long>(split));
        std::vector<uint8_t> second(stream.begin() + static_cast<long>(split), stream.end());
        TrafficOptions options;
        options.label = "venue cut " + std::to_string(cut) + " first";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, first), options);
        options.label = "venue cut " + std::to_string(cut) + " second";
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, 0, second), options);
    }
    gateway.wait_traffic(400000, "venue cut segments");
    standard_finish(gateway, false);
}
TestRegistration cuts_venue_test("mss_cuts_venue", "short", cuts_venue);

// Retransmitted and overlapping segments
void retransmission(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        SessionEnds& ends = gateway.session[lane][0];
        uint32_t start = ends.client_next;
        std::vector<uint8_t> payload = source.messages(3);
        TrafficOptions options;
        options.label = "original";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);

        // Same bytes again
        uint32_t after = ends.client_next;
        ends.client_next = start;
        options.label = "full retransmission";
        options.gap = 400;
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, payload), options);

        // Last old order and two new ones
        ends.client_next = after - 54;
        std::vector<uint8_t> overlap(payload.end() - 54, payload.end());
        append(overlap, source.messages(2));
        options.label = "overlap";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, overlap), options);

        // Retransmission that starts inside an order
        ends.client_next -= 54 + 20;
        std::vector<uint8_t> inside(overlap.end() - 74, overlap.end());
        append(inside, source.messages(1));
        options.label = "retransmission from inside an order";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, inside), options);

        options.label = "in order again";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(2)), options);
    }
    gateway.wait_traffic(300000, "retransmissions");
    standard_finish(gateway, false);
}
TestRegistration retransmission_test("retransmission", "short", retransmission);

// A segment beyond the next sequence number, then the missing one and the repeat
void sequence_gap(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        SessionEnds& ends = gateway.session[lane][0];
        std::vector<uint8_t> missing = source.messages(2);
        std::vector<uint8_t> beyond = source.messages(2);
        uint32_t start = ends.client_next;
        ends.client_next = start + static_cast<uint32_t>(missing.size());
        TrafficOptions options;
        options.gap = 300;
        options.label = "beyond the next sequence";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, beyond), options);
        ends.client_next = start;
        options.label = "missing segment";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, missing), options);
        options.label = "repeat of the early segment";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, beyond), options);
        options.label = "after the gap";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
    }
    gateway.wait_traffic(300000, "sequence gap");
    standard_finish(gateway, false);
}
TestRegistration sequence_gap_test("sequence_gap", "short", sequence_gap);

// Bad FCS on 1 and 27 orders (DR-05), undo checked through credit and by sending the tokens again
void bad_fcs(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        uint64_t first = source.next_token;
        std::vector<uint8_t> one = gateway.client_segment(lane, 0, source.messages(1), false);
        one[one.size() - 2] ^= 0x40;
        TrafficOptions options;
        options.gap = 200;
        options.label = "bad FCS, 1 order";
        gateway.send_order_frame(lane, one, options);
        std::vector<uint8_t> many = gateway.client_segment(lane, 0, source.messages(27), false);
        many[many.size() - 1] ^= 0x01;
        options.label = "bad FCS, 27 orders";
        gateway.send_order_frame(lane, many, options);
        options.label = "bad FCS, 27 orders, stomped at the last data byte";
        std::vector<uint8_t> late = many;
        late[late.size() - 5] ^= 0x80;
        gateway.send_order_frame(lane, late, options);

        // The same tokens again with a good FCS must pass as new orders
        source.next_token = first;
        options.label = "good resend, 1 order";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
        options.label = "good resend, 27 orders";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(27)), options);
        source.next_token = first;
        options.label = "duplicates of live tokens";
        gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(2)), options);
    }
    gateway.wait_traffic(400000, "bad FCS frames");
    standard_finish(gateway, false);
}
TestRegistration bad_fcs_test("bad_fcs_undo", "short", bad_fcs);

// RX_ER in the middle of frames of both directions
void rx_errors(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    const int positions[] = {3, 20, 40, 60, 80, 100, 109};
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        int k = 0;

        // Start the return frames after the first two order frames, and pad each to one byte time
        // more than an order frame, so every acknowledgement follows its order's good copy
        uint64_t return_start = bench.kernel.now() + from_ns(8.0 * 2 * (8 + 112 + 150));
        for (int position : positions) {
            uint64_t token = source.next_token;
            std::vector<uint8_t> frame = gateway.client_segment(lane, 0, source.messages(1), false);
            TrafficOptions options;
            options.rx_error_at = position;
            options.gap = 150;
            options.label = "RX_ER at byte " + std::to_string(position);
            gateway.send_order_frame(lane, frame, options);
            options.rx_error_at = -1;
            options.label = "good copy after RX_ER";
            gateway.send_order_frame(lane, frame, options);
            gateway.session[lane][0].client_next += 54;
            std::vector<uint8_t> back = gateway.venue_segment(lane, 0, refmodel::make_accepted(token, 1, 1), false);
            options.rx_error_at = (position * 7) % static_cast<int>(back.size());
            options.label = "venue RX_ER";
            options.gap = 150 + static_cast<int>(frame.size() - back.size()) + 1;
            options.not_before = k == 0 ? return_start : 0;
            gateway.send_venue_frame(lane, back, options);
            options.not_before = 0;
            options.rx_error_at = -1;
            options.label = "venue good copy";
            gateway.send_venue_frame(lane, back, options);
            gateway.session[lane][0].venue_next += 24;
            ++k;
        }
    }
    gateway.wait_traffic(300000, "RX_ER frames");
    standard_finish(gateway, false);
}
TestRegistration rx_errors_test("rx_errors", "short", rx_errors);

// Host that stops reading and a bridge that offers words with gaps, during traffic
void bridge_stalls(Bench& bench) {
    GatewayBench gateway(bench);
    standard_start(gateway);
    for (int lane = 0; lane < 4; ++lane) {
        OrderSource source(gateway, lane);
        for (int n = 0; n < 60; ++n) {
            TrafficOptions options;
            options.label = "order during stalls";
            gateway.send_order_frame(lane, gateway.client_segment(lane, 0, source.messages(1)), options);
        }
    }
    bench.kernel.run_for(from_ns(5000));
    bench.host->host_stalled = true;
    // TXE_N rises 7 ns after the next bridge clock edge, and a word taken before that is legal
    bench.kernel.run_for(from_ns(20));
    uint64_t received = bench.host->words_received;
    std::vector<uint16_t> tags;
    for (int i = 0; i < 40; ++i) {
        bench.host->write(address::scratch, 0x5CA7C400u + static_cast<uint32_t>(i));
        tags.push_back(bench.host->read_request(address::scratch));
    }
    bench.kernel.run_for(from_ns(30000));
    bench.check(bench.host->words_received == received, "%llu words taken while TXE_N was high",
                static_cast<unsigned long long>(bench.host->words_received - received));
    bench.host->host_stalled = false;
    bench.host->send_gap_probability = 0.4;
    bench.host->receive_gap_probability = 0.4;
    bench.kernel.run_until([&] { return bench.host->has_response(tags.back()); }, from_ns(200000),
                           "responses after the stall");
    for (size_t i = 0; i < tags.size(); ++i) {
        uint32_t value = bench.host->take_response(tags[i]);
        bench.check(value == 0x5CA7C400u + i, "read %zu after the stall returns 0x%08X", i, value);
    }
    gateway.wait_traffic(300000, "orders during bridge stalls");
    bench.host->send_gap_probability = 0.0;
    bench.host->receive_gap_probability = 0.0;
    standard_finish(gateway, true);
}
TestRegistration bridge_stalls_test("bridge_stalls", "short", bridge_stalls);

}  // namespace
