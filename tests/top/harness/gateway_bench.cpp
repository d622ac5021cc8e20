// Gateway testbench: registers, traffic and comparison with the reference model
#include "gateway_bench.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>

#include "Vtb_top__Dpi.h"
#include "frame_tools.h"

using refmodel::Frame;
using refmodel::OutFrame;

namespace {
constexpr uint32_t client_ip_base = 0x0A000000;
constexpr uint32_t venue_ip_base = 0x0A800000;
constexpr size_t mismatch_print_limit = 12;

// Latency share of the FPGA in simulation: the tx_clk quantization of the
// start-of-frame anchor, and a tolerance for the oscillator offset and the
// period rounding of the PLL models over L
constexpr double tx_period_ns = 8.0;
constexpr double spread_tolerance_ns = 0.25;
}

std::vector<FifoEpisode>& fifo_episodes() {
    static std::vector<FifoEpisode> episodes;
    return episodes;
}

// Called by the FIFO reset watch when an episode opens and when it closes
void tb_fifo_event(const char* scope, int closing, double time_ns, int write_held, int read_held, int clear) {
    std::string name = scope;
    size_t at = name.find(".dut.");
    if (at != std::string::npos)
        name = name.substr(at + 5);
    at = name.rfind(".reset_watch");
    if (at != std::string::npos)
        name = name.substr(0, at);
    std::vector<FifoEpisode>& episodes = fifo_episodes();
    if (!closing) {
        FifoEpisode episode;
        episode.scope = name;
        episode.start_ns = time_ns;
        episodes.push_back(episode);
        return;
    }
    for (auto it = episodes.rbegin(); it != episodes.rend(); ++it) {
        if (it->scope == name && it->end_ns < 0.0) {
            it->end_ns = time_ns;
            it->write_held = write_held != 0;
            it->read_held = read_held != 0;
            it->clear = clear != 0;
            return;
        }
    }
}

GatewayBench::GatewayBench(Bench& bench) : bench(bench) {
    trace = std::getenv("TB_TRACE") != nullptr;
    plant_extra_cycle = std::getenv("TB_PLANT_EXTRA_CYCLE") != nullptr;
    fifo_episodes().clear();
    for (int lane = 0; lane < 4; ++lane) {
        for (int s = 0; s < 16; ++s) {
            SessionEnds& ends = session[lane][s];
            ends.client_ip = client_ip_base | static_cast<uint32_t>(lane << 8) | static_cast<uint32_t>(s + 1);
            ends.venue_ip = venue_ip_base | static_cast<uint32_t>(lane << 8) | static_cast<uint32_t>(s + 1);
            ends.client_port = static_cast<uint16_t>(40000 + 16 * lane + s);
            ends.venue_port = static_cast<uint16_t>(9000 + s);
            ends.client_next = 0x10000000u * static_cast<uint32_t>(lane + 1) + 1000u * static_cast<uint32_t>(s);
            ends.venue_next = 0x80000000u + 0x01000000u * static_cast<uint32_t>(lane) + 500u * static_cast<uint32_t>(s);
        }
        bench.venue[lane]->on_frame = [this, lane](const ReceivedFrame& frame) { order_frame_out(lane, frame); };
        bench.client[lane]->on_frame = [this, lane](const ReceivedFrame& frame) { return_frame_out(lane, frame); };
    }
    margin_observable = bench.kernel.pins().observe_enabled != 0;
    if (margin_observable)
        bench.kernel.add_monitor([this] { decision_monitor(); });
}

uint64_t GatewayBench::model_ns() const { return model_ns(bench.kernel.now()); }

uint64_t GatewayBench::model_ns(uint64_t time) const {
    int64_t value = static_cast<int64_t>(time / femtoseconds_per_ns) + model_offset_ns;
    return value < 0 ? 0 : static_cast<uint64_t>(value);
}

// Registers

void GatewayBench::write(uint16_t address, uint32_t data) {
    bench.host->write(address, data);
    model.write_register(address, data, model_ns());
}

void GatewayBench::write_device_only(uint16_t address, uint32_t data) { bench.host->write(address, data); }

uint32_t GatewayBench::read(uint16_t address) { return bench.host->read(address); }

uint32_t GatewayBench::compare(uint16_t address, const char* name) {
    uint32_t device = read(address);
    uint32_t expected = model.read_register(address);
    bench.check(device == expected, "register %s (0x%04X) reads 0x%08X, model 0x%08X", name, address, device,
                expected);
    return device;
}

void GatewayBench::compare_masked(uint16_t address, uint32_t mask, const char* name) {
    uint32_t device = read(address) & mask;
    uint32_t expected = model.read_register(address) & mask;
    bench.check(device == expected, "register %s (0x%04X) reads 0x%08X under mask 0x%08X, model 0x%08X", name,
                address, device, mask, expected);
}

void GatewayBench::sync() { (void)read(address::scratch); }

// Bring-up

void GatewayBench::bring_up() {
    bench.start_clocks();
    bench.kernel.run_for(from_ns(500));
    uint64_t limit = bench.kernel.now() + from_ns(150000);
    uint32_t status = 0;
    while (true) {
        status = bench.host->read(address::status, from_ns(100000));
        if ((status & 0x7) == 0x7)
            break;
        if (bench.kernel.now() > limit)
            bench.fail("PLL lock bits never all set, STATUS 0x%08X", status);
        bench.kernel.run_for(from_ns(1000));
    }
    uint32_t id = read(address::id);
    if (id != 0x48425054)
        bench.fail("ID reads 0x%08X, expected 0x48425054", id);

    // Wait for the journal SDRAM, so no order waits for a reservation
    uint64_t journal_limit = bench.kernel.now() + from_ns(150000);
    while (!(read(address::journal_status) & 1)) {
        if (bench.kernel.now() > journal_limit)
            bench.fail("JOURNAL_STATUS never shows the SDRAM initialized");
        bench.kernel.run_for(from_ns(2000));
    }
    bench.note("bring-up: locked at %.1f us, STATUS 0x%08X, VERSION %u", to_ns(bench.kernel.now()) / 1000.0,
               status, read(address::version));
}

