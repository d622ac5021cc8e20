// FT601 bridge host model
#include "bridge.h"

#include <cstdio>

namespace {
constexpr uint64_t clock_to_out_fs = 7000000;   // the specification's assumed bridge output delay
}

BridgeHost::BridgeHost(Kernel& kernel, double offset_ppm)
    : kernel(kernel), clock(kernel, [&kernel](bool level) { kernel.pins().usb_clk = level; }, 10.0, offset_ppm) {
    Vtb_top& pins = kernel.pins();
    pins.usb_clk = 0;
    pins.usb_rxf_n = 1;
    pins.usb_txe_n = 1;
    pins.host_usb_enable = 0;
    pins.host_usb_data = 0;
    pins.host_usb_be = 0xF;
    clock.set_before_edge([this](bool level) { edge(level); });
}

void BridgeHost::start(uint64_t when) { clock.start(when); }

void BridgeHost::abort() {
    to_gateway.clear();
    pending.clear();
    pending_order.clear();
    parse_state = Parse::header;
    Vtb_top& pins = kernel.pins();
    rxf_n = true;
    pins.usb_rxf_n = 1;
    driving = false;
    pins.host_usb_enable = 0;
}

void BridgeHost::restart_parser() {
    parse_state = Parse::header;
    for (auto& entry : pending_order)
        entry.second = true;
}

void BridgeHost::note(const std::string& message) {
    ++protocol_errors;
    if (protocol_messages.size() < 20) {
        char when[48];
        std::snprintf(when, sizeof when, " at %.1f ns", to_ns(kernel.now()));
        std::string text = message + when;
        if (protocol_messages.empty()) {
            text += "; cycles before (wr_n rd_n oe_n | txe_n rxf_n host drives):";
            for (const std::string& cycle : recent)
                text += " " + cycle;
        }
        protocol_messages.push_back(text);
    }
}

uint16_t BridgeHost::write(uint16_t address, uint32_t data) {
    uint16_t tag = next_tag;
    next_tag = static_cast<uint16_t>((next_tag + 1) & 0xFFF);
    to_gateway.push_back((1u << 28) | (static_cast<uint32_t>(tag) << 16) | address);
    to_gateway.push_back(data);
    return tag;
}

uint16_t BridgeHost::read_request(uint16_t address) {
    uint16_t tag = next_tag;
    next_tag = static_cast<uint16_t>((next_tag + 1) & 0xFFF);
    if (next_tag == 0)
        next_tag = 1;
    pending[tag] = address;
    pending_order.emplace_back(tag, false);
    to_gateway.push_back((2u << 28) | (static_cast<uint32_t>(tag) << 16) | address);
    return tag;
}

uint32_t BridgeHost::take_response(uint16_t tag) {
    uint32_t value = responses.at(tag);
    responses.erase(tag);
    return value;
}

uint32_t BridgeHost::read(uint16_t address, uint64_t timeout) {
    uint16_t tag = read_request(address);
    char what[64];
    std::snprintf(what, sizeof what, "bridge read of 0x%04X", address);
    kernel.run_until([&] { return has_response(tag); }, timeout, what);
    return take_response(tag);
}

void BridgeHost::drain(uint64_t timeout) {
    kernel.run_until([&] { return to_gateway.empty(); }, timeout, "bridge command queue drain");
}

// Sample the gateway outputs at the rising edge, before it is driven
void BridgeHost::edge(bool level) {
    if (!level)
        return;
    Vtb_top& pins = kernel.pins();
    bool wr_n = pins.usb_wr_n;
    bool rd_n = pins.usb_rd_n;
    bool oe_n = pins.usb_oe_n;
    char cycle[24];
    std::snprintf(cycle, sizeof cycle, "%d%d%d|%d%d%d", wr_n, rd_n, oe_n, txe_n, rxf_n, driving);
    recent.push_back(cycle);
    if (recent.size() > 8)
        recent.pop_front();

    // The chip starts on the third edge of its own clock
    if (++edges_seen <= 2) {
        bool drive_next = false;
        kernel.at(kernel.now() + clock_to_out_fs, [this, drive_next] {
            driving = drive_next;
            after_edge();
        });
        return;
    }
    if (!wr_n) {
        if (!oe_n)
            note("WR_N and OE_N low together");
        if (driving)
            note("gateway writes while the host drives the bus");
        if (!txe_n) {
            uint32_t word = pins.pin_usb_data;
            if ((pins.pin_usb_be & 0xF) != 0xF)
                note("byte enables not all set on a gateway word");
            ++words_received;
            parse(word);
        } else {
            ++stalled_writes;
        }
    }
    if (!rd_n && !rxf_n) {
        if (!driving || oe_n)
            note("word taken while the host was not driving the bus");
        if (!to_gateway.empty()) {
            to_gateway.pop_front();
            ++words_sent;
            last_word_taken = kernel.now();
        }
    }
    if (driving && pins.pin_usb_data != pins.host_usb_data)
        note("bus contention on usb_data");

    bool drive_next = !oe_n;
    kernel.at(kernel.now() + clock_to_out_fs, [this, drive_next] {
        driving = drive_next;
        after_edge();
    });
}

