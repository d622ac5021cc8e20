// Gateway reference model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace refmodel {

constexpr int lane_count = 4;
constexpr int session_count = 16;
constexpr int layout_count = 16;
constexpr uint32_t account_count = 2048;
constexpr uint32_t instrument_count = 8192;
constexpr int open_order_sets = 512;
constexpr int open_order_ways = 4;
constexpr uint32_t duplicate_limit = 15;   // the 4-bit count stops here and the entry turns sticky

// Bytes from the destination address through the FCS
struct Frame {
    std::vector<uint8_t> bytes;
    bool rx_error = false;
};

enum class MessageClass : uint8_t {
    pass = 0, new_order = 1, replace = 2, cancel = 3, forbidden = 4,
    acknowledge = 5, fill = 6, cancelled = 7, rejected = 8
};

// Byte roles of the transmit word bus
enum class Role : uint8_t {
    keep = 0, quantity = 1, compensation_high = 2, compensation_low = 3,
    scrub = 4, scrub_high = 5, scrub_low = 6, fcs = 7
};

enum class StompReason : uint8_t {
    none, bad_fcs, beyond_sequence, uncovered_retransmission, no_compensation,
    single_byte_scrub, malformed_ip, stacked_tags, lane_fault, watchdog, playout, oversized
};

// One decision of a checked message in one frame
struct Decision {
    int slot = 0;                 // checked messages of the lane modulo 8
    int session = 0;
    int64_t message_offset = 0;   // frame byte index of the message start, negative when it began in an earlier frame
    bool neuter = false;
    int code = 0;                 // lowest failing check, 0 for pass
    int forced = 0;               // 12 or 13 when the parser forced the neuter
    bool continuation = false;    // quantity bytes of a message decided in an earlier frame
    MessageClass message_class = MessageClass::new_order;
    uint64_t token = 0;
    uint32_t account = 0;
    uint32_t instrument = 0;
    uint32_t price = 0;
    uint32_t quantity = 0;
    uint32_t notional = 0;        // saturated to 2^32-1
    bool charged = false;
    int compensation_offset = -1; // frame byte index of the word used, -1 when none
    int quantity_begin = -1;      // frame byte indices of the quantity bytes in this frame
    int quantity_end = -1;
};

struct OutFrame {
    uint64_t id = 0;                 // model frame number of the lane, for playout_outcome
    std::vector<uint8_t> input;
    std::vector<uint8_t> bytes;      // as sent: FCS regenerated, inverted when stomped
    std::vector<uint8_t> role;       // Role of every byte
    std::vector<uint8_t> slot;       // slot of every quantity and compensation byte
    bool transmitted = true;         // false while the watchdog holds the venue transmitters
    bool stomped = false;
    size_t stomp_from = 0;           // first byte sent with TX_ER
    StompReason stomp_reason = StompReason::none;
    bool scrubbed = false;
    size_t scrub_from = 0;
    bool parsed_tcp = false;         // IPv4/TCP of a known session
    int session = -1;
    std::vector<Decision> decisions;

    // Bytes as sent when these decisions were missing at playout (neutered with code 16)
    std::vector<uint8_t> render_late(const std::vector<size_t>& late_decisions) const;
    // The same for every decision of the frame in the slots of late_slots
    std::vector<uint8_t> render(uint8_t late_slots) const;
};

struct ExecutionEffect {
    int session = 0;
    MessageClass message_class = MessageClass::pass;
    uint64_t token = 0;
    bool unexpected = false;
    bool freed = false;
    uint32_t account = 0;
    uint32_t released = 0;           // open notional released
    uint32_t filled = 0;             // notional added to filled
};

struct VenueOut {
    std::vector<uint8_t> bytes;      // the received frame, with the FCS regenerated and inverted when stomped
    bool stomped = false;            // bad FCS or RX_ER
    size_t stomp_from = 0;           // first byte sent with TX_ER
    int session = -1;
    bool unframed = false;           // return path of the session lost its framing
    std::vector<ExecutionEffect> effects;
};

enum class FeedResult : uint8_t { ignored, taken, dropped };

struct CreditRecord {
    uint32_t limit = 0;
    uint32_t open = 0;
    uint32_t filled = 0;
    int32_t headroom = 0;
    bool locked = false;
};

struct InstrumentEntry {
    uint32_t bid = 0;
    uint32_t ask = 0;
    bool restricted = false;
    bool stale = false;
    uint32_t clip = 0;               // 24 bits
    uint16_t collar = 0;
    uint16_t multiplier = 0;
    uint64_t host_columns() const;   // bits 63:0 of the entry
};