void GatewayBench::configure_lane(int lane, bool enable) {
    refmodel::OwnLayout layout = refmodel::own_layout();
    write(address::lane(lane, address::lane_framing), layout.framing);
    for (size_t entry = 0; entry < layout.entries.size(); ++entry) {
        uint16_t base = static_cast<uint16_t>(address::lane_layout + 8 * entry);
        for (int word = 0; word < 7; ++word)
            write(address::lane(lane, static_cast<uint16_t>(base + word)), layout.entries[entry][static_cast<size_t>(word)]);
        write(address::lane(lane, static_cast<uint16_t>(base + 7)), 1);
        uint32_t status = wait_layout_status(lane, static_cast<int>(entry));
        char name[48];
        std::snprintf(name, sizeof name, "lane %d LAYOUT_STATUS after entry %zu", lane, entry);
        uint32_t expected = model.read_register(address::lane(lane, address::lane_layout_status));
        bench.check(status == expected, "register %s reads 0x%08X, model 0x%08X", name, status, expected);
        bench.check(((status >> 4) & 0xF) == 0, "lane %d own layout entry %zu rejected, LAYOUT_STATUS 0x%08X", lane,
                    entry, status);
    }
    write(address::lane(lane, address::lane_hash_key0), 0x9E3779B9u ^ static_cast<uint32_t>(lane * 0x1111));
    write(address::lane(lane, address::lane_hash_key1), 0x7F4A7C15u + static_cast<uint32_t>(lane));
    write(address::lane(lane, address::lane_control), enable ? 1 : 0);
}

// Poll LAYOUT_STATUS until it names the committed entry
uint32_t GatewayBench::wait_layout_status(int lane, int entry) {
    uint64_t limit = bench.kernel.now() + from_ns(10000);
    uint32_t status = 0;
    while (true) {
        status = read(address::lane(lane, address::lane_layout_status));
        if (static_cast<int>(status & 0xF) == entry)
            return status;
        if (bench.kernel.now() > limit) {
            bench.check(false, "lane %d LAYOUT_STATUS 0x%08X does not name entry %d 10 us after its commit", lane,
                        status, entry);
            return status;
        }
    }
}

void GatewayBench::configure_session(int lane, int index, uint16_t limit_100ms, uint16_t limit_1s) {
    SessionEnds& ends = session[lane][index];
    std::array<uint32_t, 7> words = refmodel::session_words(ends.client_ip, ends.venue_ip, ends.client_port,
                                                            ends.venue_port, true, ends.client_next, ends.venue_next,
                                                            limit_100ms, limit_1s);
    uint16_t base = static_cast<uint16_t>(address::lane_session + 8 * index);
    for (int word = 0; word < 7; ++word)
        write(address::lane(lane, static_cast<uint16_t>(base + word)), words[static_cast<size_t>(word)]);
}

void GatewayBench::set_instrument(uint32_t index, bool restricted, bool stale, uint32_t clip, uint16_t collar,
                                  uint16_t multiplier) {
    uint64_t host = (restricted ? 1ull << 63 : 0) | (stale ? 1ull << 62 : 0) |
                    (static_cast<uint64_t>(clip & 0xFFFFFF) << 32) | (static_cast<uint64_t>(collar) << 16) | multiplier;
    write(address::inst_index, index);
    write(address::inst_host_low, static_cast<uint32_t>(host));
    write(address::inst_host_high, static_cast<uint32_t>(host >> 32));
    write(address::inst_command, 1);
    uint64_t limit = bench.kernel.now() + from_ns(20000);
    while (read(address::inst_status) & 1) {
        if (bench.kernel.now() > limit)
            bench.fail("INST_STATUS stays busy after writing instrument %u", index);
    }
}

void GatewayBench::set_credit(uint32_t account, uint32_t limit, uint32_t open, uint32_t filled) {
    write(address::credit_account, account);
    write(address::credit_limit, limit);
    write(address::credit_open, open);
    write(address::credit_filled, filled);
    write(address::credit_command, 1);
    uint64_t deadline = bench.kernel.now() + from_ns(20000);
    while (read(address::credit_status) & 1) {
        if (bench.kernel.now() > deadline)
            bench.fail("CREDIT_STATUS stays busy after writing account %u", account);
    }
}

void GatewayBench::publish_quotes(const std::vector<refmodel::FeedEntry>& entries) {
    send_feed_frame(feed_datagram(entries));
    wait_traffic(200000, "feed datagram");
}

void GatewayBench::clear_feed_stale() { write(address::control, 0x20); }

