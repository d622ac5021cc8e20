// RGMII PHY model
#include "rgmii.h"

#include <algorithm>
#include <cmath>

namespace {
constexpr double nominal_half_fs = 4.0e6;
constexpr uint64_t minimum_setup_fs = 500000;
constexpr uint64_t minimum_hold_fs = 500000;
}

RgmiiPhy::RgmiiPhy(Kernel& kernel, std::string name, PhyPins pins, double offset_ppm, double wander_ppm,
                   double wander_period_us)
    : kernel(kernel), label(std::move(name)), pins(std::move(pins)), offset(offset_ppm), wander(wander_ppm),
      wander_period(wander_period_us * 1e9) {
    this->pins.rxc(false);
    this->pins.rx_ctl(false);
    this->pins.rxd(0);
}

double RgmiiPhy::ppm_at(uint64_t when) const {
    double value = offset;
    if (wander != 0.0 && wander_period > 0.0)
        value += wander * std::sin(2.0 * M_PI * static_cast<double>(when) / wander_period);
    return value;
}

uint64_t RgmiiPhy::half_period() const {
    return static_cast<uint64_t>(std::llround(nominal_half_fs / (1.0 + ppm_at(kernel.now()) * 1e-6)));
}

void RgmiiPhy::start_clock(uint64_t when) {
    if (running)
        return;
    running = true;
    ++generation;
    edge_time = static_cast<double>(when + setup_fs);
    uint64_t token = generation;
    kernel.at(when, [this, token] {
        if (token == generation)
            data_low();
    });
}

void RgmiiPhy::stop_clock() { running = false; }

void RgmiiPhy::send(SendRequest request) { queue.push_back(std::move(request)); }

// Choose the byte of the next cycle
void RgmiiPhy::next_symbol() {
    uint64_t now = kernel.now();
    if (!active && gap_left == 0 && !queue.empty() && queue.front().not_before <= now) {
        current = std::move(queue.front());
        queue.pop_front();
        active = true;
        stream.assign(static_cast<size_t>(current.preamble), 0x55);
        stream.push_back(0xD5);
        body_start = stream.size();
        stream.insert(stream.end(), current.bytes.begin(), current.bytes.end());
        position = 0;
        sending_frame = SentFrame{};
        sending_frame.bytes = current.bytes;
    }
    if (active) {
        symbol_dv = true;
        symbol_byte = stream[position];
        symbol_er = current.rx_error_at >= 0 && position == body_start + static_cast<size_t>(current.rx_error_at);
        ++position;
        if (position == stream.size()) {
            active = false;
            gap_left = current.gap < 1 ? 1 : current.gap;
        }
        return;
    }
    if (gap_left > 0)
        --gap_left;
    symbol_dv = false;
    symbol_er = false;
    uint8_t status = link_up ? 0x0D : 0x00;
    symbol_byte = static_cast<uint8_t>(status | (status << 4));
}

// Report the frame that just ended, with what was really sent
void RgmiiPhy::finish_frame(bool truncated) {
    sending_frame.end = kernel.now();
    if (truncated) {
        size_t sent_body = position > body_start ? position - body_start : 0;
        sending_frame.bytes.resize(std::min(sent_body, sending_frame.bytes.size()));
    }
    sent.push_back(sending_frame);
    if (current.on_end)
        current.on_end(sending_frame.start, sending_frame.bytes, truncated);
}

void RgmiiPhy::data_low() {
    uint64_t token = generation;
    if (!running) {
        pins.rx_ctl(false);
        pins.rxd(0);
        if (ctl_level) {
            ctl_level = false;
            finish_frame(active);
        }
        active = false;
        return;
    }
    bool was_active = active;
    bool was_level = ctl_level;
    next_symbol();
    pins.rx_ctl(symbol_dv);
    pins.rxd(symbol_byte & 0x0F);
    if (symbol_dv && !was_level) {
        sending_frame.start = kernel.now();
        if (current.on_start)
            current.on_start(kernel.now());
    }
    if (!symbol_dv && was_level && !was_active)
        finish_frame(false);
    ctl_level = symbol_dv;
    uint64_t rise_at = static_cast<uint64_t>(std::llround(edge_time));
    kernel.at(rise_at, [this, token] {
        if (token == generation)
            rise();
    });
}

