// SDR SDRAM model
#include "sdram.h"

#include <algorithm>
#include <cstdio>

namespace {
constexpr uint64_t access_time_fs = 5400000;   // tAC

// The RTL has no cell delays, so the pin delays of the SDRAM budget are added
// here: the late clock output (2.936 ns), 1.0 ns of board out and 1.5 ns back,
// the late input buffer (0.970 ns) and the input register's setup (0.317 ns).
// The hold is tOH (2.5 ns) less the 0.427 ns that the early paths gain, the
// setup and the register's hold (0.258 ns). A word is then on the bus exactly
// while a capture edge may take it, 32.12 to 36.22 ns after the READ leaves
// its register.
constexpr uint64_t path_delay_fs = 6723000;
constexpr uint64_t hold_time_fs = 1498000;
constexpr int t_rcd = 3;
constexpr int t_rp = 3;
}

SdramModel::SdramModel(Kernel& kernel) : kernel(kernel) {
    kernel.pins().host_sdram_enable = 0;
    kernel.pins().host_sdram_dq = 0;
}

void SdramModel::error(const std::string& text) {
    if (errors.size() < 20) {
        char when[40];
        std::snprintf(when, sizeof when, " at %.1f ns", to_ns(kernel.now()));
        errors.push_back(text + when);
    }
}

// Take the command that stood before each rising edge of the SDRAM clock pin
void SdramModel::monitor() {
    Vtb_top& pins = kernel.pins();
    bool clock = pins.sdram_clk != 0;
    if (clock && !last_clock)
        edge(kernel.now());
    last_clock = clock;
    cke = pins.sdram_cke;
    cs_n = pins.sdram_cs_n;
    ras_n = pins.sdram_ras_n;
    cas_n = pins.sdram_cas_n;
    we_n = pins.sdram_we_n;
    ba = pins.sdram_ba;
    a = pins.sdram_a;
    dqm = pins.sdram_dqm;
    dq = pins.pin_sdram_dq;
}

void SdramModel::edge(uint64_t when) {
    if (last_edge_time)
        period = when - last_edge_time;
    last_edge_time = when;
    ++edge_count;
    if (!cke)
        return;

    // Continue a write burst with this edge's data
    if (burst.active && !burst.read && edge_count > burst.start_edge) {
        bool command_here = !cs_n && !(ras_n && cas_n && we_n);
        if (!command_here) {
            uint32_t column = (burst.column + static_cast<uint32_t>(burst.done)) & 0x1FF;
            uint32_t key = address(burst.bank, burst.row, column);
            uint32_t old = memory.count(key) ? memory[key] : 0;
            uint32_t mask = 0;
            for (int b = 0; b < 4; ++b)
                if (!(dqm & (1u << b)))
                    mask |= 0xFFu << (8 * b);
            memory[key] = (old & ~mask) | (dq & mask);
            ++writes;
            ++burst.done;
            if (burst.length && burst.done >= burst.length)
                burst.active = false;
        }
    }
    if (!cs_n)
        command(edge_count);
    if (burst.active && burst.read)
        drive_read(edge_count);
}

