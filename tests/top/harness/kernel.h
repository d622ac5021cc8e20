// Simulation kernel
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

constexpr uint64_t femtoseconds_per_ns = 1000000;
constexpr uint64_t never = UINT64_MAX;

inline uint64_t from_ns(double value) { return static_cast<uint64_t>(value * 1e6 + 0.5); }
inline double to_ns(uint64_t time) { return static_cast<double>(time) / 1e6; }

struct TimeoutError {
    std::string what;
};

class Kernel {
public:
    explicit Kernel(const char* coverage_name = nullptr);
    ~Kernel();

    Vtb_top& pins() { return *top; }
    uint64_t now() const { return time; }

    void at(uint64_t when, std::function<void()> action);
    void add_monitor(std::function<void()> monitor) { monitors.push_back(std::move(monitor)); }

    bool step();
    void run_for(uint64_t duration);
    void run_until_time(uint64_t when);
    // Throws TimeoutError when the condition does not hold within the timeout
    void run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what);

    uint64_t evaluations() const { return eval_count; }
    void finish();

private:
    struct Event {
        uint64_t when;
        uint64_t order;
        std::function<void()> action;
    };
    static bool later(const Event& a, const Event& b) {
        return a.when != b.when ? a.when > b.when : a.order > b.order;
    }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    std::vector<Event> events;
    std::vector<std::function<void()>> monitors;
    uint64_t time = 0;
    uint64_t sequence = 0;
    uint64_t eval_count = 0;
    std::string coverage_file;
    bool finished = false;
};

// Free-running clock with a frequency offset and a slow sinusoidal wander
class Clock {
public:
    Clock(Kernel& kernel, std::function<void(bool)> drive, double period_ns, double offset_ppm,
          double wander_ppm = 0.0, double wander_period_us = 0.0);
    void start(uint64_t first_edge);
    void stop() { running = false; }
    bool is_running() const { return running; }
    // Runs just before each edge is driven, with the level about to be driven
    void set_before_edge(std::function<void(bool)> hook) { before_edge = std::move(hook); }
    double ppm_at(uint64_t when) const;
    double period_ns_at(uint64_t when) const;

private:
    void edge();

    Kernel& kernel;
    std::function<void(bool)> drive;
    std::function<void(bool)> before_edge;
    double nominal_half;
    double offset;
    double wander;
    double wander_period;
    double next_edge = 0.0;
    bool level = false;
    bool running = false;
    uint64_t generation = 0;
};
