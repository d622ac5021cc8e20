// Gateway reference model
#include "refmodel.h"

#include <algorithm>
#include <deque>
#include <map>
#include <memory>

namespace refmodel {

namespace {

uint64_t core_cycles(uint64_t ns) { return ns * 9 / 100; }

// From the RX_CTL rise plus 8 ns per byte to the lane fault sample at the check request: the
// preamble and SFD (64 ns), the byte itself (8 ns), and the RX pins to core word and field
// capture steps of the decision deadline table (87 ns)
constexpr uint64_t fault_sample_delay_ns = 160;

// The parser counts frame bytes in 11 bits
constexpr size_t max_frame_bytes = 2047;

bool sequence_before(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }

uint32_t rotl(uint32_t x, int n) { return (x << n) | (x >> (32 - n)); }

uint16_t swap16(uint16_t x) { return uint16_t(x << 8 | x >> 8); }

int32_t clamp32(int64_t x)
{
    if (x > INT32_MAX)
        return INT32_MAX;
    if (x < INT32_MIN)
        return INT32_MIN;
    return int32_t(x);
}

uint32_t add_saturated(uint32_t a, uint32_t b) { return a > 0xFFFFFFFFu - b ? 0xFFFFFFFFu : a + b; }
uint32_t sub_saturated(uint32_t a, uint32_t b) { return a < b ? 0 : a - b; }

struct Field {
    int offset = 0;
    int width = 1;
    bool little = false;
    int end() const { return offset + width; }
};

struct Layout {
    std::array<uint32_t, 7> words{};
    bool valid = false;
    uint16_t type = 0;
    MessageClass message_class = MessageClass::pass;
    uint32_t class_value = 0;
    int length = 0;
    Field account, instrument, price, quantity, token;
    int side_offset = 0;
    uint8_t buy = 0, sell = 0;
    int leading = -1, trailing = -1;
    int fill_quantity = 0, fill_price = 0;

    bool checked() const { return message_class == MessageClass::new_order || message_class == MessageClass::replace; }
    bool execution() const { return class_value >= 5 && class_value <= 8; }
    std::vector<Field> checked_fields() const
    {
        Field side{side_offset, 1, false};
        return {token, account, instrument, side, price, quantity};
    }
    int last_checked_byte() const
    {
        int last = 0;
        for (const Field& f : checked_fields())
            last = std::max(last, f.end() - 1);
        return last;
    }
};

Layout decode_layout(const std::array<uint32_t, 7>& w)
{
    Layout l;
    l.words = w;
    l.type = uint16_t(w[0]);
    l.class_value = (w[0] >> 16) & 0xF;
    l.message_class = MessageClass(l.class_value <= 8 ? l.class_value : 4);
    l.length = int(w[1] & 0xFF);
    l.account = {int(w[2] & 0xFF), int((w[2] >> 8) & 7) + 1, ((w[2] >> 11) & 1) != 0};
    l.instrument = {int((w[2] >> 16) & 0xFF), int((w[2] >> 24) & 7) + 1, ((w[2] >> 27) & 1) != 0};
    l.quantity = {int(w[3] & 0xFF), int((w[3] >> 8) & 7) + 1, ((w[3] >> 11) & 1) != 0};
    l.price = {int((w[3] >> 16) & 0xFF), int((w[3] >> 24) & 7) + 1, ((w[3] >> 27) & 1) != 0};
    l.side_offset = int(w[4] & 0xFF);
    l.buy = uint8_t(w[4] >> 8);
    l.sell = uint8_t(w[4] >> 16);
    l.token = {int((w[4] >> 24) & 0xFF), int(w[5] & 0xF) + 1, ((w[5] >> 4) & 1) != 0};
    uint32_t leading = (w[5] >> 8) & 0xFF;
    uint32_t trailing = (w[5] >> 16) & 0xFF;
    l.leading = leading == 0xFF ? -1 : int(leading);
    l.trailing = trailing == 0xFF ? -1 : int(trailing);
    l.fill_quantity = int(w[6] & 0xFF);
    l.fill_price = int((w[6] >> 8) & 0xFF);
    return l;
}

bool overlaps(int a_begin, int a_end, int b_begin, int b_end) { return a_begin < b_end && b_begin < a_end; }

struct Framing {
    int length_offset = 0, length_width = 1;
    bool length_little = false;
    int type_offset = 0, type_width = 1;
    bool type_little = false;
    int adjustment = 0;
    int header_end = 1;
};

Framing decode_framing(uint32_t w)
{
    Framing f;
    f.length_offset = int(w & 7);
    f.length_width = (w >> 3) & 1 ? 2 : 1;
    f.length_little = ((w >> 4) & 1) != 0;
    f.type_offset = int((w >> 8) & 7);
    f.type_width = (w >> 11) & 1 ? 2 : 1;
    f.type_little = ((w >> 12) & 1) != 0;
    f.adjustment = int(int8_t(uint8_t(w >> 16)));
    f.header_end = std::max(f.length_offset + f.length_width, f.type_offset + f.type_width);
    return f;
}

// The lowest byte of a checked layout that carries a field or a compensation word
int lowest_role(const Layout& l)
{
    int lowest = l.length;
    for (const Field& f : l.checked_fields())
        lowest = std::min(lowest, f.offset);
    for (int word : {l.leading, l.trailing})
        if (word >= 0)
            lowest = std::min(lowest, word);
    return lowest;
}

uint32_t validate_layout(const Layout& l, const Layout* table, int entry, const Framing& framing, bool blind_zero)
{
    // Encoding limits
    if (l.class_value > 8)
        return layout_bad_class;
    if (l.length < 4)
        return layout_bad_length;
    bool checked = l.checked();
    if (checked && (l.account.width > 4 || l.instrument.width > 4 || l.price.width > 4 || l.quantity.width > 4 ||
                    l.token.width > 8))
        return layout_bad_width;
    if (!checked && l.class_value != 0 && l.class_value != 4 && l.token.width > 8)
        return layout_bad_width;
    if (l.message_class == MessageClass::cancel && l.account.width > 4)
        return layout_bad_width;

    // Fields within the message
    std::vector<Field> used = checked ? l.checked_fields() : std::vector<Field>();
    if (l.message_class == MessageClass::cancel || l.execution())
        used.push_back(l.token);
    if (l.message_class == MessageClass::cancel)
        used.push_back(l.account);
    if (l.message_class == MessageClass::fill) {
        used.push_back(Field{l.fill_quantity, 4, false});
        used.push_back(Field{l.fill_price, 4, false});
    }
    for (const Field& f : used)
        if (f.end() > l.length)
            return layout_past_length;
    if (checked) {
        if (l.leading >= 0 && l.leading + 2 > l.length)
            return layout_past_length;
        if (l.trailing >= 0 && l.trailing + 2 > l.length)
            return layout_past_length;
    }

    // Checked class rules
    if (checked) {
        if (l.length < 13)
            return layout_too_short;
        if (l.trailing < 0)
            return layout_no_trailing;
        if (l.last_checked_byte() + 1 - l.quantity.offset > 5)
            return layout_gap_too_large;
        if (l.quantity.offset - l.instrument.end() < 8)
            return layout_instrument_late;
        // A word over the length or type field would change the framing the venue sees
        for (int word : {l.leading, l.trailing}) {
            if (word < 0)
                continue;
            for (const Field& f : l.checked_fields())
                if (overlaps(word, word + 2, f.offset, f.end()))
                    return layout_overlap;
            if (overlaps(word, word + 2, framing.length_offset, framing.length_offset + framing.length_width) ||
                overlaps(word, word + 2, framing.type_offset, framing.type_offset + framing.type_width))
                return layout_overlap;
        }
    }

    // Unique type
    for (int e = 0; e < layout_count; ++e)
        if (e != entry && table[e].valid && table[e].type == l.type)
            return layout_duplicate_type;

    // Compensation word positions
    if (checked) {
        if (l.leading >= 0 && l.leading + 2 != l.quantity.offset)
            return layout_compensation_position;
        // the FCS hold waits for a trailing word at most 6 bytes behind the quantity start
        if (l.trailing < l.quantity.end() || l.trailing - l.quantity.offset > 6)
            return layout_compensation_position;
        if (l.quantity.offset - l.token.end() < 16)
            return layout_token_late;
    }

    // Message rate of the framer. It needs the header length halved, plus three, in core cycles for each
    // message start, and 9 bytes a message when a checked layout puts a field or word at byte 0.
    int header = framing.header_end;
    int shortest = header <= 3 ? 6 : header <= 5 ? 7 : header <= 7 ? 9 : 10;
    bool role_zero = checked && lowest_role(l) == 0;
    bool short_valid = false;
    for (int e = 0; e < layout_count; ++e)
        if (e != entry && table[e].valid && table[e].length < 9)
            short_valid = true;
    if (l.length < shortest || (l.length < 9 && (blind_zero || role_zero)) || (role_zero && short_valid))
        return layout_too_fast;
    return layout_accepted;
}

// Message in progress within one session direction
struct Message {
    bool active = false;
    uint32_t start = 0;
    std::vector<int> bytes;
    int count = 0;
    bool header_known = false;
    Layout layout;
    int length = 0;
    bool retransmitted = false;
    bool decided = false;
    bool neuter = false;
    int code = 0;
    int forced = 0;
    bool entry_pending = false;   // code 13 waits for its token before the open-order rules apply
    int slot = 0;
    int segment_first = 0;
    int64_t frame_start = 0;