// Standard world: own layout and session 0 on every lane, quoted instruments, funded accounts
void GatewayBench::configure_standard(int instruments, int accounts) {
    // Rearm the lanes: every receive clock was absent before the PHYs started
    write(address::control, 0x0F);
    for (int lane = 0; lane < 4; ++lane) {
        configure_lane(lane);
        configure_session(lane, 0);
        configure_session(lane, 1);
    }
    for (int i = 0; i < instruments; ++i)
        set_instrument(static_cast<uint32_t>(i), false, false, 1000000, 500, static_cast<uint16_t>(1 + i % 4));
    for (int a = 0; a < accounts; ++a)
        set_credit(static_cast<uint32_t>(a), 2000000000u);
    write(address::feed_port, 5001);
    std::vector<refmodel::FeedEntry> quotes;
    for (int i = 0; i < instruments; ++i)
        quotes.push_back({static_cast<uint32_t>(i), 10000u + 100u * static_cast<uint32_t>(i),
                          10010u + 100u * static_cast<uint32_t>(i)});
    publish_quotes(quotes);
    clear_feed_stale();
    sync();
    compare(address::feed_stale, "FEED_STALE after the first quotes");
    compare_masked(address::status, 0x7F7, "STATUS after configuration");
}

// Stimulus

std::vector<uint8_t> GatewayBench::client_segment(int lane, int index, const std::vector<uint8_t>& payload,
                                                  bool advance) {
    SessionEnds& ends = session[lane][index];
    refmodel::TcpFrameSpec spec;
    spec.source_ip = ends.client_ip;
    spec.destination_ip = ends.venue_ip;
    spec.source_port = ends.client_port;
    spec.destination_port = ends.venue_port;
    spec.sequence = ends.client_next;
    spec.acknowledgement = ends.venue_next;
    spec.ip_id = static_cast<uint16_t>(ends.client_next);
    spec.payload = payload;
    if (advance)
        ends.client_next += static_cast<uint32_t>(payload.size());
    return refmodel::make_tcp_frame(spec);
}

std::vector<uint8_t> GatewayBench::venue_segment(int lane, int index, const std::vector<uint8_t>& payload,
                                                 bool advance) {
    SessionEnds& ends = session[lane][index];
    refmodel::TcpFrameSpec spec;
    spec.destination = {{0x02, 0, 0, 0, 0, 0x01}};
    spec.source = {{0x02, 0, 0, 0, 0, 0x02}};
    spec.source_ip = ends.venue_ip;
    spec.destination_ip = ends.client_ip;
    spec.source_port = ends.venue_port;
    spec.destination_port = ends.client_port;
    spec.sequence = ends.venue_next;
    spec.acknowledgement = ends.client_next;
    spec.ip_id = static_cast<uint16_t>(ends.venue_next);
    spec.payload = payload;
    if (advance)
        ends.venue_next += static_cast<uint32_t>(payload.size());
    return refmodel::make_tcp_frame(spec);
}

refmodel::Order GatewayBench::order(uint64_t token, uint32_t account, uint32_t instrument, uint32_t price,
                                    uint32_t quantity, uint8_t side) {
    refmodel::Order o;
    o.token = token;
    o.account = account;
    o.instrument = instrument;
    o.price = price;
    o.quantity = quantity;
    o.side = side;
    return o;
}

std::vector<uint8_t> GatewayBench::feed_datagram(const std::vector<refmodel::FeedEntry>& entries) {
    refmodel::UdpFrameSpec spec;
    spec.destination_port = 5001;
    spec.payload = refmodel::make_feed_payload(feed_sequence++, entries);
    return refmodel::make_udp_frame(spec);
}

// The model sees each frame when it has ended, as sent, with its own start time
void GatewayBench::send_order_frame(int lane, const std::vector<uint8_t>& bytes, const TrafficOptions& options) {
    SendRequest request;
    request.bytes = bytes;
    request.preamble = options.preamble;
    request.gap = options.gap;
    request.rx_error_at = options.rx_error_at;
    request.not_before = options.not_before;
    bool rx_error = options.rx_error_at >= 0;
    bool allow_stomp = options.allow_fault_stomp;
    bool allow_missing = options.allow_missing;
    std::string label = options.label;
    std::function<void(const refmodel::OutFrame&)> on_model = options.on_model;
    ++frames_in_flight;
    request.on_end = [this, lane, rx_error, allow_stomp, allow_missing, label, on_model](
                         uint64_t start, const std::vector<uint8_t>& sent, bool truncated) {
        --frames_in_flight;
        Frame frame;
        frame.bytes = sent;
        frame.rx_error = rx_error || truncated;
        ExpectedOrderFrame expected;
        expected.out = model.order_frame(lane, frame, model_ns(start));
        expected.rx_start = start;
        expected.allow_fault_stomp = allow_stomp || truncated || loose[lane];
        expected.allow_missing = allow_missing || truncated || loose[lane];
        expected.label = truncated ? label + " (cut short by the clock stop)" : label;
        if (on_model)
            on_model(expected.out);
        if (trace)
            bench.note("trace: client%d frame in %.1f to %.1f ns, %zu bytes%s, model frame %llu%s%s [%s]", lane,
                       to_ns(start), to_ns(bench.kernel.now()), sent.size(), truncated ? " cut" : "",
                       static_cast<unsigned long long>(expected.out.id), expected.out.stomped ? " stomped" : "",
                       expected.out.transmitted ? "" : " held", expected.label.c_str());
        if (expected.out.transmitted)
            expected_orders[lane].push_back(std::move(expected));
    };
    bench.client[lane]->send(request);
}