// Update the host outputs a clock-to-out time after the edge
void BridgeHost::after_edge() {
    Vtb_top& pins = kernel.pins();
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    bool offer = !to_gateway.empty() && !sender_paused;
    if (offer && send_gap_probability > 0.0 && chance(random) < send_gap_probability)
        offer = false;
    rxf_n = !offer;
    bool accept = !host_stalled;
    if (accept && receive_gap_probability > 0.0 && chance(random) < receive_gap_probability)
        accept = false;
    txe_n = !accept;
    pins.usb_rxf_n = rxf_n;
    pins.usb_txe_n = txe_n;
    pins.host_usb_enable = driving;
    pins.host_usb_data = to_gateway.empty() ? 0xFFFFFFFFu : to_gateway.front();
    pins.host_usb_be = 0xF;
}

void BridgeHost::parse(uint32_t word) {
    switch (parse_state) {
    case Parse::header: {
        uint32_t kind = word >> 28;
        if (kind == 0xA) {
            parse_tag = static_cast<uint16_t>((word >> 16) & 0xFFF);
            parse_address = static_cast<uint16_t>(word & 0xFFFF);
            parse_state = Parse::read_data;
            // Reads ahead of this one whose responses may be withheld are given up
            while (strict && pending.count(parse_tag) && pending_order.front().first != parse_tag) {
                uint16_t ahead = pending_order.front().first;
                if (!pending_order.front().second) {
                    char text[96];
                    std::snprintf(text, sizeof text, "response for tag 0x%03X before the one for tag 0x%03X",
                                  parse_tag, ahead);
                    note(text);
                    break;
                }
                pending.erase(ahead);
                pending_order.pop_front();
            }
        } else if (kind == 0xB) {
            journal_left = word & 0xFFF;
            packet = JournalPacket{};
            packet.time = kernel.now();
            record_bytes = 0;
            if (journal_left != 0)
                parse_state = Parse::journal;
        } else {
            ++unknown_headers;
            char text[80];
            std::snprintf(text, sizeof text, "unknown header word 0x%08X", word);
            note(text);
        }
        break;
    }
    case Parse::read_data: {
        uint16_t word_tag = static_cast<uint16_t>((word >> 16) & 0xFFF);
        auto header = pending.find(word_tag);
        if (strict && (word >> 28) == 0xA && header != pending.end() && header->second == (word & 0xFFFF)) {
            char text[112];
            std::snprintf(text, sizeof text, "header 0x%08X of an outstanding read where the data word of tag 0x%03X is due",
                          word, parse_tag);
            note(text);
        }
        auto found = pending.find(parse_tag);
        if (found == pending.end()) {
            char text[80];
            std::snprintf(text, sizeof text, "response with unexpected tag 0x%03X", parse_tag);
            note(text);
        } else {
            if (found->second != parse_address) {
                char text[96];
                std::snprintf(text, sizeof text, "response for 0x%04X carries address 0x%04X", found->second,
                              parse_address);
                note(text);
            }
            pending.erase(found);
            for (auto place = pending_order.begin(); place != pending_order.end(); ++place)
                if (place->first == parse_tag) {
                    pending_order.erase(place);
                    break;
                }
            responses[parse_tag] = word;
        }
        parse_state = Parse::header;
        break;
    }
    case Parse::journal: {
        for (int i = 3; i >= 0; --i)
            record[static_cast<size_t>(record_bytes++)] = static_cast<uint8_t>(word >> (8 * i));
        if (record_bytes == 16) {
            packet.records.push_back(record);
            ++journal_records;
            record_bytes = 0;
            if (--journal_left == 0) {
                journal.push_back(packet);
                parse_state = Parse::header;
            }
        }
        break;
    }
    }
}