    bool known(const Field& f) const
    {
        for (int i = f.offset; i < f.end(); ++i)
            if (i >= count || i >= int(bytes.size()) || bytes[i] < 0)
                return false;
        return true;
    }
    uint64_t value(const Field& f) const
    {
        uint64_t v = 0;
        for (int k = 0; k < f.width; ++k) {
            int i = f.little ? f.end() - 1 - k : f.offset + k;
            int b = i < int(bytes.size()) && bytes[i] >= 0 ? bytes[i] : 0;
            v = v << 8 | uint64_t(b);
        }
        return v;
    }
};

Message fresh_message(uint32_t start, bool retransmitted)
{
    Message m;
    m.active = true;
    m.start = start;
    m.retransmitted = retransmitted;
    return m;
}

struct LogEntry {
    uint32_t sequence = 0;
    int length = 0;
    Layout layout;
};

struct Direction {
    bool known = false;
    uint32_t next = 0;
    Message partial;
    std::deque<LogEntry> log;
    bool lost = false;
    uint32_t lost_at = 0;
};

struct Session {
    std::array<uint32_t, 8> words{};
    Direction client, venue;
    std::map<int64_t, uint32_t> short_slices, long_slices;
    bool valid() const { return (words[3] & 1) != 0; }
};

struct Entry {
    bool live = false;
    uint64_t id = 0;
    OpenOrder order;
};

enum UndoKind { undo_charge, undo_neutered_entry, undo_duplicate };

struct UndoItem {
    UndoKind kind = undo_charge;
    uint64_t entry_id = 0;
    int set = 0, way = 0;
    int session = 0;
    uint32_t account = 0;
    uint32_t instrument = 0;
    uint32_t notional = 0;
};

struct Lane {
    uint32_t control = 0;
    uint32_t framing_word = 0;
    uint32_t layout_status = 0;
    bool blind_zero = false;         // a checked layout with a field at byte 0 was accepted since reset
    uint32_t key0 = 0, key1 = 0;
    uint32_t slice_short = 1125000, slice_long = 11250000;
    Layout layouts[layout_count];
    Session sessions[session_count];
    Entry table[open_order_sets][open_order_ways];
    LaneCounters counters;
    bool fault = false, fault_condition = false;
    uint64_t frame_counter = 0;
    uint32_t slot_counter = 0;
    std::map<uint64_t, std::vector<UndoItem>> undo;
};

struct Credit {
    uint32_t limit = 0, open = 0, filled = 0;
    int32_t headroom = 0;
    bool locked = false;
};

struct PortCounters {
    uint32_t frames = 0, fcs_errors = 0, tx_frames = 0, tx_stomped = 0;
};

struct ExecutionMessage {
    Layout layout;
    std::vector<int> bytes;
};

}  // namespace

struct Gateway::State {
    Lane lanes[lane_count];
    Credit credits[account_count];
    InstrumentEntry instruments[instrument_count];
    std::vector<JournalRecord> journal;
    uint64_t now = 0;
    uint64_t entry_counter = 0;
    bool journal_full = false;

    // Feed
    uint16_t feed_port = 0;
    uint32_t feed_silence = 0;
    uint64_t feed_reference = 0;
    bool feed_link_up = true;
    FeedState feed;

    // Watchdog
    uint32_t watchdog_timeout = 0;
    uint64_t watchdog_reference = 0;
    bool watchdog_lapsed = false;

    // Host access registers
    uint32_t scratch = 0;
    uint32_t inst_index = 0, inst_low = 0, inst_high = 0;
    uint32_t inst_read[4] = {};
    uint32_t credit_account = 0, credit_limit = 0, credit_open = 0, credit_filled = 0;
    uint32_t credit_read[4] = {};
    uint32_t credit_status = 0;
    PortCounters ports[9];

    void journal_write(JournalKind kind, int lane, int session, int code, uint32_t account, uint32_t instrument,
                       uint32_t notional)
    {
        JournalRecord r;
        r.time = uint32_t(core_cycles(now));
        r.kind = kind;
        r.lane = lane;
        r.session = session;
        r.code = code;
        r.account = account & 0x7FF;
        r.instrument = instrument & 0x1FFF;
        r.notional = notional;
        journal.push_back(r);
    }

    void charge(uint32_t account, uint32_t notional)
    {
        Credit& c = credits[account];
        c.open = add_saturated(c.open, notional);
        c.headroom = clamp32(int64_t(c.headroom) - notional);
    }

    void release(uint32_t account, uint32_t open_release, uint32_t filled_add)
    {
        Credit& c = credits[account & 0x7FF];
        c.open = sub_saturated(c.open, open_release);
        c.filled = add_saturated(c.filled, filled_add);
        c.headroom = clamp32(int64_t(c.headroom) + open_release - int64_t(filled_add));
    }

    bool lane_blocked(int lane) const
    {
        return lanes[lane].fault || watchdog_lapsed || (lanes[lane].control & 1) == 0;
    }

    // Watchdog state at a time after the frame's arrival, for a check made later in the frame
    bool watchdog_lapsed_by(uint64_t ns) const
    {
        return watchdog_lapsed || (watchdog_timeout && ns >= watchdog_reference &&
                                   ns - watchdog_reference >= uint64_t(watchdog_timeout) * 1000);
    }

    // Clock-driven state
    void advance(uint64_t ns)
    {
        if (ns > now)
            now = ns;
        if (watchdog_timeout && !watchdog_lapsed && now - watchdog_reference >= uint64_t(watchdog_timeout) * 1000)
            watchdog_lapsed = true;
        if (feed_silence && now > feed_reference && now - feed_reference > uint64_t(feed_silence) * 1000)
            feed.stale |= 1u << 3;
        if (!feed_link_up)
            feed.stale |= 1u << 1;
        if (feed.stale & 0xE)
            feed.stale |= 1u;
    }

    // Open-order table
    Entry* find_entry(int lane, uint64_t token, int session, int* set_out = nullptr, int* way_out = nullptr)
    {
        Lane& l = lanes[lane];
        HashResult h = open_order_hash(token, session, l.key0, l.key1);
        for (int set : {h.set_a, h.set_b})
            for (int way = 0; way < open_order_ways; ++way) {
                Entry& e = l.table[set][way];
                if (e.live && e.order.signature == h.signature && e.order.session == session) {
                    if (set_out)
                        *set_out = set;
                    if (way_out)
                        *way_out = way;
                    return &e;
                }
            }
        return nullptr;
    }

    Entry* entry_by_id(int lane, int set, int way, uint64_t id)
    {
        Entry& e = lanes[lane].table[set][way];
        return e.live && e.id == id ? &e : nullptr;
    }

    int live_ways(int lane, int set) const
    {
        int n = 0;
        for (int way = 0; way < open_order_ways; ++way)
            n += lanes[lane].table[set][way].live ? 1 : 0;
        return n;
    }

    bool insert_entry(int lane, const OpenOrder& order, uint64_t token, UndoItem& undo)
    {
        Lane& l = lanes[lane];
        HashResult h = open_order_hash(token, order.session, l.key0, l.key1);
        int set = live_ways(lane, h.set_b) < live_ways(lane, h.set_a) ? h.set_b : h.set_a;
        for (int way = 0; way < open_order_ways; ++way) {
            Entry& e = l.table[set][way];
            if (e.live)
                continue;
            e.live = true;
            e.id = ++entry_counter;
            e.order = order;
            e.order.set = set;
            e.order.way = way;
            e.order.signature = h.signature;
            undo.entry_id = e.id;
            undo.set = set;
            undo.way = way;
            return true;
        }
        return false;
    }

    void count_duplicate(OpenOrder& order)
    {
        if (order.duplicates < duplicate_limit)
            order.duplicates++;
        order.sticky = order.duplicates == duplicate_limit;
    }

    // Neutered order: count a duplicate on a live entry or enter it neutered-only
    void enter_neutered(int lane, int session, uint64_t token, const OpenOrder& fields, uint32_t instrument,
                        std::vector<UndoItem>& undo_list)
    {
        UndoItem undo;
        undo.session = session;
        undo.account = fields.account;
        undo.instrument = instrument;
        int set = 0, way = 0;
        Entry* e = find_entry(lane, token, session, &set, &way);
        if (e) {
            count_duplicate(e->order);
            undo.kind = undo_duplicate;
            undo.entry_id = e->id;
            undo.set = set;
            undo.way = way;
            undo_list.push_back(undo);
            return;
        }
        OpenOrder order = fields;
        order.session = session;
        order.open_quantity = 0;
        order.neutered_only = true;
        undo.kind = undo_neutered_entry;
        if (insert_entry(lane, order, token, undo))
            undo_list.push_back(undo);
    }

    // Keep a cancelled or filled entry for the rejects of its duplicates.
    // The entry then stands for one of them, so the ordinary reject rule frees it at the last one.
    void retire(OpenOrder& order)
    {
        if (order.neutered_only)
            return;
        order.neutered_only = true;
        order.acknowledged = false;
        order.open_quantity = 0;
        order.duplicates--;
    }

    void undo_frame(int lane, uint64_t id)
    {
        auto it = lanes[lane].undo.find(id);
        if (it == lanes[lane].undo.end())
            return;
        for (const UndoItem& u : it->second) {
            Entry* e = entry_by_id(lane, u.set, u.way, u.entry_id);
            uint32_t released = 0;
            // An undo counts as the venue's reject, so an entry with duplicates outstanding is kept for them.
            // A sticky entry no longer knows how many are outstanding and is freed.
            bool kept = e && !e->order.sticky && e->order.duplicates > 0;
            if (u.kind == undo_charge) {
                release(u.account, u.notional, 0);
                released = u.notional;
                if (kept)
                    retire(e->order);
                else if (e)
                    e->live = false;
            } else if (u.kind == undo_neutered_entry) {
                if (kept)
                    e->order.duplicates--;
                else if (e)
                    e->live = false;
            } else if (e && e->order.neutered_only && e->order.duplicates == 0) {
                // a neutered-only entry with no count left stands for this duplicate alone
                e->live = false;
            } else if (e && !e->order.sticky && e->order.duplicates > 0) {
                e->order.duplicates--;
            }
            journal_write(JournalKind::undo, lane, u.session, 0, u.account, u.instrument, released);
        }
        lanes[lane].undo.erase(it);
    }

