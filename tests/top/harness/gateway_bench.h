// Gateway testbench: registers, traffic and comparison with the reference model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "../../refmodel/refmodel.h"
#include "bench.h"

namespace address {
constexpr uint16_t id = 0x0000;
constexpr uint16_t version = 0x0001;
constexpr uint16_t status = 0x0002;
constexpr uint16_t control = 0x0003;
constexpr uint16_t heartbeat = 0x0004;
constexpr uint16_t watchdog_timeout = 0x0005;
constexpr uint16_t scratch = 0x0006;
constexpr uint16_t time = 0x0007;
constexpr uint16_t bridge_errors = 0x0008;
constexpr uint16_t bus_errors = 0x0009;
constexpr uint16_t feed_port = 0x0100;
constexpr uint16_t feed_silence = 0x0101;
constexpr uint16_t feed_sequence = 0x0102;
constexpr uint16_t feed_stale = 0x0103;
constexpr uint16_t feed_datagrams = 0x0104;
constexpr uint16_t feed_dropped = 0x0105;
constexpr uint16_t inst_index = 0x0200;
constexpr uint16_t inst_host_low = 0x0201;
constexpr uint16_t inst_host_high = 0x0202;
constexpr uint16_t inst_command = 0x0203;
constexpr uint16_t inst_read_bid = 0x0204;
constexpr uint16_t inst_read_ask = 0x0205;
constexpr uint16_t inst_read_low = 0x0206;
constexpr uint16_t inst_read_high = 0x0207;
constexpr uint16_t inst_status = 0x0208;
constexpr uint16_t credit_account = 0x0300;
constexpr uint16_t credit_limit = 0x0301;
constexpr uint16_t credit_open = 0x0302;
constexpr uint16_t credit_filled = 0x0303;
constexpr uint16_t credit_command = 0x0304;
constexpr uint16_t credit_status = 0x0305;
constexpr uint16_t credit_read_limit = 0x0308;
constexpr uint16_t credit_read_open = 0x0309;
constexpr uint16_t credit_read_filled = 0x030A;
constexpr uint16_t credit_read_headroom = 0x030B;
constexpr uint16_t credit_alarm = 0x030C;
constexpr uint16_t journal_control = 0x0400;
constexpr uint16_t journal_fill = 0x0401;
constexpr uint16_t journal_lost = 0x0402;
constexpr uint16_t journal_refused = 0x0403;
constexpr uint16_t journal_status = 0x0404;
constexpr int journal_ring_log2 = 11;   // the test ring that tests/top/Makefile builds
inline uint16_t lane(int lane, uint16_t offset) { return static_cast<uint16_t>(0x1000 + 0x1000 * lane + offset); }
inline uint16_t port(int port, uint16_t offset) { return static_cast<uint16_t>(0x8000 + 0x10 * port + offset); }
constexpr uint16_t lane_control = 0x000;
constexpr uint16_t lane_framing = 0x001;
constexpr uint16_t lane_layout_status = 0x002;
constexpr uint16_t lane_hash_key0 = 0x003;
constexpr uint16_t lane_hash_key1 = 0x004;
constexpr uint16_t lane_slice_100ms = 0x005;
constexpr uint16_t lane_slice_1s = 0x006;
constexpr uint16_t lane_count_frames = 0x010;
constexpr uint16_t lane_layout = 0x100;
constexpr uint16_t lane_session = 0x200;
}  // namespace address

struct LaneStatistics {
    uint64_t order_frames = 0;
    double latency_min = 1e18;
    double latency_max = 0.0;
    uint64_t return_frames = 0;
    double return_latency_min = 1e18;
    double return_latency_max = 0.0;
    uint64_t decisions_observed = 0;
    int margin_min = 1 << 30;
    int margin_max = -1;
    uint64_t late_observed = 0;
};

struct ExpectedOrderFrame {
    refmodel::OutFrame out;
    uint64_t rx_start = 0;
    bool allow_fault_stomp = false;      // a lane fault or watchdog may stomp it at playout
    bool allow_missing = false;          // it may be lost to a domain reset
    std::string label;
};

struct ExpectedReturnFrame {
    refmodel::VenueOut out;
    uint64_t rx_start = 0;
    bool rx_error = false;
    bool allow_missing = false;
    std::string label;
};

struct TrafficOptions {
    int preamble = 7;
    int gap = 12;
    int rx_error_at = -1;
    uint64_t not_before = 0;
    bool allow_fault_stomp = false;
    bool allow_missing = false;
    std::string label;
    std::function<void(const refmodel::OutFrame&)> on_model;   // the model's view of the frame
};

// Reset episodes of the crossing FIFOs, reported by the watch bound into every async_fifo
struct FifoEpisode {
    std::string scope;                   // FIFO instance below the gateway
    double start_ns = 0.0;
    double end_ns = -1.0;                // -1 while a side is still held
    bool write_held = false;
    bool read_held = false;
    bool clear = false;                  // both pointers zero when the first side let go
};
std::vector<FifoEpisode>& fifo_episodes();