void SdramModel::command(uint64_t number) {
    unsigned code = (ras_n ? 4u : 0u) | (cas_n ? 2u : 0u) | (we_n ? 1u : 0u);
    int bank = static_cast<int>(ba & 3);
    if (code == 7)
        return;
    ++commands;
    switch (code) {
    case 0: {   // load mode register
        for (int b = 0; b < 4; ++b)
            if (open[b])
                error("mode register loaded with a bank open");
        int length_code = static_cast<int>(a & 7);
        burst_length = length_code == 7 ? 0 : (1 << length_code);
        cas_latency = static_cast<int>((a >> 4) & 7);
        if (cas_latency != 2 && cas_latency != 3)
            error("CAS latency " + std::to_string(cas_latency) + " is not supported");

        // A second load is a re-initialization after a controller reset, which discards the
        // contents, so the pause before it is not a refresh gap
        if (mode_set) {
            ++reinitializations;
            excused_gap_ns = std::max(excused_gap_ns, pending_gap_ns);
            pending_gap_ns = 0.0;
        }
        mode_set = true;
        break;
    }
    case 1:     // auto refresh
        for (int b = 0; b < 4; ++b)
            if (open[b])
                error("refresh with a bank open");
        if (last_refresh && mode_set)
            pending_gap_ns = std::max(pending_gap_ns, to_ns(kernel.now() - last_refresh));
        last_refresh = kernel.now();
        ++refreshes;
        break;
    case 2:     // precharge
        if (a & (1u << 10)) {
            for (int b = 0; b < 4; ++b) {
                open[b] = false;
                precharged_edge[b] = number;
            }
        } else {
            open[bank] = false;
            precharged_edge[bank] = number;
        }
        if (burst.active && (a & (1u << 10) || burst.bank == bank))
            stop_burst(number);
        break;
    case 3:     // active
        longest_refresh_gap_ns = std::max(longest_refresh_gap_ns, pending_gap_ns);
        pending_gap_ns = 0.0;
        if (!mode_set)
            error("row opened before the mode register was loaded");
        if (open[bank])
            error("row opened in bank " + std::to_string(bank) + " that is already open");
        if (precharged_edge[bank] && number - precharged_edge[bank] < static_cast<uint64_t>(t_rp))
            error("row opened sooner than tRP after its precharge");
        open[bank] = true;
        open_row[bank] = a & 0x1FFF;
        activated_edge[bank] = number;
        break;
    case 4:     // write
    case 5: {   // read
        if (!open[bank]) {
            error(std::string(code == 5 ? "read" : "write") + " to bank " + std::to_string(bank) + " with no open row");
            break;
        }
        if (number - activated_edge[bank] < static_cast<uint64_t>(t_rcd))
            error("column command sooner than tRCD after its row opened");
        burst = Burst{};
        burst.active = true;
        burst.read = code == 5;
        burst.bank = bank;
        burst.row = open_row[bank];
        burst.column = a & 0x1FF;
        burst.length = burst_length;
        burst.start_edge = number;
        if (code == 4) {
            // The first word comes with the command
            uint32_t key = address(bank, burst.row, burst.column);
            uint32_t old = memory.count(key) ? memory[key] : 0;
            uint32_t mask = 0;
            for (int b = 0; b < 4; ++b)
                if (!(dqm & (1u << b)))
                    mask |= 0xFFu << (8 * b);
            memory[key] = (old & ~mask) | (dq & mask);
            ++writes;
            burst.done = 1;
            if (burst.length == 1)
                burst.active = false;
        } else {
            ++reads;
        }
        if (a & (1u << 10))
            error("auto precharge is not modelled");
        break;
    }
    case 6:     // burst terminate
        stop_burst(number);
        break;
    }
}

// A read cut short still delivers the words already in its CAS latency
void SdramModel::stop_burst(uint64_t number) {
    if (burst.read && burst.active)
        burst.last_word_edge = number + static_cast<uint64_t>(cas_latency) - 2;
    else
        burst.active = false;
}

// Put each read word on the bus from tAC after one edge to tOH after the next.
// The inverted word follows it for a period, so a capture outside the window
// takes a wrong word.
void SdramModel::drive_read(uint64_t number) {
    uint64_t word_edge = burst.start_edge + static_cast<uint64_t>(cas_latency) - 1 + static_cast<uint64_t>(burst.done);
    if (word_edge > burst.last_word_edge) {
        burst.active = false;
        return;
    }
    if (number != word_edge)
        return;
    uint32_t column = (burst.column + static_cast<uint32_t>(burst.done)) & 0x1FF;
    uint32_t key = address(burst.bank, burst.row, column);
    uint32_t value = memory.count(key) ? memory[key] : 0xA5A5A5A5u;
    uint64_t token = ++generation;
    uint64_t now = kernel.now();
    kernel.at(now + path_delay_fs + access_time_fs, [this, value] {
        kernel.pins().host_sdram_dq = value;
        kernel.pins().host_sdram_enable = 1;
    });
    kernel.at(now + path_delay_fs + period + hold_time_fs, [this, token, value] {
        kernel.pins().host_sdram_dq = ~value;
        kernel.at(kernel.now() + period, [this, token] {
            if (token == generation)
                kernel.pins().host_sdram_enable = 0;
        });
    });
    ++burst.done;
    if (burst.length && burst.done >= burst.length)
        burst.active = false;
}
