// Scenario helpers
#pragma once

#include <array>
#include <cstdint>
#include <functional>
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

// Venue frames of every lane as they leave, after the harness has compared them
struct VenueTap {
    std::vector<ReceivedFrame> frames[4];
    explicit VenueTap(GatewayBench& gateway) {
        for (int lane = 0; lane < 4; ++lane) {
            std::function<void(const ReceivedFrame&)> compare = gateway.bench.venue[lane]->on_frame;
            gateway.bench.venue[lane]->on_frame = [this, lane, compare](const ReceivedFrame& frame) {
                compare(frame);
                frames[lane].push_back(frame);
            };
        }
    }
};

// Where an order layout keeps its fields, for reading orders back at the venue pins
struct OrderShape {
    int length_width;        // big-endian length of the whole message at offset 0
    int type_offset;
    int type_width;
    uint64_t type;
    int token_offset;
    int token_width;
    int quantity_offset;
    int quantity_width;
};
const OrderShape own_shape{2, 2, 2, 0x0010, 4, 8, 28, 4};

// Big-endian field of a byte string
uint64_t field(const std::vector<uint8_t>& bytes, size_t at, int width);

// Quantity with which an order left in a frame without TX_ER, -1 when no such frame holds it.
// Only segments that start at a message boundary are walked.
int64_t quantity_left(const VenueTap& tap, int lane, const OrderShape& shape, uint16_t client_port, uint64_t token,
                      size_t from_frame);