struct OpenOrder {
    int set = 0;
    int way = 0;
    uint32_t signature = 0;
    int session = 0;
    uint32_t account = 0;
    uint32_t price = 0;
    uint32_t open_quantity = 0;
    uint16_t multiplier = 0;
    bool acknowledged = false;
    bool neutered_only = false;
    uint32_t duplicates = 0;
    bool sticky = false;             // count reached duplicate_limit, so no reject releases the entry
};

enum class JournalKind : uint8_t { order = 0, fill = 1, cancelled = 2, rejected = 3, undo = 4, host = 5 };

struct JournalRecord {
    uint32_t time = 0;               // core_clk cycles, low 32 bits
    JournalKind kind = JournalKind::order;
    int lane = 0;
    int session = 0;
    int code = 0;
    uint32_t account = 0;            // 11 bits
    uint32_t instrument = 0;         // 13 bits
    uint32_t notional = 0;
    std::array<uint8_t, 16> encode() const;   // bit 127 first
    bool same_except_time(const JournalRecord& other) const;
};

struct LaneCounters {
    uint32_t frames = 0;
    uint32_t passed = 0;
    uint32_t neutered = 0;
    uint32_t scrubbed = 0;
    uint32_t stomped = 0;
    uint32_t late = 0;
    uint32_t unexpected = 0;
    uint32_t refused = 0;
};

struct FeedState {
    uint32_t sequence = 0;
    bool sequence_known = false;
    uint32_t stale = 0;              // FEED_STALE bits
    uint32_t datagrams = 0;
    uint32_t dropped = 0;
};

// Layout status reasons (LAYOUT_STATUS bits 7:4)
enum LayoutReason : uint32_t {
    layout_accepted = 0,
    layout_past_length = 1,
    layout_too_short = 2,
    layout_no_trailing = 3,
    layout_gap_too_large = 4,
    layout_instrument_late = 5,
    layout_overlap = 6,
    layout_duplicate_type = 7,
    layout_bad_length = 8,
    layout_bad_class = 9,
    layout_compensation_position = 10,
    layout_bad_width = 11,
    layout_token_late = 12,
    layout_too_fast = 13
};

class Gateway {
public:
    Gateway();
    void reset();

    // Register map of the interface document
    void write_register(uint32_t address, uint32_t data, uint64_t ns = 0);
    uint32_t read_register(uint32_t address);

    // Lane settings
    void set_lane_enable(int lane, bool enable);
    void set_framing(int lane, uint32_t framing_word);
    uint32_t load_layout(int lane, int entry, const std::array<uint32_t, 7>& words);   // writes and commits, returns the reason
    void set_session(int lane, int session, const std::array<uint32_t, 7>& words, bool load_sequences = true);
    void set_hash_keys(int lane, uint32_t key0, uint32_t key1);
    void set_slices(int lane, uint32_t slice_100ms, uint32_t slice_1s);

    // Shared tables
    void set_instrument_host(uint32_t index, uint64_t host_columns);
    void set_instrument_quote(uint32_t index, uint32_t bid, uint32_t ask);
    void credit_write(uint32_t account, uint32_t limit, uint32_t open, uint32_t filled);
    void credit_add_limit(uint32_t account, int32_t change);
    void credit_lock(uint32_t account);        // as after an uncorrectable error
    void credit_clear_lock(uint32_t account);

    // Feed, faults and watchdog
    void set_feed_port(uint16_t port);
    void set_feed_silence(uint32_t microseconds);
    void set_feed_link(bool up, uint64_t ns);
    void clear_feed_stale();
    void set_lane_fault(int lane, bool fault);  // raised by link or clock loss
    void rearm_lane(int lane);
    void set_watchdog_timeout(uint32_t microseconds);
    void heartbeat(uint64_t ns);
    void rearm_watchdog(uint64_t ns);
    void set_journal_full(bool full);
    void advance_time(uint64_t ns);
    void core_reset(uint64_t ns);               // PLL B lock loss

    // Traffic
    OutFrame order_frame(int lane, const Frame& frame, uint64_t arrival_ns);
    VenueOut venue_frame(int lane, const Frame& frame, uint64_t arrival_ns);
    FeedResult feed_frame(const Frame& frame, uint64_t arrival_ns);
    void playout_outcome(int lane, uint64_t frame_id, bool stomped, uint8_t late_slots, uint64_t ns);
    void transmit_reset(uint64_t ns);           // tx_clk reset (PLL A lock loss), when it ends: unreported frames keep their charges

    // State
    CreditRecord credit(uint32_t account) const;
    InstrumentEntry instrument(uint32_t index) const;
    std::vector<OpenOrder> open_orders(int lane) const;
    const std::vector<JournalRecord>& journal() const;
    void clear_journal();
    LaneCounters counters(int lane) const;
    FeedState feed() const;
    bool table_stale() const;
    bool lane_fault(int lane) const;
    bool watchdog_lapsed() const;
    uint32_t layout_status(int lane) const;
    bool layout_valid(int lane, int entry) const;
    uint32_t session_word(int lane, int session, int word) const;

