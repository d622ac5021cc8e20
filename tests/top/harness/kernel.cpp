// Simulation kernel
#include "kernel.h"

#include <algorithm>
#include <cmath>

Kernel::Kernel(const char* coverage_name) : context(new VerilatedContext) {
    context->timeunit(-9);
    context->timeprecision(-15);
    if (coverage_name)
        coverage_file = coverage_name;
    top.reset(new Vtb_top{context.get(), "tb_top"});
    top->eval();
}

Kernel::~Kernel() { finish(); }

void Kernel::finish() {
    if (finished)
        return;
    finished = true;
    top->final();
#if VM_COVERAGE
    if (!coverage_file.empty())
        context->coveragep()->write(coverage_file.c_str());
#endif
}

void Kernel::at(uint64_t when, std::function<void()> action) {
    if (when < time)
        when = time;
    events.push_back(Event{when, sequence++, std::move(action)});
    std::push_heap(events.begin(), events.end(), later);
}

bool Kernel::step() {
    uint64_t next_host = events.empty() ? never : events.front().when;
    uint64_t next_model = top->eventsPending() ? top->nextTimeSlot() : never;
    uint64_t next = std::min(next_host, next_model);
    if (next == never)
        return false;
    time = next;
    context->time(time);
    while (!events.empty() && events.front().when == time) {
        std::pop_heap(events.begin(), events.end(), later);
        Event event = std::move(events.back());
        events.pop_back();
        event.action();
    }
    top->eval();
    ++eval_count;
    for (auto& monitor : monitors)
        monitor();
    return true;
}

void Kernel::run_until_time(uint64_t when) {
    while (time < when) {
        uint64_t next_host = events.empty() ? never : events.front().when;
        uint64_t next_model = top->eventsPending() ? top->nextTimeSlot() : never;
        if (std::min(next_host, next_model) > when) {
            time = when;
            context->time(time);
            break;
        }
        step();
    }
}

void Kernel::run_for(uint64_t duration) { run_until_time(time + duration); }

void Kernel::run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what) {
    uint64_t limit = time + timeout;
    while (!done()) {
        if (time >= limit)
            throw TimeoutError{what};
        if (!step())
            throw TimeoutError{what + " (no events left)"};
    }
}

Clock::Clock(Kernel& kernel, std::function<void(bool)> drive, double period_ns, double offset_ppm,
             double wander_ppm, double wander_period_us)
    : kernel(kernel), drive(std::move(drive)), nominal_half(period_ns * 1e6 / 2.0), offset(offset_ppm),
      wander(wander_ppm), wander_period(wander_period_us * 1e9) {}

double Clock::ppm_at(uint64_t when) const {
    double value = offset;
    if (wander != 0.0 && wander_period > 0.0)
        value += wander * std::sin(2.0 * M_PI * static_cast<double>(when) / wander_period);
    return value;
}

double Clock::period_ns_at(uint64_t when) const { return 2.0 * nominal_half / (1.0 + ppm_at(when) * 1e-6) / 1e6; }

void Clock::start(uint64_t first_edge) {
    running = true;
    ++generation;
    next_edge = static_cast<double>(first_edge);
    level = false;
    uint64_t current = generation;
    kernel.at(first_edge, [this, current] {
        if (current == generation)
            edge();
    });
}

void Clock::edge() {
    if (!running) {
        if (level) {
            level = false;
            if (before_edge)
                before_edge(false);
            drive(false);
        }
        return;
    }
    level = !level;
    if (before_edge)
        before_edge(level);
    drive(level);
    next_edge += nominal_half / (1.0 + ppm_at(kernel.now()) * 1e-6);
    uint64_t current = generation;
    kernel.at(static_cast<uint64_t>(std::llround(next_edge)), [this, current] {
        if (current == generation)
            edge();
    });
}
