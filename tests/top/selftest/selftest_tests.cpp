// Self-test of the pin models on the loopback device
#include <algorithm>
#include <cstdio>

#include "../harness/bench.h"
#include "../harness/frame_tools.h"

namespace {

void wait_for_locks(Bench& bench, uint32_t mask) {
    uint64_t limit = bench.kernel.now() + from_ns(100000);
    while (true) {
        uint32_t status = bench.host->read(0x0002);
        if ((status & mask) == mask)
            return;
        if (bench.kernel.now() > limit)
            bench.fail("PLL lock bits 0x%X never set, STATUS 0x%08X", mask, status);
        bench.kernel.run_for(from_ns(1000));
    }
}

void bring_up(Bench& bench) {
    bench.start_clocks();
    bench.kernel.run_for(from_ns(200));
    wait_for_locks(bench, 0x7);
    uint32_t id = bench.host->read(0x0000);
    bench.check(id == 0x53454C46, "ID reads 0x%08X", id);
}

struct Expected {
    std::vector<uint8_t> bytes;
    uint64_t start = 0;
    int rx_error_at = -1;
};

// Send frames through every loop and compare what comes back
void loop_frames(Bench& bench, int frames_per_port, bool corrupt_expectation) {
    std::vector<std::deque<Expected>> expected(8);
    std::vector<double> latency_min(8, 1e9), latency_max(8, 0.0);
    int mismatches = 0;
    for (int p = 0; p < 8; ++p) {
        int out = p < 4 ? p + 4 : p - 4;
        bench.port(out).on_frame = [&, out](const ReceivedFrame& frame) {
            if (expected[out].empty()) {
                bench.check(false, "%s: unexpected frame of %zu bytes", bench.port(out).name().c_str(),
                            frame.bytes.size());
                return;
            }
            Expected want = expected[out].front();
            expected[out].pop_front();
            std::string report;
            if (compare_bytes(want.bytes, frame.bytes, report) >= 0) {
                ++mismatches;
                bench.check(corrupt_expectation, "%s: %s", bench.port(out).name().c_str(), report.c_str());
            }
            bench.check(frame.preamble_ok, "%s: preamble of %d bytes", bench.port(out).name().c_str(),
                        frame.preamble_length);
            if (want.rx_error_at >= 0) {
                bench.check(frame.tx_error && frame.error_from == static_cast<size_t>(want.rx_error_at),
                            "%s: RX_ER at byte %d came out as TX_ER %d from %zu", bench.port(out).name().c_str(),
                            want.rx_error_at, frame.tx_error, frame.error_from);
            } else {
                bench.check(!frame.tx_error, "%s: TX_ER from byte %zu", bench.port(out).name().c_str(),
                            frame.error_from);
            }
            double latency = to_ns(frame.start - want.start);
            latency_min[out] = std::min(latency_min[out], latency);
            latency_max[out] = std::max(latency_max[out], latency);
        };
    }

    // Mix lengths, preambles and gaps
    for (int n = 0; n < frames_per_port; ++n) {
        for (int p = 0; p < 8; ++p) {
            int out = p < 4 ? p + 4 : p - 4;
            size_t length = (n % 5 == 0) ? 1518 : 64 + static_cast<size_t>((n * 37 + p * 11) % 200);
            SendRequest request;
            request.bytes = raw_ethernet_frame(0x88B5, length, static_cast<uint32_t>(n * 16 + p));
            request.preamble = 1 + (n + p) % 7;
            request.gap = 12 + (n % 3);
            if (n == 3)
                request.rx_error_at = 20 + p;
            Expected want;
            want.bytes = request.bytes;
            if (corrupt_expectation && n == 1 && p == 2)
                want.bytes[30] ^= 0x10;
            want.rx_error_at = request.rx_error_at;
            expected[out].push_back(want);
            request.on_start = [&expected, out](uint64_t when) {
                for (auto& entry : expected[out])
                    if (entry.start == 0) {
                        entry.start = when;
                        break;
                    }
            };
            bench.port(p).send(request);
        }
    }
    bench.kernel.run_until(
        [&] {
            for (int p = 0; p < 8; ++p)
                if (bench.port(p).sending() || !expected[p].empty())
                    return false;
            return true;
        },
        from_ns(2000.0 * frames_per_port * 14), "loopback frames");
    bench.kernel.run_for(from_ns(2000));
    for (int p = 0; p < 8; ++p) {
        bench.note("%s: latency %.3f to %.3f ns, spread %.3f ns, TXC period %.4f to %.4f ns",
                   bench.port(p).name().c_str(), latency_min[p], latency_max[p], latency_max[p] - latency_min[p],
                   bench.port(p).txc_period_min_ns, bench.port(p).txc_period_max_ns);
        bench.check(latency_max[p] - latency_min[p] <= 9.0, "%s: latency spread %.3f ns",
                    bench.port(p).name().c_str(), latency_max[p] - latency_min[p]);
        bench.check(bench.port(p).frames_received == static_cast<uint64_t>(frames_per_port), "%s: %llu frames",
                    bench.port(p).name().c_str(), static_cast<unsigned long long>(bench.port(p).frames_received));
    }
    if (corrupt_expectation)
        bench.check(mismatches == 1, "the planted difference was caught %d times, expected once", mismatches);
}

TestRegistration bringup("selftest_bringup", "short", [](Bench& bench) {
    bring_up(bench);

    // Scratch and register file
    bench.host->write(0x0006, 0xA5A55A5A);
    for (uint16_t i = 0; i < 16; ++i)
        bench.host->write(static_cast<uint16_t>(0x0100 + i), 0x1000u * i + 7);
    bench.check(bench.host->read(0x0006) == 0xA5A55A5A, "scratch");
    for (uint16_t i = 0; i < 16; ++i) {
        uint32_t value = bench.host->read(static_cast<uint16_t>(0x0100 + i));
        bench.check(value == 0x1000u * i + 7, "scratch %u reads 0x%08X", i, value);
    }

    // Clock frequencies from the PLL model
    uint32_t core_a = bench.host->read(0x0010);
    uint32_t tx_a = bench.host->read(0x0011);
    uint64_t time_a = bench.kernel.now();
    bench.kernel.run_for(from_ns(20000));
    uint32_t core_b = bench.host->read(0x0010);
    uint32_t tx_b = bench.host->read(0x0011);
    double elapsed = to_ns(bench.kernel.now() - time_a);
    double core_mhz = (core_b - core_a) / elapsed * 1000.0;
    double tx_mhz = (tx_b - tx_a) / elapsed * 1000.0;
    bench.note("core_clk %.3f MHz, tx_clk %.3f MHz", core_mhz, tx_mhz);
    bench.check(core_mhz > 89.9 && core_mhz < 90.1, "core_clk at %.3f MHz", core_mhz);
    bench.check(tx_mhz > 124.9 && tx_mhz < 125.1, "tx_clk at %.3f MHz", tx_mhz);
    uint32_t links = bench.host->read(0x0003);
    bench.check((links & 0x1FF) == 0x1FF, "in-band link status 0x%03X", links);
});

TestRegistration loopback("selftest_loopback", "short", [](Bench& bench) {
    bring_up(bench);
    loop_frames(bench, 12, false);
});

TestRegistration planted("selftest_planted_difference", "short", [](Bench& bench) {
    bring_up(bench);
    loop_frames(bench, 3, true);
});

TestRegistration drift("selftest_wander", "short",
                       [](Bench& bench) {
                           bring_up(bench);
                           for (int n = 0; n < 30; ++n) {
                               SendRequest request;
                               request.bytes = raw_ethernet_frame(0x0800, 200 + n, static_cast<uint32_t>(n));
                               bench.feed->send(request);
                           }
                           loop_frames(bench, 10, false);
                           bench.kernel.run_until([&] { return !bench.feed->sending(); }, from_ns(100000),
                                                  "feed frames");
                           bench.kernel.run_for(from_ns(500));
                           uint32_t frames = bench.host->read(0x0012);
                           bench.check(frames == 30, "feed frames counted %u through PLL C under wander", frames);
                       },
                       [] {
                           BenchOptions options;
                           for (int i = 0; i < 4; ++i) {
                               options.client_ppm[i] *= 0.5;
                               options.venue_ppm[i] *= 0.5;
                           }
                           options.feed_ppm = 0.0;
                           options.wander_ppm = 45.0;
                           options.wander_period_us = 20.0;
                           return options;
                       });

TestRegistration stalls("selftest_bridge_stalls", "short", [](Bench& bench) {
    bring_up(bench);
    bench.host->send_gap_probability = 0.3;
    bench.host->receive_gap_probability = 0.3;
    std::vector<uint16_t> tags;
    for (uint16_t i = 0; i < 16; ++i)
        bench.host->write(static_cast<uint16_t>(0x0100 + i), 0xC0DE0000u + i);

    // Hold the host side off with reads outstanding
    bench.host->host_stalled = true;
    uint64_t received_at_stall = bench.host->words_received;
    for (uint16_t i = 0; i < 16; ++i)
        tags.push_back(bench.host->read_request(static_cast<uint16_t>(0x0100 + i)));
    bench.kernel.run_for(from_ns(5000));
    bench.check(bench.host->words_received == received_at_stall,
                "%llu words arrived while the host was stalled, %llu write cycles stalled",
                static_cast<unsigned long long>(bench.host->words_received - received_at_stall),
                static_cast<unsigned long long>(bench.host->stalled_writes));
    uint64_t before = bench.host->words_received;
    bench.host->host_stalled = false;
    bench.kernel.run_until([&] { return bench.host->has_response(tags.back()); }, from_ns(50000), "stalled reads");
    for (uint16_t i = 0; i < 16; ++i) {
        uint32_t value = bench.host->take_response(tags[i]);
        bench.check(value == 0xC0DE0000u + i, "register %u reads 0x%08X after the stall", i, value);
    }
    bench.note("%llu words before release, %llu write cycles stalled", static_cast<unsigned long long>(before),
               static_cast<unsigned long long>(bench.host->stalled_writes));

    // Unknown opcode
    bench.host->raw_word(0x7000ABCD);
    uint32_t errors = bench.host->read(0x0008);
    bench.check(errors == 1, "bridge error count %u", errors);
});

TestRegistration feed("selftest_feed_pll", "short", [](Bench& bench) {
    bring_up(bench);
    for (int n = 0; n < 20; ++n) {
        SendRequest request;
        request.bytes = raw_ethernet_frame(0x0800, 90 + n, static_cast<uint32_t>(n));
        bench.feed->send(request);
    }
    bench.kernel.run_until([&] { return !bench.feed->sending(); }, from_ns(100000), "feed frames");
    bench.kernel.run_for(from_ns(500));
    uint32_t frames = bench.host->read(0x0012);
    bench.check(frames == 20, "feed frames counted %u", frames);

    // Stop the feed clock: PLL C must drop lock and take it again
    bench.feed->stop_clock();
    bench.kernel.run_for(from_ns(2000));
    uint32_t status = bench.host->read(0x0002);
    bench.check((status & 0x4) == 0, "PLL C still locked without a reference, STATUS 0x%X", status);
    bench.feed->start_clock(bench.kernel.now() + from_ns(1.3));
    wait_for_locks(bench, 0x4);
    SendRequest request;
    request.bytes = raw_ethernet_frame(0x0800, 100, 99);
    bench.feed->send(request);
    bench.kernel.run_until([&] { return !bench.feed->sending(); }, from_ns(10000), "feed frame after relock");
    bench.kernel.run_for(from_ns(500));
    frames = bench.host->read(0x0012);
    bench.check(frames == 21, "feed frames counted %u after relock", frames);
});

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    return run_tests(argc, argv);
}
namespace {
TestRegistration debug_one("selftest_debug", "debug", [](Bench& bench) {
    bench.start_clocks();
    bench.kernel.run_for(from_ns(12000));
    for (int n = 0; n < 3; ++n) {
        SendRequest request;
        request.bytes = raw_ethernet_frame(0x88B5, n == 0 ? 300 : 80, n);
        request.preamble = 7;
        request.on_start = [&bench](uint64_t t) { bench.note("rx start %.1f", to_ns(t)); };
        bench.client[0]->send(request);
    }
    bench.venue[0]->on_frame = [&bench](const ReceivedFrame& f) {
        bench.note("tx frame start %.1f end %.1f len %zu pre %d er %d: %s", to_ns(f.start), to_ns(f.end), f.bytes.size(),
                   f.preamble_length, f.tx_error, hex_bytes(f.bytes, 0, 16).c_str());
    };
    bench.kernel.run_for(from_ns(6000));
});
}
