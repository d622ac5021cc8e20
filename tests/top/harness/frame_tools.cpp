// Frame helpers of the testbench
#include "frame_tools.h"

#include <cstdio>

#include "bench.h"

uint32_t frame_crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

void append_fcs(std::vector<uint8_t>& frame) {
    uint32_t crc = frame_crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<uint8_t>(crc >> (8 * i)));
}

bool fcs_ok(const std::vector<uint8_t>& frame) {
    if (frame.size() < 5)
        return false;
    std::vector<uint8_t> body(frame.begin(), frame.end() - 4);
    append_fcs(body);
    return body == frame;
}

std::vector<uint8_t> raw_ethernet_frame(uint16_t ether_type, size_t length_with_fcs, uint32_t seed) {
    std::vector<uint8_t> frame = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
    frame.push_back(static_cast<uint8_t>(ether_type >> 8));
    frame.push_back(static_cast<uint8_t>(ether_type));
    uint32_t state = seed * 2654435761u + 1;
    while (frame.size() + 4 < length_with_fcs) {
        state = state * 1664525u + 1013904223u;
        frame.push_back(static_cast<uint8_t>(state >> 24));
    }
    append_fcs(frame);
    return frame;
}

long compare_bytes(const std::vector<uint8_t>& expected, const std::vector<uint8_t>& actual, std::string& report) {
    size_t common = expected.size() < actual.size() ? expected.size() : actual.size();
    for (size_t i = 0; i < common; ++i) {
        if (expected[i] != actual[i]) {
            size_t from = i >= 4 ? i - 4 : 0;
            char text[160];
            std::snprintf(text, sizeof text, "first difference at byte %zu: expected %02X, got %02X", i, expected[i],
                          actual[i]);
            report = std::string(text) + "; expected [" + hex_bytes(expected, from, 12) + "] got [" +
                     hex_bytes(actual, from, 12) + "] from byte " + std::to_string(from);
            return static_cast<long>(i);
        }
    }
    if (expected.size() != actual.size()) {
        char text[120];
        std::snprintf(text, sizeof text, "length differs: expected %zu bytes, got %zu", expected.size(),
                      actual.size());
        report = text;
        return static_cast<long>(common);
    }
    report.clear();
    return -1;
}