void GatewayBench::send_venue_frame(int lane, const std::vector<uint8_t>& bytes, const TrafficOptions& options) {
    SendRequest request;
    request.bytes = bytes;
    request.preamble = options.preamble;
    request.gap = options.gap;
    request.rx_error_at = options.rx_error_at;
    request.not_before = options.not_before;
    bool rx_error = options.rx_error_at >= 0;
    bool allow_missing = options.allow_missing;
    std::string label = options.label;
    ++frames_in_flight;
    request.on_end = [this, lane, rx_error, allow_missing, label](uint64_t start, const std::vector<uint8_t>& sent,
                                                                  bool truncated) {
        --frames_in_flight;
        Frame frame;
        frame.bytes = sent;
        frame.rx_error = rx_error || truncated;
        ExpectedReturnFrame expected;
        expected.out = model.venue_frame(lane, frame, model_ns(start));
        expected.rx_start = start;
        expected.rx_error = rx_error || truncated || loose[lane];
        expected.allow_missing = allow_missing || truncated || loose[lane];
        expected.label = label;
        if (trace)
            bench.note("trace: venue%d frame in %.1f to %.1f ns, %zu bytes%s [%s]", lane, to_ns(start),
                       to_ns(bench.kernel.now()), sent.size(), truncated ? " cut" : "", label.c_str());
        expected_returns[lane].push_back(std::move(expected));
    };
    bench.venue[lane]->send(request);
}

void GatewayBench::send_feed_frame(const std::vector<uint8_t>& bytes, const TrafficOptions& options) {
    SendRequest request;
    request.bytes = bytes;
    request.preamble = options.preamble;
    request.gap = options.gap;
    request.rx_error_at = options.rx_error_at;
    request.not_before = options.not_before;
    bool rx_error = options.rx_error_at >= 0;
    request.on_end = [this, rx_error](uint64_t start, const std::vector<uint8_t>& sent, bool truncated) {
        // The feed domain is reset when its clock stops, so a cut frame is never seen
        if (trace)
            bench.note("trace: feed frame in %.1f to %.1f ns, %zu bytes%s", to_ns(start), to_ns(bench.kernel.now()),
                       sent.size(), truncated ? " cut, not given to the model" : "");
        if (truncated)
            return;
        Frame frame;
        frame.bytes = sent;
        frame.rx_error = rx_error || truncated;
        model.feed_frame(frame, model_ns(start));
    };
    bench.feed->send(request);
}

bool GatewayBench::traffic_pending() const {
    if (frames_in_flight > 0)
        return true;
    for (int lane = 0; lane < 4; ++lane) {
        if (bench.client[lane]->sending() || bench.venue[lane]->sending())
            return true;
        for (const ExpectedOrderFrame& e : expected_orders[lane])
            if (!e.allow_missing)
                return true;
        for (const ExpectedReturnFrame& e : expected_returns[lane])
            if (!e.allow_missing)
                return true;
    }
    return bench.feed->sending();
}

void GatewayBench::wait_traffic(uint64_t timeout_ns, const char* what) {
    try {
        // Report progress every simulated millisecond on long waits
        uint64_t limit = bench.kernel.now() + from_ns(static_cast<double>(timeout_ns));
        while (traffic_pending()) {
            uint64_t slice = std::min(limit, bench.kernel.now() + from_ns(1000000));
            if (bench.kernel.now() >= limit)
                throw TimeoutError{what};
            bench.kernel.run_until([this, slice] { return !traffic_pending() || bench.kernel.now() >= slice; },
                                   from_ns(2000000), what);
            if (traffic_pending())
                bench.note("%s: %.1f us, %llu frames compared, %llu mismatches", what,
                           to_ns(bench.kernel.now()) / 1000.0, static_cast<unsigned long long>(frames_compared),
                           static_cast<unsigned long long>(mismatches));
        }
    } catch (const TimeoutError&) {
        for (int lane = 0; lane < 4; ++lane) {
            if (!expected_orders[lane].empty())
                bench.check(false, "lane %d: %zu order-path frames never left the venue port, first: %s", lane,
                            expected_orders[lane].size(), expected_orders[lane].front().label.c_str());
            if (!expected_returns[lane].empty())
                bench.check(false, "lane %d: %zu return frames never left the client port", lane,
                            expected_returns[lane].size());
        }
        bench.fail("time-out waiting for %s", what);
    }
    bench.kernel.run_for(from_ns(1500));
    for (int lane = 0; lane < 4; ++lane) {
        drop_expected_orders(lane);
        expected_returns[lane].clear();
    }
}

// A frame that never left was reported stomped by the playout, or never reached the core
void GatewayBench::lose_order_frame(int lane, const ExpectedOrderFrame& expected) {
    ++lost_frames[lane];
    if (trace)
        bench.note("trace: venue%d model frame %llu lost [%s]", lane, static_cast<unsigned long long>(expected.out.id),
                   expected.label.c_str());
    if (undo_lost_frames)
        model.playout_outcome(lane, expected.out.id, true, 0, model_ns());
}

void GatewayBench::drop_expected_orders(int lane) {
    for (const ExpectedOrderFrame& expected : expected_orders[lane])
        lose_order_frame(lane, expected);
    expected_orders[lane].clear();
}

