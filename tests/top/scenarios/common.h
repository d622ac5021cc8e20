// Scenario helpers
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "../harness/frame_tools.h"
#include "../harness/gateway_bench.h"

// Long runs use full-length rates
bool long_run();

// Orders that pass every check in the standard world
struct OrderSource {
    GatewayBench& gateway;
    int lane;
    uint64_t next_token;
    explicit OrderSource(GatewayBench& gateway, int lane, uint64_t first_token = 0)
        : gateway(gateway), lane(lane), next_token(first_token ? first_token : 0x1000000ull * (lane + 1) + 1) {}

    refmodel::Order valid(uint32_t index);
    std::vector<uint8_t> message(const refmodel::Order& order) { return refmodel::make_order(order); }
    std::vector<uint8_t> messages(int count, int failing_every = 0);
};

// Standard price of an instrument: its ask
uint32_t standard_ask(uint32_t instrument);
uint32_t standard_bid(uint32_t instrument);

void append(std::vector<uint8_t>& to, const std::vector<uint8_t>& from);
void standard_start(GatewayBench& gateway, int instruments = 16, int accounts = 16);
void standard_finish(GatewayBench& gateway, bool latency_checks, int accounts = 16);

struct AccountState {
    uint32_t open;
    uint32_t filled;
};
AccountState read_account(GatewayBench& gateway, uint32_t account);

// Fields of a drained journal record, bit 127 in byte 0
struct Record {
    int kind;
    int lane;
    int session;
    int code;
    uint32_t account;
    uint32_t instrument;
    uint32_t notional;
};
Record decode(const std::array<uint8_t, 16>& raw);

// Wait until the ring is empty, then take every record the host holds
std::vector<std::array<uint8_t, 16>> drained(GatewayBench& gateway);