    struct State;
private:
    State* state;
public:
    ~Gateway();
    Gateway(const Gateway&);
    Gateway& operator=(const Gateway&);
};

// Open-order hash of the specification
struct HashResult { int set_a; int set_b; uint32_t signature; };
HashResult open_order_hash(uint64_t token, int session, uint32_t key0, uint32_t key1);

// Arithmetic
uint32_t crc32(const uint8_t* data, size_t length);
uint16_t ones_sum(const uint8_t* data, size_t length, size_t parity_base);   // parity_base: frame index of data[0] modulo 2
uint16_t ones_add(uint16_t a, uint16_t b);
bool fcs_good(const std::vector<uint8_t>& frame);
bool tcp_checksum_good(const std::vector<uint8_t>& frame);
bool ipv4_checksum_good(const std::vector<uint8_t>& frame);
uint32_t saturated_notional(uint32_t price, uint32_t quantity, uint16_t multiplier);

// Stimulus
struct TcpFrameSpec {
    std::array<uint8_t, 6> destination{{0x02, 0, 0, 0, 0, 0x02}};
    std::array<uint8_t, 6> source{{0x02, 0, 0, 0, 0, 0x01}};
    bool vlan = false;
    uint16_t vlan_tci = 0x0064;
    uint32_t source_ip = 0x0A000001;
    uint32_t destination_ip = 0x0A000002;
    uint16_t source_port = 40000;
    uint16_t destination_port = 9000;
    uint32_t sequence = 1;
    uint32_t acknowledgement = 1;
    uint8_t flags = 0x18;                  // PSH ACK
    uint16_t window = 65535;
    uint16_t ip_id = 0;
    uint16_t ip_fragment = 0x4000;          // DF
    std::vector<uint8_t> ip_options;        // padded to 4 bytes
    std::vector<uint8_t> tcp_options;       // padded to 4 bytes
    std::vector<uint8_t> payload;
    size_t minimum_length = 64;             // pad with zeros to this size with FCS
};
std::vector<uint8_t> make_tcp_frame(const TcpFrameSpec& spec);

struct UdpFrameSpec {
    std::array<uint8_t, 6> destination{{0x01, 0x00, 0x5E, 0, 0, 1}};
    std::array<uint8_t, 6> source{{0x02, 0, 0, 0, 0, 0x09}};
    uint32_t source_ip = 0x0A000009;
    uint32_t destination_ip = 0xEF000001;
    uint16_t source_port = 5000;
    uint16_t destination_port = 5001;
    std::vector<uint8_t> payload;
};
std::vector<uint8_t> make_udp_frame(const UdpFrameSpec& spec);
void refresh_fcs(std::vector<uint8_t>& frame);

// Own order-entry protocol
struct Order {
    uint16_t type = 0x0010;
    uint64_t token = 1;
    uint32_t account = 0;
    uint32_t instrument = 0;
    uint8_t side = 1;
    uint8_t time_in_force = 0;
    uint32_t price = 0;
    uint32_t quantity = 0;
    uint64_t original_token = 0;
};
std::vector<uint8_t> make_order(const Order& order);
std::vector<uint8_t> make_logon(const char* session_id);
std::vector<uint8_t> make_heartbeat(uint32_t time_stamp, bool venue = false);
std::vector<uint8_t> make_cancel(uint64_t token, uint32_t account, uint32_t reason);
std::vector<uint8_t> make_accepted(uint64_t token, uint64_t venue_id, uint32_t time_stamp);
std::vector<uint8_t> make_executed(uint64_t token, uint32_t fill_quantity, uint32_t fill_price, uint32_t leaves_quantity, uint64_t execution_id);
std::vector<uint8_t> make_cancelled(uint64_t token, uint32_t cancel_quantity, uint32_t reason);
std::vector<uint8_t> make_rejected(uint64_t token, uint32_t reason);

struct FeedEntry { uint32_t instrument; uint32_t bid; uint32_t ask; };
std::vector<uint8_t> make_feed_payload(uint32_t sequence, const std::vector<FeedEntry>& entries);

// Register words of the own layout: FRAMING and the 7 written words of each entry
struct OwnLayout {
    uint32_t framing;
    std::vector<std::array<uint32_t, 7>> entries;
};
OwnLayout own_layout();
void load_own_layout(Gateway& gateway, int lane);

// Session words 0 to 6
std::array<uint32_t, 7> session_words(uint32_t client_ip, uint32_t venue_ip, uint16_t client_port, uint16_t venue_port,
                                      bool valid, uint32_t client_next, uint32_t venue_next,
                                      uint16_t limit_100ms, uint16_t limit_1s);

}  // namespace refmodel