// Every FIFO reset since a time held both sides and left both pointers at zero
void GatewayBench::check_fifo_resets(uint64_t since, const std::vector<std::string>& must_reset, const char* what) {
    double from = to_ns(since);
    size_t episodes = 0;
    std::vector<size_t> seen(must_reset.size(), 0);
    for (const FifoEpisode& e : fifo_episodes()) {
        if (e.start_ns < from)
            continue;
        ++episodes;
        for (size_t i = 0; i < must_reset.size(); ++i)
            if (e.scope.find(must_reset[i]) != std::string::npos)
                ++seen[i];
        if (e.end_ns < 0.0) {
            bench.check(false, "%s: FIFO %s held since %.1f ns and not released", what, e.scope.c_str(), e.start_ns);
            continue;
        }
        bench.check(e.write_held && e.read_held, "%s: FIFO %s reset at %.1f ns with %s never held", what,
                    e.scope.c_str(), e.start_ns,
                    e.write_held ? "its read side" : e.read_held ? "its write side" : "neither side");
        bench.check(e.clear, "%s: FIFO %s let go at %.1f ns with a pointer not at zero", what, e.scope.c_str(),
                    e.end_ns);
    }
    for (size_t i = 0; i < must_reset.size(); ++i)
        bench.check(seen[i] > 0, "%s: no reset of a FIFO matching %s", what, must_reset[i].c_str());
    bench.note("%s: %zu FIFO reset episodes checked", what, episodes);
}

// Order path comparison at the venue port
// Whether the bytes before TX_ER are those of an expected frame
static bool head_matches(const std::vector<uint8_t>& expected, const ReceivedFrame& frame) {
    size_t head = std::min(frame.error_from, std::min(frame.bytes.size(), expected.size()));
    return std::equal(expected.begin(), expected.begin() + static_cast<long>(head), frame.bytes.begin());
}

// Whether an expected frame that a fault may cut or lose is the one that left
static bool plausible(const std::vector<uint8_t>& expected, bool allow_stomp, const ReceivedFrame& frame) {
    if (frame.bytes.size() == expected.size())
        return true;
    if (!allow_stomp || !frame.tx_error)
        return false;
    size_t head = std::min(frame.error_from, std::min(frame.bytes.size(), expected.size()));
    return std::equal(expected.begin(), expected.begin() + static_cast<long>(head), frame.bytes.begin());
}

// A frame cut short by a transmit reset ends without TX_ER, so it counts as stomped where it
// ended, but only inside the reset window and only with an FCS that the venue rejects
ReceivedFrame GatewayBench::reset_cut(const ReceivedFrame& received, const char* port) {
    ReceivedFrame frame = received;
    double end = to_ns(received.end);
    if (!received.tx_error && cut_from_ns >= 0.0 && end >= cut_from_ns && end <= cut_to_ns &&
        !refmodel::fcs_good(received.bytes)) {
        frame.tx_error = true;
        frame.error_from = received.bytes.size();
        frame.preamble_ok = true;
        ++cut_frames;
        bench.note("%s: frame cut by the transmit reset, ended at %.1f ns after %d preamble bytes and %zu bytes, "
                   "FCS bad", port, end, received.preamble_length, received.bytes.size());
    }
    return frame;
}

void GatewayBench::order_frame_out(int lane, const ReceivedFrame& received) {
    ++frames_compared;
    ReceivedFrame frame = reset_cut(received, bench.venue[lane]->name().c_str());
    if (trace)
        bench.note("trace: venue%d frame out %.1f ns, %zu bytes, TX_ER %d from %zu, bytes 14-25 [%s]", lane,
                   to_ns(frame.start), frame.bytes.size(), frame.tx_error, frame.error_from,
                   hex_bytes(frame.bytes, 14, 12).c_str());
    // Skip frames a fault may have lost, up to the first one that this frame matches
    std::deque<ExpectedOrderFrame>& queue = expected_orders[lane];
    for (size_t k = 0; k < queue.size() && queue[k].allow_missing; ++k) {
        const ExpectedOrderFrame& e = queue[k];
        bool exact = e.out.bytes == frame.bytes && frame.tx_error == e.out.stomped;
        bool cut = frame.tx_error && e.allow_fault_stomp &&
                   (frame.bytes.size() != e.out.bytes.size() || frame.error_from >= 20) &&
                   head_matches(e.out.bytes, frame);
        if (exact || cut) {
            for (size_t lost = 0; lost < k; ++lost)
                lose_order_frame(lane, queue[lost]);
            queue.erase(queue.begin(), queue.begin() + static_cast<long>(k));
            break;
        }
    }
    while (!queue.empty() && queue.front().allow_missing && !plausible(queue.front().out.bytes, queue.front().allow_fault_stomp, frame)) {
        lose_order_frame(lane, queue.front());
        queue.pop_front();
    }
    if (expected_orders[lane].empty()) {
        ++mismatches;
        bench.check(false, "venue%d: unexpected frame of %zu bytes (TX_ER %d) [%s]", lane, frame.bytes.size(),
                    frame.tx_error, hex_bytes(frame.bytes, 0, 16).c_str());
        return;
    }
    ExpectedOrderFrame expected = std::move(expected_orders[lane].front());
    expected_orders[lane].pop_front();
    const OutFrame& out = expected.out;
    const char* label = expected.label.c_str();

    bool fault_stomp = false;
    std::string report;
    uint8_t late_slots = 0;
    bool stomp_ok = frame.tx_error == out.stomped && (!out.stomped || frame.error_from == out.stomp_from);
    long difference = compare_bytes(out.bytes, frame.bytes, report);
    if ((difference >= 0 || !stomp_ok) && expected.allow_fault_stomp && frame.tx_error) {
        // A playout stomp from a fault: the bytes before TX_ER must match
        fault_stomp = !out.stomped;
        size_t head_length = std::min(frame.error_from, out.bytes.size());
        if (out.stomped)
            head_length = std::min(head_length, out.stomp_from);
        std::vector<uint8_t> head(out.bytes.begin(), out.bytes.begin() + static_cast<long>(head_length));
        std::vector<uint8_t> got(frame.bytes.begin(), frame.bytes.begin() + static_cast<long>(
                                                           std::min(head_length, frame.bytes.size())));
        difference = compare_bytes(head, got, report);
        stomp_ok = true;
    }
    if (difference >= 0 && !out.decisions.empty()) {
        // See whether the difference is a decision that came late
        for (unsigned mask = 1; mask < 256; ++mask) {
            if (out.render(static_cast<uint8_t>(mask)) == frame.bytes) {
                late_slots = static_cast<uint8_t>(mask);
                break;
            }
        }
    }
    if (difference >= 0 || !stomp_ok) {
        ++mismatches;
        if (mismatches <= mismatch_print_limit || !quiet_mismatch_limit) {
            if (late_slots)
                bench.check(false, "venue%d frame %llu [%s]: quantity of slots 0x%02X zeroed where the model passes it (a late or neuter decision)",
                            lane, static_cast<unsigned long long>(out.id), label, late_slots);
            if (difference >= 0)
                bench.check(false, "venue%d frame %llu [%s]: %s", lane, static_cast<unsigned long long>(out.id),
                            label, report.c_str());
            if (!stomp_ok)
                bench.check(false, "venue%d frame %llu [%s]: TX_ER %d from byte %zu, model stomp %d from byte %zu",
                            lane, static_cast<unsigned long long>(out.id), label, frame.tx_error, frame.error_from,
                            out.stomped, out.stomp_from);
        } else {
            bench.failures.push_back("further mismatch");
        }
    }
    bench.check(frame.preamble_ok, "venue%d: preamble of %d bytes before the SFD", lane, frame.preamble_length);

    // Latency of frames that carry orders
    double latency = to_ns(frame.start - expected.rx_start);
    bool has_order = false;
    for (const refmodel::Decision& d : out.decisions)
        if (!d.continuation)
            has_order = true;
    if (has_order) {
        LaneStatistics& s = statistics[lane];
        // Planted fault: every second order frame of lane 0 leaves a tx_clk period late
        if (plant_extra_cycle && lane == 0 && s.order_frames % 2 == 1)
            latency += tx_period_ns;
        ++s.order_frames;
        s.latency_min = std::min(s.latency_min, latency);
        s.latency_max = std::max(s.latency_max, latency);
    }
    model.playout_outcome(lane, out.id, fault_stomp, late_slots, model_ns());
}

