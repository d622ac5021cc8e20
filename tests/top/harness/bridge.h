// FT601 bridge host model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "kernel.h"

struct JournalPacket {
    uint64_t time = 0;
    std::vector<std::array<uint8_t, 16>> records;
};

class BridgeHost {
public:
    BridgeHost(Kernel& kernel, double offset_ppm);

    void start(uint64_t when);
    void stop_clock() { clock.stop(); }
    // Drop every queued word and outstanding read, as a host does after a link reset
    void abort();
    // Start the stream parser again at a header and keep the outstanding reads,
    // whose responses may then be withheld but not reordered
    void restart_parser();

    // Commands
    uint16_t write(uint16_t address, uint32_t data);
    uint16_t read_request(uint16_t address);
    bool has_response(uint16_t tag) const { return responses.count(tag) != 0; }
    uint32_t take_response(uint16_t tag);
    uint32_t read(uint16_t address, uint64_t timeout = from_ns(200000));
    void raw_word(uint32_t word) { to_gateway.push_back(word); }
    bool idle() const { return to_gateway.empty(); }
    void drain(uint64_t timeout = from_ns(200000));

    // Flow control of the host side
    bool host_stalled = false;           // TXE_N held high: the host reads nothing
    bool sender_paused = false;          // RXF_N held high: the host sends nothing
    double send_gap_probability = 0.0;   // chance of a cycle without a word on offer
    double receive_gap_probability = 0.0;

    // Strict parsing: responses must come in the order of the reads, and a
    // word where a data word is due must not be the header of an outstanding read
    bool strict = false;

    // Observations
    uint64_t words_sent = 0;
    uint64_t last_word_taken = 0;        // time the gateway took the last host word
    uint64_t words_received = 0;
    uint64_t protocol_errors = 0;
    std::vector<std::string> protocol_messages;
    std::deque<JournalPacket> journal;
    uint64_t journal_records = 0;
    uint64_t unknown_headers = 0;
    uint64_t stalled_writes = 0;         // WR_N low while TXE_N high

private:
    void edge(bool level);
    void after_edge();
    void note(const std::string& message);
    std::deque<std::string> recent;          // last bus cycles, for the first error's trace
    void parse(uint32_t word);

    Kernel& kernel;
    Clock clock;
    std::mt19937 random{12345};
    std::deque<uint32_t> to_gateway;
    std::map<uint16_t, uint32_t> responses;
    std::map<uint16_t, uint16_t> pending;   // tag to address
    std::deque<std::pair<uint16_t, bool>> pending_order;   // tags in the order of the reads, may be withheld
    uint16_t next_tag = 1;

    // Bus state driven by the host
    bool rxf_n = true;
    bool txe_n = true;
    bool driving = false;
    uint64_t edges_seen = 0;

    // Stream parser
    enum class Parse { header, read_data, journal } parse_state = Parse::header;
    uint16_t parse_tag = 0;
    uint16_t parse_address = 0;
    uint32_t journal_left = 0;
    std::array<uint8_t, 16> record{};
    int record_bytes = 0;
    JournalPacket packet;
};