    uint32_t session_status(int lane, int session) const
    {
        const Session& s = lanes[lane].sessions[session];
        return (s.client.known ? 1u : 0u) | (s.venue.known ? 2u : 0u) | (s.venue.lost ? 4u : 0u);
    }
};

// Frame context of the order path
namespace {

struct OrderContext {
    Gateway::State* g;
    int lane;
    int session;
    OutFrame* out;
    uint64_t ns;
    std::vector<UndoItem>* undo;
    size_t data_end;
    size_t datagram_end;   // IPv4 end as its header gives it
    size_t taken_end;      // end of the bytes the parser takes as message bytes
};

void stomp(OutFrame& out, size_t from, StompReason reason)
{
    if (!out.stomped || from < out.stomp_from) {
        out.stomp_from = from;
        if (!out.stomped)
            out.stomp_reason = reason;
    }
    out.stomped = true;
}

// Zero fill with the last two bytes carrying the sum of the original bytes
void scrub(OutFrame& out, size_t from, size_t to)
{
    if (to <= from)
        return;
    if (to - from == 1) {
        stomp(out, from, StompReason::single_byte_scrub);
        return;
    }
    uint16_t sum = ones_sum(&out.input[from], to - from, from);
    for (size_t i = from; i < to; ++i) {
        out.bytes[i] = 0;
        out.role[i] = uint8_t(Role::scrub);
        out.slot[i] = 0;
    }
#ifdef REFMODEL_PLANTED_FAULT
    uint16_t value = sum;
#else
    uint16_t value = ((to - 2) & 1) == 0 ? sum : swap16(sum);
#endif
    out.bytes[to - 2] = uint8_t(value >> 8);
    out.bytes[to - 1] = uint8_t(value);
    out.role[to - 2] = uint8_t(Role::scrub_high);
    out.role[to - 1] = uint8_t(Role::scrub_low);
    if (!out.scrubbed || from < out.scrub_from)
        out.scrub_from = from;
    out.scrubbed = true;
}

// Add Q to the word at frame index at, swapped at an odd index
void compensate(std::vector<uint8_t>& bytes, size_t at, uint16_t q)
{
    uint16_t c = uint16_t(bytes[at] << 8 | bytes[at + 1]);
#ifdef REFMODEL_PLANTED_FAULT
    // Planted fault for the checksum tests: odd words take Q unswapped
    c = ones_add(c, q);
#else
    c = ones_add(c, (at & 1) == 0 ? q : swap16(q));
#endif
    bytes[at] = uint8_t(c >> 8);
    bytes[at + 1] = uint8_t(c);
}

void count_rate(std::map<int64_t, uint32_t>& slices, int64_t slice)
{
    slices[slice]++;
    while (!slices.empty() && slices.begin()->first < slice - 16)
        slices.erase(slices.begin());
}

uint32_t rate_sum(const std::map<int64_t, uint32_t>& slices, int64_t slice)
{
    uint32_t sum = 0;
    for (auto it = slices.lower_bound(slice - 8); it != slices.end() && it->first <= slice; ++it)
        sum += it->second;
    return sum;
}

// Risk checks of one complete order
Decision evaluate(OrderContext& c, Message& m, int64_t last_index)
{
    Gateway::State& g = *c.g;
    Lane& lane = g.lanes[c.lane];
    Session& session = lane.sessions[c.session];
    const Layout& l = m.layout;

    Decision d;
    d.session = c.session;
    d.message_class = l.message_class;
    uint32_t account = uint32_t(m.value(l.account));
    uint32_t instrument = uint32_t(m.value(l.instrument));
    uint32_t price = uint32_t(m.value(l.price));
    uint32_t quantity = uint32_t(m.value(l.quantity));
    uint64_t token = m.value(l.token);
    uint8_t side = uint8_t(m.bytes[l.side_offset]);
    d.account = account;
    d.instrument = instrument;
    d.price = price;
    d.quantity = quantity;
    d.token = token;

    uint32_t failed = 0;
    auto fail = [&](int code) { failed |= 1u << code; };

    // Account and instrument
    bool account_valid = account < account_count;
    if (!account_valid || g.credits[account].locked)
        fail(1);
    bool instrument_valid = instrument < instrument_count;
    if (!instrument_valid)
        fail(2);
    InstrumentEntry entry = instrument_valid ? g.instruments[instrument] : InstrumentEntry{};
    bool buy = side == l.buy;
    bool sell = !buy && side == l.sell;
    if (instrument_valid) {
        if (entry.restricted)
            fail(3);
        if (quantity > entry.clip)
            fail(4);
        bool collar_fail = g.feed.stale != 0 || entry.stale;
        if (buy && (entry.ask == 0 || uint64_t(price) > uint64_t(entry.ask) + entry.collar))
            collar_fail = true;
        if (sell && (entry.bid == 0 || int64_t(price) < int64_t(entry.bid) - entry.collar))
            collar_fail = true;
        if (collar_fail)
            fail(5);
    }
    if (!buy && !sell)
        fail(6);

    // Rate slices, each window counting the messages it let through
    uint64_t cycles = core_cycles(c.ns + 8 * uint64_t(last_index));
    int64_t short_slice = int64_t(cycles / std::max<uint32_t>(1, lane.slice_short));
    int64_t long_slice = int64_t(cycles / std::max<uint32_t>(1, lane.slice_long));
    uint32_t short_limit = session.words[6] & 0xFFFF;
    uint32_t long_limit = session.words[6] >> 16;
    if (short_limit && rate_sum(session.short_slices, short_slice) + 1 > short_limit)
        fail(7);
    else
        count_rate(session.short_slices, short_slice);
    if (long_limit && rate_sum(session.long_slices, long_slice) + 1 > long_limit)
        fail(8);
    else
        count_rate(session.long_slices, long_slice);

    // Open-order table
    Entry* duplicate = g.find_entry(c.lane, token, c.session);
    HashResult h = open_order_hash(token, c.session, lane.key0, lane.key1);
    bool full = g.live_ways(c.lane, h.set_a) + g.live_ways(c.lane, h.set_b) == 2 * open_order_ways;
    if (duplicate)
        fail(9);
    else if (full)
        fail(10);

    // Credit
    uint32_t notional = saturated_notional(price, quantity, entry.multiplier);
    if (account_valid && (int64_t(notional) > g.credits[account].headroom || g.credits[account].limit == 0))
        fail(11);
    if (g.lane_blocked(c.lane) || g.watchdog_lapsed_by(c.ns + 8 * uint64_t(last_index) + fault_sample_delay_ns))
        fail(14);
    if (g.journal_full)
        fail(15);

    int code = 0;
    for (int k = 1; k <= 16 && !code; ++k)
        if (failed & (1u << k))
            code = k;
    d.code = code;
    d.neuter = code != 0;

    // Charge, enter or count
    UndoItem undo;
    undo.session = c.session;
    undo.account = account;
    undo.instrument = instrument;
    if (!d.neuter) {
        g.charge(account, notional);
        d.charged = true;
        d.notional = notional;
        OpenOrder order;
        order.session = c.session;
        order.account = account;
        order.price = price;
        order.open_quantity = quantity;
        order.multiplier = entry.multiplier;
        undo.kind = undo_charge;
        undo.notional = notional;
        g.insert_entry(c.lane, order, token, undo);
        c.undo->push_back(undo);
    } else {
        OpenOrder order;
        order.account = account;
        order.price = price;
        order.multiplier = entry.multiplier;
        g.enter_neutered(c.lane, c.session, token, order, instrument, *c.undo);
    }
    if (code == 10)
        lane.counters.refused++;
    return d;
}

// Open-order rules of a code 13 neuter once its token is complete
void enter_forced(OrderContext& c, Message& m)
{
    const Layout& l = m.layout;
    if (!m.entry_pending || !m.known(l.token))
        return;
    Gateway::State& g = *c.g;
    OpenOrder fields;
    uint32_t instrument = m.known(l.instrument) ? uint32_t(m.value(l.instrument)) : 0;
    fields.account = m.known(l.account) ? uint32_t(m.value(l.account)) : 0;
    fields.price = m.known(l.price) ? uint32_t(m.value(l.price)) : 0;
    if (m.known(l.instrument) && instrument < instrument_count)
        fields.multiplier = g.instruments[instrument].multiplier;
    // the undo record repeats the order record, which carries instrument 0 for a forced check
    g.enter_neutered(c.lane, c.session, m.value(l.token), fields, 0, *c.undo);
    m.entry_pending = false;
}

// Quantity bytes among the message bytes this segment carried as data
bool quantity_in_part(const Message& m)
{
    const Field& q = m.layout.quantity;
    return m.count > m.segment_first && overlaps(q.offset, q.end(), m.segment_first, m.count);
}

// Order cut by its IPv4 end in a frame cut inside its datagram, whose quantity bytes in the segment all lie
// in the FCS
bool quantity_in_fcs(const OrderContext& c, const Message& m)
{
    const Layout& l = m.layout;
    if (c.taken_end <= c.data_end || !m.header_known || !l.checked() || m.decided || m.retransmitted ||
        quantity_in_part(m))
        return false;
    int datagram = int(int64_t(c.datagram_end) - m.frame_start);
    int frame_end = int(int64_t(c.data_end) + 4 - m.frame_start);
    const Field& q = l.quantity;
    bool promised = q.offset < datagram && q.end() > m.segment_first;
    bool cut = l.last_checked_byte() >= datagram || l.trailing + 2 > datagram;
    return promised && cut && std::min(q.end(), datagram) <= frame_end;
}

// Decisions of one message for the bytes of this segment
void finish_part(OrderContext& c, Message& m, bool in_fcs = false)
{
    if (!m.header_known || !m.layout.checked())
        return;
    enter_forced(c, m);
    Gateway::State& g = *c.g;
    Lane& lane = g.lanes[c.lane];
    OutFrame& out = *c.out;
    const Layout& l = m.layout;
    int low = m.segment_first;
    int high = m.count;
    bool has_quantity = quantity_in_part(m);
    bool complete = true;
    for (const Field& f : l.checked_fields())
        complete = complete && m.known(f);
    int last = l.last_checked_byte();
    int frame_end = int(int64_t(c.data_end) + 4 - m.frame_start);
    auto inside = [&](int word) { return word >= 0 && word >= low && word + 2 <= high; };

    // Forced, continued or checked; the segment end comes from the IPv4 total length
    Decision d;
    bool decided_here = false;
    if (m.retransmitted && has_quantity) {
        d.forced = 12;
    } else if (m.decided && has_quantity) {
        d.continuation = true;
        d.forced = m.forced;
        d.code = m.code;
        d.neuter = m.neuter;
    } else if (!m.decided && (has_quantity || in_fcs) && (!complete || !inside(l.trailing))) {
        d.forced = 13;
    } else if (!m.decided && !m.retransmitted && complete && last >= low && last < high) {
        d = evaluate(c, m, m.frame_start + last);
        decided_here = true;
    } else {
        return;
    }

    // Forced neuters
    if (d.forced && !d.continuation) {
        d.code = d.forced;
        d.neuter = true;
        d.session = c.session;
        d.message_class = l.message_class;
        d.account = m.known(l.account) && d.forced != 12 ? uint32_t(m.value(l.account)) : 0;
        d.instrument = m.known(l.instrument) ? uint32_t(m.value(l.instrument)) : 0;
        d.price = m.known(l.price) ? uint32_t(m.value(l.price)) : 0;
        d.quantity = m.known(l.quantity) ? uint32_t(m.value(l.quantity)) : 0;
        d.token = m.known(l.token) ? m.value(l.token) : 0;
        if (d.forced == 13)
            m.entry_pending = true;
        decided_here = true;
    }
    if (d.continuation) {
        d.session = c.session;
        d.message_class = l.message_class;
        d.slot = m.slot;
        d.account = m.known(l.account) ? uint32_t(m.value(l.account)) : 0;
        d.token = m.known(l.token) ? m.value(l.token) : 0;
    }
    if (decided_here) {
        if (!m.decided)
            m.slot = int(lane.slot_counter++ % 8);
        m.decided = true;
        m.neuter = d.neuter;
        m.code = d.code;
        m.forced = d.forced;
        d.slot = m.slot;
        enter_forced(c, m);
    }
    d.message_offset = m.frame_start;

    // Quantity bytes of this segment
    int q_low = std::max(l.quantity.offset, low);
    int q_high = std::min(l.quantity.end(), high);
    uint16_t q = 0;
    if (q_low < q_high) {
        d.quantity_begin = int(m.frame_start + q_low);
        d.quantity_end = int(m.frame_start + q_high);
    }
    for (int i = q_low; i < q_high; ++i) {
        size_t f = size_t(m.frame_start + i);
        out.role[f] = uint8_t(Role::quantity);
        out.slot[f] = uint8_t(d.slot);
        if (d.neuter) {
            q = ones_add(q, (f & 1) == 0 ? uint16_t(out.bytes[f] << 8) : uint16_t(out.bytes[f]));
            out.bytes[f] = 0;
        }
    }

    // Compensation word in the same segment
    int word = -1;
    if (inside(l.trailing))
        word = l.trailing;
    else if (d.forced && inside(l.leading))
        word = l.leading;
    // The frame is stomped from its FCS anyway, so a word there leaves the zeroed bytes uncompensated
    bool spare_in_fcs = c.taken_end > c.data_end && l.trailing >= low && l.trailing + 2 > high &&
                        l.trailing + 2 <= frame_end;
    if (has_quantity && d.neuter && word < 0 && !spare_in_fcs)
        stomp(out, size_t(m.frame_start + q_low), StompReason::no_compensation);

    // Leading word of a quantity wholly in the FCS. Nothing is zeroed, so only the roles of its bytes ahead
    // of the FCS are set, and playout stomps from its high byte because the quantity sum never completes.
    if (in_fcs && l.leading >= low) {
        size_t f = size_t(m.frame_start + l.leading);
        for (int i = 0; i < 2 && l.leading + i < high; ++i) {
            out.role[f + size_t(i)] = uint8_t(i == 0 ? Role::compensation_high : Role::compensation_low);
            out.slot[f + size_t(i)] = uint8_t(d.slot);
        }
        if (l.leading < high)
            stomp(out, f, StompReason::playout);
        d.compensation_offset = int(f);
    }
    if (word >= 0 && has_quantity) {
        size_t f = size_t(m.frame_start + word);
        out.role[f] = uint8_t(Role::compensation_high);
        out.role[f + 1] = uint8_t(Role::compensation_low);
        out.slot[f] = uint8_t(d.slot);
        out.slot[f + 1] = uint8_t(d.slot);
        if (d.neuter)
            compensate(out.bytes, f, q);
        d.compensation_offset = int(f);
    }

    // Journal and counters; a forced check reads no instrument
    g.journal_write(JournalKind::order, c.lane, c.session, d.code, d.account,
                    d.forced ? 0 : d.instrument, d.notional);
    if (d.neuter)
        lane.counters.neutered++;
    else
        lane.counters.passed++;
    out.decisions.push_back(d);
}

enum class HeaderResult { accounted, unaccounted };

HeaderResult parse_header(const Lane& lane, Message& m, bool order_path)
{
    Framing f = decode_framing(lane.framing_word);
    Field length_field{f.length_offset, f.length_width, f.length_little};
    Field type_field{f.type_offset, f.type_width, f.type_little};
    int length = int(m.value(length_field)) + f.adjustment;
    uint16_t type = uint16_t(m.value(type_field));
    const Layout* layout = nullptr;
    for (const Layout& l : lane.layouts)
        if (l.valid && l.type == type)
            layout = &l;
    if (!layout || layout->message_class == MessageClass::forbidden || length != layout->length ||
        length < f.header_end)
        return HeaderResult::unaccounted;
    if (order_path && layout->execution())
        return HeaderResult::unaccounted;
    m.header_known = true;
    m.layout = *layout;
    m.length = length;
    m.bytes.resize(size_t(length), -1);
    return HeaderResult::accounted;
}

// Forced check with code 12: journaled with instrument and notional 0, counted as a neuter
void forced_twelve(OrderContext& c, const Message& m, uint32_t account, int slot, int64_t offset, bool continuation)
{
    const Layout& l = m.layout;
    Decision d;
    d.forced = 12;
    d.code = 12;
    d.neuter = true;
    d.continuation = continuation;
    d.session = c.session;
    d.message_class = l.message_class;
    d.account = account;
    d.price = m.known(l.price) ? uint32_t(m.value(l.price)) : 0;
    d.token = m.value(l.token);
    d.slot = slot;
    d.message_offset = offset;
    c.g->journal_write(JournalKind::order, c.lane, c.session, d.code, d.account, 0, 0);
    c.g->lanes[c.lane].counters.neutered++;
    c.out->decisions.push_back(d);
}

// Forced check (code 12) of a cut order whose token is complete and whose quantity is still to come,
// when a SYN or a segment elsewhere in the sequence takes the place of its resume
void replaced_resume(OrderContext& c, const Direction& work, size_t p0)
{
    const Message& m = work.partial;
    const Layout& l = m.layout;
    if (!work.known || work.lost || !m.active || !m.header_known || !l.checked() || m.count < l.token.end() ||
        m.count >= l.quantity.end())
        return;
    Lane& lane = c.g->lanes[c.lane];
    uint32_t account = m.known(l.account) ? uint32_t(m.value(l.account)) : 0;
    forced_twelve(c, m, account, int(lane.slot_counter++ % 8), int64_t(p0) - m.count, false);
}

// Forced check (code 12) of an order whose frame ends inside its datagram after the token request and before
// any quantity byte that is message data. The parser takes the FCS and the rest of the last word as message
// bytes, so a token that ends there still gets its request, and the check that follows it changes no entry.
void cut_before_quantity(OrderContext& c, Message& m)
{
    const Layout& l = m.layout;
    if (c.taken_end <= c.data_end || !m.header_known || !l.checked())
        return;
    int low = m.segment_first;
    int datagram = int(int64_t(c.datagram_end) - m.frame_start);
    int taken = int(int64_t(c.taken_end) - m.frame_start);
    bool tagged = l.quantity.offset < datagram && l.quantity.end() > low;
    if (!tagged || quantity_in_part(m) || l.token.end() > taken)
        return;

    Lane& lane = c.g->lanes[c.lane];
    bool continuation = m.decided;
    if (!m.decided)
        m.slot = int(lane.slot_counter++ % 8);
    m.decided = true;
    uint32_t account = m.known(l.account) && !m.retransmitted ? uint32_t(m.value(l.account)) : 0;
    forced_twelve(c, m, account, m.slot, m.frame_start, continuation);
}

// Client to venue segment of a known session
void order_segment(OrderContext& c, size_t p0, size_t p1, uint32_t sequence, uint8_t flags, bool fcs_ok)
{
    Gateway::State& g = *c.g;
    Lane& lane = g.lanes[c.lane];
    Session& session = lane.sessions[c.session];
    OutFrame& out = *c.out;
    Direction work = session.client;
    uint32_t length = uint32_t(p1 - p0);

    // SYN restarts the direction
    if (flags & 0x02) {
        replaced_resume(c, work, p0);
        work = Direction{};
        work.known = true;
        work.next = sequence + 1 + length;
        if (length) {
            scrub(out, p0, p1);
            work.lost = true;
            work.lost_at = sequence + 1;
        }
        if (fcs_ok)
            session.client = work;
        return;
    }
    // A frame cut inside its datagram may leave no payload byte as data, while the parser still takes the
    // FCS as the first bytes of the segment
    if (!length && c.taken_end <= p0)
        return;
    if (!work.known) {
        scrub(out, p0, p1);
        return;
    }

    uint32_t start = sequence;
    uint32_t end = sequence + length;
    int32_t distance = int32_t(start - work.next);
    if (distance != 0)
        replaced_resume(c, work, p0);
    if (distance > 0) {
        stomp(out, p0, StompReason::beyond_sequence);
        return;
    }
    bool retransmission = distance < 0;
    uint32_t old_next = work.next;
    bool commit = !retransmission || sequence_before(old_next, end);

    Message m;
    if (!retransmission) {
        if (work.lost) {
            scrub(out, p0, p1);
            work.next = end;
            if (fcs_ok)
                session.client = work;
            return;
        }
        m = work.partial.active ? work.partial : fresh_message(start, false);
    } else {
        // Frame from the newest logged start at or below the first byte
        int index = -1;
        for (int i = int(work.log.size()) - 1; i >= 0; --i)
            if (!sequence_before(start, work.log[size_t(i)].sequence)) {
                index = i;
                break;
            }
        if (index < 0) {
            stomp(out, p0, StompReason::uncovered_retransmission);
            return;
        }
        auto from_log = [&](size_t i) {
            const LogEntry& e = work.log[i];
            if (work.partial.active && work.partial.start == e.sequence)
                return work.partial;
            Message x = fresh_message(e.sequence, true);
            x.header_known = true;
            x.layout = e.layout;
            x.length = e.length;
            x.bytes.assign(size_t(e.length), -1);
            return x;
        };
        m = from_log(size_t(index));
        while (true) {
            if (!m.header_known || sequence_before(start, m.start + uint32_t(m.length)))
                break;
            uint32_t next_start = m.start + uint32_t(m.length);
            size_t i = size_t(index) + 1;
            if (i < work.log.size() && work.log[i].sequence == next_start) {
                index = int(i);
                m = from_log(i);
            } else if (work.partial.active && work.partial.start == next_start) {
                m = work.partial;
            } else if (work.lost && work.lost_at == next_start) {
                scrub(out, p0, p1);
                return;
            } else {
                stomp(out, p0, StompReason::uncovered_retransmission);
                return;
            }
        }
        m.retransmitted = true;
        m.count = int(start - m.start);
        if (m.bytes.size() < size_t(m.count))
            m.bytes.resize(size_t(m.count), -1);
    }
    m.segment_first = m.count;
    m.frame_start = int64_t(p0) - int64_t(m.count);

    // Feed the payload bytes
    bool stopped = false;
    for (size_t i = p0; i < p1; ++i) {
        uint32_t position = start + uint32_t(i - p0);
        if (size_t(m.count) >= m.bytes.size())
            m.bytes.resize(size_t(m.count) + 1, -1);
        m.bytes[size_t(m.count)] = out.input[i];
        m.count++;
        if (!m.header_known && m.count >= decode_framing(lane.framing_word).header_end) {
            if (parse_header(lane, m, true) == HeaderResult::unaccounted) {
                scrub(out, size_t(std::max<int64_t>(int64_t(p0), m.frame_start)), p1);
                work.lost = true;
                work.lost_at = m.start;
                work.partial = Message{};
                stopped = true;
                break;
            }
            work.log.push_back(LogEntry{m.start, m.length, m.layout});
            while (work.log.size() > 32)
                work.log.pop_front();
        }
        if (m.header_known && m.count == m.length) {
            finish_part(c, m);
            uint32_t next_start = position + 1;
            m = fresh_message(next_start, retransmission && sequence_before(next_start, old_next));
            m.frame_start = int64_t(i) + 1;
        }
    }
    if (!stopped) {
        if (m.count > 0) {
            bool in_fcs = quantity_in_fcs(c, m);
            finish_part(c, m, in_fcs);
            if (!in_fcs)
                cut_before_quantity(c, m);
            m.segment_first = 0;
            work.partial = m;
        } else {
            work.partial = Message{};
        }
    }

    if (commit && fcs_ok) {
        work.next = end;
        session.client = work;
    }
}

}  // namespace

// Gateway

Gateway::Gateway() : state(new State) {}
Gateway::~Gateway() { delete state; }
Gateway::Gateway(const Gateway& other) : state(new State(*other.state)) {}
Gateway& Gateway::operator=(const Gateway& other)
{
    if (this != &other)
        *state = *other.state;
    return *this;
}

void Gateway::reset() { *state = State(); }

void Gateway::advance_time(uint64_t ns) { state->advance(ns); }

// PLL B lost lock: the core and every domain reset with it start again, while block RAM
// contents and the watchdog lapse held in tx_clk stay. Undo lists are cleared, so every
// order charged before the reset keeps its notional.
void Gateway::core_reset(uint64_t ns)
{
    State& g = *state;
    g.advance(ns);
    std::unique_ptr<State> fresh(new State);
    for (int l = 0; l < lane_count; ++l) {
        for (int set = 0; set < open_order_sets; ++set)
            for (int way = 0; way < open_order_ways; ++way)
                fresh->lanes[l].table[set][way] = g.lanes[l].table[set][way];
        fresh->lanes[l].fault = true;
    }
    for (uint32_t a = 0; a < account_count; ++a)
        fresh->credits[a] = g.credits[a];
    for (uint32_t i = 0; i < instrument_count; ++i)
        fresh->instruments[i] = g.instruments[i];
    fresh->journal = g.journal;
    fresh->now = g.now;
    fresh->entry_counter = g.entry_counter;
    fresh->feed_link_up = g.feed_link_up;
    fresh->watchdog_lapsed = g.watchdog_lapsed;
    fresh->watchdog_reference = g.now;
    *state = *fresh;
    state->advance(ns);
}


void Gateway::set_lane_enable(int lane, bool enable)
{
    state->lanes[lane].control = enable ? 1 : 0;
}

void Gateway::set_framing(int lane, uint32_t framing_word) { state->lanes[lane].framing_word = framing_word & 0x00FF1F1F; }

uint32_t Gateway::load_layout(int lane, int entry, const std::array<uint32_t, 7>& words)
{
    for (int w = 0; w < 7; ++w)
        write_register(0x1000u + 0x1000u * uint32_t(lane) + 0x100u + 8u * uint32_t(entry) + uint32_t(w), words[size_t(w)],
                       state->now);
    write_register(0x1000u + 0x1000u * uint32_t(lane) + 0x100u + 8u * uint32_t(entry) + 7u, 0, state->now);
    return (state->lanes[lane].layout_status >> 4) & 0xF;
}

void Gateway::set_session(int lane, int session, const std::array<uint32_t, 7>& words, bool load_sequences)
{
    uint32_t base = 0x1000u + 0x1000u * uint32_t(lane) + 0x200u + 8u * uint32_t(session);
    for (int w = 0; w < 7; ++w) {
        if (!load_sequences && (w == 4 || w == 5))
            continue;
        write_register(base + uint32_t(w), words[size_t(w)], state->now);
    }
}

void Gateway::set_hash_keys(int lane, uint32_t key0, uint32_t key1)
{
    state->lanes[lane].key0 = key0;
    state->lanes[lane].key1 = key1;
}

void Gateway::set_slices(int lane, uint32_t slice_100ms, uint32_t slice_1s)
{
    state->lanes[lane].slice_short = slice_100ms;
    state->lanes[lane].slice_long = slice_1s;
}

void Gateway::set_instrument_host(uint32_t index, uint64_t host_columns)
{
    InstrumentEntry& e = state->instruments[index % instrument_count];
    e.restricted = (host_columns >> 63) & 1;
    e.stale = (host_columns >> 62) & 1;
    e.clip = uint32_t(host_columns >> 32) & 0xFFFFFF;
    e.collar = uint16_t(host_columns >> 16);
    e.multiplier = uint16_t(host_columns);
}

void Gateway::set_instrument_quote(uint32_t index, uint32_t bid, uint32_t ask)
{
    state->instruments[index % instrument_count].bid = bid;
    state->instruments[index % instrument_count].ask = ask;
}

void Gateway::credit_write(uint32_t account, uint32_t limit, uint32_t open, uint32_t filled)
{
    Credit& c = state->credits[account % account_count];
    c.limit = limit;
    c.open = open;
    c.filled = filled;
    c.headroom = clamp32(int64_t(limit) - open - filled);
    state->journal_write(JournalKind::host, 0, 0, 0, account, 0, limit);
}

void Gateway::credit_add_limit(uint32_t account, int32_t change)
{
    Credit& c = state->credits[account % account_count];
    c.limit = uint32_t(std::min<int64_t>(0xFFFFFFFFll, std::max<int64_t>(0, int64_t(c.limit) + change)));
    c.headroom = clamp32(int64_t(c.headroom) + change);
    state->journal_write(JournalKind::host, 0, 0, 0, account, 0, c.limit);
}

void Gateway::credit_lock(uint32_t account) { state->credits[account % account_count].locked = true; }

void Gateway::credit_clear_lock(uint32_t account)
{
    state->credits[account % account_count].locked = false;
    state->journal_write(JournalKind::host, 0, 0, 0, account, 0, state->credits[account % account_count].limit);
}

void Gateway::set_feed_port(uint16_t port) { state->feed_port = port; }

void Gateway::set_feed_silence(uint32_t microseconds)
{
    state->feed_silence = microseconds;
    state->feed_reference = state->now;
}

void Gateway::set_feed_link(bool up, uint64_t ns)
{
    state->advance(ns);
    state->feed_link_up = up;
    state->advance(ns);
}

void Gateway::clear_feed_stale()
{
    state->feed.stale = 0;
    state->feed_reference = state->now;
    state->advance(state->now);
}

void Gateway::set_lane_fault(int lane, bool fault)
{
    state->lanes[lane].fault_condition = fault;
    if (fault)
        state->lanes[lane].fault = true;
}

void Gateway::rearm_lane(int lane)
{
    if (!state->lanes[lane].fault_condition)
        state->lanes[lane].fault = false;
}

void Gateway::set_watchdog_timeout(uint32_t microseconds)
{
    state->watchdog_timeout = microseconds;
    state->watchdog_reference = state->now;
}

void Gateway::heartbeat(uint64_t ns)
{
    state->advance(ns);
    state->watchdog_reference = state->now;
}

void Gateway::rearm_watchdog(uint64_t ns)
{
    state->advance(ns);
    state->watchdog_lapsed = false;
    state->watchdog_reference = state->now;
}

void Gateway::set_journal_full(bool full) { state->journal_full = full; }

// Order path

OutFrame Gateway::order_frame(int lane_index, const Frame& frame, uint64_t arrival_ns)
{
    State& g = *state;
    g.advance(arrival_ns);
    Lane& lane = g.lanes[lane_index];

    OutFrame out;
    out.id = ++lane.frame_counter;
    out.input = frame.bytes;
    out.bytes = frame.bytes;
    out.role.assign(frame.bytes.size(), uint8_t(Role::keep));
    out.slot.assign(frame.bytes.size(), 0);
    lane.counters.frames++;
    bool fcs_ok = !frame.rx_error && fcs_good(frame.bytes);
    PortCounters& rx_port = g.ports[lane_index];
    if (fcs_ok)
        rx_port.frames++;
    else
        rx_port.fcs_errors++;
    if (g.watchdog_lapsed)
        out.transmitted = false;

    std::vector<UndoItem> undo;
    const std::vector<uint8_t>& b = frame.bytes;
    size_t data_end = b.size() >= 4 ? b.size() - 4 : 0;
    for (size_t i = data_end; i < b.size(); ++i)
        out.role[i] = uint8_t(Role::fcs);

    // Frames that only their end shows unusable count as having a bad FCS
    bool cut_short = false;
    bool oversized = b.size() > max_frame_bytes;

    // Ethernet II with at most one tag
    [&] {
        if (data_end < 14)
            return;
        uint16_t ethertype = uint16_t(b[12] << 8 | b[13]);
        size_t ip = 14;
        if (ethertype == 0x88A8 || ethertype == 0x9100) {
            stomp(out, 12, StompReason::stacked_tags);
            return;
        }
        if (ethertype == 0x8100) {
            if (data_end < 18)
                return;
            ethertype = uint16_t(b[16] << 8 | b[17]);
            ip = 18;
            if (ethertype == 0x8100 || ethertype == 0x88A8 || ethertype == 0x9100) {
                stomp(out, 16, StompReason::stacked_tags);
                return;
            }
        }
        if (ethertype != 0x0800)
            return;

        // IPv4 header faults that its received bytes show
        size_t ip_header = ip < data_end ? size_t(b[ip] & 0xF) * 4 : 20;
        size_t total = ip + 4 <= data_end ? size_t(b[ip + 2] << 8 | b[ip + 3]) : ip_header;
        if (ip < data_end && ((b[ip] >> 4) != 4 || ip_header < 20)) {
            stomp(out, ip, StompReason::malformed_ip);
            return;
        }
        if (total < ip_header || ip + total > max_frame_bytes) {
            stomp(out, ip, StompReason::malformed_ip);
            return;
        }

        // A header or datagram that runs past the frame end ends at the frame end
        size_t ip_end = ip + total;
        size_t datagram_end = ip_end;
        size_t taken_end = std::min(ip_end, b.size() + (b.size() & 1));
        if (ip + 20 > data_end || ip_end > data_end) {
            cut_short = true;
            ip_end = std::min(ip_end, data_end);
            stomp(out, data_end, StompReason::malformed_ip);
        }
        size_t ip_payload = ip + ip_header;
        if (ip_payload > ip_end || b[ip + 9] != 6)
            return;
        bool fragment = (b[ip + 6] & 0x20) != 0 || ((b[ip + 6] & 0x1F) << 8 | b[ip + 7]) != 0;
        if (fragment) {
            scrub(out, ip_payload, ip_end);
            return;
        }

        // TCP header
        size_t tcp = ip_payload;
        size_t tcp_header = tcp + 12 < ip_end ? size_t(b[tcp + 12] >> 4) * 4 : 0;
        if (tcp + 20 > ip_end || tcp_header < 20 || tcp + tcp_header > ip_end) {
            scrub(out, ip_payload, ip_end);
            return;
        }
        uint32_t source_ip = uint32_t(b[ip + 12]) << 24 | uint32_t(b[ip + 13]) << 16 | uint32_t(b[ip + 14]) << 8 | b[ip + 15];
        uint32_t destination_ip = uint32_t(b[ip + 16]) << 24 | uint32_t(b[ip + 17]) << 16 | uint32_t(b[ip + 18]) << 8 | b[ip + 19];
        uint16_t source_port = uint16_t(b[tcp] << 8 | b[tcp + 1]);
        uint16_t destination_port = uint16_t(b[tcp + 2] << 8 | b[tcp + 3]);
        uint32_t sequence = uint32_t(b[tcp + 4]) << 24 | uint32_t(b[tcp + 5]) << 16 | uint32_t(b[tcp + 6]) << 8 | b[tcp + 7];
        uint8_t flags = b[tcp + 13];
        size_t p0 = tcp + tcp_header;

        // Session on the 4-tuple
        int session = -1;
        for (int s = 0; s < session_count; ++s) {
            const Session& x = lane.sessions[s];
            if (x.valid() && x.words[0] == source_ip && x.words[1] == destination_ip &&
                (x.words[2] >> 16) == source_port && (x.words[2] & 0xFFFF) == destination_port) {
                session = s;
                break;
            }
        }
        if (session < 0) {
            scrub(out, p0, ip_end);
            return;
        }
        out.parsed_tcp = true;
        out.session = session;
        OrderContext c{&g, lane_index, session, &out, arrival_ns, &undo, data_end, datagram_end, taken_end};
        order_segment(c, p0, ip_end, sequence, flags, fcs_ok && !cut_short && !oversized);
    }();

    // Outcome
    if (!fcs_ok)
        stomp(out, data_end, StompReason::bad_fcs);
    if (oversized)
        stomp(out, data_end, StompReason::oversized);
    if (!undo.empty())
        lane.undo[out.id] = undo;
    while (lane.undo.size() > 4096)
        lane.undo.erase(lane.undo.begin());
    if (out.stomped || !out.transmitted)
        g.undo_frame(lane_index, out.id);
    if (out.stomped || !out.transmitted)
        lane.counters.stomped++;
    if (out.scrubbed)
        lane.counters.scrubbed++;
    if (data_end + 4 == out.bytes.size()) {
        uint32_t crc = crc32(out.bytes.data(), data_end);
        if (out.stomped)
            crc = ~crc;
        for (int i = 0; i < 4; ++i)
            out.bytes[data_end + size_t(i)] = uint8_t(crc >> (8 * i));
    }
    if (out.transmitted) {
        g.ports[4 + lane_index].tx_frames++;
        if (out.stomped)
            g.ports[4 + lane_index].tx_stomped++;
    }
    return out;
}

std::vector<uint8_t> OutFrame::render_late(const std::vector<size_t>& late_decisions) const
{
    std::vector<uint8_t> result = bytes;
    if (result.size() < 4)
        return result;
    for (size_t index : late_decisions) {
        if (index >= decisions.size())
            continue;
        const Decision& d = decisions[index];
        if (d.neuter || d.quantity_begin < 0)
            continue;
        uint16_t q = 0;
        for (int i = d.quantity_begin; i < d.quantity_end; ++i) {
            q = ones_add(q, (i & 1) == 0 ? uint16_t(result[size_t(i)] << 8) : uint16_t(result[size_t(i)]));
            result[size_t(i)] = 0;
        }
        if (d.compensation_offset >= 0)
            compensate(result, size_t(d.compensation_offset), q);
    }
    size_t data_end = result.size() - 4;
    uint32_t crc = crc32(result.data(), data_end);
    if (stomped)
        crc = ~crc;
    for (int i = 0; i < 4; ++i)
        result[data_end + size_t(i)] = uint8_t(crc >> (8 * i));
    return result;
}

std::vector<uint8_t> OutFrame::render(uint8_t late_slots) const
{
    std::vector<size_t> late;
    for (size_t i = 0; i < decisions.size(); ++i)
        if (late_slots & (1u << decisions[i].slot))
            late.push_back(i);
    return render_late(late);
}

void Gateway::playout_outcome(int lane_index, uint64_t frame_id, bool stomped, uint8_t late_slots, uint64_t ns)
{
    State& g = *state;
    g.advance(ns);
    Lane& lane = g.lanes[lane_index];
    for (int s = 0; s < 8; ++s)
        if (late_slots & (1u << s))
            lane.counters.late++;
    if (stomped && lane.undo.count(frame_id)) {
        g.undo_frame(lane_index, frame_id);
        lane.counters.stomped++;
        g.ports[4 + lane_index].tx_stomped++;
    } else if (!stomped) {
        lane.undo.erase(frame_id);
    }
}

// A tx_clk reset leaves the fate of every unreported frame unknown, so nothing
// is undone; the watchdog count starts again from its timeout, and a lapse stays
void Gateway::transmit_reset(uint64_t ns)
{
    State& g = *state;
    g.advance(ns);
    g.watchdog_reference = g.now;
    for (Lane& lane : g.lanes)
        lane.undo.clear();
}

// Return path

VenueOut Gateway::venue_frame(int lane_index, const Frame& frame, uint64_t arrival_ns)
{
    State& g = *state;
    g.advance(arrival_ns);
    Lane& lane = g.lanes[lane_index];
    VenueOut out;
    out.bytes = frame.bytes;
    bool fcs_ok = !frame.rx_error && fcs_good(frame.bytes);
    if (fcs_ok)
        g.ports[4 + lane_index].frames++;
    else
        g.ports[4 + lane_index].fcs_errors++;
    g.ports[lane_index].tx_frames++;

    // A bad frame goes back with TX_ER from its first FCS byte and the regenerated FCS inverted
    const std::vector<uint8_t>& b = frame.bytes;
    size_t data_end = b.size() >= 4 ? b.size() - 4 : 0;
    if (!fcs_ok) {
        g.ports[lane_index].tx_stomped++;
        out.stomped = true;
        out.stomp_from = data_end;
        if (b.size() >= 4) {
            uint32_t crc = ~crc32(b.data(), data_end);
            for (int i = 0; i < 4; ++i)
                out.bytes[data_end + size_t(i)] = uint8_t(crc >> (8 * i));
        }
    }
    if (data_end < 14)
        return out;
    uint16_t ethertype = uint16_t(b[12] << 8 | b[13]);
    size_t ip = 14;
    if (ethertype == 0x8100 && data_end >= 18) {
        ethertype = uint16_t(b[16] << 8 | b[17]);
        ip = 18;
    }
    if (ethertype != 0x0800 || ip + 20 > data_end || (b[ip] >> 4) != 4 || b[ip + 9] != 6)
        return out;
    size_t ip_header = size_t(b[ip] & 0xF) * 4;
    size_t total = size_t(b[ip + 2] << 8 | b[ip + 3]);
    bool fragment = (b[ip + 6] & 0x20) != 0 || ((b[ip + 6] & 0x1F) << 8 | b[ip + 7]) != 0;
    if (ip_header < 20 || total < ip_header + 20 || ip + total > data_end || fragment)
        return out;
    size_t tcp = ip + ip_header;
    size_t ip_end = ip + total;
    size_t tcp_header = size_t(b[tcp + 12] >> 4) * 4;
    if (tcp_header < 20 || tcp + tcp_header > ip_end)
        return out;
    uint32_t source_ip = uint32_t(b[ip + 12]) << 24 | uint32_t(b[ip + 13]) << 16 | uint32_t(b[ip + 14]) << 8 | b[ip + 15];
    uint32_t destination_ip = uint32_t(b[ip + 16]) << 24 | uint32_t(b[ip + 17]) << 16 | uint32_t(b[ip + 18]) << 8 | b[ip + 19];
    uint16_t source_port = uint16_t(b[tcp] << 8 | b[tcp + 1]);
    uint16_t destination_port = uint16_t(b[tcp + 2] << 8 | b[tcp + 3]);
    uint32_t sequence = uint32_t(b[tcp + 4]) << 24 | uint32_t(b[tcp + 5]) << 16 | uint32_t(b[tcp + 6]) << 8 | b[tcp + 7];
    uint8_t flags = b[tcp + 13];
    size_t p0 = tcp + tcp_header;
    uint32_t length = uint32_t(ip_end - p0);

    int session = -1;
    for (int s = 0; s < session_count; ++s) {
        const Session& x = lane.sessions[s];
        if (x.valid() && x.words[1] == source_ip && x.words[0] == destination_ip &&
            (x.words[2] & 0xFFFF) == source_port && (x.words[2] >> 16) == destination_port) {
            session = s;
            break;
        }
    }
    if (session < 0)
        return out;
    out.session = session;
    Session& s = lane.sessions[session];
    Direction work = s.venue;

    // SYN restarts the direction
    if (flags & 0x02) {
        work = Direction{};
        work.known = true;
        work.next = sequence + 1 + length;
        work.lost = length != 0;
        if (fcs_ok)
            s.venue = work;
        out.unframed = s.venue.lost;
        return out;
    }
    out.unframed = work.lost;
    if (!length || !work.known || work.lost)
        return out;
    int32_t distance = int32_t(sequence - work.next);
    if (distance > 0) {
        work.lost = true;
        work.lost_at = work.next;
        if (fcs_ok)
            s.venue = work;
        out.unframed = s.venue.lost;
        return out;
    }
    uint32_t end = sequence + length;
    if (!sequence_before(work.next, end))
        return out;

    // Frame the bytes beyond the next sequence number
    std::vector<ExecutionMessage> messages;
    Message m = work.partial.active ? work.partial : fresh_message(work.next, false);
    size_t first = p0 + size_t(work.next - sequence);
    for (size_t i = first; i < ip_end; ++i) {
        if (size_t(m.count) >= m.bytes.size())
            m.bytes.resize(size_t(m.count) + 1, -1);
        m.bytes[size_t(m.count)] = b[i];
        m.count++;
        if (!m.header_known && m.count >= decode_framing(lane.framing_word).header_end) {
            if (parse_header(lane, m, false) == HeaderResult::unaccounted) {
                work.lost = true;
                work.lost_at = m.start;
                break;
            }
        }
        if (m.header_known && m.count == m.length) {
            if (m.layout.execution())
                messages.push_back(ExecutionMessage{m.layout, m.bytes});
            m = fresh_message(sequence + uint32_t(i - p0) + 1, false);
        }
    }
    work.partial = work.lost || m.count == 0 ? Message{} : m;
    work.next = end;
    if (!fcs_ok)
        return out;
    s.venue = work;
    out.unframed = work.lost;

    // Execution effects
    for (const ExecutionMessage& x : messages) {
        Message view;
        view.bytes = x.bytes;
        view.count = int(x.bytes.size());
        const Layout& l = x.layout;
        ExecutionEffect effect;
        effect.session = session;
        effect.message_class = l.message_class;
        effect.token = view.value(l.token);
        Entry* e = g.find_entry(lane_index, effect.token, session);
        JournalKind kind = JournalKind::fill;
        bool journaled = true;
        if (l.message_class == MessageClass::acknowledge && e) {
            journaled = false;
            e->order.acknowledged = true;
        } else if (l.message_class == MessageClass::fill && e) {
            uint32_t fill_quantity = uint32_t(view.value(Field{l.fill_quantity, 4, false}));
            uint32_t fill_price = uint32_t(view.value(Field{l.fill_price, 4, false}));
            uint32_t released_quantity = std::min(fill_quantity, e->order.open_quantity);
            effect.released = saturated_notional(e->order.price, released_quantity, e->order.multiplier);
            effect.filled = saturated_notional(fill_price, fill_quantity, e->order.multiplier);
            e->order.open_quantity -= released_quantity;
            if (e->order.open_quantity == 0 && (e->order.duplicates == 0 || e->order.sticky)) {
                e->live = false;
                effect.freed = true;
            } else if (e->order.open_quantity == 0) {
                g.retire(e->order);
            }
        } else if (l.message_class == MessageClass::cancelled && e) {
            kind = JournalKind::cancelled;
            effect.released = saturated_notional(e->order.price, e->order.open_quantity, e->order.multiplier);
            if (e->order.duplicates == 0 || e->order.sticky) {
                e->live = false;
                effect.freed = true;
            } else {
                g.retire(e->order);
            }
        } else if (l.message_class == MessageClass::rejected && e &&
                   (e->order.duplicates > 0 || !e->order.acknowledged)) {
            kind = JournalKind::rejected;
            if (e->order.duplicates > 0) {
                // A sticky count no longer knows how many rejects are due, so it stays
                if (!e->order.sticky)
                    e->order.duplicates--;
            } else {
                effect.released = saturated_notional(e->order.price, e->order.open_quantity, e->order.multiplier);
                e->live = false;
                effect.freed = true;
            }
        } else {
            effect.unexpected = true;
            lane.counters.unexpected++;
            journaled = l.message_class != MessageClass::acknowledge;
            kind = l.message_class == MessageClass::cancelled  ? JournalKind::cancelled
                   : l.message_class == MessageClass::rejected ? JournalKind::rejected
                                                               : JournalKind::fill;
        }
        if (e && !effect.unexpected) {
            effect.account = e->order.account;
            if (effect.released || effect.filled)
                g.release(e->order.account, effect.released, effect.filled);
        }
        if (journaled)
            g.journal_write(kind, lane_index, session, 0, effect.account, 0, effect.released);
        out.effects.push_back(effect);
    }
    return out;
}

// Feed port

FeedResult Gateway::feed_frame(const Frame& frame, uint64_t arrival_ns)
{
    State& g = *state;
    g.advance(arrival_ns);
    const std::vector<uint8_t>& b = frame.bytes;
    bool fcs_ok = !frame.rx_error && fcs_good(b);
    if (fcs_ok)
        g.ports[8].frames++;
    else
        g.ports[8].fcs_errors++;
    auto drop = [&] {
        g.feed.dropped++;
        g.feed.stale |= 1u | 1u << 2;
        return FeedResult::dropped;
    };
    if (!fcs_ok)
        return drop();

    size_t data_end = b.size() - 4;
    if (data_end < 14)
        return FeedResult::ignored;
    uint16_t ethertype = uint16_t(b[12] << 8 | b[13]);
    size_t ip = 14;
    if (ethertype == 0x8100 && data_end >= 18) {
        ethertype = uint16_t(b[16] << 8 | b[17]);
        ip = 18;
    }
    if (ethertype != 0x0800)
        return FeedResult::ignored;
    if (ip + 20 > data_end)
        return drop();
    size_t ip_header = size_t(b[ip] & 0xF) * 4;
    if ((b[ip] >> 4) != 4 || ip_header < 20 || ip + ip_header > data_end ||
        ones_sum(&b[ip], ip_header, 0) != 0xFFFF)
        return drop();
    size_t total = size_t(b[ip + 2] << 8 | b[ip + 3]);
    if (b[ip + 9] != 17)
        return FeedResult::ignored;
    bool fragment = (b[ip + 6] & 0x20) != 0 || ((b[ip + 6] & 0x1F) << 8 | b[ip + 7]) != 0;
    if (fragment)
        return drop();
    size_t udp = ip + ip_header;
    if (total < ip_header + 8 || ip + total > data_end)
        return drop();
    uint16_t destination_port = uint16_t(b[udp + 2] << 8 | b[udp + 3]);
    if (destination_port != g.feed_port)
        return FeedResult::ignored;
    size_t udp_length = size_t(b[udp + 4] << 8 | b[udp + 5]);
    if (udp_length < 16 || udp_length > total - ip_header)
        return drop();
    // A zero UDP checksum means none was sent
    if ((b[udp + 6] | b[udp + 7]) != 0) {
        uint8_t pseudo[12] = {b[ip + 12], b[ip + 13], b[ip + 14], b[ip + 15], b[ip + 16], b[ip + 17],
                              b[ip + 18], b[ip + 19], 0, 17, uint8_t(udp_length >> 8), uint8_t(udp_length)};
        if (ones_add(ones_sum(pseudo, 12, 0), ones_sum(&b[udp], udp_length, 0)) != 0xFFFF)
            return drop();
    }
    size_t payload = udp + 8;
    size_t entries = size_t(b[payload + 4] << 8 | b[payload + 5]);
    if (8 + 8 + 12 * entries > udp_length)
        return drop();

    // Sequence and entries
    uint32_t sequence = uint32_t(b[payload]) << 24 | uint32_t(b[payload + 1]) << 16 | uint32_t(b[payload + 2]) << 8 |
                        b[payload + 3];
    if (g.feed.sequence_known && sequence != g.feed.sequence + 1)
        g.feed.stale |= 1u | 1u << 2;
    for (size_t k = 0; k < entries; ++k) {
        size_t at = payload + 8 + 12 * k;
        auto word = [&](size_t x) {
            return uint32_t(b[x]) << 24 | uint32_t(b[x + 1]) << 16 | uint32_t(b[x + 2]) << 8 | b[x + 3];
        };
        uint32_t instrument = word(at);
        if (instrument >= instrument_count)
            continue;
        g.instruments[instrument].bid = word(at + 4);
        g.instruments[instrument].ask = word(at + 8);
    }
    g.feed.sequence = sequence;
    g.feed.sequence_known = true;
    g.feed.datagrams++;
    g.feed_reference = g.now;
    return FeedResult::taken;
}

// Registers

void Gateway::write_register(uint32_t address, uint32_t data, uint64_t ns)
{
    State& g = *state;
    g.advance(ns);
    switch (address) {
    case 0x0003:
        for (int l = 0; l < lane_count; ++l)
            if (data & (1u << l))
                rearm_lane(l);
        if (data & 0x10)
            rearm_watchdog(ns);
        if (data & 0x20)
            clear_feed_stale();
        return;
    case 0x0004:
        heartbeat(ns);
        return;
    case 0x0005:
        set_watchdog_timeout(data);
        return;
    case 0x0006:
        g.scratch = data;
        return;
    case 0x0100:
        g.feed_port = uint16_t(data);
        return;
    case 0x0101:
        set_feed_silence(data);
        return;
    case 0x0200:
        g.inst_index = data & 0x1FFF;
        return;
    case 0x0201:
        g.inst_low = data;
        return;
    case 0x0202:
        g.inst_high = data;
        return;
    case 0x0203:
        if (data & 1)
            set_instrument_host(g.inst_index, uint64_t(g.inst_high) << 32 | g.inst_low);
        if (data & 2) {
            const InstrumentEntry& e = g.instruments[g.inst_index];
            uint64_t host = e.host_columns();
            g.inst_read[0] = e.bid;
            g.inst_read[1] = e.ask;
            g.inst_read[2] = uint32_t(host);
            g.inst_read[3] = uint32_t(host >> 32);
        }
        return;
    case 0x0300:
        g.credit_account = data & 0x7FF;
        return;
    case 0x0301:
        g.credit_limit = data;
        return;
    case 0x0302:
        g.credit_open = data;
        return;
    case 0x0303:
        g.credit_filled = data;
        return;
    case 0x0304: {
        uint32_t op = data & 3;
        if (op == 1)
            credit_write(g.credit_account, g.credit_limit, g.credit_open, g.credit_filled);
        else if (op == 2)
            credit_add_limit(g.credit_account, int32_t(g.credit_limit));
        else if (op == 3)
            credit_clear_lock(g.credit_account);
        const Credit& c = g.credits[g.credit_account];
        if (op == 0) {
            g.credit_read[0] = c.limit;
            g.credit_read[1] = c.open;
            g.credit_read[2] = c.filled;
            g.credit_read[3] = uint32_t(c.headroom);
        }
        g.credit_status = c.locked ? 2u : 0u;
        return;
    }
    default:
        break;
    }

    // Lane blocks
    if (address >= 0x1000 && address < 0x5000) {
        int l = int((address - 0x1000) >> 12);
        uint32_t offset = address & 0xFFF;
        Lane& lane = g.lanes[l];
        if (offset == 0x000)
            lane.control = data & 1;
        else if (offset == 0x001)
            set_framing(l, data);
        else if (offset == 0x003)
            lane.key0 = data;
        else if (offset == 0x004)
            lane.key1 = data;
        else if (offset == 0x005)
            lane.slice_short = data;
        else if (offset == 0x006)
            lane.slice_long = data;
        else if (offset >= 0x100 && offset < 0x180) {
            int e = int((offset - 0x100) >> 3);
            int w = int(offset & 7);
            Layout& layout = lane.layouts[e];
            if (w < 7) {
                layout.words[size_t(w)] = w == 0 ? data & 0x000FFFFF : data;
                layout.valid = false;
            } else {
                Layout candidate = decode_layout(layout.words);
                uint32_t reason = validate_layout(candidate, lane.layouts, e, decode_framing(lane.framing_word),
                                                  lane.blind_zero);
                candidate.valid = reason == layout_accepted;
                if (candidate.valid && candidate.checked() && lowest_role(candidate) == 0)
                    lane.blind_zero = true;
                layout = candidate;
                lane.layout_status = uint32_t(e) | reason << 4;
            }
        } else if (offset >= 0x200 && offset < 0x280) {
            int s = int((offset - 0x200) >> 3);
            int w = int(offset & 7);
            Session& session = lane.sessions[s];
            if (w == 7)
                return;
            session.words[size_t(w)] = data;
            if (w == 4) {
                session.client = Direction{};
                session.client.known = true;
                session.client.next = data;
            } else if (w == 5) {
                session.venue = Direction{};
                session.venue.known = true;
                session.venue.next = data;
            }
        }
    }
}

uint32_t Gateway::read_register(uint32_t address)
{
    State& g = *state;
    switch (address) {
    case 0x0000:
        return 0x48425054;
    case 0x0001:
        return 1;
    case 0x0002: {
        uint32_t status = 0x7;
        for (int l = 0; l < lane_count; ++l)
            if (g.lanes[l].fault)
                status |= 1u << (4 + l);
        if (g.watchdog_lapsed)
            status |= 1u << 8;
        if (g.feed.stale)
            status |= 1u << 9;
        return status;
    }
    case 0x0005:
        return g.watchdog_timeout;
    case 0x0006:
        return g.scratch;
    case 0x0007:
        return uint32_t(core_cycles(g.now));
    case 0x0100:
        return g.feed_port;
    case 0x0101:
        return g.feed_silence;
    case 0x0102:
        return g.feed.sequence;
    case 0x0103:
        return g.feed.stale;
    case 0x0104:
        return g.feed.datagrams;
    case 0x0105:
        return g.feed.dropped;
    case 0x0200:
        return g.inst_index;
    case 0x0201:
        return g.inst_low;
    case 0x0202:
        return g.inst_high;
    case 0x0204:
    case 0x0205:
    case 0x0206:
    case 0x0207:
        return g.inst_read[address - 0x0204];
    case 0x0300:
        return g.credit_account;
    case 0x0301:
        return g.credit_limit;
    case 0x0302:
        return g.credit_open;
    case 0x0303:
        return g.credit_filled;
    case 0x0305:
        return g.credit_status;
    case 0x0308:
    case 0x0309:
    case 0x030A:
    case 0x030B:
        return g.credit_read[address - 0x0308];
    default:
        break;
    }
    if (address >= 0x1000 && address < 0x5000) {
        int l = int((address - 0x1000) >> 12);
        uint32_t offset = address & 0xFFF;
        const Lane& lane = g.lanes[l];
        const LaneCounters& n = lane.counters;
        switch (offset) {
        case 0x000: return lane.control;
        case 0x001: return lane.framing_word;
        case 0x002: return lane.layout_status;
        case 0x003: return lane.key0;
        case 0x004: return lane.key1;
        case 0x005: return lane.slice_short;
        case 0x006: return lane.slice_long;
        case 0x010: return n.frames;
        case 0x011: return n.passed;
        case 0x012: return n.neutered;
        case 0x013: return n.scrubbed;
        case 0x014: return n.stomped;
        case 0x015: return n.late;
        case 0x016: return n.unexpected;
        case 0x017: return n.refused;
        default: break;
        }
        if (offset >= 0x100 && offset < 0x180) {
            const Layout& layout = lane.layouts[(offset - 0x100) >> 3];
            uint32_t w = offset & 7;
            if (w == 7)
                return 0;
            return w == 0 ? layout.words[0] | (layout.valid ? 1u << 31 : 0u) : layout.words[w];
        }
        if (offset >= 0x200 && offset < 0x280) {
            int s = int((offset - 0x200) >> 3);
            uint32_t w = offset & 7;
            const Session& session = lane.sessions[s];
            if (w == 4)
                return session.client.next;
            if (w == 5)
                return session.venue.next;
            if (w == 7)
                return g.session_status(l, s);
            return session.words[w];
        }
        return 0;
    }
    if (address >= 0x8000 && address < 0x8090) {
        const PortCounters& p = g.ports[(address - 0x8000) >> 4];
        switch (address & 0xF) {
        case 0x0: return 3;
        case 0x1: return p.frames;
        case 0x2: return p.fcs_errors;
        case 0x3: return p.tx_frames;
        case 0x4: return p.tx_stomped;
        default: return 0;
        }
    }
    return 0;
}

// State accessors

CreditRecord Gateway::credit(uint32_t account) const
{
    const Credit& c = state->credits[account % account_count];
    return CreditRecord{c.limit, c.open, c.filled, c.headroom, c.locked};
}

InstrumentEntry Gateway::instrument(uint32_t index) const { return state->instruments[index % instrument_count]; }

std::vector<OpenOrder> Gateway::open_orders(int lane) const
{
    std::vector<OpenOrder> list;
    for (int set = 0; set < open_order_sets; ++set)
        for (int way = 0; way < open_order_ways; ++way)
            if (state->lanes[lane].table[set][way].live)
                list.push_back(state->lanes[lane].table[set][way].order);
    return list;
}

const std::vector<JournalRecord>& Gateway::journal() const { return state->journal; }
void Gateway::clear_journal() { state->journal.clear(); }
LaneCounters Gateway::counters(int lane) const { return state->lanes[lane].counters; }
FeedState Gateway::feed() const { return state->feed; }
bool Gateway::table_stale() const { return state->feed.stale != 0; }
bool Gateway::lane_fault(int lane) const { return state->lanes[lane].fault; }
bool Gateway::watchdog_lapsed() const { return state->watchdog_lapsed; }
uint32_t Gateway::layout_status(int lane) const { return state->lanes[lane].layout_status; }
bool Gateway::layout_valid(int lane, int entry) const { return state->lanes[lane].layouts[entry].valid; }

uint32_t Gateway::session_word(int lane, int session, int word) const
{
    const Session& s = state->lanes[lane].sessions[session];
    if (word == 4)
        return s.client.next;
    if (word == 5)
        return s.venue.next;
    if (word == 7)
        return state->session_status(lane, session);
    return s.words[size_t(word)];
}

// Small types

uint64_t InstrumentEntry::host_columns() const
{
    return (restricted ? 1ull << 63 : 0) | (stale ? 1ull << 62 : 0) | uint64_t(clip & 0xFFFFFF) << 32 |
           uint64_t(collar) << 16 | multiplier;
}

std::array<uint8_t, 16> JournalRecord::encode() const
{
    uint64_t high = uint64_t(time) << 32 | uint64_t(uint32_t(kind) & 0xF) << 28 | uint64_t(lane & 3) << 26 |
                    uint64_t(session & 0xF) << 22 | uint64_t(code & 0x1F) << 17 | uint64_t(account & 0x7FF) << 6 |
                    uint64_t(instrument >> 7 & 0x3F);
    uint64_t low = uint64_t(instrument & 0x7F) << 57 | notional;
    std::array<uint8_t, 16> bytes{};
    for (int i = 0; i < 8; ++i) {
        bytes[size_t(i)] = uint8_t(high >> (56 - 8 * i));
        bytes[size_t(8 + i)] = uint8_t(low >> (56 - 8 * i));
    }
    return bytes;
}

bool JournalRecord::same_except_time(const JournalRecord& other) const
{
    return kind == other.kind && lane == other.lane && session == other.session && code == other.code &&
           account == other.account && instrument == other.instrument && notional == other.notional;
}

HashResult open_order_hash(uint64_t token, int session, uint32_t key0, uint32_t key1)
{
    uint32_t v0 = uint32_t(token >> 32) ^ key0 ^ uint32_t(session);
    uint32_t v1 = uint32_t(token) ^ key1;
    for (int round = 0; round < 2; ++round) {
        v0 += v1;
        v1 = rotl(v1, 5) ^ v0;
        v0 = rotl(v0, 16);
        v0 += v1;
        v1 = rotl(v1, 8) ^ v0;
    }
    HashResult h;
    h.set_a = int(v0 & 0x1FF);
    h.set_b = h.set_a ^ int(((v0 >> 10) & 0xFF) << 1 | 1);
    h.signature = v1;
    return h;
}

}  // namespace refmodel
