// Scenario helpers
#include "common.h"

#include <algorithm>
#include <cstdlib>
#include <cstring>

bool long_run() {
    const char* value = std::getenv("TB_LONG");
    return value && std::strcmp(value, "0") != 0;
}

uint32_t standard_ask(uint32_t instrument) { return 10010u + 100u * instrument; }
uint32_t standard_bid(uint32_t instrument) { return 10000u + 100u * instrument; }

refmodel::Order OrderSource::valid(uint32_t index) {
    uint32_t instrument = index % 16;
    return gateway.order(next_token++, static_cast<uint32_t>(lane * 4) + index % 4, instrument,
                         standard_ask(instrument), 10 + index % 50, 1);
}

// Concatenated orders; every n-th one fails the restricted-free side check
std::vector<uint8_t> OrderSource::messages(int count, int failing_every) {
    std::vector<uint8_t> payload;
    for (int i = 0; i < count; ++i) {
        refmodel::Order o = valid(static_cast<uint32_t>(i));
        if (failing_every && i % failing_every == failing_every - 1) {
            switch ((i / failing_every) % 4) {
            case 0: o.side = 3; break;
            case 1: o.instrument = 9000; break;
            case 2: o.price = standard_ask(o.instrument) + 10000; break;
            default: o.account = 3000; break;
            }
        }
        append(payload, refmodel::make_order(o));
    }
    return payload;
}

void append(std::vector<uint8_t>& to, const std::vector<uint8_t>& from) { to.insert(to.end(), from.begin(), from.end()); }

void standard_start(GatewayBench& gateway, int instruments, int accounts) {
    gateway.bring_up();
    gateway.configure_standard(instruments, accounts);
    gateway.bench.note("configured at %.1f us", to_ns(gateway.bench.kernel.now()) / 1000.0);
}

void standard_finish(GatewayBench& gateway, bool latency_checks, int accounts) {
    gateway.compare_all(accounts);
    gateway.report_statistics(latency_checks);
}

// Read an account through the credit port, leaving the model alone
AccountState read_account(GatewayBench& gateway, uint32_t account) {
    Bench& bench = gateway.bench;
    bench.host->write(address::credit_account, account);
    bench.host->write(address::credit_command, 0);
    uint64_t limit = bench.kernel.now() + from_ns(20000);
    while (gateway.read(address::credit_status) & 1) {
        if (bench.kernel.now() > limit)
            bench.fail("CREDIT_STATUS stays busy reading account %u", account);
    }
    return {gateway.read(address::credit_read_open), gateway.read(address::credit_read_filled)};
}

Record decode(const std::array<uint8_t, 16>& r) {
    Record f;
    f.kind = r[4] >> 4;
    f.lane = (r[4] >> 2) & 3;
    f.session = ((r[4] & 3) << 2) | (r[5] >> 6);
    f.code = (r[5] >> 1) & 0x1F;
    f.account = (static_cast<uint32_t>(r[5] & 1) << 10) | (static_cast<uint32_t>(r[6]) << 2) | (r[7] >> 6);
    f.instrument = (static_cast<uint32_t>(r[7] & 0x3F) << 7) | (r[8] >> 1);
    f.notional = static_cast<uint32_t>(r[12]) << 24 | static_cast<uint32_t>(r[13]) << 16 |
                 static_cast<uint32_t>(r[14]) << 8 | r[15];
    return f;
}

// Wait until the ring is empty, then take every record the host holds
std::vector<std::array<uint8_t, 16>> drained(GatewayBench& gateway) {
    Bench& bench = gateway.bench;
    bench.kernel.run_for(from_ns(5000));
    uint64_t limit = bench.kernel.now() + from_ns(200000);
    while (gateway.read(address::journal_fill) != 0) {
        if (bench.kernel.now() > limit)
            bench.fail("JOURNAL_FILL does not come back to 0");
        bench.kernel.run_for(from_ns(2000));
    }
    bench.kernel.run_for(from_ns(5000));
    std::vector<std::array<uint8_t, 16>> records;
    for (const JournalPacket& packet : bench.host->journal)
        records.insert(records.end(), packet.records.begin(), packet.records.end());
    return records;
}

uint64_t field(const std::vector<uint8_t>& bytes, size_t at, int width) {
    uint64_t value = 0;
    for (int k = 0; k < width; ++k)
        value = value << 8 | bytes[at + static_cast<size_t>(k)];
    return value;
}

// Walk the segments of each frame from their first message
int64_t quantity_left(const VenueTap& tap, int lane, const OrderShape& shape, uint16_t client_port, uint64_t token,
                      size_t from_frame) {
    int64_t found = -1;
    for (size_t index = from_frame; index < tap.frames[lane].size(); ++index) {
        const ReceivedFrame& frame = tap.frames[lane][index];
        const std::vector<uint8_t>& b = frame.bytes;
        if (frame.tx_error || b.size() < 64 || b[12] != 0x08 || b[13] != 0x00)
            continue;
        size_t ip = 14;
        size_t tcp = ip + static_cast<size_t>(b[ip] & 0xF) * 4;
        size_t end = std::min(ip + static_cast<size_t>(field(b, ip + 2, 2)), b.size() - 4);
        if (tcp + 20 > end || field(b, tcp, 2) != client_port)
            continue;
        size_t at = tcp + static_cast<size_t>(b[tcp + 12] >> 4) * 4;
        while (at + static_cast<size_t>(shape.length_width) <= end) {
            size_t length = static_cast<size_t>(field(b, at, shape.length_width));
            if (length == 0 || at + length > end)
                break;
            if (field(b, at + static_cast<size_t>(shape.type_offset), shape.type_width) == shape.type &&
                field(b, at + static_cast<size_t>(shape.token_offset), shape.token_width) == token)
                found = static_cast<int64_t>(field(b, at + static_cast<size_t>(shape.quantity_offset),
                                                   shape.quantity_width));
            at += length;
        }
    }
    return found;
}