// Return path comparison at the client port
void GatewayBench::return_frame_out(int lane, const ReceivedFrame& received) {
    ++frames_compared;
    ReceivedFrame frame = reset_cut(received, bench.client[lane]->name().c_str());
    if (trace)
        bench.note("trace: client%d frame out %.1f ns, %zu bytes, TX_ER %d from %zu, bytes 14-25 [%s]", lane,
                   to_ns(frame.start), frame.bytes.size(), frame.tx_error, frame.error_from,
                   hex_bytes(frame.bytes, 14, 12).c_str());
    std::deque<ExpectedReturnFrame>& queue = expected_returns[lane];
    for (size_t k = 0; k < queue.size() && queue[k].allow_missing; ++k) {
        bool exact = queue[k].out.bytes == frame.bytes;
        bool cut = frame.tx_error && (frame.bytes.size() != queue[k].out.bytes.size() || frame.error_from >= 20) &&
                   head_matches(queue[k].out.bytes, frame);
        if (exact || cut) {
            queue.erase(queue.begin(), queue.begin() + static_cast<long>(k));
            break;
        }
    }
    while (!queue.empty() && queue.front().allow_missing && !plausible(queue.front().out.bytes, true, frame))
        queue.pop_front();
    if (expected_returns[lane].empty()) {
        ++mismatches;
        bench.check(false, "client%d: unexpected frame of %zu bytes (TX_ER %d) [%s]", lane, frame.bytes.size(),
                    frame.tx_error, hex_bytes(frame.bytes, 0, 16).c_str());
        return;
    }
    ExpectedReturnFrame expected = std::move(expected_returns[lane].front());
    expected_returns[lane].pop_front();
    std::string report;
    long difference = compare_bytes(expected.out.bytes, frame.bytes, report);
    if (expected.rx_error && frame.tx_error) {
        std::vector<uint8_t> head(expected.out.bytes.begin(),
                                  expected.out.bytes.begin() + static_cast<long>(std::min(frame.error_from, expected.out.bytes.size())));
        std::vector<uint8_t> got(frame.bytes.begin(),
                                 frame.bytes.begin() + static_cast<long>(std::min(frame.error_from, frame.bytes.size())));
        difference = compare_bytes(head, got, report);
    }
    if (difference >= 0) {
        ++mismatches;
        if (mismatches <= mismatch_print_limit)
            bench.check(false, "client%d return frame [%s]: %s", lane, expected.label.c_str(), report.c_str());
        else
            bench.failures.push_back("further mismatch");
    }
    if (!expected.rx_error) {
        const refmodel::VenueOut& out = expected.out;
        bool stomp_ok = frame.tx_error == out.stomped && (!out.stomped || frame.error_from == out.stomp_from);
        bench.check(stomp_ok, "client%d return frame [%s]: TX_ER %d from byte %zu, model stomp %d from byte %zu", lane,
                    expected.label.c_str(), frame.tx_error, frame.error_from, out.stomped, out.stomp_from);
    }
    bench.check(frame.preamble_ok, "client%d: preamble of %d bytes before the SFD", lane, frame.preamble_length);
    double latency = to_ns(frame.start - expected.rx_start);
    LaneStatistics& s = statistics[lane];
    ++s.return_frames;
    s.return_latency_min = std::min(s.return_latency_min, latency);
    s.return_latency_max = std::max(s.return_latency_max, latency);
}

