// Frame helpers of the testbench
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

uint32_t frame_crc32(const uint8_t* data, size_t length);
void append_fcs(std::vector<uint8_t>& frame);
bool fcs_ok(const std::vector<uint8_t>& frame);
std::vector<uint8_t> raw_ethernet_frame(uint16_t ether_type, size_t length_with_fcs, uint32_t seed);

// First differing byte, or -1 when equal; describes the difference in 'report'
long compare_bytes(const std::vector<uint8_t>& expected, const std::vector<uint8_t>& actual, std::string& report);
