// Bridge responses under clock stops and floods, unassigned offsets
#include <cstdio>
#include <string>
#include <vector>

#include "common.h"

namespace {

constexpr uint32_t identity = 0x48425054;

// Bridge clock stopped at each 10 ns step after four queued reads. The host
// starts its parser again when the clock returns and keeps the four reads,
// whose responses may come whole and in order or not at all.
void bridge_stop_response(Bench& bench) {
    GatewayBench gateway(bench);
    gateway.bring_up();
    bench.host->strict = true;
    int misframed = 0;
    int withheld = 0;
    for (int step = 0; step < 60; ++step) {
        uint32_t value = 0x5C000000u | (static_cast<uint32_t>(step) << 8) | 0x3Cu;
        bench.host->write(address::scratch, value);
        uint32_t back = bench.host->read(address::scratch);
        bench.check(back == value, "step %d: SCRATCH reads 0x%08X before the stop, 0x%08X written", step, back,
                    value);
        std::vector<uint16_t> queued;
        for (int n = 0; n < 4; ++n)
            queued.push_back(bench.host->read_request(address::scratch));

        // Stop the clock, restart it 1 us later and read at once
        bench.kernel.run_for(from_ns(10.0 * step));
        uint64_t errors_before = bench.host->protocol_errors;
        bench.host->stop_clock();
        bench.kernel.run_for(from_ns(1000));
        bench.host->restart_parser();
        uint16_t tag = bench.host->read_request(address::scratch);
        bench.host->start(bench.kernel.now() + from_ns(0.6));
        uint64_t limit = bench.kernel.now() + from_ns(20000);
        while (!bench.host->has_response(tag) && bench.kernel.now() < limit)
            bench.kernel.run_for(from_ns(100));
        bool answered = bench.host->has_response(tag);
        uint32_t after = answered ? bench.host->take_response(tag) : 0;
        bench.kernel.run_for(from_ns(500));

        // Every response that came is whole and carries the value
        int wrong = 0;
        for (uint16_t earlier : queued) {
            if (!bench.host->has_response(earlier)) {
                ++withheld;
                continue;
            }
            wrong += bench.host->take_response(earlier) != value ? 1 : 0;
        }
        bench.host->abort();
        bool clean = bench.host->protocol_errors == errors_before;
        bench.check(answered, "step %d (stop %d ns after the four reads): the read after the restart is not answered",
                    step, 10 * step);
        bench.check(!answered || after == value, "step %d: SCRATCH reads 0x%08X after the restart, 0x%08X written",
                    step, after, value);
        bench.check(wrong == 0, "step %d: %d responses of the four reads do not carry 0x%08X", step, wrong, value);
        bench.check(clean, "step %d (stop %d ns after the four reads): %llu bridge protocol errors after the restart",
                    step, 10 * step,
                    static_cast<unsigned long long>(bench.host->protocol_errors - errors_before));
        if (!answered || !clean || wrong)
            ++misframed;
    }
    bench.note("%d of 60 stop steps misframed the stream or lost the read, %d queued reads not answered", misframed,
               withheld);
    uint32_t errors = gateway.read(address::bridge_errors);
    bench.check(errors == 0, "BRIDGE_ERRORS reads %u", errors);
}
TestRegistration bridge_stop_response_test("bridge_stop_response", "short", bridge_stop_response);

// 400 queued commands offered back to back, RXF_N high now and then
void command_flood(Bench& bench, bool stalled_start) {
    GatewayBench gateway(bench);
    gateway.bring_up();
    bench.host->strict = true;
    uint32_t scratch = 0x7E570000u;
    bench.host->write(address::scratch, scratch);
    bench.check(bench.host->read(address::scratch) == scratch, "SCRATCH does not read back before the flood");

    struct Read {
        uint16_t tag;
        uint16_t address;
        uint32_t expected;
    };
    std::vector<Read> reads;
    const uint16_t targets[3] = {address::scratch, address::id, address::time};
    bench.host->send_gap_probability = 0.1;
    bench.host->host_stalled = stalled_start;
    uint64_t start = bench.kernel.now();
    for (int n = 0; n < 400; ++n) {
        if (n % 4 == 3) {
            scratch = 0x7E570000u | static_cast<uint32_t>(n);
            bench.host->write(address::scratch, scratch);
            continue;
        }
        uint16_t target = targets[reads.size() % 3];
        uint32_t expected = target == address::scratch ? scratch : target == address::id ? identity : 0;
        reads.push_back(Read{bench.host->read_request(target), target, expected});
    }
    if (stalled_start) {
        bench.kernel.run_for(from_ns(60000));
        bench.host->host_stalled = false;
    }

    // Wait for every response, then check each in order
    uint64_t limit = bench.kernel.now() + from_ns(200000);
    auto answered = [&] {
        size_t count = 0;
        for (const Read& read : reads)
            count += bench.host->has_response(read.tag) ? 1 : 0;
        return count;
    };
    while (answered() < reads.size() && bench.kernel.now() < limit)
        bench.kernel.run_for(from_ns(1000));
    bench.note("%zu of %zu reads answered %.1f us after the flood was queued", answered(), reads.size(),
               to_ns(bench.kernel.now() - start) / 1000.0);
    int missing = 0;
    int wrong = 0;
    uint32_t previous_time = 0;
    bool have_time = false;
    for (size_t n = 0; n < reads.size(); ++n) {
        const Read& read = reads[n];
        if (!bench.host->has_response(read.tag)) {
            if (++missing <= 4)
                bench.check(false, "read %zu (tag 0x%03X) of 0x%04X never answered", n, read.tag, read.address);
            continue;
        }
        uint32_t value = bench.host->take_response(read.tag);
        if (read.address == address::time) {
            if (have_time && value <= previous_time && ++wrong <= 4)
                bench.check(false, "read %zu (tag 0x%03X) of TIME gives %u after %u", n, read.tag, value,
                            previous_time);
            previous_time = value;
            have_time = true;
        } else if (value != read.expected && ++wrong <= 4) {
            bench.check(false, "read %zu (tag 0x%03X) of 0x%04X gives 0x%08X, expected 0x%08X", n, read.tag,
                        read.address, value, read.expected);
        }
    }
    bench.check(missing == 0, "%d of %zu reads never answered", missing, reads.size());
    bench.check(wrong == 0, "%d of %zu reads answered with a wrong value", wrong, reads.size());
    bench.host->send_gap_probability = 0.0;
    uint32_t errors = gateway.read(address::bridge_errors);
    bench.check(errors == 0, "BRIDGE_ERRORS reads %u after the flood", errors);
}
TestRegistration command_flood_test("command_flood", "short", [](Bench& bench) { command_flood(bench, false); });
TestRegistration command_flood_stalled_test("command_flood_stalled", "short",
                                            [](Bench& bench) { command_flood(bench, true); });

// Reads of offsets that no register of the lane, port and journal blocks uses
void unassigned_offsets(Bench& bench) {
    GatewayBench gateway(bench);
    gateway.bring_up();
    std::vector<uint16_t> addresses = {0x0405, 0x0406, 0x040F, 0x0410, 0x04FF};
    for (int lane : {0, 3}) {
        for (uint16_t offset : {0x007, 0x008, 0x00F, 0x01A, 0x01F, 0x020, 0x0FF, 0x180, 0x1FF, 0x280, 0x800, 0xFFF})
            addresses.push_back(address::lane(lane, offset));
    }
    for (int port : {0, 4, 8}) {
        for (uint16_t offset : {0x5, 0x6, 0xA, 0xF})
            addresses.push_back(address::port(port, offset));
    }
    int unanswered = 0;
    std::string list;
    for (uint16_t where : addresses) {
        uint32_t value = gateway.read(where);
        if (value != 0) {
            ++unanswered;
            char text[32];
            std::snprintf(text, sizeof text, " 0x%04X:0x%08X", where, value);
            list += text;
        }
    }
    if (unanswered)
        bench.note("reads that do not give 0:%s", list.c_str());
    uint32_t bus = gateway.read(address::bus_errors);
    bench.note("%zu unassigned offsets read, %d not 0, BUS_ERRORS %u", addresses.size(), unanswered, bus);
    bench.check(unanswered == 0, "%d of %zu unassigned offsets do not read 0", unanswered, addresses.size());
    bench.check(bus == 0, "BUS_ERRORS reads %u after reads of unassigned offsets", bus);
}
TestRegistration unassigned_offsets_test("unassigned_offsets", "short", unassigned_offsets);

}  // namespace
