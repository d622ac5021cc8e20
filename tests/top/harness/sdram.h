// SDR SDRAM model
#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

#include "kernel.h"

// A 64 MB part, 4 banks of 8192 rows of 512 columns of 32 bits, CAS latency from the mode register
class SdramModel {
public:
    explicit SdramModel(Kernel& kernel);
    void monitor();

    uint64_t commands = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t refreshes = 0;
    bool mode_set = false;
    double longest_refresh_gap_ns = 0.0;
    uint64_t reinitializations = 0;      // mode register loaded again after a controller reset
    double excused_gap_ns = 0.0;         // longest pause that ended in a re-initialization
    double worst_refresh_gap_ns() const { return longest_refresh_gap_ns > pending_gap_ns ? longest_refresh_gap_ns : pending_gap_ns; }
    std::vector<std::string> errors;

private:
    struct Burst {
        bool active = false;
        bool read = false;
        int bank = 0;
        uint32_t row = 0;
        uint32_t column = 0;
        int length = 0;                  // 0 for a full page
        int done = 0;
        uint64_t start_edge = 0;
        uint64_t last_word_edge = UINT64_MAX;   // set when a read is cut short
    };

    void edge(uint64_t when);
    void command(uint64_t edge_number);
    void drive_read(uint64_t edge_number);
    void stop_burst(uint64_t edge_number);
    void error(const std::string& text);
    uint32_t address(int bank, uint32_t row, uint32_t column) const {
        return (static_cast<uint32_t>(bank) << 22) | (row << 9) | (column & 0x1FF);
    }

    Kernel& kernel;
    std::unordered_map<uint32_t, uint32_t> memory;
    bool last_clock = false;
    uint64_t last_edge_time = 0;
    uint64_t period = 8000000;
    uint64_t edge_count = 0;
    bool started = false;

    // Pins as they stood before the current evaluation
    bool cke = false, cs_n = true, ras_n = true, cas_n = true, we_n = true;
    uint32_t ba = 0, a = 0, dqm = 0xF, dq = 0;
    bool dq_driven_by_gateway = false;

    int cas_latency = 3;
    int burst_length = 1;
    bool open[4] = {false, false, false, false};
    uint32_t open_row[4] = {0, 0, 0, 0};
    uint64_t activated_edge[4] = {0, 0, 0, 0};
    uint64_t precharged_edge[4] = {0, 0, 0, 0};
    Burst burst;
    uint64_t last_refresh = 0;
    double pending_gap_ns = 0.0;         // gaps since the last row was opened
    uint64_t read_pending_until = 0;
    uint64_t generation = 0;
};