// Testbench-only taps of the playout decision check
void GatewayBench::decision_monitor() {
    Vtb_top& pins = bench.kernel.pins();
    bool clock = pins.observe_tx_clk != 0;
    bool rose = clock && !tap_clock;
    tap_clock = clock;
    uint8_t valid = pins.observe_decision_valid;
    if (!rose || !valid)
        return;
    for (int lane = 0; lane < 4; ++lane) {
        if (!(valid & (1u << lane)))
            continue;
        // One sample per tx_clk cycle: the tap holds for a cycle, so take it at the rising edge only
        uint32_t result = (pins.observe_decision_result >> (2 * lane)) & 3;
        int margin = static_cast<int>((pins.observe_decision_margin >> (8 * lane)) & 0xFF);
        LaneStatistics& s = statistics[lane];
        ++s.decisions_observed;
        if (result == 2) {
            ++s.late_observed;
            s.margin_min = std::min(s.margin_min, -1);
        } else {
            s.margin_min = std::min(s.margin_min, margin);
            s.margin_max = std::max(s.margin_max, margin);
        }
    }
}

// Final comparisons

void GatewayBench::compare_lane_counters(int lane) {
    static const char* names[] = {"COUNT_FRAMES", "COUNT_PASSED", "COUNT_NEUTERED", "COUNT_SCRUBBED",
                                  "COUNT_STOMPED", "COUNT_LATE", "COUNT_UNEXPECTED", "COUNT_REFUSED"};
    for (uint16_t i = 0; i < 8; ++i) {
        char name[40];
        std::snprintf(name, sizeof name, "lane %d %s", lane, names[i]);
        compare(address::lane(lane, static_cast<uint16_t>(0x010 + i)), name);
    }
}

void GatewayBench::compare_port_counters() {
    static const char* names[] = {"PORT_FRAMES", "PORT_FCS_ERRORS", "PORT_TX_FRAMES", "PORT_TX_STOMPED"};
    for (int p = 0; p < 9; ++p) {
        for (uint16_t i = 0; i < 4; ++i) {
            if (p == 8 && i >= 2)
                continue;
            char name[40];
            std::snprintf(name, sizeof name, "port %d %s", p, names[i]);
            compare(address::port(p, static_cast<uint16_t>(1 + i)), name);
        }
    }
}

void GatewayBench::compare_feed() {
    compare(address::feed_sequence, "FEED_SEQUENCE");
    compare(address::feed_stale, "FEED_STALE");
    compare(address::feed_datagrams, "FEED_DATAGRAMS");
    compare(address::feed_dropped, "FEED_DROPPED");
}

void GatewayBench::compare_credit(uint32_t account) {
    bench.host->write(address::credit_account, account);
    bench.host->write(address::credit_command, 0);
    uint64_t limit = bench.kernel.now() + from_ns(20000);
    uint32_t status;
    while ((status = read(address::credit_status)) & 1) {
        if (bench.kernel.now() > limit)
            bench.fail("CREDIT_STATUS stays busy reading account %u", account);
    }
    refmodel::CreditRecord want = model.credit(account);
    uint32_t limit_value = read(address::credit_read_limit);
    uint32_t open = read(address::credit_read_open);
    uint32_t filled = read(address::credit_read_filled);
    int32_t headroom = static_cast<int32_t>(read(address::credit_read_headroom));
    bench.check(limit_value == want.limit && open == want.open && filled == want.filled && headroom == want.headroom &&
                    ((status >> 1) & 1) == (want.locked ? 1u : 0u),
                "account %u: limit %u open %u filled %u headroom %d locked %u, model %u %u %u %d %d", account,
                limit_value, open, filled, headroom, (status >> 1) & 1, want.limit, want.open, want.filled,
                want.headroom, want.locked);
}

