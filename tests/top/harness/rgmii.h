// RGMII PHY model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "kernel.h"

struct PhyPins {
    std::function<void(bool)> rxc;
    std::function<void(bool)> rx_ctl;
    std::function<void(uint8_t)> rxd;
    std::function<bool()> txc;
    std::function<bool()> tx_ctl;
    std::function<uint8_t()> txd;
};

struct SendRequest {
    std::vector<uint8_t> bytes;          // destination address through FCS
    int preamble = 7;                    // 0x55 bytes before the SFD, 1 to 7
    int rx_error_at = -1;                // byte after the SFD sent with RX_ER
    int gap = 12;                        // idle byte times after the frame
    uint64_t not_before = 0;
    std::function<void(uint64_t)> on_start;   // time of the RX_CTL rise
    // At the RX_CTL fall, or when the clock stops inside the frame: the start time, the
    // bytes after the SFD that were sent, and whether the frame was cut short
    std::function<void(uint64_t, const std::vector<uint8_t>&, bool)> on_end;
};

struct SentFrame {
    std::vector<uint8_t> bytes;
    uint64_t start = 0;                  // RX_CTL rise
    uint64_t end = 0;                    // RX_CTL fall
};

struct ReceivedFrame {
    std::vector<uint8_t> bytes;          // after the SFD
    uint64_t start = 0;                  // TX_CTL rise
    uint64_t end = 0;
    bool preamble_ok = true;
    int preamble_length = 0;
    bool tx_error = false;
    size_t error_from = 0;               // first byte after the SFD sent with TX_ER
    bool error_in_preamble = false;
};

class RgmiiPhy {
public:
    RgmiiPhy(Kernel& kernel, std::string name, PhyPins pins, double offset_ppm, double wander_ppm = 0.0,
             double wander_period_us = 0.0);

    const std::string& name() const { return label; }

    // Receive side of the gateway
    void start_clock(uint64_t when);
    void stop_clock();
    bool clock_running() const { return running; }
    bool in_frame() const { return active; }
    void set_link(bool up) { link_up = up; }
    void set_setup(double ns) { setup_fs = from_ns(ns); }
    void send(SendRequest request);
    bool sending() const { return active || !queue.empty(); }
    size_t queued() const { return queue.size() + (active ? 1 : 0); }
    double ppm_at(uint64_t when) const;
    std::vector<SentFrame> sent;

    // Transmit side of the gateway
    void monitor();
    std::deque<ReceivedFrame> received;
    std::function<void(const ReceivedFrame&)> on_frame;
    uint64_t frames_received = 0;
    uint64_t false_carrier = 0;
    uint64_t setup_violations = 0;
    uint64_t hold_violations = 0;
    double worst_setup_ns = 1e9;
    double worst_hold_ns = 1e9;
    double txc_period_min_ns = 1e9;
    double txc_period_max_ns = 0.0;
    uint64_t tx_ctl_rises = 0;

private:
    void data_low();
    void rise();
    void data_high();
    void fall();
    void next_symbol();
    uint64_t half_period() const;

    Kernel& kernel;
    std::string label;
    PhyPins pins;
    double offset;
    double wander;
    double wander_period;

    // Receive generator
    bool running = false;
    uint64_t generation = 0;
    double edge_time = 0.0;
    uint64_t setup_fs = 2000000;
    bool link_up = true;
    std::deque<SendRequest> queue;
    bool active = false;
    SendRequest current;
    std::vector<uint8_t> stream;
    size_t position = 0;
    size_t body_start = 0;
    int gap_left = 0;
    bool symbol_dv = false;
    bool symbol_er = false;
    uint8_t symbol_byte = 0;
    bool ctl_level = false;
    SentFrame sending_frame;
    void finish_frame(bool truncated);

    // Transmit monitor
    bool last_txc = false;
    bool last_ctl = false;
    uint8_t last_txd = 0;
    uint64_t last_change = 0;
    uint64_t last_txc_edge = 0;
    uint64_t last_txc_rise = 0;
    uint64_t last_ctl_rise = 0;
    bool sample_en = false;
    uint8_t sample_low = 0;
    bool tx_in_frame = false;
    std::vector<uint8_t> raw;
    std::vector<bool> raw_error;
    uint64_t frame_start = 0;
    bool monitor_started = false;
};