void RgmiiPhy::rise() {
    pins.rxc(true);
    uint64_t token = generation;
    edge_time += static_cast<double>(half_period());
    uint64_t at = static_cast<uint64_t>(std::llround(edge_time)) - setup_fs;
    kernel.at(at, [this, token] {
        if (token == generation)
            data_high();
    });
}

void RgmiiPhy::data_high() {
    pins.rx_ctl(symbol_dv != symbol_er);
    pins.rxd(symbol_byte >> 4);
    uint64_t token = generation;
    kernel.at(static_cast<uint64_t>(std::llround(edge_time)), [this, token] {
        if (token == generation)
            fall();
    });
}

void RgmiiPhy::fall() {
    pins.rxc(false);
    uint64_t token = generation;
    edge_time += static_cast<double>(half_period());
    uint64_t at = static_cast<uint64_t>(std::llround(edge_time)) - setup_fs;
    kernel.at(at, [this, token] {
        if (token == generation)
            data_low();
    });
}

// Sample the transmit pins after every evaluation
void RgmiiPhy::monitor() {
    bool txc = pins.txc();
    bool ctl = pins.tx_ctl();
    uint8_t txd = pins.txd();
    uint64_t now = kernel.now();
    if (!monitor_started) {
        monitor_started = true;
        last_txc = txc;
        last_ctl = ctl;
        last_txd = txd;
        return;
    }

    // Check hold against the last clock edge
    if (ctl != last_ctl || txd != last_txd) {
        if (last_txc_edge != 0) {
            double hold = to_ns(now - last_txc_edge);
            if (now - last_txc_edge < 4000000 && hold < worst_hold_ns)
                worst_hold_ns = hold;
            if (now - last_txc_edge < minimum_hold_fs)
                ++hold_violations;
        }
        last_change = now;
    }
    if (ctl && !last_ctl) {
        last_ctl_rise = now;
        ++tx_ctl_rises;
    }

    if (txc != last_txc) {
        if (now != last_change) {
            double setup = to_ns(now - last_change);
            if (now - last_change < 4000000 && setup < worst_setup_ns)
                worst_setup_ns = setup;
            if (now - last_change < minimum_setup_fs)
                ++setup_violations;
        } else if (tx_in_frame || ctl) {
            ++setup_violations;
            worst_setup_ns = 0.0;
        }
        last_txc_edge = now;
        if (txc) {
            if (last_txc_rise != 0) {
                double period = to_ns(now - last_txc_rise);
                if (period < txc_period_min_ns)
                    txc_period_min_ns = period;
                if (period > txc_period_max_ns)
                    txc_period_max_ns = period;
            }
            last_txc_rise = now;
            sample_en = ctl;
            sample_low = txd & 0x0F;
        } else {
            uint8_t value = static_cast<uint8_t>(sample_low | ((txd & 0x0F) << 4));
            bool en = sample_en;
            bool er = sample_en != ctl;
            if (en) {
                if (!tx_in_frame) {
                    tx_in_frame = true;
                    raw.clear();
                    raw_error.clear();
                    frame_start = last_ctl_rise;
                }
                raw.push_back(value);
                raw_error.push_back(er);
            } else {
                if (er)
                    ++false_carrier;
                if (tx_in_frame) {
                    tx_in_frame = false;
                    ReceivedFrame frame;
                    frame.start = frame_start;
                    frame.end = now;
                    size_t index = 0;
                    while (index < raw.size() && raw[index] == 0x55)
                        ++index;
                    frame.preamble_length = static_cast<int>(index);
                    frame.preamble_ok = index == 7 && index < raw.size() && raw[index] == 0xD5;
                    size_t body = index < raw.size() ? index + 1 : index;
                    for (size_t i = 0; i < raw.size(); ++i) {
                        if (!raw_error[i])
                            continue;
                        if (i < body) {
                            frame.error_in_preamble = true;
                        } else if (!frame.tx_error) {
                            frame.tx_error = true;
                            frame.error_from = i - body;
                        }
                    }
                    if (frame.error_in_preamble && !frame.tx_error) {
                        frame.tx_error = true;
                        frame.error_from = 0;
                    }
                    frame.bytes.assign(raw.begin() + static_cast<long>(body), raw.end());
                    ++frames_received;
                    if (on_frame)
                        on_frame(frame);
                    received.push_back(std::move(frame));
                }
            }
        }
    }
    last_txc = txc;
    last_ctl = ctl;
    last_txd = txd;
}