// Journal records as drained over the bridge against the model, time stamps aside
//
// Records of one source keep their order, while records of different sources
// interleave by cycle timing. Each lane's orders, execution effects and undo
// records, and the host records, are therefore compared as separate streams.
void GatewayBench::compare_journal() {
    std::vector<refmodel::JournalRecord> want;
    for (const refmodel::JournalRecord& r : model.journal())
        if (!(journal_refusals_dropped && r.kind == refmodel::JournalKind::order && r.code == 15))
            want.push_back(r);
    if (bench.sdram->commands == 0 && bench.host->journal_records == 0) {
        bench.check(false, "journal: no SDRAM command and no journal packet seen, %zu model records", want.size());
        return;
    }
    uint64_t limit = bench.kernel.now() + from_ns(500000);
    while (bench.host->journal_records < want.size() && bench.kernel.now() < limit)
        bench.kernel.run_for(from_ns(5000));
    bench.kernel.run_for(from_ns(5000));
    std::vector<std::array<uint8_t, 16>> got;
    for (const JournalPacket& packet : bench.host->journal)
        got.insert(got.end(), packet.records.begin(), packet.records.end());
    bench.check(got.size() == want.size(), "journal: %zu records drained, model %zu", got.size(), want.size());

    // Stream of a record: lane * 3 + 0 order, 1 execution, 2 undo; 12 host
    auto stream_of = [](uint8_t kind, int lane) {
        if (kind == static_cast<uint8_t>(refmodel::JournalKind::host))
            return 12;
        int group = kind == static_cast<uint8_t>(refmodel::JournalKind::order)  ? 0
                    : kind == static_cast<uint8_t>(refmodel::JournalKind::undo) ? 2
                                                                                 : 1;
        return lane * 3 + group;
    };
    static const char* group_names[] = {"orders", "execution", "undo"};
    size_t kinds[6] = {};
    for (int stream = 0; stream < 13; ++stream) {
        std::vector<std::array<uint8_t, 16>> expected, actual;
        for (const refmodel::JournalRecord& r : want)
            if (stream_of(static_cast<uint8_t>(r.kind), r.lane) == stream)
                expected.push_back(r.encode());
        for (const auto& r : got)
            if (stream_of(static_cast<uint8_t>(r[4] >> 4), (r[4] >> 2) & 3) == stream) {
                actual.push_back(r);
                if ((r[4] >> 4) < 6)
                    ++kinds[r[4] >> 4];
            }
        char name[32];
        if (stream == 12)
            std::snprintf(name, sizeof name, "host");
        else
            std::snprintf(name, sizeof name, "lane %d %s", stream / 3, group_names[stream % 3]);
        for (size_t i = 0; i < std::min(expected.size(), actual.size()); ++i) {
            if (!std::equal(expected[i].begin() + 4, expected[i].end(), actual[i].begin() + 4)) {
                std::vector<uint8_t> e(expected[i].begin(), expected[i].end()), a(actual[i].begin(), actual[i].end());
                bench.check(false, "journal %s record %zu: expected [%s] got [%s] (time stamp aside)", name, i,
                            hex_bytes(e, 0, 16).c_str(), hex_bytes(a, 0, 16).c_str());
                break;
            }
        }
        if (expected.size() != actual.size())
            bench.check(false, "journal %s: %zu records, model %zu", name, actual.size(), expected.size());
    }
    bench.note("journal: %zu records drained (%zu orders, %zu fills, %zu cancelled, %zu rejected, %zu undo, %zu host)",
               got.size(), kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
}

void GatewayBench::compare_all(int accounts) {
    sync();
    bench.kernel.run_for(from_ns(2000));
    for (int lane = 0; lane < 4; ++lane)
        compare_lane_counters(lane);
    compare_port_counters();
    compare_feed();
    compare_masked(address::status, 0x7F7, "STATUS");
    for (int a = 0; a < accounts; ++a)
        compare_credit(static_cast<uint32_t>(a));
    uint32_t bus_errors = read(address::bus_errors);
    bench.check(bus_errors == 0, "BUS_ERRORS reads %u", bus_errors);
    compare_journal();
    uint32_t bridge_errors = read(address::bridge_errors);
    bench.check(bridge_errors == 0, "BRIDGE_ERRORS reads %u", bridge_errors);
}

// The fixed latency L of the specification, from its defining line
double specified_latency_ns() {
    const char* path = std::getenv("TB_SPEC");
    std::ifstream in(path ? path : "doc/specification.rst");
    std::string line;
    while (std::getline(in, line)) {
        size_t at = line.find(".. math:: L = ");
        if (at != std::string::npos)
            return std::atof(line.c_str() + at + 14);
    }
    return 0.0;
}

void GatewayBench::report_statistics(bool order_latency_checks) {
    double latency = specified_latency_ns();
    if (order_latency_checks)
        bench.check(latency > 0.0, "the latency L cannot be read from the specification (set TB_SPEC)");
    for (int lane = 0; lane < 4; ++lane) {
        LaneStatistics& s = statistics[lane];
        if (s.order_frames) {
            double spread = s.latency_max - s.latency_min;
            bench.note("lane %d: %llu order frames, latency %.3f to %.3f ns (spread %.3f ns)", lane,
                       static_cast<unsigned long long>(s.order_frames), s.latency_min, s.latency_max, spread);
            if (order_latency_checks) {
                double share = tx_period_ns + spread_tolerance_ns;
                bench.check(spread <= share, "lane %d: latency spread %.3f ns exceeds the FPGA's %.2f ns "
                            "(one tx_clk period and %.2f ns of simulation tolerance)", lane, spread, share,
                            spread_tolerance_ns);
                bench.check(s.latency_max < 1000.0, "lane %d: latency %.3f ns reaches 1 us", lane, s.latency_max);
                bench.check(s.latency_min >= latency - share && s.latency_max <= latency + share,
                            "lane %d: latency %.3f to %.3f ns is not the specification's L = %.0f ns within %.2f ns",
                            lane, s.latency_min, s.latency_max, latency, share);
            }
        }
        if (s.return_frames)
            bench.note("lane %d: %llu return frames, latency %.3f to %.3f ns", lane,
                       static_cast<unsigned long long>(s.return_frames), s.return_latency_min, s.return_latency_max);
        if (margin_observable && s.decisions_observed) {
            bench.note("lane %d: %llu decisions at playout, margin %d to %d tx_clk cycles, %llu late", lane,
                       static_cast<unsigned long long>(s.decisions_observed), s.margin_min, s.margin_max,
                       static_cast<unsigned long long>(s.late_observed));
            bench.check(s.late_observed == 0, "lane %d: %llu decisions missed their deadline at playout", lane,
                        static_cast<unsigned long long>(s.late_observed));
            bench.check(s.margin_min >= 7, "lane %d: decision margin %d tx_clk cycles is under the 50 ns of the "
                        "specification (7 cycles)", lane, s.margin_min);
        }
    }
    if (!margin_observable)
        bench.note("decision margin: no playout tap in this build, not observed");
}