// TCP sessions as the stimulus sees them
struct SessionEnds {
    uint32_t client_ip = 0;
    uint32_t venue_ip = 0;
    uint16_t client_port = 0;
    uint16_t venue_port = 0;
    uint32_t client_next = 0;
    uint32_t venue_next = 0;
};

class GatewayBench {
public:
    explicit GatewayBench(Bench& bench);

    Bench& bench;
    refmodel::Gateway model;
    int64_t model_offset_ns = 0;
    uint64_t model_ns() const;
    uint64_t model_ns(uint64_t time) const;

    // Registers through the bridge, mirrored into the model
    void write(uint16_t address, uint32_t data);
    void write_device_only(uint16_t address, uint32_t data);
    uint32_t read(uint16_t address);
    uint32_t compare(uint16_t address, const char* name);
    void compare_masked(uint16_t address, uint32_t mask, const char* name);
    void sync();

    // Bring-up and standard settings
    void bring_up();
    void configure_lane(int lane, bool enable = true);
    uint32_t wait_layout_status(int lane, int entry);
    void configure_session(int lane, int session, uint16_t limit_100ms = 0, uint16_t limit_1s = 0);
    void set_instrument(uint32_t index, bool restricted, bool stale, uint32_t clip, uint16_t collar,
                        uint16_t multiplier);
    void set_credit(uint32_t account, uint32_t limit, uint32_t open = 0, uint32_t filled = 0);
    void configure_standard(int instruments = 16, int accounts = 16);
    void publish_quotes(const std::vector<refmodel::FeedEntry>& entries);
    void clear_feed_stale();

    // Stimulus
    SessionEnds session[4][16];
    uint32_t feed_sequence = 1;
    std::vector<uint8_t> client_segment(int lane, int session_index, const std::vector<uint8_t>& payload,
                                        bool advance = true);
    std::vector<uint8_t> venue_segment(int lane, int session_index, const std::vector<uint8_t>& payload,
                                       bool advance = true);
    refmodel::Order order(uint64_t token, uint32_t account, uint32_t instrument, uint32_t price, uint32_t quantity,
                          uint8_t side = 1);
    std::vector<uint8_t> feed_datagram(const std::vector<refmodel::FeedEntry>& entries);

    void send_order_frame(int lane, const std::vector<uint8_t>& bytes, const TrafficOptions& options = {});
    void send_venue_frame(int lane, const std::vector<uint8_t>& bytes, const TrafficOptions& options = {});
    void send_feed_frame(const std::vector<uint8_t>& bytes, const TrafficOptions& options = {});
    bool traffic_pending() const;
    void wait_traffic(uint64_t timeout_ns, const char* what);

    // Clock and reset events
    void check_fifo_resets(uint64_t since, const std::vector<std::string>& must_reset, const char* what);
    void drop_expected_orders(int lane);
    bool undo_lost_frames = false;       // a lost order frame counts as reported stomped, so the model undoes it
    uint64_t lost_frames[4] = {0, 0, 0, 0};
    double cut_from_ns = -1.0;           // a transmit reset may cut frames that end in this window
    double cut_to_ns = -1.0;
    uint64_t cut_frames = 0;

    // Final comparisons
    void compare_lane_counters(int lane);
    void compare_port_counters();
    void compare_feed();
    void compare_credit(uint32_t account);
    void compare_journal();
    void compare_all(int accounts = 16);
    void report_statistics(bool order_latency_checks);

    std::deque<ExpectedOrderFrame> expected_orders[4];
    std::deque<ExpectedReturnFrame> expected_returns[4];
    LaneStatistics statistics[4];
    uint64_t frames_compared = 0;
    uint64_t mismatches = 0;
    int64_t frames_in_flight = 0;
    bool loose[4] = {false, false, false, false};   // a fault may stomp or lose this lane's frames          // sent to a PHY, not yet seen by the model
    bool quiet_mismatch_limit = true;
    bool journal_refusals_dropped = false;   // code 15 records were lost for want of room, as the device does
    bool trace = false;                       // TB_TRACE set: one line per frame in and out
    bool plant_extra_cycle = false;           // TB_PLANT_EXTRA_CYCLE set: a planted fault for the latency checks

private:
    void lose_order_frame(int lane, const ExpectedOrderFrame& expected);
    ReceivedFrame reset_cut(const ReceivedFrame& received, const char* port);
    void order_frame_out(int lane, const ReceivedFrame& frame);
    void return_frame_out(int lane, const ReceivedFrame& frame);
    void decision_monitor();
    bool margin_observable = false;
    bool tap_clock = false;
};

uint16_t order_count_message(const std::vector<uint8_t>& payload);
